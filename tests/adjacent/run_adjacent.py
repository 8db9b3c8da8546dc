#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_adjacent.py : top-level bench on the adjacent-channel cases
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "adjacent"
sys.path.insert(0, str(HERE))

import make_adjacent_cases as cases  # noqa: E402

CELL_MODELS = ROOT / "tests" / "unit" / "toplogic" / "cell_models.sv"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "RM_IHPSG13_1P_512x16_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
WORD_PRINTER = HERE / "bbrx_adjacent_words.sv"
WORD_LINE = "lc_out word "

PLUSARGS = ["+test=" + cases.BENCH_CASE, "+period_ns=7.8125"]
RUN_TIMEOUT_S = 1800
FAILURES_SHOWN = 4
BUILD_TIMEOUT_S = 1800

EARLY = 1 << 16
ID = 1 << 17
CRC_OK = 1 << 31

# Early records are held to the Interface Description, section 3.1 (2.4 us
# plus eight clk_lc cycles), not to the bench's tighter 2 us plus four.
EARLY_BOUND_NS = 2400.0 + 8 * 1000.0 / 48.0
EARLY_LINE = re.compile(r"lane \d early record of packet \d+ presented (\d+) ns after the header ended on air")
WRONG_LINE = re.compile(r"lane \d wrong packet \d+, ")
# 0.1% of a packet's payload bits, the BER of the adjacent-channel target
PACKET_ERROR_SHARE = 1e-3

# ===========================================================================
# Build
# ===========================================================================


def source_files(rtl):
    """Models, the design's files taken from the given RTL folder, the bench
    and the word printer."""
    design = json.loads((ROOT / "designs" / "bbrx_top.json").read_text())
    files = [CELL_MODELS] + [SRAM_MODELS / name for name in SRAM_FILES]
    for name in design["files"]:
        path = Path(name)
        files.append(rtl / path.relative_to("rtl") if path.parts[0] == "rtl" else ROOT / path)
    files += [ROOT / name for name in design["bench"]["files"]]
    return files + [WORD_PRINTER]


def build(rtl, folder, template, threads):
    """Builds the bench once; the command template must leave the binary
    bench in {folder}. Returns the binary."""
    objects = folder / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    files = source_files(rtl)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise RuntimeError("%d sources missing, the first %s" % (len(missing), missing[0]))
    command = shlex.split(template.format(threads=threads, folder=objects)) + [str(path) for path in files]
    log = folder / "build.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=BUILD_TIMEOUT_S)
    binary = objects / "bench"
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError("build failed, see %s" % log)
    return binary


# ===========================================================================
# Records
# ===========================================================================


def payload_words(header):
    return ((header & 0x7FF) + 3) // 4


def expected_packets(case_folder):
    """Each expected packet of lane 3 as (header, payload words, trailer, trailer mask)."""
    words = []
    for line in (case_folder / "expect.hex").read_text().split():
        value = int(line, 16)
        if value >> 64 == cases.LANE:
            words.append(value & ((1 << 64) - 1))
    packets = []
    index = 0
    while index < len(words):
        header = words[index] & 0xFFFFFFFF
        count = payload_words(header)
        payload = [word & 0xFFFFFFFF for word in words[index + 2:index + 2 + count]]
        trailer = words[index + 2 + count]
        packets.append((header, payload, trailer & 0xFFFFFFFF, trailer >> 32))
        index += count + 3
    return packets


def received_records(output):
    """Full records of lane 3 from the printed lc_out words, as (header, payload words, trailer)."""
    words = [int(line.split(WORD_LINE, 1)[1].split()[0], 16)
             for line in output.splitlines() if WORD_LINE in line]
    records = []
    index = 0
    while index < len(words):
        header = words[index]
        count = payload_words(header)
        end = index + 4 + count
        if end > len(words):
            break
        if header >> 30 == cases.LANE and not header & (EARLY | ID):
            records.append((header, words[index + 3:index + 3 + count], words[end - 1]))
        index = end
    return records


def bit_errors(expected, received):
    """Wrong payload bits over the bytes that both carry, whether the packet
    stays within 0.1% of its payload bits with its header as sent, and the
    text for one packet."""
    header, payload, trailer, _ = expected
    got_header, got_payload, got_trailer = received
    length = header & 0x7FF
    got_length = got_header & 0x7FF
    common = min(length, got_length)
    wrong = 0
    for byte in range(common):
        shift = 8 * (byte % 4)
        difference = ((payload[byte // 4] ^ got_payload[byte // 4]) >> shift) & 0xFF
        wrong += bin(difference).count("1")
    text = "%d of %d payload bits wrong, CRC_OK %d" % (wrong, 8 * length, (got_trailer & CRC_OK) >> 31)
    if got_length != length:
        text += ", LENGTH %d of %d" % (got_length, length)
    within = got_header == header and wrong <= PACKET_ERROR_SHARE * 8 * length
    return text, within


def describe_packets(case_folder, output):
    """Text for every expected packet of lane 3, and whether each one came
    with no more wrong bits than 0.1% of its payload."""
    expected = expected_packets(case_folder)
    records = received_records(output)
    parts = []
    within = len(records) == len(expected)
    for index, packet in enumerate(expected):
        if index < len(records):
            text, packet_within = bit_errors(packet, records[index])
            parts.append("packet %d: %s" % (index, text))
            within = within and packet_within
        else:
            parts.append("packet %d: no record" % index)
    if len(records) > len(expected):
        parts.append("%d records more than expected" % (len(records) - len(expected)))
    return "; ".join(parts), within


# ===========================================================================
# Runs
# ===========================================================================


def run_case(binary, case_root, name, log_folder):
    """One case; returns (passed, wall seconds, report). A case that cannot
    run or does not end fails."""
    start = time.monotonic()
    log = log_folder / (name + ".log")
    command = [str(binary)] + PLUSARGS + ["+case_dir=%s" % (case_root / name)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write_text("time-out after %d s\n" % RUN_TIMEOUT_S)
        return False, time.monotonic() - start, "no end within %d s" % RUN_TIMEOUT_S
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    log.write_text(output)

    passed, report = judge(case_root / name / cases.BENCH_CASE, output, result.returncode)
    return passed, seconds, report


def judge(folder, output, returncode):
    """Verdict of one run. The bench's own failures stand, except an early
    record within the bound of section 3.1 and a wrong packet whose payload
    stays within 0.1% of its bits. The bench must have reached its end."""
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not line.startswith("- ") and WORD_LINE not in line]
    failures = [line.split("BENCH FAIL: ", 1)[1] for line in lines if line.startswith("BENCH FAIL: ")]
    ended = any(line == "BENCH PASS" for line in lines) or \
        any("finish_run: BENCH FAIL: " in line for line in lines)
    report, within = ("", False)
    if (folder / "expect.hex").exists():
        report, within = describe_packets(folder, output)
    standing = []
    for failure in failures:
        early = EARLY_LINE.match(failure)
        if early and float(early.group(1)) <= EARLY_BOUND_NS:
            continue
        if WRONG_LINE.match(failure) and within:
            continue
        standing.append(failure)
    passed = ended and within and not standing
    parts = [report] + failures[:FAILURES_SHOWN]
    if not ended:
        parts.append("exit %d without the bench's verdict" % returncode)
    return passed, "; ".join(part for part in parts if part)


def judge_logs(build_folder, count):
    """Verdicts from the logs that an earlier run left; a missing log fails."""
    case_root = build_folder / "cases"
    names = ["adjacent_exact"] + ["adjacent_%03d" % number for number in range(1, count + 1)]
    failed = 0
    for name in names:
        log = build_folder / "logs" / (name + ".log")
        if not log.exists():
            passed, report = False, "no log"
        else:
            passed, report = judge(case_root / name / cases.BENCH_CASE, log.read_text(), 0)
        print("%-16s %-5s %s" % (name, "pass" if passed else "FAIL", report))
        failed += 0 if passed else 1
    print("adjacent: %d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Top-level bench on the adjacent-channel cases.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the design's RTL")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "adjacent" / "working")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--cases", type=int, default=40, help="seeded cases beside the exact one")
    parser.add_argument("--sim-build", default=None,
                        help="simulator build command with {threads} and {folder}")
    parser.add_argument("--from-logs", action="store_true",
                        help="judge the logs of an earlier run in --build again, without building or running")
    arguments = parser.parse_args()
    if arguments.from_logs:
        return judge_logs(arguments.build.resolve(), arguments.cases)
    if arguments.sim_build is None:
        parser.error("--sim-build is needed to build the bench")

    build_folder = arguments.build.resolve()
    case_root = build_folder / "cases"
    log_folder = build_folder / "logs"
    for folder in (case_root, log_folder):
        folder.mkdir(parents=True, exist_ok=True)

    names = cases.generate(case_root, arguments.cases, arguments.threads)
    print("adjacent: %d cases in %s, RTL %s" % (len(names), case_root, arguments.rtl.resolve()), flush=True)

    try:
        binary = build(arguments.rtl.resolve(), build_folder, arguments.sim_build, arguments.threads)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        for name in names:
            print("%-16s FAIL  no bench: %s" % (name, error))
        print("adjacent: 0 passed, %d failed" % len(names))
        return 1

    failed = 0
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        runs = pool.map(lambda name: run_case(binary, case_root, name, log_folder), names)
        for name, (passed, seconds, report) in zip(names, runs):
            print("%-16s %-5s %6.1f s  %s" % (name, "pass" if passed else "FAIL", seconds, report), flush=True)
            failed += 0 if passed else 1
    print("adjacent: %d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

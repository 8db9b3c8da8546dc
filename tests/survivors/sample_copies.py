#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sample_copies.py : sample-level bench on copies of the channelizer survivors
# ---------------------------------------------------------------------------
"""Builds the sample-level bench on copies of the top's RTL, each with one
change that the top's mutant check left a survivor, and plays one run on
each. Every copy must fail the run with a lane sample that no candidate of
the reference gives, and the unchanged RTL must pass it."""
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "sample_copies"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = ["RM_IHPSG13_1P_512x16_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
BENCH_FILES = ["tb/bbrx_tb_radio.sv", "tb/bbrx_tb_lc_source.sv", "tb/bbrx_tb_monitor.sv",
               "tb/bbrx_tb_checks.sv", "tb/bbrx_tb_agc_ref.sv", "tb/bbrx_tb_sample_ref.sv",
               "tb/bbrx_tb_sample_bind.sv", "tb/bbrx_tb.sv"]
RUN = "+test=basic +period_ns=7.8125"
MISMATCH = "matches no candidate"
RUN_TIMEOUT_S = 600
BUILD_TIMEOUT_S = 1800
APPLIED = "copy change applied in "

# ===========================================================================
# Copies
# ===========================================================================
# Each copy replaces text that occurs once in one RTL file. The half-band
# rail is instantiated for I and Q, so its change is guarded by the path.


def guard(suffix):
    return (
        "  logic copy_on;\n\n"
        "  function automatic logic copy_match(input string path);\n"
        "    string suffix;\n"
        "    suffix = \"%s\";\n"
        "    return path.len() >= suffix.len()\n"
        "           && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix;\n"
        "  endfunction\n\n"
        "  initial begin\n"
        "    copy_on = copy_match($sformatf(\"%%m\"));\n"
        "    if (copy_on)\n"
        "      $display(\"%s%%m\");\n"
        "  end\n\n" % (suffix, APPLIED))


CENTRE = "    center      <= signed'(even_center);"
RAIL_STAGE = "  logic signed [13:0] outer_pair;"
COPIES = [
    {"name": "10", "instances": 1,
     "what": "Q half-band centre tap register, bit 1 stuck at 1",
     "file": "bbrx_halfband_rail.sv",
     "edits": [(RAIL_STAGE, guard("u_channelizer.u_halfband.u_rail_q") + RAIL_STAGE),
               (CENTRE, "    center      <= signed'(even_center) | signed'({11'd0, copy_on, 1'b0});")]},
    {"name": "14", "instances": 0,
     "what": "mixer product I x low sine bits, bit 11 stuck at 0",
     "file": "bbrx_mixer.sv",
     "edits": [("    i_sine_low    <= 18'(in_i * sine_low);",
                "    i_sine_low    <= 18'(in_i * sine_low) & ~18'h00800;")]},
    {"name": "17", "instances": 0,
     "what": "cosine address, offset bit 2 stuck at 1 under the inversion",
     "file": "bbrx_sincos_table.sv",
     "edits": [("  assign cosine_address = quadrant[0] ? offset : ~offset;",
                "  assign cosine_address = quadrant[0] ? offset : ~(offset | 10'd4);")]},
]

# ===========================================================================
# Build and run
# ===========================================================================


def design_files():
    design = json.loads((ROOT / "designs" / "bbrx_top.json").read_text())
    return [ROOT / name for name in design["files"]]


def copy_files(copy, folder):
    files = []
    for path in design_files():
        if path.name != copy["file"]:
            files.append(path)
            continue
        text = path.read_text()
        for old, new in copy["edits"]:
            if text.count(old) != 1:
                raise RuntimeError("change of %s does not apply (%d matches)" % (copy["file"], text.count(old)))
            text = text.replace(old, new)
        changed = folder / path.name
        changed.write_text(text)
        files.append(changed)
    return files


def build(folder, files, threads):
    folder.mkdir(parents=True, exist_ok=True)
    if (folder / "obj").exists():
        shutil.rmtree(folder / "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", "bbrx_tb", "-j", str(threads), "--Mdir", str(folder / "obj"), "-o", "bench",
               str(ROOT / "tests" / "unit" / "toplogic" / "cell_models.sv")] + \
              [str(SRAM_MODELS / name) for name in SRAM_FILES] + [str(name) for name in files] + \
              [str(ROOT / name) for name in BENCH_FILES]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError("build failed, see %s" % (folder / "build.log"))
    return binary


def play(binary, folder):
    """Returns (verdict, first failure line, applied count, seconds)."""
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)] + RUN.split(), cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "hung", "", 0, time.monotonic() - start
    output = result.stdout + result.stderr
    (folder / "basic.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line.strip() for line in lines if "BENCH FAIL" in line]
    applied = output.count(APPLIED)
    seconds = time.monotonic() - start
    if failures:
        return "fail", failures[0], applied, seconds
    if result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS":
        return "pass", "", applied, seconds
    return "broken", "exit %d without BENCH PASS" % result.returncode, applied, seconds


def check_rtl(threads):
    folder = BUILD / "rtl"
    verdict, note, _, seconds = play(build(folder, design_files(), threads), folder)
    if verdict != "pass":
        return "rtl   unchanged RTL                                       ERROR %s %s" % (verdict, note), True
    return "rtl   unchanged RTL                                       passes basic (%.1f s)" % seconds, False


def check_copy(copy, threads):
    folder = BUILD / copy["name"]
    folder.mkdir(parents=True, exist_ok=True)
    try:
        binary = build(folder, copy_files(copy, folder), threads)
    except RuntimeError as error:
        return "%-5s %-54s ERROR %s" % (copy["name"], copy["what"], error), True
    verdict, note, applied, seconds = play(binary, folder)
    if applied != copy["instances"]:
        return ("%-5s %-54s ERROR the change reached %d guarded instances, not %d"
                % (copy["name"], copy["what"], applied, copy["instances"])), True
    if verdict == "fail" and MISMATCH in note:
        return "%-5s %-54s caught (%s) in %.1f s" % (copy["name"], copy["what"], note, seconds), False
    return "%-5s %-54s NOT CAUGHT by a lane sample: %s %s" % (copy["name"], copy["what"], verdict, note), True


def main():
    parser = argparse.ArgumentParser(description="Sample-level bench on copies of the channelizer survivors.")
    parser.add_argument("--threads", type=int, default=4, help="copies built and played side by side")
    parser.add_argument("--broken", action="store_true",
                        help="one copy whose change keeps every value, which the check must report")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    copies = COPIES
    if arguments.broken:
        copies = [{"name": "none", "instances": 0, "what": "mixer product masked with all ones",
                   "file": "bbrx_mixer.sv",
                   "edits": [("    i_sine_low    <= 18'(in_i * sine_low);",
                              "    i_sine_low    <= 18'(in_i * sine_low) & 18'h3ffff;")]}]
    jobs = [lambda: check_rtl(2)] + [lambda copy=copy: check_copy(copy, 2) for copy in copies]
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads // 2)) as pool:
        results = list(pool.map(lambda job: job(), jobs))
    failed = False
    for line, bad in results:
        print(line)
        failed = failed or bad
    print("sample copies: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

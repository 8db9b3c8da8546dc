#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_mutants.py : lane pair bench on the RTL and mutant copies
# ---------------------------------------------------------------------------
"""Builds the lane pair bench on the top's RTL, where every run must pass,
and on copies of the RTL with one change each. Prints one line per copy and
fails if a copy that the bench must catch survives, or one that it must
pass is caught."""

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
BUILD = ROOT / "build" / "lane_pairs"
HERE = ROOT / "tests" / "lane_pairs"
BENCH_FILES = [ROOT / "tb" / "bbrx_tb_radio.sv", ROOT / "tb" / "bbrx_tb_lc_source.sv",
               HERE / "bbrx_lane_pairs_tb.sv"]
CELL_MODELS = ROOT / "tests" / "unit" / "toplogic" / "cell_models.sv"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "RM_IHPSG13_1P_512x16_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
RUNS = ["+case=edr_pairs +seed=1", "+case=reset_pairs +seed=2", "+case=gfsk_pairs +seed=3"]
PERIOD_ARG = "+period_ns=7.8125"
RUN_TIMEOUT_S = 300
BUILD_TIMEOUT_S = 1800
APPLIED = "mutant copy applied in "

# ===========================================================================
# Mutant copies
# ===========================================================================
# Each copy is a list of replacements in one RTL file, whose old text must
# occur exactly once. A change meant for one lane instance is guarded by the
# instance's path, because the four lanes share one module. must is "catch"
# or "pass" for the copies that the target holds the bench to, else None.


def guard(suffix):
    """Declarations that set mutant_on in the instance whose path ends in suffix."""
    return (
        "  logic mutant_on;\n\n"
        "  function automatic logic mutant_match(input string path);\n"
        "    string suffix;\n"
        "    suffix = \"%s\";\n"
        "    return path.len() >= suffix.len()\n"
        "           && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix;\n"
        "  endfunction\n\n"
        "  initial begin\n"
        "    mutant_on = mutant_match($sformatf(\"%%m\"));\n"
        "    if (mutant_on)\n"
        "      $display(\"%s%%m\");\n"
        "  end\n\n" % (suffix, APPLIED))


HISTORY_READ = "  always_ff @(posedge clk) begin\n    if (read_pending) begin\n      read_i <= ram_data[15:8];"
GAIN_LINE = "  always_ff @(posedge clk_gain_line or negedge rst_n) begin"
GAIN_RESET_OLD = """      for (int tap = 0; tap < CENTRE_TAP; tap++) begin
        gain_line[tap] <= 6'd32;
      end"""
GAIN_RESET_NEW = """      if (!mutant_on) begin
        for (int tap = 0; tap < CENTRE_TAP; tap++) begin
          gain_line[tap] <= 6'd32;
        end
      end"""
CRC_ZERO = "  assign zero = (state == 16'h0000);"
TOP_EQUAL = "  assign equal  = above & (match_count == best_count);"
LAST_INDEX_OLD = "        last_index  <= peak_index;\n        last_window <= window_phase;"
LAST_INDEX_NEW = "        if (!mutant_on)\n          last_index <= peak_index;\n        last_window <= window_phase;"

MUTANTS = [
    {"name": "0", "must": "catch", "instances": 1,
     "what": "u_lane1 history read_i[0] stuck at 0",
     "file": "bbrx_sample_history.sv",
     "edits": [(HISTORY_READ, guard("u_lane1.u_back.u_history")
                + HISTORY_READ.replace("ram_data[15:8];", "ram_data[15:8] & ~{7'd0, mutant_on};"))]},
    {"name": "32", "must": None, "instances": 1,
     "what": "u_lane2 gain_line never reset",
     "file": "bbrx_lane_front.sv",
     "edits": [(GAIN_LINE, guard("u_lane2.u_front") + GAIN_LINE),
               (GAIN_RESET_OLD, GAIN_RESET_NEW)]},
    {"name": "34", "must": None, "instances": 0,
     "what": "lane 1 tuning word in force, bit 0 stuck at 0",
     "file": "bbrx_config_decode.sv",
     "edits": [("    assign tuning_word[lane] = rf_in_force[23:0];",
                "    assign tuning_word[lane] = rf_in_force[23:0] & ~24'(lane == 1);")]},
    {"name": "97", "must": "catch", "instances": 1,
     "what": "u_lane1 correlator last index not moved at an equal count",
     "file": "bbrx_access_correlator.sv",
     "edits": [(TOP_EQUAL, guard("u_lane1.u_front.u_access_correlator") + TOP_EQUAL),
               (LAST_INDEX_OLD, LAST_INDEX_NEW)]},
    {"name": "all0", "must": "pass", "instances": 0,
     "what": "every lane's history read_i[0] stuck at 0",
     "file": "bbrx_sample_history.sv",
     "edits": [("      read_i <= ram_data[15:8];", "      read_i <= ram_data[15:8] & 8'hfe;")]},
    {"name": "crc3", "must": "catch", "instances": 1,
     "what": "u_lane3 CRC check inverted",
     "file": "bbrx_crc16.sv",
     "edits": [(CRC_ZERO, guard("u_lane3.u_back.u_decoder.u_crc") + CRC_ZERO[:-1] + " ^ mutant_on;")]},
]

# ===========================================================================
# Build and run
# ===========================================================================


def design_files():
    design = json.loads((ROOT / "designs" / "bbrx_top.json").read_text())
    return [ROOT / name for name in design["files"]]


def build(folder, files, threads):
    """Verilator build of the bench on the given RTL files; returns the binary."""
    folder.mkdir(parents=True, exist_ok=True)
    if (folder / "obj").exists():
        shutil.rmtree(folder / "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", "bbrx_lane_pairs_tb", "-j", str(threads), "--Mdir", str(folder / "obj"),
               "-o", "bench", str(CELL_MODELS)] + [str(SRAM_MODELS / name) for name in SRAM_FILES] + \
              [str(name) for name in files] + [str(name) for name in BENCH_FILES]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError("build failed, see %s" % (folder / "build.log"))
    return binary


def run(binary, plusargs, log_path):
    """One run; returns (passed, note, wall seconds, output). A hang counts as a failure."""
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)] + plusargs.split(), cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log_path.write_text("time-out after %d s\n" % RUN_TIMEOUT_S)
        return False, "hung", time.monotonic() - start, ""
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    log_path.write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        return False, failures[0].strip(), seconds, output
    if result.returncode != 0:
        return False, "exit %d" % result.returncode, seconds, output
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "no BENCH PASS", seconds, output
    return True, "", seconds, output


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def run_all(binary, folder, stop_at_failure):
    """Every run in turn; returns the failed runs, the wall time of each run and the outputs."""
    failed = []
    seconds = []
    outputs = []
    for plusargs in RUNS:
        passed, note, wall, output = run(binary, plusargs + " " + PERIOD_ARG,
                                         folder / (run_name(plusargs) + ".log"))
        seconds.append(wall)
        outputs.append(output)
        if not passed:
            failed.append("%s (%s)" % (run_name(plusargs), note))
            if stop_at_failure:
                break
    return failed, seconds, outputs


def mutant_files(mutant, folder):
    """Copies the top's RTL, patches one file and returns the file list."""
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    files = []
    for source in design_files():
        target = rtl / source.name
        shutil.copy(source, target)
        files.append(target)
    target = rtl / mutant["file"]
    text = target.read_text()
    for old, new in mutant["edits"]:
        if text.count(old) != 1:
            raise RuntimeError("patch of %s does not apply (%d matches)" % (mutant["file"], text.count(old)))
        text = text.replace(old, new)
    target.write_text(text)
    return files


def try_mutant(mutant, threads):
    """Builds and runs one copy; returns its report line and whether it breaks the target."""
    folder = BUILD / ("mutant_" + mutant["name"])
    if folder.exists():
        shutil.rmtree(folder)
    try:
        binary = build(folder, mutant_files(mutant, folder), threads)
        failed, _, outputs = run_all(binary, folder, stop_at_failure=True)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        return "%-5s %-48s ERROR %s" % (mutant["name"], mutant["what"], error), True

    # A guarded change must reach exactly its own instance, or the copy tests nothing
    applied = outputs[0].count(APPLIED)
    if applied != mutant["instances"]:
        return ("%-5s %-48s ERROR the change reached %d instances, not %d"
                % (mutant["name"], mutant["what"], applied, mutant["instances"])), True

    verdict = ("caught by " + failed[0]) if failed else "survived"
    broken = False
    if mutant["must"] == "catch" and not failed:
        verdict += ", but the bench must catch it"
        broken = True
    if mutant["must"] == "pass" and failed:
        verdict += ", but the bench must pass it"
        broken = True
    return "%-5s %-48s %s" % (mutant["name"], mutant["what"], verdict), broken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="mutant names to build, all by default")
    parser.add_argument("--no-mutants", action="store_true", help="the RTL alone")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)

    # Committed cases against their generator
    result = subprocess.run([sys.executable, str(HERE / "make_pair_cases.py"), "--check"], cwd=ROOT)
    if result.returncode != 0:
        print("lane pairs: FAIL")
        return 1

    # RTL as released: every run must pass
    clean = BUILD / "clean"
    try:
        binary = build(clean, design_files(), arguments.threads)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print("rtl   top RTL: %s" % error)
        print("lane pairs: FAIL")
        return 1
    failed, seconds, _ = run_all(binary, clean, stop_at_failure=False)
    times = ", ".join("%s %.1f s" % (run_name(plusargs), wall) for plusargs, wall in zip(RUNS, seconds))
    print("%-5s %-48s %s" % ("rtl", "top RTL (%s)" % times, "pass" if not failed else "FAIL " + ", ".join(failed)))
    status = 0 if not failed else 1

    # The copies go side by side, each built on one thread
    chosen = [mutant for mutant in MUTANTS
              if not arguments.no_mutants and (not arguments.only or mutant["name"] in arguments.only)]
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        for line, broken in pool.map(lambda mutant: try_mutant(mutant, 1), chosen):
            print(line, flush=True)
            if broken:
                status = 1

    print("lane pairs: %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())

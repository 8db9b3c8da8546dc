#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_mutants.py : lane port bench on the RTL and mutant copies
# ---------------------------------------------------------------------------
"""Builds the lane port bench on the lane's RTL, where every run must pass,
and on copies with one survivor of the sign-off's mutant draw each. Prints
one line per copy and fails if a copy that the bench must catch survives."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "lane_ports"
BENCH = ROOT / "tests" / "lane_ports" / "bbrx_lane_ports_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "unit" / "lanetop" / "cell_models.sv"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "RM_IHPSG13_1P_512x16_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
PERIOD_ARG = "+period_ns=15.625"
RUN_TIMEOUT_S = 60
BUILD_TIMEOUT_S = 900

# ===========================================================================
# Mutant copies
# ===========================================================================
# Each is one replacement in one RTL file, whose old text must occur exactly
# once. must_catch marks the copies that the bench is written to catch.

LOST_RESET_OLD = """  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end"""

LOST_RESET_NEW = """  always_ff @(posedge clk_lane) begin
    sample_valid <= smp_valid;
  end"""

# The record output's queue is the bbrx_pay_output instance of depth 2, so
# the entry condition is forced in that depth only.
QUEUE_OLD = "end else if (push && slot == COUNT_WIDTH'(index)) begin"


def queue_entry(index):
    return ("end else if (push && (slot == COUNT_WIDTH'(index) || (DEPTH == 2 && index == %d))) begin" % index)


MUTANTS = [
    {"name": "14", "must_catch": True,
     "what": "u_lane sample_valid never reset",
     "file": "bbrx_lane.sv", "old": LOST_RESET_OLD, "new": LOST_RESET_NEW},
    {"name": "9.0", "must_catch": True,
     "what": "u_record.u_queue entry 0 written on every push",
     "file": "bbrx_pay_output.sv", "old": QUEUE_OLD, "new": queue_entry(0)},
    {"name": "9.1", "must_catch": False,
     "what": "u_record.u_queue entry 1 written on every push",
     "file": "bbrx_pay_output.sv", "old": QUEUE_OLD, "new": queue_entry(1)},
    {"name": "6", "must_catch": False,
     "what": "u_lane_gain measured_sum bit 6 stuck at 0",
     "file": "bbrx_lane_gain.sv",
     "old": "measured_sum   <= block_sum + SUM_WIDTH'(magnitude_i) + SUM_WIDTH'(magnitude_q);",
     "new": "measured_sum   <= (block_sum + SUM_WIDTH'(magnitude_i) + SUM_WIDTH'(magnitude_q)) & ~SUM_WIDTH'(64);"},
    {"name": "2", "must_catch": False,
     "what": "discriminator CORDIC g_stage[3].y_next bit 2 stuck at 0",
     "file": "bbrx_cordic.sv",
     "old": "        y_next = y_mid + (x_mid >>> (FIRST + 1));",
     "new": "        y_next = (y_mid + (x_mid >>> (FIRST + 1))) & ((stage == 3 && WIDTH == 12) ? ~data_t'(4) : ~data_t'(0));"},
    {"name": "29", "must_catch": False,
     "what": "u_decoder quiet_cycles never counts",
     "file": "bbrx_packet_decoder.sv",
     "old": "if (accept || gfsk_bit_valid || demod_symbol_valid) begin",
     "new": "if (1'b1 || demod_symbol_valid) begin"},
]

# ===========================================================================
# Build and run
# ===========================================================================


def bench_runs():
    """Plusargs of the bench's entry in the lane's sign-off configuration."""
    config = tomllib.loads((ROOT / "signoff" / "bbrx_lane.toml").read_text())
    for entry in config.get("extra_bench", []):
        if entry["top"] == "bbrx_lane_ports_tb":
            return [args + " " + PERIOD_ARG for args in entry["plusargs"]]
    raise SystemExit("lane ports: no extra_bench entry for bbrx_lane_ports_tb in signoff/bbrx_lane.toml")


def design_files():
    design = json.loads((ROOT / "designs" / "bbrx_lane.json").read_text())
    return [ROOT / name for name in design["files"]]


def build(folder, files, threads):
    """Verilator build of the bench on the given RTL files; returns the binary."""
    folder.mkdir(parents=True, exist_ok=True)
    if (folder / "obj").exists():
        shutil.rmtree(folder / "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", "bbrx_lane_ports_tb", "-j", str(threads), "--Mdir", str(folder / "obj"), "-o", "bench",
               str(CLOCK_GATE_MODEL)] + [str(SRAM_MODELS / name) for name in SRAM_FILES] + \
              [str(name) for name in files] + [str(BENCH)]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError("build failed, see %s" % (folder / "build.log"))
    return binary


def run(binary, plusargs, log_path):
    """One run; returns (passed, note, wall seconds). A hang counts as a failure."""
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)] + plusargs.split(), cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log_path.write_text("time-out after %d s\n" % RUN_TIMEOUT_S)
        return False, "hung", time.monotonic() - start
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    log_path.write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if result.returncode != 0:
        return False, "exit %d" % result.returncode, seconds
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "no BENCH PASS", seconds
    if any("BENCH FAIL" in line or "BENCH ERROR" in line for line in lines):
        return False, "BENCH FAIL", seconds
    return True, "", seconds


def run_all(binary, folder, runs, stop_at_failure):
    """Every run in turn; returns the failed runs with their notes and the wall time."""
    failed = []
    total = 0.0
    for plusargs in runs:
        name = plusargs.replace(PERIOD_ARG, "").strip().replace("+", "").replace(" ", ",")
        passed, note, seconds = run(binary, plusargs, folder / (name + ".log"))
        total += seconds
        if not passed:
            failed.append("%s (%s)" % (name, note))
            if stop_at_failure:
                break
    return failed, total


def mutant_files(mutant, folder):
    """Copies the lane's RTL, patches one file and returns the file list."""
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    files = []
    for source in design_files():
        target = rtl / source.name
        shutil.copy(source, target)
        files.append(target)
    target = rtl / mutant["file"]
    text = target.read_text()
    if text.count(mutant["old"]) != 1:
        raise RuntimeError("patch of %s does not apply (%d matches)" % (mutant["file"], text.count(mutant["old"])))
    target.write_text(text.replace(mutant["old"], mutant["new"]))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="mutant names to build, all by default")
    arguments = parser.parse_args()

    runs = bench_runs()
    BUILD.mkdir(parents=True, exist_ok=True)

    # RTL as released: every run must pass
    clean = BUILD / "clean"
    try:
        binary = build(clean, design_files(), arguments.threads)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print("rtl   lane RTL: %s" % error)
        print("lane ports: FAIL")
        return 1
    failed, seconds = run_all(binary, clean, runs, stop_at_failure=False)
    print("%-5s %-58s %s" % ("rtl", "lane RTL, %d runs in %.1f s" % (len(runs), seconds),
                             "pass" if not failed else "FAIL " + ", ".join(failed)))
    status = 0 if not failed else 1

    for mutant in MUTANTS:
        if arguments.only and mutant["name"] not in arguments.only:
            continue
        folder = BUILD / ("mutant_" + mutant["name"])
        if folder.exists():
            shutil.rmtree(folder)
        try:
            files = mutant_files(mutant, folder)
            failed, _ = run_all(build(folder, files, arguments.threads), folder, runs, stop_at_failure=True)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print("%-5s %-58s ERROR %s" % (mutant["name"], mutant["what"], error))
            status = 1
            continue
        verdict = ("caught by " + failed[0]) if failed else "survived"
        if mutant["must_catch"] and not failed:
            verdict += ", but the bench must catch it"
            status = 1
        print("%-5s %-58s %s" % (mutant["name"], mutant["what"], verdict))

    print("lane ports: %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())

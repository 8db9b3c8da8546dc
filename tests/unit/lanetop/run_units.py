#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_units.py : payload buffer and lane configuration benches
# ---------------------------------------------------------------------------
"""Builds and runs the lane top unit benches and the lane's tap count check,
then checks that each bench fails on a copy of the RTL with a known fault."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"
BUILD = ROOT / "build" / "lanetop" / "units"
TIMEOUT_S = 600
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# ===========================================================================
# Benches
# ===========================================================================

BENCHES = {
    "payload_buffer": {
        "top": "payload_buffer_tb",
        "rtl": ["bbrx_sync.sv", "bbrx_reset_sync.sv", "bbrx_reset_clear.sv", "bbrx_sram_payload.sv",
                "bbrx_pay_output.sv", "bbrx_payload_buffer.sv"],
        "models": [SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
                   SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"],
        "bench": "payload_buffer_tb.sv",
        "runs": ["+test=back_to_back", "+test=overrun", "+test=full_buffers",
                 "+test=family_reset", "+test=link_reset", "+test=handoff_sweep",
                 "+test=stalled_cut_buffer0", "+test=stalled_cut_buffer1",
                 "+test=random_resets +verilator+seed+1",
                 "+test=random_resets +verilator+seed+2",
                 "+test=random_resets +verilator+seed+3"],
        # A decoder that offers a 257th word must trip the assertion
        "must_fail": ["+test=too_many_words"],
    },
    "lane": {
        "top": "lane_tb",
        "rtl": "bbrx_lane.f",
        "models": [HERE / "cell_models.sv",
                   SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
                   SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                   SRAM_MODELS / "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
                   SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"],
        "bench": "lane_tb.sv",
        "runs": ["+test=all"],
        "must_fail": [],
    },
    "lane_config": {
        "top": "lane_config_tb",
        "rtl": ["bbrx_sync.sv", "bbrx_reset_sync.sv", "bbrx_reset_clear.sv", "bbrx_lane_config.sv"],
        "models": [],
        "bench": "lane_config_tb.sv",
        "runs": ["+test=basic", "+test=link_reset", "+test=family_reset", "+test=both_resets"],
        "must_fail": [],
    },
}

# Each fault is one edit of one RTL file. At least one run of the named
# bench must fail on it.
FAULTS = [
    ("payload_buffer", "cut packet gives its buffer back at the family reset", "bbrx_payload_buffer.sv",
     "if (taken[buffer] && sent[buffer] && !full_sync[buffer]) begin",
     "if ((taken[buffer] && sent[buffer] && !full_sync[buffer]) || family_clear) begin"),
    ("payload_buffer", "cut packet without CUT", "bbrx_payload_buffer.sv",
     "(stage2_cut ? CUT_BIT : '0)",
     "'0"),
    ("payload_buffer", "write side claims only the buffer in turn", "bbrx_payload_buffer.sv",
     "assign claim_ok     = free[write_pointer] | free[~write_pointer];",
     "assign claim_ok     = free[write_pointer];"),
    ("payload_buffer", "overrun flag never set", "bbrx_payload_buffer.sv",
     "          overrun <= 1'b1;",
     "          overrun <= 1'b0;"),
    ("payload_buffer", "write side ignores the link controller reset", "bbrx_payload_buffer.sv",
     "    end else if (link_clear) begin",
     "    end else if (1'b0) begin"),
    ("payload_buffer", "output queue one slot short", "bbrx_pay_output.sv",
     "assign space = reserved < COUNT_WIDTH'(DEPTH);",
     "assign space = reserved <= COUNT_WIDTH'(DEPTH);"),
    ("lane", "decoder gate shut during the family reset", "bbrx_lane.sv",
     ".enable      (rx_active | sync_found | ~rst_lane_n),",
     ".enable      (rx_active | sync_found),"),
    ("lane", "sample count cleared by the link controller reset", "bbrx_lane.sv",
     "negedge rst_lane_n) begin\n    if (!rst_lane_n) begin\n      sample_valid",
     "negedge rst_lc_sync_n) begin\n    if (!rst_lc_sync_n) begin\n      sample_valid"),
    ("lane_config", "ready stays high after the last word", "bbrx_lane_config.sv",
     "cfg_ready <= ~(cfg_valid & cfg_ready & cfg_last) & ~commit & ~commit_wait & ~raise",
     "cfg_ready <= ~commit_wait & ~raise"),
    ("lane_config", "set in force cleared by the link controller clear", "bbrx_lane_config.sv",
     "    end else if (load) begin",
     "    end else if (link_clear) begin\n      sync_word <= '0;\n    end else if (load) begin"),
    ("lane_config", "lane side loads on either edge of the request", "bbrx_lane_config.sv",
     "assign load = request_sync & ~acknowledge;",
     "assign load = request_sync ^ acknowledge;"),
    ("lane_config", "port side ignores the family reset", "bbrx_lane_config.sv",
     "      commit_wait <= 1'b0;\n      request     <= 1'b0;\n    end else begin",
     "      commit_wait <= commit_wait;\n      request     <= request;\n    end else begin"),
]

# The lane is accepted at 36 taps only, while its channel filter and front
# still build at 8 to 40 taps in their own benches.
TAP_COUNTS = [(34, False), (36, True), (38, False)]
TAP_MESSAGE = "the lane is accepted at 36 taps only"


# ===========================================================================
# Build and run
# ===========================================================================

def rtl_files(name):
    """The bench's RTL files, from a list or from a source list file."""
    files = BENCHES[name]["rtl"]
    if isinstance(files, list):
        return files
    text = re.sub(r"//.*", "", (RTL / files).read_text())
    return [word for word in text.split() if word.endswith(".sv")]


def build(name, rtl_folder, folder, threads):
    bench = BENCHES[name]
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(path) for path in bench["models"]]
    sources += [str(rtl_folder / file) for file in rtl_files(name)]
    sources.append(str(HERE / bench["bench"]))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-j", str(threads), "--top-module", bench["top"],
               "-Mdir", str(folder / "obj")] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    if result.returncode != 0:
        raise RuntimeError("build of %s failed:\n%s" % (name, result.stderr[-3000:]))
    return folder / "obj" / ("V" + bench["top"])


def run(binary, plusargs):
    """Returns (passed, last lines). A crash, a time-out or a missing
    BENCH PASS line is a failure."""
    try:
        result = subprocess.run([str(binary)] + plusargs.split(), capture_output=True,
                                text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return False, ["time-out"]
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    passed = (result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
              and not any("BENCH FAIL" in line or "%Error" in line for line in lines))
    return passed, lines[-4:] + result.stderr.splitlines()[-2:]


def elaborate_lane(rtl_folder, taps):
    """Returns (elaborated, messages) of a lint run of the lane."""
    sources = [str(path) for path in BENCHES["lane"]["models"]]
    sources += [str(rtl_folder / file) for file in rtl_files("lane")]
    # Verilator reports an elaboration $error as the USERERROR warning, which
    # -Wno-fatal alone would let through.
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-USERERROR",
               "-DFUNCTIONAL", "--top-module", "bbrx_lane", "-GCHANNEL_TAPS=%d" % taps] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    return result.returncode == 0, result.stderr


def check_tap_counts(rtl_folder):
    """Returns (passed, failed) over the tap counts."""
    passed = 0
    failed = 0
    for taps, accepted in TAP_COUNTS:
        elaborated, messages = elaborate_lane(rtl_folder, taps)
        if accepted:
            ok = elaborated
        else:
            ok = not elaborated and TAP_MESSAGE in messages
        print("%-4s lane CHANNEL_TAPS=%d %s" % ("pass" if ok else "FAIL", taps,
                                               "elaborates" if accepted else "stopped by the tap check"))
        if not ok:
            headlines = [line for line in messages.splitlines() if line.startswith("%")]
            print("     " + "\n     ".join(headlines[-4:] or ["no message"]))
        passed += ok
        failed += not ok
    return passed, failed


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--no-faults", action="store_true", help="skip the seeded fault runs")
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    for name, bench in BENCHES.items():
        binary = build(name, RTL, BUILD / name, arguments.threads)
        for plusargs in bench["runs"]:
            ok, tail = run(binary, plusargs)
            print("%-4s %s %s" % ("pass" if ok else "FAIL", name, plusargs))
            if not ok:
                print("     " + "\n     ".join(tail))
            passed += ok
            failed += not ok
        for plusargs in bench["must_fail"]:
            ok, tail = run(binary, plusargs)
            print("%-4s %s %s (must fail)" % ("FAIL" if ok else "pass", name, plusargs))
            passed += not ok
            failed += ok

    tap_passed, tap_failed = check_tap_counts(RTL)
    passed += tap_passed
    failed += tap_failed

    if not arguments.no_faults:
        for index, (name, title, file, old, new) in enumerate(FAULTS):
            folder = BUILD / ("fault%d" % index)
            rtl_copy = folder / "rtl"
            if rtl_copy.exists():
                shutil.rmtree(rtl_copy)
            rtl_copy.mkdir(parents=True)
            for source in rtl_files(name):
                shutil.copy(RTL / source, rtl_copy / source)
            text = (rtl_copy / file).read_text()
            if text.count(old) != 1:
                print("FAIL fault '%s': edit does not match the RTL" % title)
                failed += 1
                continue
            (rtl_copy / file).write_text(text.replace(old, new))
            binary = build(name, rtl_copy, folder, arguments.threads)
            caught = [plusargs for plusargs in BENCHES[name]["runs"] if not run(binary, plusargs)[0]]
            ok = bool(caught)
            print("%-4s fault '%s' caught by %s" % ("pass" if ok else "FAIL", title,
                                                    ", ".join(caught) if caught else "no run"))
            passed += ok
            failed += not ok

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# probe_figures.py : figures of the survivor probes, per run
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# ===========================================================================
# Figures and the bounds that each survivor reason rests on
# ===========================================================================
# A bound is the largest value allowed in every run. None prints the figure
# without a bound.
FIGURES = [
    ("7",   "pair_loads",                       None),
    ("7",   "pair_loads_different",             None),
    ("7",   "different_in_reset",               None),
    ("7",   "outputs_reached",                  0),
    ("7",   "fewest_loads_to_output",           None),
    ("100", "pair_loads",                       None),
    ("100", "pair_loads_different",             None),
    ("100", "different_in_reset",               None),
    ("100", "outputs_reached",                  0),
    ("100", "fewest_loads_to_output",           None),
    ("32",  "resets",                           None),
    ("32",  "entry8_wrong_first_sample",        None),
    ("32",  "entry8_wrong_later",               0),
    ("32",  "entry8_wrong_not_40_for_32",       0),
    ("32",  "filter_outputs",                   None),
    ("32",  "filter_outputs_different",         0),
    ("108", "filter_outputs",                   None),
    ("108", "filter_outputs_different",         None),
    ("108", "different_with_gain_held",         None),
    ("108", "largest_step_with_gain_held",      1),
    ("108", "largest_step",                     None),
    ("96",  "loads",                            None),
    ("96",  "loads_different",                  0),
    ("101", "symbols_in_payload",               None),
    ("101", "symbols_outside_payload",          0),
    ("101", "payload_bits",                     None),
    ("101", "payload_bits_different",           0),
    ("106", "detections",                       None),
    ("106", "largest_timer",                    7),
    ("14",  "reset_edges",                      None),
    ("14",  "valid_in_reset",                   0),
    ("g32", "resets",                           None),
    ("g32", "filter_outputs",                   None),
    ("g32", "filter_outputs_different",         None),
    ("g32", "largest_index_different",          9),
    ("g32", "fewest_outputs_to_detection",      None),
]

# Counts that must be above zero over all runs, so that no probe passes
# on a register that it never saw used
ACTIVE = [
    ("7",   "pair_loads"),
    ("32",  "filter_outputs"),
    ("108", "filter_outputs"),
    ("96",  "loads"),
    ("101", "symbols_in_payload"),
    ("106", "detections"),
    ("14",  "reset_edges"),
    ("g32", "filter_outputs"),
]

LINE = re.compile(r"^PROBE (\w+) (\w+) (-?\d+)$")


def read_run(log):
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    figures = {}
    for line in lines:
        match = LINE.match(line.strip())
        if match:
            figures[(match.group(1), match.group(2))] = int(match.group(3))
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in text
    return passed, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    faults = []
    totals = {}
    largest = {}
    fewest = {}
    for run in args.runs:
        log = args.folder / f"{run}.log"
        if not log.exists():
            faults.append(f"{run}: no log")
            continue
        passed, figures = read_run(log)
        if not passed:
            faults.append(f"{run}: the bench did not pass")
        for mutant, name, bound in FIGURES:
            key = (mutant, name)
            if key not in figures:
                faults.append(f"{run}: mutant {mutant} {name} not reported")
                continue
            value = figures[key]
            print(f"{run:<10} mutant {mutant:<4} {name:<30} {value:>8}")
            totals[key] = totals.get(key, 0) + value
            largest[key] = max(largest.get(key, value), value)
            if value >= 0:
                fewest[key] = min(fewest.get(key, value), value)
            if bound is not None and value > bound:
                faults.append(f"{run}: mutant {mutant} {name} is {value}, over {bound}")

    # Totals, or the extreme for figures that are maxima and minima. A
    # minimum of -1 stands for a run where the event never happened.
    for mutant, name, bound in FIGURES:
        key = (mutant, name)
        if key not in totals:
            continue
        if name.startswith("fewest"):
            print(f"{'fewest':<10} mutant {mutant:<4} {name:<30} {fewest.get(key, -1):>8}")
        elif name.startswith("largest"):
            print(f"{'largest':<10} mutant {mutant:<4} {name:<30} {largest[key]:>8}")
        else:
            print(f"{'total':<10} mutant {mutant:<4} {name:<30} {totals[key]:>8}")

    for key in ACTIVE:
        if totals.get(key, 0) == 0:
            faults.append(f"mutant {key[0]} {key[1]} is 0 over all runs")

    for fault in faults:
        print(f"PROBE FAIL: {fault}")
    if faults:
        return 1
    print(f"probes: {len(args.runs)} runs, every figure within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())

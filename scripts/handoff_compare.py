#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_compare.py : timing model port slacks against flat timing
# ---------------------------------------------------------------------------
"""Compare the worst setup and hold slack of every port, timed through the
Liberty model, with the same figures timed on the routed netlist and its
parasitics. Both runs use the same boundary SDC. A port whose slacks differ
by more than the tolerance, that is timed on one side only, or that is
missing from either file fails the check. Ports given with --waive are
still compared and printed, but do not fail it.

Usage: handoff_compare.py REFERENCE MODEL [--tolerance NS]"""

import argparse
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"handoff_compare: {path}: unreadable line '{line.rstrip()}'")
            table[fields[0]] = fields[1:]
    if not table:
        sys.exit(f"handoff_compare: {path} holds no port")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--waive", default="", help="comma-separated ports")
    args = parser.parse_args()
    waived = set(filter(None, args.waive.split(",")))

    reference = read(args.reference)
    model = read(args.model)
    misses = []
    worst = {"setup": 0.0, "hold": 0.0}
    timed = 0
    for port in sorted(set(reference) | set(model)):
        if port not in reference or port not in model:
            misses.append(f"{port}: only in {'the model' if port in model else 'the reference'}")
            continue
        for check, flat, modelled in zip(("setup", "hold"), reference[port], model[port]):
            if flat == "none" and modelled == "none":
                continue
            if "none" in (flat, modelled):
                misses.append(f"{port} {check}: flat {flat}, model {modelled}")
                continue
            timed += 1
            difference = float(modelled) - float(flat)
            if port not in waived:
                worst[check] = max(worst[check], abs(difference))
            if abs(difference) > args.tolerance and port in waived:
                print(f"  waived {port} {check}: flat {flat}, model {modelled}, difference {difference:+.3f}")
            elif abs(difference) > args.tolerance:
                misses.append(f"{port} {check}: flat {flat}, model {modelled}, difference {difference:+.3f}")

    print(f"{args.model}: {len(reference)} ports, {timed} slacks compared, "
          f"largest difference{' without waived ports' if waived else ''} setup {worst['setup']:.3f} ns, hold {worst['hold']:.3f} ns, "
          f"tolerance {args.tolerance:.3f} ns")
    for miss in misses:
        print(f"  miss {miss}")
    if misses:
        print(f"liberty check: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("liberty check: PASS")


if __name__ == "__main__":
    main()

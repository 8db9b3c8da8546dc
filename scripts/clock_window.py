#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_window.py : lane clock pin arrivals against the window
# ---------------------------------------------------------------------------
"""Judge scan_clk's arrival at each lane's clk_lc pin against its clk_lane
pin in shift, early and late, for every run given, against the lane's clock
window.

Usage: clock_window.py --window-file FILE [--window NS] LABEL=REPORT ...

LABEL is CORNER,EXTRACTION (slow,flow). Exit status 1 when a lane is outside
the window, 2 when a figure cannot be read.
"""

import argparse
import re
import sys

LANES = [f"u_lane{index}" for index in range(4)]
PINS = ["clk_lane", "clk_lc"]


class Unreadable(Exception):
    pass


def read_window(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = re.findall(r"^set clk_lc_window\s+([0-9]*\.?[0-9]+)\s*$", text, re.M)
    if len(found) != 1:
        raise Unreadable(f"{path}: no single 'set clk_lc_window NS' line")
    return float(found[0])


def read_report(path):
    """Early and late arrival of each lane pin, and the cells to it."""
    arrivals = {}
    paths = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "pin" and len(fields) == 11:
                    lane, pin = fields[1], fields[2]
                    if fields[3] != "early" or fields[5] != "late":
                        raise ValueError
                    arrivals[lane, pin] = (float(fields[4]), float(fields[6]))
                    continue
                if fields[0] == "path" and len(fields) == 6:
                    paths.setdefault((fields[1], fields[2]), []).append((fields[3], fields[4], float(fields[5])))
                    continue
            except ValueError:
                pass
            raise Unreadable(f"{path}:{number}: unreadable line '{line.rstrip()}'")
    for lane in LANES:
        for pin in PINS:
            if (lane, pin) not in arrivals:
                raise Unreadable(f"{path}: no arrival at {lane}/{pin}")
            if (lane, pin) not in paths:
                raise Unreadable(f"{path}: no clock path to {lane}/{pin}")
    return arrivals, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window-file", required=True)
    parser.add_argument("--window", type=float, help="judge against this window instead")
    parser.add_argument("runs", nargs="+", metavar="LABEL=REPORT")
    arguments = parser.parse_args()

    try:
        window = read_window(arguments.window_file)
        stated = window
        if arguments.window is not None:
            window = arguments.window
        runs = []
        for run in arguments.runs:
            label, separator, path = run.partition("=")
            if not separator or label.count(",") != 1:
                raise Unreadable(f"run '{run}' is not CORNER,EXTRACTION=REPORT")
            runs.append((label.split(","), read_report(path)))
    except Unreadable as error:
        print(f"clock window: {error}")
        return 2

    note = "" if window == stated else f" (narrowed from {stated:.3f} ns)"
    print(f"Window: clk_lc within {window:.3f} ns of clk_lane, early and late{note}")
    print("Lead is the clk_lane arrival minus the clk_lc arrival, in ns.")
    outside = 0
    for lane in LANES:
        print("")
        print(lane)
        print(f"  {'corner':<6} {'extraction':<10} {'clk_lane early/late':>20} {'clk_lc early/late':>18} "
              f"{'lead early/late':>16} {'margin':>7}  verdict")
        for (corner, extraction), (arrivals, _) in runs:
            lane_early, lane_late = arrivals[lane, "clk_lane"]
            lc_early, lc_late = arrivals[lane, "clk_lc"]
            lead_early = lane_early - lc_early
            lead_late = lane_late - lc_late
            margin = window - max(abs(lead_early), abs(lead_late))
            verdict = "inside" if margin >= 0 else "OUTSIDE"
            outside += margin < 0
            print(f"  {corner:<6} {extraction:<10} {lane_early:9.3f} /{lane_late:7.3f}   {lc_early:7.3f} /{lc_late:7.3f}"
                  f"  {lead_early:6.3f} /{lead_late:6.3f} {margin:7.3f}  {verdict}")

    print("")
    corner, extraction = runs[0][0]
    _, paths = runs[0][1]
    print(f"Clock paths from the scan_clk pin to u_lane0, {corner} corner, {extraction} extraction (late arrival, ns)")
    for pin in PINS:
        cells = ", ".join(f"{name} {arrival:.3f}" for name, _, arrival in paths["u_lane0", pin])
        print(f"  {pin}: {cells}")

    print("")
    if outside:
        print(f"clock window: {outside} lane figures outside the {window:.3f} ns window")
        return 1
    print(f"clock window: every lane inside the {window:.3f} ns window")
    return 0


if __name__ == "__main__":
    sys.exit(main())

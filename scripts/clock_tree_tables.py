#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_tree_tables.py : clock tree figures as reStructuredText tables
# ---------------------------------------------------------------------------
# Usage: scripts/clock_tree_tables.py FOLDER
import csv
import sys
from pathlib import Path

folder = Path(sys.argv[1])


def read(name):
    path = folder / name
    if not path.exists():
        sys.exit(f"{path}: missing")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if len(rows) < 2:
        sys.exit(f"{path}: no rows")
    return rows[0], rows[1:]


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


# ===========================================================================
# Trees and taps
# ===========================================================================

for clock in ("clk_rf", "clk_lc"):
    header, rows = read(f"tree_{clock}.tsv")
    table(f"{clock} tree, upper paths (arrivals at the slow corner in ns, positions in um)", header, rows)

header, rows = read("taps.tsv")
table("Taps feeding the lanes", header, rows)
for clock in ("clk_rf", "clk_lc"):
    taps = [row for row in rows if row[0] == clock]
    lanes = sum(len(row[header.index("lanes")].split()) for row in taps)
    print(f"{clock}: {lanes} lanes fed from {len(taps)} taps")
print()

# ===========================================================================
# Division of the insertion delay
# ===========================================================================

header, division = read("division.tsv")
table("Division of the insertion delay per lane (slow corner, ns)", header, division)

register_header, registers = read("registers.tsv")
table("Register clock pin arrivals (slow corner, ns)", register_header, registers)

column = {name: index for index, name in enumerate(header)}


def values(name):
    return [float(row[column[name]]) for row in division]


top = next((row for row in registers if row[0] == "clk_rf" and row[1] == "top"), None)
family = next((row for row in registers if row[0] == "family"), None)
if top is None or family is None:
    sys.exit("registers.tsv: no clk_rf top or family row")
summary = [
    ("Pin to the lane gates", span(values("pin_to_gate_ns"))),
    ("Of which the mux", span(values("mux_ns"))),
    ("Gate to the lane's pin", span(values("gate_to_lane_pin_ns"))),
    ("Inside the lane", span(values("inside_min_ns") + values("inside_max_ns"))),
    ("Top's clk_rf registers", span([float(top[3]), float(top[4])])),
    ("Largest register arrival", family[4]),
]
table("Division of the insertion delay, ranges over the lanes (slow corner, ns)", ["Part", "Measured"], summary)

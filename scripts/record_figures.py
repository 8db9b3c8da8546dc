#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# record_figures.py : copy a sign-off run's figures into runs/signoff.csv
# ---------------------------------------------------------------------------
# Usage: scripts/record_figures.py LEVEL LOG
# LOG is the console output of 'signoff run', whose figures line is read.
import csv
import sys

level, log = sys.argv[1], sys.argv[2]

figures = None
with open(log) as handle:
    for line in handle:
        if line.startswith("figures:"):
            figures = dict(item.split("=", 1) for item in line.split()[1:])
if not figures:
    sys.exit(f"{log}: no figures line")

with open("runs/signoff.csv") as handle:
    rows = list(csv.reader(handle))
header, body = rows[0], [row for row in rows[1:] if row[0] != level]
body += [[level, name, value] for name, value in figures.items()]
body.sort(key=lambda row: (row[0], row[1]))

with open("runs/signoff.csv", "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(body)
print(f"{level}: {len(figures)} figures recorded")

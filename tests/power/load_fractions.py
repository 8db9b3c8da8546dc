#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# load_fractions.py : load fraction tables from the probe's counts
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

COUNT = re.compile(r"^LOAD PROBE (CLOCK|BRANCH|BANK) (\d+) (\d+)$")
END   = re.compile(r"^LOAD PROBE END (\d+) (\d+) (\d+)$")

LEVEL_TITLES = {
    "lane": "Lane 0 (bbrx_tb.dut.u_lane0, module bbrx_lane)",
    "top":  "Top logic (bbrx_top without its four lanes)",
}


class CountError(Exception):
    pass


# ===========================================================================
# Counts
# ===========================================================================

def read_counts(log, manifest):
    try:
        lines = log.read_text(errors="replace").splitlines()
    except OSError as error:
        raise CountError(f"{log}: cannot be read ({error.strerror})")
    if "BENCH PASS" not in [line.strip() for line in lines]:
        raise CountError(f"{log}: the run did not print BENCH PASS")
    if any("BENCH FAIL" in line for line in lines):
        raise CountError(f"{log}: the run printed BENCH FAIL")

    sizes = {"CLOCK": len(manifest["clocks"]), "BRANCH": len(manifest["branches"]),
             "BANK": len(manifest["banks"])}
    counts = {kind: {} for kind in sizes}
    ended = False
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line.startswith("LOAD PROBE"):
            continue
        match = COUNT.match(line)
        if match:
            kind, index, value = match.group(1), int(match.group(2)), int(match.group(3))
            if index >= sizes[kind]:
                raise CountError(f"{log}:{number}: {kind.lower()} {index} is not in the probe")
            if index in counts[kind]:
                raise CountError(f"{log}:{number}: {kind.lower()} {index} is counted twice")
            counts[kind][index] = value
            continue
        match = END.match(line)
        if match:
            found = tuple(int(value) for value in match.groups())
            expected = (sizes["CLOCK"], sizes["BRANCH"], sizes["BANK"])
            if found != expected:
                raise CountError(f"{log}:{number}: the probe holds {found} clocks, branches and banks, "
                                 f"the list {expected}")
            ended = True
            continue
        raise CountError(f"{log}:{number}: unparsed count line '{line}'")
    if not ended:
        raise CountError(f"{log}: no LOAD PROBE END line")

    for kind, records in (("CLOCK", manifest["clocks"]), ("BRANCH", manifest["branches"]),
                          ("BANK", manifest["banks"])):
        for index, record in enumerate(records):
            if index not in counts[kind]:
                name = record.get("bank") or record.get("branch") or record.get("clock")
                raise CountError(f"{log}: {kind.lower()} {index} ({record['level']} {name}) has no count line")
    for index, clock in enumerate(manifest["clocks"]):
        if counts["CLOCK"][index] == 0:
            raise CountError(f"{log}: zero cycles counted on {clock['level']} {clock['clock']} ({clock['net']})")
    for index, bank in enumerate(manifest["banks"]):
        cycles = counts["CLOCK"][bank["clock_index"]]
        if counts["BANK"][index] > cycles:
            raise CountError(f"{log}: {bank['level']} {bank['bank']} loads in {counts['BANK'][index]} "
                             f"of {cycles} cycles")
        for branch in bank["branch_indices"]:
            if counts["BANK"][index] > counts["BRANCH"][branch]:
                raise CountError(f"{log}: {bank['level']} {bank['bank']} loads in {counts['BANK'][index]} cycles, "
                                 f"more than the {counts['BRANCH'][branch]} edges that "
                                 f"{manifest['branches'][branch]['branch']} passed")
    return counts


# ===========================================================================
# Tables
# ===========================================================================

def table(headers, rows, right):
    widths = [len(header) for header in headers]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]

    def line(cells):
        return "  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(headers), rule] + [line(row) for row in rows])


def bank_rows(banks):
    return [[bank["bank"], bank["level"], bank["clock"], bank["branch"] or "-", str(bank["bits"]),
             str(bank["cycles"]), str(bank["loaded"]), f"{bank['fraction']:.5f}", f"{bank['idle']:.1f}"]
            for bank in banks]


def unit_rows(banks):
    units = {}
    for bank in banks:
        entry = units.setdefault(bank["unit"], {"banks": 0, "bits": 0, "loaded_bits": 0.0, "idle": 0.0})
        entry["banks"] += 1
        entry["bits"] += bank["bits"]
        entry["loaded_bits"] += bank["bits"] * bank["fraction"]
        entry["idle"] += bank["idle"]
    order = sorted(units, key=lambda unit: (-units[unit]["idle"], unit))
    rows = [[unit, str(units[unit]["banks"]), str(units[unit]["bits"]),
             f"{units[unit]['loaded_bits'] / units[unit]['bits']:.5f}", f"{units[unit]['idle']:.1f}"]
            for unit in order]
    bits = sum(entry["bits"] for entry in units.values())
    loaded = sum(entry["loaded_bits"] for entry in units.values())
    idle = sum(entry["idle"] for entry in units.values())
    rows.append(["total", str(sum(entry["banks"] for entry in units.values())), str(bits),
                 f"{loaded / bits:.5f}", f"{idle:.1f}"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", type=Path, required=True, help="banks.json of the generated probe")
    parser.add_argument("--log", type=Path, required=True, help="log of the workload run")
    parser.add_argument("--tsv", type=Path, required=True)
    parser.add_argument("--text", type=Path, required=True)
    parser.add_argument("--origin", required=True, help="line naming the commit and run")
    args = parser.parse_args()

    try:
        try:
            manifest = json.loads(args.banks.read_text())
        except (OSError, ValueError) as error:
            raise CountError(f"{args.banks}: cannot be read ({error})")
        counts = read_counts(args.log, manifest)
    except CountError as error:
        print(f"load fractions: {error}", file=sys.stderr)
        return 1

    banks = []
    for index, bank in enumerate(manifest["banks"]):
        cycles = counts["CLOCK"][bank["clock_index"]]
        loaded = counts["BANK"][index]
        fraction = loaded / cycles
        banks.append(dict(bank, cycles=cycles, loaded=loaded, fraction=fraction,
                          idle=bank["bits"] * (1.0 - fraction)))
    banks.sort(key=lambda bank: (-bank["idle"], bank["level"], bank["bank"]))

    # Machine-readable table
    columns = ["level", "bank", "unit", "clock", "branch", "bits", "cycles", "loaded", "fraction", "idle_bits"]
    lines = ["\t".join(columns)]
    for bank in banks:
        lines.append("\t".join([bank["level"], bank["bank"], bank["unit"], bank["clock"], bank["branch"] or "-",
                                str(bank["bits"]), str(bank["cycles"]), str(bank["loaded"]),
                                f"{bank['fraction']:.6f}", f"{bank['idle']:.2f}"]))
    args.tsv.write_text("\n".join(lines) + "\n")

    # Readable tables
    bank_headers = ["bank", "level", "clock", "branch", "bits", "cycles", "loaded", "fraction", "idle bits"]
    bank_right = {4, 5, 6, 7, 8}
    text = ["# " + args.origin, ""]
    text.append("A bank loads in a cycle when the value of its kept bits differs from the value")
    text.append("one cycle of its source clock earlier. Each bank is sampled at the falling edge")
    text.append("of its source clock (clk_lane for the lane's gated branches), from the release")
    text.append("of rst_rf_n and rst_lc_n to the end of the run. A register that is loaded with")
    text.append("its own value does not count, so an enable is high at least this often. Idle")
    text.append("bits are bits x (1 - fraction), the sort key, which does not weigh the clock rate.")
    text.append("")
    text.append("1. Clocks")
    text.append("")
    text.append(table(["level", "clock", "sampled at", "cycles"],
                      [[clock["level"], clock["clock"], clock["net"], str(counts["CLOCK"][index])]
                       for index, clock in enumerate(manifest["clocks"])], {3}))
    text.append("")
    text.append("2. Gated branches")
    text.append("")
    rows = []
    for index, branch in enumerate(manifest["branches"]):
        cycles = counts["CLOCK"][branch["clock_index"]]
        opened = counts["BRANCH"][index]
        rows.append([branch["level"], branch["branch"], branch["clock"], str(opened), str(cycles),
                     f"{opened / cycles:.5f}"])
    text.append(table(["level", "gate", "clock", "edges passed", "cycles", "open fraction"], rows, {3, 4, 5}))
    for number, level in enumerate(("lane", "top"), 3):
        members = [bank for bank in banks if bank["level"] == level]
        text.append("")
        text.append(f"{number}. {LEVEL_TITLES[level]}, {len(members)} banks, "
                    f"{sum(bank['bits'] for bank in members)} bits")
        text.append("")
        text.append(table(bank_headers, bank_rows(members), bank_right))
    for number, level in enumerate(("lane", "top"), 5):
        members = [bank for bank in banks if bank["level"] == level]
        text.append("")
        text.append(f"{number}. Units of the {level} (first two levels of hierarchy)")
        text.append("")
        text.append(table(["unit", "banks", "bits", "fraction", "idle bits"], unit_rows(members), {1, 2, 3, 4}))
    removed = manifest["removed"]
    text.append("")
    text.append(f"Bits that synthesis removed are left out ({removed['lane']} in the lane, {removed['top']} at the top).")
    text.append("The unit (own) holds the registers of the level's module itself, and the")
    text.append("fraction of a unit is weighted by bits.")
    args.text.write_text("\n".join(text) + "\n")

    for level in ("lane", "top"):
        members = [bank for bank in banks if bank["level"] == level]
        bits = sum(bank["bits"] for bank in members)
        idle = sum(bank["idle"] for bank in members)
        print(f"load fractions: {level}, {len(members)} banks, {bits} bits, {idle:.1f} idle bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())

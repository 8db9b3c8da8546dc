#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_record.py : run record of one ECO
# ---------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
FIGURES = ("setup_worst_ns", "setup_failing", "setup_tns_ns", "hold_worst_ns", "hold_failing",
           "hold_tns_ns", "slew_violations", "capacitance_violations", "fanout_violations")
CHANGES = ("repair_setup", "repair_hold", "repair_rules", "cells_added", "cells_resized",
           "cells_moved", "cells_removed", "nets_rerouted")


def read_items(path, keys):
    """Key-value lines; a missing file, key or unparsed line stops the record."""
    if not path.exists():
        raise SystemExit(f"eco record: missing {path}")
    items = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "cell":
            continue
        if len(fields) != 2:
            raise SystemExit(f"eco record: unparsed line in {path}: {line}")
        items[fields[0]] = float(fields[1])
    missing = [key for key in keys if key not in items]
    if missing:
        raise SystemExit(f"eco record: {path} lacks {', '.join(missing)}")
    return items


def count_violations(path):
    if not path.exists():
        raise SystemExit(f"eco record: missing violation report {path}")
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("work", help="folder of the ECO's measurements and change list")
    parser.add_argument("--database", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)

    before = {(mode, corner): read_items(work / f"before.{mode}.{corner}.txt", FIGURES)
              for mode in MODES for corner in CORNERS}
    after = {(mode, corner): read_items(work / f"after.{mode}.{corner}.txt", FIGURES)
             for mode in MODES for corner in CORNERS}
    # The functional pass works in the ECO's folder and the shift pass, on
    # its result, in shift/. The second pass's check is that of the result.
    passes = {"func": work, "shift": work / "shift"}
    pass_changes = {mode: read_items(folder / "changes.txt", CHANGES) for mode, folder in passes.items()}
    changes = {key: sum(pass_changes[mode][key] for mode in passes) for key in CHANGES}
    cells = [line.split()[1:] for folder in passes.values()
             for line in (folder / "changes.txt").read_text().splitlines() if line.startswith("cell ")]
    violations = count_violations(passes["shift"] / "eco_drc.rpt")
    route_violations = None
    for mode, folder in passes.items():
        if any(pass_changes[mode][key] for key in ("repair_setup", "repair_hold", "repair_rules")):
            route_violations = (route_violations or 0) + count_violations(folder / "eco_route_drc.rpt")

    lines = [f"ECO record of {arguments.level}", ""]
    lines.append(f"Routed database  {arguments.database}")
    lines.append(f"ECO result       {arguments.result}")
    lines.append(f"Margins          setup {arguments.setup_margin:.3f} ns, hold {arguments.hold_margin:.3f} ns, "
                 "functional then shift mode, each corner alone")
    lines.append("")

    asked = [f"{name} ({mode})" for mode in passes
             for name, key in (("setup", "repair_setup"), ("hold", "repair_hold"), ("design rules", "repair_rules"))
             if pass_changes[mode][key]]
    if asked:
        lines.append(f"Repaired         {', '.join(asked)}")
    else:
        lines.append("Repaired         nothing: every slack of both modes met its margin and no design rule was broken,")
        lines.append("                 so the database was written again without change and not rerouted")
    lines.append(f"Cells added      {int(changes['cells_added'])}")
    lines.append(f"Cells resized    {int(changes['cells_resized'])}")
    lines.append(f"Cells moved      {int(changes['cells_moved'])}")
    lines.append(f"Cells removed    {int(changes['cells_removed'])}")
    lines.append(f"Nets rerouted    {int(changes['nets_rerouted'])}")
    if route_violations is not None:
        lines.append(f"Router DRC       {route_violations} after incremental detailed routing")
    lines.append(f"DRC after ECO    {violations} (design-rule check of the whole result)")
    lines.append("")

    header = f"{'Mode':<6} {'Corner':<6} {'Setup before':>12} {'Setup after':>12} {'Hold before':>12} " \
             f"{'Hold after':>12} {'Failing':>9} {'Rules':>9}"
    lines.append("Worst slack in ns; failing endpoints and slew, capacitance and fanout violations, before/after")
    lines.append(header)
    unmet = []
    for mode in MODES:
        for corner in CORNERS:
            old = before[(mode, corner)]
            new = after[(mode, corner)]
            failing_old = int(old["setup_failing"] + old["hold_failing"])
            failing_new = int(new["setup_failing"] + new["hold_failing"])
            rules_old = int(old["slew_violations"] + old["capacitance_violations"] + old["fanout_violations"])
            rules_new = int(new["slew_violations"] + new["capacitance_violations"] + new["fanout_violations"])
            lines.append(f"{mode:<6} {corner:<6} {old['setup_worst_ns']:>12.3f} {new['setup_worst_ns']:>12.3f} "
                         f"{old['hold_worst_ns']:>12.3f} {new['hold_worst_ns']:>12.3f} "
                         f"{f'{failing_old}/{failing_new}':>9} {f'{rules_old}/{rules_new}':>9}")
            if failing_new:
                unmet.append(f"{mode} {corner}: {failing_new} endpoints with negative slack")
            if rules_new:
                unmet.append(f"{mode} {corner}: {rules_new} slew, capacitance or fanout violations")
    lines.append("")

    if cells:
        lines.append("Changed cells")
        for name, master in cells[:200]:
            lines.append(f"  {master:<24} {name}")
        if len(cells) > 200:
            lines.append(f"  and {len(cells) - 200} more")
        lines.append("")

    if violations or route_violations:
        unmet.append(f"{violations} design-rule violations after the ECO")
    for item in unmet:
        lines.append(f"UNMET  {item}")
    lines.append("ECO " + ("UNMET" if unmet else "CLEAN"))

    text = "\n".join(lines) + "\n"
    (work / "eco.rpt").write_text(text)
    print(text, end="")

    # A routing fault stops the build; timing left open is judged by the
    # layout checks against the pending list.
    return 1 if violations or route_violations else 0


if __name__ == "__main__":
    sys.exit(main())

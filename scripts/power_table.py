#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table.py : sign-off power by unit and by class
# ---------------------------------------------------------------------------
"""Split one level's sign-off power into units and cell classes.

Usage: power_table.py REPORT_DIR [--tsv FILE]

REPORT_DIR holds report.json and power/instances.tsv. Exit status 1 when
the tables do not add up to the report or an input cannot be read.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

SUM_TOLERANCE = 0.005
FLOOR_MW = 1e-3
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]

TYPICAL_LIBERTY = "sg13g2_stdcell_typ_1p20V_25C.lib"

CLASSES = ["registers", "clock tree", "clock gates", "logic", "fill and antenna", "SRAM", "hardened blocks"]
SRAM_PATTERN = re.compile(r"RM_IHPSG13_")
CLOCK_GATE_PATTERN = re.compile(r"sg13g2_(slgcp|lgcp)_")

# The report's own groups, each the sum of these classes
REPORT_GROUPS = [
    ("sequential_power_mw",    ["registers"]),
    ("clock_power_mw",         ["clock tree", "clock gates"]),
    ("combinational_power_mw", ["logic", "fill and antenna"]),
    ("macro_power_mw",         ["SRAM", "hardened blocks"]),
]

FLOW_UNIT = "(flow: clock tree, repair, taps)"
SYNTHESIS_NAME = re.compile(r"_\d+_$")


class Failure(Exception):
    pass


# ===========================================================================
# Sign-off results
# ===========================================================================

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure(f"{path}: no figure power_mw")
    return report


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                instance, cell = fields[index[0]], fields[index[1]]
                watts = [float(fields[column]) for column in index[2:]]
                if not instance or not cell or not all(math.isfinite(value) for value in watts):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            rows.append((instance, cell, watts))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# ===========================================================================
# Liberty
# ===========================================================================
# Only what classing and tracing need: pin directions and functions, clock
# pins, storage groups and the clock gate attribute of every cell.

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;'
    r'|(\})', re.S)


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value, close = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "storage": False, "clock_gate": False}
                cells[argument] = cell
            elif cell is not None and len(stack) == 3:
                if group in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell["storage"] = True
                elif group == "pin":
                    pin = {"direction": "", "function": "", "clock": False}
                    cell["pins"][argument] = pin
        elif close:
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            if len(stack) < 3:
                pin = None
            if len(stack) < 2:
                cell = None
        elif attribute and cell is not None:
            value = value.strip().strip('"')
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif pin is not None and len(stack) == 3:
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute in ("function", "state_function"):
                    pin["function"] = value
                elif attribute == "clock":
                    pin["clock"] = value == "true"
    if stack:
        raise Failure(f"{path}: unbalanced braces")
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells


def evaluate(function, values):
    """Liberty boolean expression on 0 and 1, in Python's bitwise operators."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    for name, value in values.items():
        expression = re.sub(rf"\b{re.escape(name)}\b", str(value), expression)
    if not re.fullmatch(r"[01~&|^()\s]+", expression):
        raise ValueError(function)
    return eval(expression) & 1


def kind_of(cell):
    """buffer, inverter, mux (a 2:1 multiplexer, with its data pins) or None."""
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if len(outputs) != 1 or cell["storage"] or cell["clock_gate"]:
        return None, []
    function = cell["pins"][outputs[0]]["function"]
    if not function or len(inputs) not in (1, 3):
        return None, []
    tables = {}
    for row in range(2 ** len(inputs)):
        values = {name: (row >> bit) & 1 for bit, name in enumerate(inputs)}
        try:
            tables[row] = evaluate(function, values)
        except (ValueError, SyntaxError):
            return None, []
    if len(inputs) == 1:
        if tables == {0: 0, 1: 1}:
            return "buffer", inputs
        if tables == {0: 1, 1: 0}:
            return "inverter", inputs
        return None, []
    for select in range(3):
        first, second = [bit for bit in range(3) if bit != select]

        def follows(bit, level):
            return all(tables[row] == (row >> bit) & 1 for row in tables if (row >> select) & 1 == level)

        if (follows(first, 0) and follows(second, 1)) or (follows(second, 0) and follows(first, 1)):
            return "mux", [inputs[first], inputs[second]]
    return None, []


# ===========================================================================
# Layout
# ===========================================================================

def read_def(path):
    """Components, nets as lists of (instance, pin), and port directions.

    Names lose DEF's escapes, as in the sign-off's power table.
    """
    components = {}
    nets = {}
    ports = {}
    section = None
    name = None
    connections = []
    in_routing = False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                word = stripped.split(" ", 1)[0]
                if word in ("COMPONENTS", "NETS", "PINS"):
                    section = word
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    components[fields[1].replace("\\", "")] = fields[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    port = stripped.split()[1].replace("\\", "")
                    ports[port] = ""
                if "+ DIRECTION" in stripped:
                    ports[port] = stripped.split("+ DIRECTION", 1)[1].split()[0]
            elif section == "NETS":
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    connections = []
                    nets[name] = connections
                    in_routing = False
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if not in_routing and name is not None:
                    head = stripped.split("+", 1)[0] if not stripped.startswith("+") else ""
                    head = head.replace(";", "")
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        connections.append((instance.replace("\\", ""), pin.replace("\\", "")))
                    if "+" in stripped:
                        in_routing = True
                if stripped.endswith(";"):
                    name = None
    if not components:
        raise Failure(f"{path}: no COMPONENTS section")
    if not nets:
        raise Failure(f"{path}: no NETS section")
    return components, nets, ports


# ===========================================================================
# Classes and clock trace
# ===========================================================================

def class_of_cell(cell, library, hardened):
    if cell in hardened:
        return "hardened blocks"
    if SRAM_PATTERN.match(cell):
        return "SRAM"
    if cell not in library:
        return None
    entry = library[cell]
    if entry["clock_gate"] or CLOCK_GATE_PATTERN.match(cell):
        return "clock gates"
    if entry["storage"]:
        return "registers"
    if not any(pin["direction"] == "output" for pin in entry["pins"].values()):
        return "fill and antenna"
    return "logic"


def trace_clocks(components, nets, ports, library):
    """Cells that pass a clock on, found from the clock ports and gates.

    Clock roots are found backward from every Liberty clock pin (register,
    latch and clock gate) through buffers, inverters and the data pins of
    2:1 muxes. A root is an input port, a clock gate output, or any other
    driver met on the way (a register output for a divided clock). Every
    clock gate output is a root too. From each root the nets are then
    followed forward through the same cells, and every buffer, inverter and
    mux reached is in the clock tree.
    """
    pins_of = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance].append((pin, net))
    kinds = {cell: kind_of(entry) for cell, entry in library.items()}

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    return instance, pin
                continue
            entry = library.get(components.get(instance))
            if entry and entry["pins"].get(pin, {}).get("direction") == "output":
                return instance, pin
        return None

    def output_net(instance):
        entry = library[components[instance]]
        for pin, net in pins_of[instance]:
            if entry["pins"].get(pin, {}).get("direction") == "output":
                return net
        return None

    roots = set()
    visited = set()
    pending = []
    for instance, master in components.items():
        entry = library.get(master)
        if not entry:
            continue
        for pin, net in pins_of[instance]:
            if entry["pins"].get(pin, {}).get("clock"):
                pending.append(net)
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        source = driver(net)
        if source is None:
            roots.add(net)
            continue
        instance, pin = source
        kind, passing = kinds.get(components.get(instance), (None, []))
        if instance == "PIN" or kind is None:
            roots.add(net)
            continue
        for through_pin, through_net in pins_of[instance]:
            if through_pin in passing:
                pending.append(through_net)

    # A gate that clocks only hardened blocks is met by no Liberty clock pin
    gates = [instance for instance, master in components.items()
             if library.get(master, {}).get("clock_gate")]
    for instance in gates:
        roots.add(output_net(instance))
    roots.discard(None)

    tree = set()
    clock_nets = set()
    pending = sorted(roots)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                continue
            master = components.get(instance)
            kind, passing = kinds.get(master, (None, []))
            if kind and pin in passing:
                tree.add(instance)
                following = output_net(instance)
                if following:
                    pending.append(following)

    ports_found = sorted(net for net in roots
                         if any(instance == "PIN" for instance, _ in nets.get(net, [])))
    return tree, clock_nets, ports_found, gates


# ===========================================================================
# Units
# ===========================================================================

def fold_index(level):
    return re.sub(r"\[\d+\]$", "[*]", level)


def named_unit(instance, cell_class, level):
    """Unit from the instance name, or None for a synthesis-made cell."""
    if "." in instance:
        path = instance.rsplit(".", 1)[0].split(".")
        return ".".join(fold_index(part) for part in path[:2])
    if cell_class in ("SRAM", "hardened blocks"):
        return instance
    if SYNTHESIS_NAME.match(instance):
        return None
    if "$" in instance:
        return f"({level} module)"
    return FLOW_UNIT


def attribute_units(instances, components, nets, library, level):
    """Give each cell of a flat netlist its unit.

    A named cell takes the first two levels of its hierarchy. Synthesis-made
    cells (_123_) carry none, so each takes the unit that most of its loads
    belong to, nearest loads first, through other such cells and through
    the flow's buffers. What drives only ports or nothing goes by its
    drivers, and what is left to the level's own module.
    """
    units = {}
    for instance, cell_class in instances.items():
        units[instance] = named_unit(instance, cell_class, level)

    loads = defaultdict(list)
    drivers = defaultdict(list)
    for net, connections in nets.items():
        sources = []
        sinks = []
        for instance, pin in connections:
            if instance == "PIN":
                continue
            entry = library.get(components.get(instance))
            direction = entry["pins"].get(pin, {}).get("direction") if entry else "input"
            if direction == "output":
                sources.append(instance)
            else:
                sinks.append(instance)
        for source in sources:
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)

    # The flow's own cells relay a unit but stay in the flow's row
    relay = {instance: None for instance, unit in units.items() if unit in (None, FLOW_UNIT)}

    def known(instance):
        if instance in relay:
            return relay[instance]
        return units.get(instance)

    for neighbours in (loads, drivers):
        waiting = {instance for instance, unit in relay.items() if unit is None}
        while waiting:
            chosen = {}
            for instance in waiting:
                votes = Counter(known(other) for other in neighbours[instance])
                votes.pop(None, None)
                if votes:
                    best = max(votes.values())
                    chosen[instance] = min(unit for unit, count in votes.items() if count == best)
            if not chosen:
                break
            relay.update(chosen)
            waiting -= set(chosen)

    for instance, unit in relay.items():
        if units[instance] is None:
            units[instance] = unit or f"({level} module)"
    return units


# ===========================================================================
# Tables
# ===========================================================================

def add(total, watts):
    for index, value in enumerate(watts):
        total[index] += value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir", metavar="REPORT_DIR")
    parser.add_argument("--def", dest="def_file", help="layout (default REPORT_DIR/layout/final.def)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="standard cell Liberty (default: the kit's typical one)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=REPORT_DIR",
                        help="a hardened block and its own sign-off results")
    parser.add_argument("--tsv", help="also write the tables here")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.report_dir)
        figures = report["figures"]
        level = report.get("name") or os.path.basename(os.path.normpath(arguments.report_dir))
        rows = read_instances(arguments.report_dir)

        libraries = arguments.liberty
        if not libraries:
            if "FLOW_HOME" not in os.environ:
                raise Failure("no --liberty given, and FLOW_HOME is not set")
            libraries = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib", TYPICAL_LIBERTY)]
        library = {}
        for path in libraries:
            library.update(read_liberty(path))

        blocks = {}
        for block in arguments.block:
            name, separator, folder = block.partition("=")
            if not separator or not name:
                raise Failure(f"--block '{block}' is not NAME=REPORT_DIR")
            blocks[name] = read_report(folder)["figures"]["power_mw"]

        def_file = arguments.def_file or os.path.join(arguments.report_dir, "layout", "final.def")
        components, nets, ports = read_def(def_file)
    except Failure as error:
        print(f"power table: {error}")
        return 1

    errors = []
    classes = {}
    for instance, cell, _ in rows:
        cell_class = class_of_cell(cell, library, blocks)
        if cell_class is None:
            errors.append(f"cannot class cell {cell} of {instance}, which no Liberty holds"
                          " (a hardened block needs --block NAME=REPORT_DIR)")
        if instance not in components:
            errors.append(f"{instance} is not in {def_file}")
        elif components[instance] != cell:
            errors.append(f"{instance} is {cell} in the power table and {components[instance]} in {def_file}")
        classes[instance] = cell_class
        if len(errors) >= 10:
            break
    if len(rows) != len(components) and not errors:
        errors.append(f"{len(rows)} instances in the power table, {len(components)} in {def_file}")
    if errors:
        for error in errors:
            print(f"power table: {error}")
        return 1

    tree, clock_nets, clock_ports, gates = trace_clocks(components, nets, ports, library)
    for instance in tree:
        if classes[instance] == "logic":
            classes[instance] = "clock tree"
    units = attribute_units(classes, components, nets, library, level)

    # The sign-off adds a hardened block's own run's power to the total alone,
    # so its internal, switching and leakage stay as the power table has them.
    rows = [(instance, cell, watts[:3] + [watts[3] + blocks[cell] / 1e3] if cell in blocks else watts)
            for instance, cell, watts in rows]

    by_unit = defaultdict(lambda: [0.0] * 4)
    by_class = defaultdict(lambda: [0.0] * 4)
    matrix = defaultdict(lambda: [0.0] * 4)
    unit_cells = Counter()
    class_cells = Counter()
    matrix_cells = Counter()
    total = [0.0] * 4
    for instance, cell, watts in rows:
        unit, cell_class = units[instance], classes[instance]
        add(by_unit[unit], watts)
        add(by_class[cell_class], watts)
        add(matrix[unit, cell_class], watts)
        add(total, watts)
        unit_cells[unit] += 1
        class_cells[cell_class] += 1
        matrix_cells[unit, cell_class] += 1

    power_mw = figures["power_mw"]
    checks = [("sum of the instances", total[3], "power_mw")]
    for index, part in enumerate(PARTS[:3]):
        checks.append((f"{part} column", total[index], f"{part}_power_mw"))
    for figure, names in REPORT_GROUPS:
        checks.append((" + ".join(names), sum(by_class[name][3] for name in names), figure))
    failed = []
    compared = []
    for label, ours, figure in checks:
        theirs = figures.get(figure)
        if not isinstance(theirs, (int, float)):
            failed.append(f"report.json has no figure {figure}")
            continue
        ours *= 1e3
        compared.append((label, ours, figure, theirs))
        if abs(ours - theirs) > max(SUM_TOLERANCE * abs(theirs), FLOOR_MW):
            failed.append(f"{label} {ours:.3f} mW against {figure} {theirs:.3f} mW, over {SUM_TOLERANCE:.1%} apart")

    # ---------------------------------------------------------------------
    # Printed tables
    # ---------------------------------------------------------------------

    def share(watts):
        return 100.0 * watts[3] * 1e3 / power_mw if power_mw else 0.0

    def milliwatts(value, width):
        return f"{round(value * 1e3, 3) + 0.0:{width}.3f}"

    lines = []
    lines.append(f"Power of {level} from {arguments.report_dir}")
    lines.append(f"power_mw {power_mw:.3f}, workload {figures.get('workload_ns', 'unknown')} ns, "
                 f"{len(rows)} instances, {len(clock_nets)} clock nets from "
                 f"{', '.join(clock_ports)} and {len(gates)} clock gates")
    for name, value in sorted(blocks.items()):
        lines.append(f"{name}: {value:.3f} mW from its own run, added to each instance")
    lines.append("")

    header = f"{'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>7}"

    def row(name, width, count, watts):
        return (f"{name:<{width}} {count:>7} {milliwatts(watts[0], 9)} {milliwatts(watts[1], 9)} "
                f"{milliwatts(watts[2], 8)} {milliwatts(watts[3], 9)} {share(watts):6.1f}%")

    unit_order = sorted(by_unit, key=lambda unit: (unit.startswith("("), -by_unit[unit][3], unit))
    width = max(len(unit) for unit in unit_order + ["total"])
    lines.append("Power by unit (mW)")
    lines.append(f"{'unit':<{width}} {header}")
    for unit in unit_order:
        lines.append(row(unit, width, unit_cells[unit], by_unit[unit]))
    lines.append(row("total", width, len(rows), total))
    lines.append("")

    class_order = [name for name in CLASSES if class_cells[name]]
    class_width = max(len(name) for name in class_order + ["total"])
    lines.append("Power by class (mW)")
    lines.append(f"{'class':<{class_width}} {header}")
    for name in class_order:
        lines.append(row(name, class_width, class_cells[name], by_class[name]))
    lines.append(row("total", class_width, len(rows), total))
    lines.append("")

    short = {"registers": "regs", "clock tree": "tree", "clock gates": "gates", "logic": "logic",
             "fill and antenna": "fill", "SRAM": "SRAM", "hardened blocks": "blocks"}
    lines.append("Unit by class (total mW)")
    lines.append(f"{'unit':<{width}} " + " ".join(f"{short[name]:>7}" for name in class_order))
    for unit in unit_order:
        cells = []
        for name in class_order:
            cells.append(milliwatts(matrix[unit, name][3], 7) if matrix_cells[unit, name] else f"{'-':>7}")
        lines.append(f"{unit:<{width}} " + " ".join(cells))
    lines.append("")

    for label, ours, figure, theirs in compared:
        lines.append(f"check: {label:<32} {ours:9.3f} mW, {figure:<22} {theirs:9.3f} mW")
    print("\n".join(lines))

    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("table\tunit\tclass\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")

            def record(table, unit, name, count, watts):
                handle.write("\t".join([table, unit, name, str(count)]
                                       + [f"{value * 1e3:.6f}" for value in watts]
                                       + [f"{share(watts):.3f}"]) + "\n")

            for unit in unit_order:
                record("unit", unit, "", unit_cells[unit], by_unit[unit])
            for name in class_order:
                record("class", "", name, class_cells[name], by_class[name])
            for unit in unit_order:
                for name in class_order:
                    if matrix_cells[unit, name]:
                        record("matrix", unit, name, matrix_cells[unit, name], matrix[unit, name])
            record("total", "", "", len(rows), total)

    if failed:
        for message in failed:
            print(f"power table: {message}")
        return 1
    print(f"power table: {level} adds up to its report within {SUM_TOLERANCE:.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

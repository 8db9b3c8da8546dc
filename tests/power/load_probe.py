#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# load_probe.py : load counters for every register bank
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

# ===========================================================================
# Levels and their clocks
# ===========================================================================
# A clock source is a port of the level or the output of a divider gate,
# as the functional SDC of the level defines them. Every other clock gate
# on the way to a register is a gated branch of that clock.
LEVELS = {
    "lane": {
        "module": "bbrx_lane",
        "scope":  "u_lane0.",
        "sources": {
            "clk_lane": "clk_lane",
            "clk_lc":   "clk_lc",
        },
    },
    "top": {
        "module": "bbrx_top",
        "scope":  "",
        "sources": {
            "clk_rf":                             "clk_rf",
            "clk_lc":                             "clk_lc",
            "u_clock_reset.u_adc_gate.u_icg":     "clk_adc",
            "u_clock_reset.u_lane_gate0.u_icg":   "clk_lane",
            "u_clock_reset.u_lane_gate1.u_icg":   "clk_lane",
            "u_clock_reset.u_lane_gate2.u_icg":   "clk_lane",
            "u_clock_reset.u_lane_gate3.u_icg":   "clk_lane",
        },
    },
}

GATE_CELL   = re.compile(r"^sg13g2_slgcp_\d+$")
MUX_CELL    = re.compile(r"^sg13g2_mux2_\d+$")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
INVERT_CELL = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
TEST_SELECT = "test_mode"

PROBE_FILE = "bbrx_load_probe.sv"


class ProbeError(Exception):
    pass


# ===========================================================================
# Register lists
# ===========================================================================

def read_registers(path):
    rows = []
    seen = set()
    removed = 0
    try:
        text = path.read_text()
    except OSError as error:
        raise ProbeError(f"{path}: cannot be read ({error.strerror})")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ProbeError(f"{path}:{number}: expected 6 columns, found {len(fields)}")
        source, fate, instance, pin = fields[:4]
        if fate == "removed":
            removed += 1
            continue
        if fate != "kept":
            raise ProbeError(f"{path}:{number}: unknown fate '{fate}'")
        if source in seen:
            raise ProbeError(f"{path}:{number}: {source} is listed twice")
        seen.add(source)
        rows.append((source, instance, pin, number))
    if not rows:
        raise ProbeError(f"{path}: no kept register")
    return rows, removed


# ===========================================================================
# Netlist
# ===========================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN      = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT     = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = set()
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise ProbeError(f"{path}: cannot be read ({error.strerror})")
        current = None
        for number, line in enumerate(lines, 1):
            if current is not None:
                if line.strip() == ");":
                    current = None
                    continue
                match = PIN.match(line)
                if not match:
                    raise ProbeError(f"{path}:{number}: unparsed pin line '{line.strip()}'")
                self.pins[current][match.group(1)] = net_name(match.group(2))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                current = net_name(match.group(2))
                self.cells[current] = match.group(1)
                self.pins[current] = {}
                continue
            match = PORT.match(line)
            if match:
                self.ports.add(match.group(2))
                continue
            match = ASSIGN.match(line)
            if match:
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
        if not self.cells:
            raise ProbeError(f"{path}: no cell found")
        for instance, cell in self.cells.items():
            if not cell.startswith("sg13g2_"):
                continue
            for pin, net in self.pins[instance].items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)

    def registers(self):
        return {instance for instance, pins in self.pins.items()
                if "CLK" in pins and not GATE_CELL.match(self.cells[instance])}


def trace_clock(netlist, level, instance):
    """Source clock, gated branches and inversion of one register's clock."""
    sources = LEVELS[level]["sources"]
    pins = netlist.pins.get(instance)
    if pins is None:
        raise ProbeError(f"{level}: register {instance} is not in {netlist.path}")
    if "CLK" not in pins:
        raise ProbeError(f"{level}: register {instance} ({netlist.cells[instance]}) has no CLK pin")
    net = pins["CLK"]
    branches = []
    inverted = False
    for _ in range(64):
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net in netlist.ports:
            if net not in sources:
                raise ProbeError(f"{level}: the clock of {instance} comes from port {net}, which is no clock")
            return sources[net], net, branches, inverted
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ProbeError(f"{level}: the clock of {instance} stops at net {net}, which has no cell driver")
        cell_name, pin = driver
        cell = netlist.cells[cell_name]
        cell_pins = netlist.pins[cell_name]
        if GATE_CELL.match(cell) and pin == "GCLK":
            if cell_name in sources:
                return sources[cell_name], cell_name, branches, inverted
            branches.append(cell_name)
            net = cell_pins["CLK"]
        elif MUX_CELL.match(cell) and pin == "X":
            if cell_pins.get("S") != TEST_SELECT:
                raise ProbeError(f"{level}: the clock of {instance} passes mux {cell_name}, "
                                 f"whose select is {cell_pins.get('S')}, not {TEST_SELECT}")
            net = cell_pins["A0"]
        elif BUFFER_CELL.match(cell) and pin == "X":
            net = cell_pins["A"]
        elif INVERT_CELL.match(cell) and pin == "Y":
            inverted = not inverted
            net = cell_pins["A"]
        else:
            raise ProbeError(f"{level}: the clock of {instance} is driven by {cell} {cell_name}, "
                             f"which the trace does not pass")
    raise ProbeError(f"{level}: the clock of {instance} passes more than 64 cells")


# ===========================================================================
# Elaborated design
# ===========================================================================
# The elaborated tree gives each signal its declared dimensions, so that a
# register's name from synthesis maps onto an exact select of the RTL.

NAME = re.compile(r"^([A-Za-z_]\w*)((?:\[\d+\])*)$")
INDEX = re.compile(r"\[(\d+)\]")
RANGE = re.compile(r"^\[?(-?\d+):(-?\d+)\]?$")
KEYWORD_WIDTH = {"bit": 1, "logic": 1, "reg": 1, "byte": 8, "shortint": 16,
                 "int": 32, "integer": 32, "longint": 64}


def split_path(name):
    parts = []
    depth = 0
    start = 0
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            parts.append(name[start:position])
            start = position + 1
    parts.append(name[start:])
    return parts


class Design:
    def __init__(self, path):
        try:
            tree = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise ProbeError(f"{path}: cannot be read as the elaborated tree ({error})")
        self.path = path
        self.types = {}
        self.collect_types(tree)
        self.modules = {}
        self.module_names = {}
        for module in tree.get("modulesp", []):
            self.module_names[module["addr"]] = module["name"]
        for module in tree.get("modulesp", []):
            items = {}
            self.index(module, "", items)
            self.modules[module["name"]] = items

    def collect_types(self, node):
        if isinstance(node, dict):
            if node.get("type", "").endswith("DTYPE") and "addr" in node:
                self.types[node["addr"]] = node
            for value in node.values():
                self.collect_types(value)
        elif isinstance(node, list):
            for value in node:
                self.collect_types(value)

    def index(self, node, prefix, items):
        if isinstance(node, list):
            for value in node:
                self.index(value, prefix, items)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("type")
        if kind in ("VAR", "CELL") and node.get("name"):
            items.setdefault(prefix + node["name"], node)
            return
        if kind in ("GENBLOCK", "BEGIN") and node.get("name"):
            key = prefix + node["name"]
            items.setdefault(key, node)
            prefix = key + "."
        for field, value in node.items():
            if field != "genforp" and isinstance(value, (list, dict)):
                self.index(value, prefix, items)

    def dimensions(self, address):
        """Unpacked ranges, packed ranges and element width of a type."""
        unpacked = []
        packed = []
        for _ in range(32):
            node = self.types.get(address)
            if node is None:
                raise ProbeError(f"{self.path}: type {address} is missing")
            kind = node["type"]
            if kind in ("REFDTYPE", "ENUMDTYPE"):
                following = node.get("refDTypep")
                if following not in self.types:
                    following = node.get("dtypep")
                if following == address:
                    raise ProbeError(f"{self.path}: type {address} refers to itself")
                address = following
            elif kind in ("UNPACKARRAYDTYPE", "PACKARRAYDTYPE"):
                match = RANGE.match(node.get("declRange", ""))
                if not match:
                    raise ProbeError(f"{self.path}: array type {address} has no range")
                bounds = (int(match.group(1)), int(match.group(2)))
                (unpacked if kind == "UNPACKARRAYDTYPE" else packed).append(bounds)
                address = node["refDTypep"]
            elif kind == "BASICDTYPE":
                if node.get("range"):
                    match = RANGE.match(node["range"])
                    packed.append((int(match.group(1)), int(match.group(2))))
                elif node.get("keyword") in KEYWORD_WIDTH:
                    width = KEYWORD_WIDTH[node["keyword"]]
                    if width > 1:
                        packed.append((width - 1, 0))
                else:
                    raise ProbeError(f"{self.path}: type {address} ({node.get('keyword')}) has no width")
                width = 1
                for left, right in packed:
                    width *= abs(left - right) + 1
                return unpacked, packed, width
            else:
                raise ProbeError(f"{self.path}: type {address} is a {kind}, which the probe cannot count")
        raise ProbeError(f"{self.path}: type {address} nests too deep")

    def resolve(self, module, name):
        """Signal path, unpacked indices, packed select and element width of one register bit."""
        parts = split_path(name)
        items = self.modules.get(module)
        if items is None:
            raise ProbeError(f"{self.path}: module {module} is not in the design")
        prefix = ""
        for part in parts[:-1]:
            node = items.get(prefix + part)
            if node is None:
                raise ProbeError(f"{name}: no instance or generate block {part} in {module}")
            if node["type"] == "CELL":
                module = self.module_names.get(node.get("modp"))
                items = self.modules.get(module)
                if items is None:
                    raise ProbeError(f"{name}: instance {part} has no module in the design")
                prefix = ""
            elif node["type"] == "GENBLOCK":
                prefix += part + "."
            else:
                raise ProbeError(f"{name}: {part} in {module} is neither an instance nor a generate block")
        match = NAME.match(parts[-1])
        if not match:
            raise ProbeError(f"{name}: the last part is not a signal with indices")
        signal, indices = match.group(1), [int(value) for value in INDEX.findall(match.group(2))]
        node = items.get(prefix + signal)
        if node is None or node["type"] != "VAR":
            raise ProbeError(f"{name}: no signal {signal} in {module}")
        unpacked, packed, width = self.dimensions(node["dtypep"])
        if len(indices) == len(unpacked):
            if width != 1:
                raise ProbeError(f"{name}: names a {width}-bit element, not one bit")
            bit = None
        elif len(indices) == len(unpacked) + 1:
            bit = indices.pop()
        else:
            raise ProbeError(f"{name}: {len(indices)} indices for {len(unpacked)} unpacked dimensions")
        for value, (left, right) in zip(indices, unpacked):
            if not min(left, right) <= value <= max(left, right):
                raise ProbeError(f"{name}: index {value} is outside [{left}:{right}]")
        select = []
        position = None
        if bit is not None:
            if len(packed) == 1:
                left, right = packed[0]
                if not min(left, right) <= bit <= max(left, right):
                    raise ProbeError(f"{name}: bit {bit} is outside [{left}:{right}]")
                select = [bit]
                position = bit - right if left >= right else right - bit
            else:
                if not 0 <= bit < width:
                    raise ProbeError(f"{name}: bit {bit} is outside the {width} bits of {signal}")
                position = bit
                remainder = bit
                for left, right in reversed(packed):
                    size = abs(left - right) + 1
                    step = remainder % size
                    remainder //= size
                    select.insert(0, right + step if left >= right else right - step)
        path = ".".join(parts[:-1] + [signal])
        return path, tuple(indices), select, position, width


# ===========================================================================
# Banks
# ===========================================================================

def bit_text(path, element, select):
    return path + "".join(f"[{value}]" for value in element) + "".join(f"[{value}]" for value in select)


def unit_of(bank):
    parts = split_path(bank)
    if len(parts) == 1:
        return "(own)"
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:min(2, len(parts) - 1)]))


def build_banks(level, registers, netlist, design):
    settings = LEVELS[level]
    scope = settings["scope"]
    named = {instance for _, instance, _, _ in registers}
    missing = netlist.registers() - named
    if missing:
        raise ProbeError(f"{level}: {len(missing)} registers of the netlist are not in the register list, "
                         f"such as {sorted(missing)[0]}")
    banks = {}
    for source, instance, pin, number in registers:
        if pin != "Q":
            raise ProbeError(f"{level}: {source} is kept on pin {pin}, not Q")
        clock, root, branches, inverted = trace_clock(netlist, level, instance)
        if inverted:
            raise ProbeError(f"{level}: {source} is clocked on the falling edge, where the probe samples")
        path, element, select, position, width = design.resolve(settings["module"], source)
        bank = banks.setdefault(path, {"level": level, "bank": path, "clock": clock, "root": root,
                                       "branches": branches, "elements": {}})
        if bank["root"] != root:
            raise ProbeError(f"{level}: bank {path} has bits on {bank['root']} {bank['branches']} "
                             f"and on {root} {branches} ({source})")
        # A bank split over several gates of one clock (one gate per lane)
        # keeps only the gates common to all its bits.
        bank["branches"] = [gate for gate in bank["branches"] if gate in branches]
        entry = bank["elements"].setdefault(element, {"width": width, "bits": {}})
        entry["bits"][position] = select
    result = []
    for path in sorted(banks):
        bank = banks[path]
        terms = []
        bits = 0
        for element in sorted(bank["elements"]):
            entry = bank["elements"][element]
            bits += len(entry["bits"])
            if len(entry["bits"]) == entry["width"]:
                terms.append(scope + bit_text(path, element, []))
            else:
                for position in sorted(entry["bits"], reverse=True):
                    terms.append(scope + bit_text(path, element, entry["bits"][position]))
        result.append({
            "level":  level,
            "bank":   path,
            "unit":   unit_of(path),
            "clock":  bank["clock"],
            "root":   scope + (bank["root"] if bank["root"] in netlist.ports else bank["root"] + ".GCLK"),
            "branch": ",".join(gate.removesuffix(".u_icg") for gate in bank["branches"]),
            "gates":  [(gate.removesuffix(".u_icg"), scope + gate + ".GCLK") for gate in bank["branches"]],
            "bits":   bits,
            "terms":  terms,
        })
    return result


# ===========================================================================
# Probe source
# ===========================================================================

def wrap(terms, indent):
    lines = []
    line = ""
    for term in terms:
        piece = term + ", "
        if line and len(indent) + len(line) + len(piece) > 110:
            lines.append(line.rstrip())
            line = ""
        line += piece
    lines.append(line.rstrip().rstrip(","))
    return ("\n" + indent).join(lines)


def write_probe(banks, clocks, branches, sources, out):
    lines = []
    lines.append("// " + "-" * 75)
    lines.append(f"// {PROBE_FILE} : generated load counters of the register banks")
    lines.append("// " + "-" * 75)
    lines.append("// Written by tests/power/load_probe.py from the register lists of")
    lines.append("// synthesis (" + ", ".join(sources) + ").")
    lines.append("")
    ports = [("input logic rst_rf_n", ""), ("input logic rst_lc_n", "")]
    ports += [(f"input logic clock_{number}", f"{clock['level']} {clock['clock']}")
              for number, clock in enumerate(clocks)]
    ports += [(f"input logic branch_{number}", f"{branch['level']} {branch['branch']}")
              for number, branch in enumerate(branches)]
    ports += [(f"input logic [{bank['bits'] - 1}:0] bank_{number}", f"{bank['level']} {bank['bank']}")
              for number, bank in enumerate(banks)]
    width = max(len(port) for port, _ in ports) + 1
    lines.append("module bbrx_load_probe (")
    for number, (port, label) in enumerate(ports):
        text = "  " + port + ("," if number < len(ports) - 1 else "")
        lines.append((text.ljust(width + 3) + " // " + label) if label else text)
    lines.append(");")
    lines.append("")
    lines.append(f"  localparam int BANKS    = {len(banks)};")
    lines.append(f"  localparam int CLOCKS   = {len(clocks)};")
    lines.append(f"  localparam int BRANCHES = {len(branches)};")
    lines.append("")
    lines.append("  longint loads  [BANKS]    = '{default: 0};")
    lines.append("  longint cycles [CLOCKS]   = '{default: 0};")
    lines.append("  longint opened [BRANCHES] = '{default: 0};")
    lines.append("")
    lines.append("  // =========================================================================")
    lines.append("  // Counting window")
    lines.append("  // =========================================================================")
    lines.append("  // Counting starts once both resets have been asserted and released, and")
    lines.append("  // pauses while either is asserted.")
    lines.append("  bit reset_seen = 1'b0;")
    lines.append("  bit counting;")
    lines.append("")
    lines.append("  always @(negedge rst_rf_n or negedge rst_lc_n) begin")
    lines.append("    reset_seen = 1'b1;")
    lines.append("  end")
    lines.append("")
    lines.append("  assign counting = reset_seen && rst_rf_n && rst_lc_n;")
    lines.append("")
    lines.append("  // =========================================================================")
    lines.append("  // Banks by source clock")
    lines.append("  // =========================================================================")
    lines.append("  // Each bank is sampled at the falling edge of its source clock, half a")
    lines.append("  // cycle from the rising edge at which every register of the design loads.")
    for number, clock in enumerate(clocks):
        members = [index for index, bank in enumerate(banks) if bank["root"] == clock["net"]]
        lines.append("")
        lines.append(f"  // {clock['level']} {clock['clock']} ({clock['net']})")
        for index in members:
            lines.append(f"  logic [{banks[index]['bits'] - 1}:0] last_{index};")
        lines.append(f"  bit primed_{number} = 1'b0;")
        lines.append("")
        lines.append(f"  always @(negedge clock_{number}) begin")
        lines.append("    if (counting) begin")
        lines.append(f"      if (primed_{number}) begin")
        lines.append(f"        cycles[{number}]++;")
        for index in members:
            lines.append(f"        if (bank_{index} != last_{index}) loads[{index}]++;")
        lines.append("      end")
        for index in members:
            lines.append(f"      last_{index} = bank_{index};")
        lines.append(f"      primed_{number} = 1'b1;")
        lines.append("    end else begin")
        lines.append(f"      primed_{number} = 1'b0;")
        lines.append("    end")
        lines.append("  end")
    lines.append("")
    lines.append("  // =========================================================================")
    lines.append("  // Gated branches")
    lines.append("  // =========================================================================")
    for number, branch in enumerate(branches):
        lines.append("")
        lines.append(f"  always @(posedge branch_{number}) begin")
        lines.append(f"    if (counting) opened[{number}]++;")
        lines.append("  end")
    lines.append("")
    lines.append("  // =========================================================================")
    lines.append("  // Counts")
    lines.append("  // =========================================================================")
    lines.append("  final begin")
    lines.append("    for (int index = 0; index < CLOCKS; index++)")
    lines.append("      $display(\"LOAD PROBE CLOCK %0d %0d\", index, cycles[index]);")
    lines.append("    for (int index = 0; index < BRANCHES; index++)")
    lines.append("      $display(\"LOAD PROBE BRANCH %0d %0d\", index, opened[index]);")
    lines.append("    for (int index = 0; index < BANKS; index++)")
    lines.append("      $display(\"LOAD PROBE BANK %0d %0d\", index, loads[index]);")
    lines.append("    $display(\"LOAD PROBE END %0d %0d %0d\", CLOCKS, BRANCHES, BANKS);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind bbrx_top bbrx_load_probe u_load_probe (")
    connections = ["  .rst_rf_n (rst_rf_n)", "  .rst_lc_n (rst_lc_n)"]
    connections += [f"  .clock_{number} ({clock['net']})" for number, clock in enumerate(clocks)]
    connections += [f"  .branch_{number} ({branch['net']})" for number, branch in enumerate(branches)]
    for number, bank in enumerate(banks):
        if len(bank["terms"]) == 1:
            connections.append(f"  .bank_{number} ({bank['terms'][0]})")
        else:
            connections.append(f"  .bank_{number} ({{\n    " + wrap(bank["terms"], "    ") + "})")
    lines.append(",\n".join(connections))
    lines.append(");")
    (out / PROBE_FILE).write_text("\n".join(lines) + "\n")


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", type=Path, required=True, help="elaborated tree of bbrx_top (JSON)")
    parser.add_argument("--lane-registers", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--top-registers", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        design = Design(args.tree)
        banks = []
        removed = {}
        inputs = {"lane": (args.lane_registers, args.lane_netlist),
                  "top":  (args.top_registers, args.top_netlist)}
        for level, (registers_path, netlist_path) in inputs.items():
            registers, removed[level] = read_registers(registers_path)
            banks += build_banks(level, registers, Netlist(netlist_path), design)
    except ProbeError as error:
        print(f"load probe: {error}", file=sys.stderr)
        return 1

    clocks = []
    for bank in banks:
        if bank["root"] not in [clock["net"] for clock in clocks]:
            clocks.append({"level": bank["level"], "clock": bank["clock"], "net": bank["root"]})
    for bank in banks:
        bank["clock_index"] = [clock["net"] for clock in clocks].index(bank["root"])
    branches = []
    for bank in banks:
        for label, net in bank["gates"]:
            if net not in [branch["net"] for branch in branches]:
                branches.append({"level": bank["level"], "clock": bank["clock"], "branch": label, "net": net,
                                 "clock_index": bank["clock_index"]})
        bank["branch_indices"] = [[branch["net"] for branch in branches].index(net) for _, net in bank["gates"]]

    args.out.mkdir(parents=True, exist_ok=True)
    write_probe(banks, clocks, branches, [str(args.lane_registers), str(args.top_registers)], args.out)
    manifest = {
        "clocks":   clocks,
        "branches": branches,
        "removed":  removed,
        "banks":    [{key: bank[key] for key in ("level", "bank", "unit", "clock", "branch", "bits",
                                                 "clock_index", "branch_indices")} for bank in banks],
    }
    (args.out / "banks.json").write_text(json.dumps(manifest, indent=1) + "\n")
    for level in LEVELS:
        members = [bank for bank in banks if bank["level"] == level]
        print(f"load probe: {level}, {len(members)} banks, {sum(bank['bits'] for bank in members)} bits, "
              f"{removed[level]} removed bits left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())

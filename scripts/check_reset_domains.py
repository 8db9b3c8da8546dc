#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_reset_domains.py : asynchronous resets against clock domains
# ---------------------------------------------------------------------------
import argparse
import collections
import glob
import os
import re
import sys

# Clock and reset ports of each domain. clk_lane is a gated branch of
# clk_rf, so both belong to the clk_rf domain.
CLOCK_DOMAIN = {"clk_rf": "rf", "clk_lane": "rf", "clk_lc": "lc"}
RESET_DOMAIN = {"rst_rf_n": "rf", "rst_lc_n": "lc"}
DOMAIN_NAME = {"rf": "clk_rf", "lc": "clk_lc"}


# ===========================================================================
# Liberty
# ===========================================================================
# Only what the trace needs: pin directions, the clock and the clear and
# preset pins of each register or latch, and the clock pin of each clock
# gate.

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clock = None
        self.resets = []
        self.gate_clock = None

    @property
    def sequential(self):
        return self.clock is not None


def pins_of(expression):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9]*", expression)


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            line = line.split("/*")[0].strip()
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif kind == "pin" and len(stack) == 3:
                    pin = argument
                continue
            if line.startswith("}"):
                kind = stack.pop() if stack else None
                if kind == "pin" and len(stack) == 2:
                    pin = None
                if kind == "cell" and len(stack) == 1:
                    cell = None
                continue
            if cell is None or ":" not in line:
                continue
            key, value = (part.strip() for part in line.rstrip(";").split(":", 1))
            value = value.strip('"')
            inside = stack[2] if len(stack) == 3 else None
            if key == "direction" and pin is not None and len(stack) == 3:
                if value == "output":
                    cell.outputs.add(pin)
                elif value == "input":
                    cell.inputs.add(pin)
            elif key == "clock_gate_clock_pin" and pin is not None:
                cell.gate_clock = pin
            elif inside in ("ff", "latch"):
                if key in ("clocked_on", "enable") and cell.clock is None:
                    cell.clock = pins_of(value)[0]
                elif key in ("clear", "preset"):
                    for name in pins_of(value):
                        if name not in cell.resets:
                            cell.resets.append(name)
    return cells


# ===========================================================================
# Netlist
# ===========================================================================
# A flat structural netlist as synthesis writes it: ports, wires, cell
# instances with named pins, and plain assigns.

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z_0-9$]*)"
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(?:#\(.*?\)\s*)?(" + NAME + r")\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(" + NAME + r")\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


class Netlist:
    def __init__(self):
        self.inputs = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)


def read_netlist(path, cells):
    netlist = Netlist()
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(" + NAME + r")(.*?)\bendmodule", text, re.S)
    if not modules:
        raise SystemExit(f"{path}: no module")
    top_name, body = modules[-1]

    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "input":
                for name in declaration.group(5).split(","):
                    name = clean(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            netlist.driver[f"{name}[{bit}]"] = ("port", name)
                    else:
                        netlist.driver[name] = ("port", name)
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            for left, right in zip(split_bus(assign.group(1)), split_bus(assign.group(2))):
                netlist.driver[left] = ("assign", right)
            continue
        instance = INSTANCE.match(statement + ";")
        if not instance or instance.group(1) in ("module",):
            continue
        cell_name = clean(instance.group(1))
        name = clean(instance.group(2))
        pins = {clean(pin): clean(net) for pin, net in CONNECTION.findall(instance.group(3))}
        netlist.instances[name] = (cell_name, pins)
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell.outputs:
                netlist.driver[net] = ("cell", name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return top_name, netlist


def constant(net):
    return re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", net) is not None


# ===========================================================================
# Reset synchronizers
# ===========================================================================
# The module names come from the synchronizer source file, their instance
# names from every instantiation in the RTL. A flop of the flat netlist is a
# synchronizer flop where one level of its name is such an instance.

def synchronizer_instances(rtl_folder):
    with open(os.path.join(rtl_folder, "bbrx_reset_sync.sv")) as handle:
        modules = re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    instances = set()
    for path in glob.glob(os.path.join(rtl_folder, "*.sv")):
        with open(path) as handle:
            text = handle.read()
        for module in modules:
            pattern = r"\b" + module + r"\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\("
            instances.update(re.findall(pattern, text, re.S))
    return modules, instances


def is_synchronizer(name, instances):
    return any(level in instances for level in name.split(".")[:-1])


# ===========================================================================
# Trace
# ===========================================================================
# A register's domain is found by walking back from its clock pin through
# buffers, the test clock multiplexers, clock gates (their clock pin only)
# and dividing registers to a clock port. Ports that are not clocks, such
# as scan_clk and test_mode, end the walk, so every register takes its
# functional clock. A reset pin is walked back through combinational cells
# to ports and register outputs, which end the walk.

def cone(netlist, cells, net):
    """Sources of a net through combinational cells and assigns."""
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if constant(net):
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            sources.add(("undriven", net))
        elif driver[0] == "port":
            sources.add(("port", driver[1]))
        elif driver[0] == "assign":
            stack.append(driver[1])
        else:
            cell_name, pins = netlist.instances[driver[1]]
            cell = cells[cell_name]
            if cell.sequential or cell.gate_clock:
                sources.add(("register", driver[1]))
            else:
                stack.extend(pins[pin] for pin in cell.inputs if pin in pins)
    return sources


def clock_source(netlist, cells, net, gates=()):
    """Clock ports behind a clock pin, and the clock gates on the way."""
    ports = set()
    seen = set()
    stack = [(net, tuple(gates))]
    found_gates = set()
    while stack:
        net, path = stack.pop()
        if net in seen or constant(net):
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            if driver[1] in CLOCK_DOMAIN:
                ports.add(driver[1])
                found_gates.update(path)
        elif driver[0] == "assign":
            stack.append((driver[1], path))
        else:
            cell_name, pins = netlist.instances[driver[1]]
            cell = cells[cell_name]
            if cell.gate_clock:
                stack.append((pins[cell.gate_clock], path + (driver[1],)))
            elif cell.sequential:
                stack.append((pins[cell.clock], path))
            else:
                stack.extend((pins[pin], path) for pin in cell.inputs if pin in pins)
    return ports, found_gates


def clock_of(netlist, cells, instance, cache):
    cell_name, pins = netlist.instances[instance]
    net = pins.get(cells[cell_name].clock, "")
    if net not in cache:
        ports, gates = clock_source(netlist, cells, net)
        domains = {CLOCK_DOMAIN[port] for port in ports}
        domain = domains.pop() if len(domains) == 1 else None
        label = "/".join(sorted(ports)) or "none"
        if gates:
            label += " via " + ", ".join(sorted(gate.rsplit(".", 1)[0] for gate in gates))
        cache[net] = (domain, label)
    return cache[net]


# ===========================================================================
# Report
# ===========================================================================

def collapse(names):
    """Join the bits of a bus: a[3], a[2] ... become a[3:0]."""
    buses = collections.defaultdict(list)
    single = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            single.append(name)
    joined = single[:]
    for base, bits in buses.items():
        bits.sort()
        if bits == list(range(bits[0], bits[-1] + 1)) and len(bits) > 1:
            joined.append(f"{base}[{bits[-1]}:{bits[0]}]")
        else:
            joined.extend(f"{base}[{bit}]" for bit in bits)
    return sorted(joined)


def register_name(instance):
    # drop the cell suffix that synthesis appends, such as $_DFF_PN0_
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def rewire(netlist, cells, register, port):
    """Connects the reset pin of one register to a port, for the check's
    own test on a bad netlist."""
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if register_name(instance) == register and cell is not None and cell.resets:
            pins[cell.resets[0]] = port
            return
    raise SystemExit(f"no register {register} with a reset pin")


def check(netlist_path, liberty_paths, rtl_folder, rewires=()):
    cells = {}
    for path in liberty_paths:
        read_liberty(path, cells)
    top, netlist = read_netlist(netlist_path, cells)
    modules, synchronizers = synchronizer_instances(rtl_folder)
    for register, port in rewires:
        rewire(netlist, cells, register, port)

    clock_cache = {}
    counts = collections.Counter()
    offenders = collections.defaultdict(list)
    unknown = []

    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None or not cell.sequential or cell.gate_clock:
            continue
        counts["registers"] += 1
        # a reset pin held by a tie cell has an empty cone
        sources = set()
        for pin in cell.resets:
            if pin in pins:
                sources |= cone(netlist, cells, pins[pin])
        if not sources:
            continue
        counts["with reset"] += 1
        domain, label = clock_of(netlist, cells, instance, clock_cache)
        if domain is None:
            unknown.append((register_name(instance), label))
            continue
        counts[domain] += 1
        for kind, source in sorted(sources):
            if kind == "port" and RESET_DOMAIN.get(source, domain) != domain:
                offenders[(label, f"{source} port")].append(register_name(instance))
            elif kind == "register":
                source_domain, _ = clock_of(netlist, cells, source, clock_cache)
                if source_domain != domain:
                    what = "synchronizer" if is_synchronizer(source, synchronizers) else "register"
                    where = DOMAIN_NAME.get(source_domain, "unknown clock")
                    offenders[(label, f"{where} {what} {register_name(source)}")].append(register_name(instance))
            elif kind == "undriven":
                offenders[(label, f"undriven net {source}")].append(register_name(instance))

    print(f"{top}: {counts['registers']} registers, {counts['with reset']} with an asynchronous reset "
          f"({counts['rf']} on clk_rf, {counts['lc']} on clk_lc), "
          f"synchronizers of {', '.join(modules)}")
    if not counts["with reset"]:
        print(f"{top}: FAIL, no register with an asynchronous reset found")
        return False

    failed = set()
    for (label, source), names in sorted(offenders.items()):
        failed.update(names)
        print(f"  {label:<34} reset from {source}: {len(names)}")
        for name in collapse(sorted(set(names))):
            print(f"      {name}")
    for name, label in unknown:
        print(f"  clock {label}: no single domain for {name}")

    if failed or unknown:
        print(f"{top}: FAIL, {len(failed)} registers reset from the other domain, "
              f"{len(unknown)} registers with no clock domain")
        return False
    print(f"{top}: PASS, every asynchronous reset comes from its own domain")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--rewire", action="append", default=[], metavar="REGISTER=PORT",
                        help="drive a register's reset from a port before the check")
    arguments = parser.parse_args()
    rewires = [tuple(item.split("=", 1)) for item in arguments.rewire]

    passed = True
    for path in arguments.netlist:
        if not os.path.exists(path):
            print(f"{path}: FAIL, no netlist")
            passed = False
            continue
        passed &= check(path, arguments.liberty, arguments.rtl, rewires)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_shift_exceptions.py : shift-mode hold exceptions on the netlist
# ---------------------------------------------------------------------------
import argparse
import collections
import itertools
import os
import re
import sys


class Unparsed(Exception):
    pass


# ===========================================================================
# Liberty functions
# ===========================================================================
# Boolean expressions as Liberty writes them: ! and ' for not, * & and a
# space for and, + | for or, ^ for xor, 0 and 1.

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    def expression(index):
        node, index = term(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = term(index + 1)
            node = ("or", node, right)
        return node, index

    def term(index):
        node, index = xor(index)
        while index < len(tokens) and tokens[index] not in ("+", "|", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = xor(index)
            node = ("and", node, right)
        return node, index

    def xor(index):
        node, index = unary(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = unary(index + 1)
            node = ("xor", node, right)
        return node, index

    def unary(index):
        if index >= len(tokens):
            raise Unparsed(f"function {text!r}")
        token = tokens[index]
        if token == "!":
            node, index = unary(index + 1)
            node = ("not", node)
        elif token == "(":
            node, index = expression(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise Unparsed(f"function {text!r}")
            index += 1
        elif token in ("0", "1"):
            node, index = ("const", int(token)), index + 1
        elif token[0].isalpha() or token[0] == "_":
            node, index = ("var", token), index + 1
        else:
            raise Unparsed(f"function {text!r}")
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    node, index = expression(0)
    if index != len(tokens):
        raise Unparsed(f"function {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def assignments(names):
    names = sorted(names)
    for bits in itertools.product((0, 1), repeat=len(names)):
        yield dict(zip(names, bits))


# ===========================================================================
# Liberty
# ===========================================================================
# A generic group reader. Only the cell's own pin groups, its ff group and
# its test_cell are used.

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty_groups(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unparsed(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token.strip('"')
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = []
            index += 2
            while index < len(tokens) and tokens[index] not in (";", "}"):
                value.append(tokens[index].strip('"'))
                index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            stack[-1].attributes[name] = " ".join(value)
            continue
        if following == "(":
            arguments = []
            index += 2
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            continue
        raise Unparsed(f"{path}: unexpected {token!r}")
    if len(stack) != 1:
        raise Unparsed(f"{path}: unbalanced braces")
    return root


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.directions = {}
        self.functions = {}
        for pin in group.children("pin"):
            for name in pin.arguments:
                self.directions[name] = pin.attributes.get("direction", "")
                if "function" in pin.attributes:
                    self.functions[name] = pin.attributes["function"]
        flops = group.children("ff")
        self.next_state = flops[0].attributes.get("next_state") if flops else None
        self.sequential = bool(flops or group.children("latch") or group.children("statetable")
                               or "clock_gating_integrated_cell" in group.attributes)
        self.scan_enable = None
        self.scan_input = None
        for test in group.children("test_cell"):
            for pin in test.children("pin"):
                kind = pin.attributes.get("signal_type", "")
                if kind in ("test_scan_enable", "test_scan_enable_inverted"):
                    self.scan_enable = pin.arguments[0]
                elif kind in ("test_scan_in", "test_scan_in_inverted"):
                    self.scan_input = pin.arguments[0]
        self._role = None
        self._scan = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def combinational(self):
        return not self.sequential and bool(self.outputs()) and all(
            direction in ("input", "output") for direction in self.directions.values())

    # Buffer, inverter or tie, found from the output function
    def role(self):
        if self._role is not None:
            return self._role
        self._role = ("other",)
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or len(outputs) != 1 or len(inputs) > 1:
            return self._role
        output = outputs[0]
        if output not in self.functions:
            return self._role
        function = parse_function(self.functions[output])
        if not inputs:
            if not variables(function):
                self._role = ("tie", evaluate(function, {}))
            return self._role
        if variables(function) != {inputs[0]}:
            return self._role
        low, high = (evaluate(function, {inputs[0]: bit}) for bit in (0, 1))
        if (low, high) == (0, 1):
            self._role = ("buffer", inputs[0], output)
        elif (low, high) == (1, 0):
            self._role = ("inverter", inputs[0], output)
        return self._role

    # Scan enable value that selects the scan input, and the data pins that
    # the next state then ignores
    def scan(self):
        if self._scan is not None:
            return self._scan
        self._scan = (None, set())
        if self.next_state is None or self.scan_enable is None or self.scan_input is None:
            return self._scan
        function = parse_function(self.next_state)
        names = variables(function)
        if self.scan_enable not in names or self.scan_input not in names:
            raise Unparsed(f"{self.name}: next_state {self.next_state!r} lacks the scan pins")
        others = names - {self.scan_enable}
        for active in (0, 1):
            if all(evaluate(function, {**values, self.scan_enable: active}) == values[self.scan_input]
                   for values in assignments(others)):
                data = {pin for pin in others - {self.scan_input} if self.directions.get(pin) == "input"}
                self._scan = (active, data)
                break
        else:
            raise Unparsed(f"{self.name}: no scan enable value selects {self.scan_input} in {self.next_state!r}")
        return self._scan


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL: Liberty {path} not found")
        root = read_liberty_groups(path)
        for library in root.children("library"):
            for group in library.children("cell"):
                cells[group.arguments[0]] = Cell(group)
    if not cells:
        raise SystemExit("FAIL: no cell in the Liberty")
    return cells


# ===========================================================================
# Netlist
# ===========================================================================
# A structural netlist as the layout writes it: port and wire declarations,
# cell and black-box instances with named connections, plain assigns.

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z_0-9$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class TokenStream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise Unparsed(f"{self.path}: expected {expected!r}, found {token!r} near token {self.index}")
        self.index += 1
        return token


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_range(stream):
    stream.take("[")
    high = int(stream.take())
    stream.take(":")
    low = int(stream.take())
    stream.take("]")
    return high, low


def read_expression(stream, module):
    token = stream.peek()
    if token == "{":
        stream.take()
        bits = []
        while True:
            bits.extend(read_expression(stream, module))
            if stream.peek() == ",":
                stream.take()
                continue
            stream.take("}")
            return bits
    if token == ")":
        return []
    stream.take()
    if "'" in token:
        return constant_bits(token)
    if not (token.startswith("\\") or token[0].isalpha() or token[0] == "_"):
        raise Unparsed(f"{stream.path}: connection {token!r}")
    name = identifier(token)
    if stream.peek() == "[":
        stream.take()
        high = int(stream.take())
        if stream.peek() == ":":
            stream.take()
            low = int(stream.take())
            stream.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        stream.take("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def read_modules(path, headers_only=False):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: netlist {path} not found")
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        body = match.group(1)
        if headers_only:
            statements = body.split(";")
            body = ";".join(statements[:1] + [statement for statement in statements[1:]
                                               if re.match(r"\s*(input|output|inout)\b", statement)]) + ";"
        stream = TokenStream(VERILOG_TOKEN.findall(body), path)
        module = read_module(stream)
        modules[module.name] = module
    if not modules:
        raise SystemExit(f"FAIL: {path}: no module")
    return modules


def read_module(stream):
    module = Module(identifier(stream.take()))
    if stream.peek() == "(":
        stream.take()
        while stream.peek() != ")":
            token = stream.take()
            if token != ",":
                module.order.append(identifier(token))
        stream.take(")")
    stream.take(";")
    while stream.index < len(stream.tokens):
        keyword = stream.peek()
        if keyword in ("input", "output", "inout", "wire"):
            stream.take()
            if stream.peek() == "wire":
                stream.take()
            span = read_range(stream) if stream.peek() == "[" else None
            while True:
                name = identifier(stream.take())
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.ports[name] = keyword
                if stream.peek() != ",":
                    break
                stream.take()
            stream.take(";")
        elif keyword == "assign":
            stream.take()
            left = read_expression(stream, module)
            stream.take("=")
            right = read_expression(stream, module)
            stream.take(";")
            if len(left) != len(right):
                raise Unparsed(f"{stream.path}: assign of unequal widths")
            module.assigns.extend(zip(left, right))
        elif keyword == ";":
            stream.take()
        elif keyword == "":
            break
        else:
            cell = identifier(stream.take())
            if stream.peek() == "#":
                raise Unparsed(f"{stream.path}: parameterized instance of {cell}")
            name = identifier(stream.take())
            stream.take("(")
            pins = {}
            while stream.peek() != ")":
                if stream.peek() == ",":
                    stream.take()
                    continue
                if stream.peek() != ".":
                    raise Unparsed(f"{stream.path}: {name}: connection by position")
                stream.take(".")
                pin = identifier(stream.take())
                stream.take("(")
                pins[pin] = read_expression(stream, module)
                stream.take(")")
            stream.take(")")
            stream.take(";")
            module.instances[name] = (cell, pins)
    return module


# ===========================================================================
# Connectivity
# ===========================================================================
# Every bit of a pin becomes its own pin name (name[k] for a black-box bus),
# so that a net holds drivers, loads and pins of unknown direction.

class Design:
    def __init__(self, module, cells, blackboxes):
        self.module = module
        self.cells = cells
        self.blackboxes = blackboxes
        self.instances = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.unknown = collections.defaultdict(list)
        self.pin_net = {}
        self.pins = collections.defaultdict(list)
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[bit].append(("port", port))
                elif direction == "output":
                    self.loads[bit].append(("port", port))
                else:
                    self.unknown[bit].append(("port", port))
        for left, right in module.assigns:
            self.drivers[left].append(("assign", right))
            self.loads[right].append(("assign", left))
        for name, (cell_name, pins) in module.instances.items():
            self.instances[name] = cell_name
            cell = cells.get(cell_name)
            box = blackboxes.get(cell_name)
            for pin, nets in pins.items():
                if not nets:
                    continue
                if box is not None:
                    names = box.bits(pin) if len(nets) > 1 or pin in box.ranges else [pin]
                    direction = box.ports.get(pin, "")
                elif cell is not None:
                    names = [pin]
                    direction = cell.directions.get(pin, "")
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
                    direction = ""
                if len(names) != len(nets):
                    raise Unparsed(f"{name}/{pin}: {len(nets)} nets on a {len(names)}-bit pin")
                for bit, net in zip(names, nets):
                    self.pin_net[(name, bit)] = net
                    self.pins[name].append(bit)
                    if direction == "output":
                        self.drivers[net].append((name, bit))
                    elif direction == "input":
                        self.loads[net].append((name, bit))
                    else:
                        self.unknown[net].append((name, bit))

    def cell(self, instance):
        return self.cells.get(self.instances.get(instance))

    def reconnect(self, instance, pin, net):
        old = self.pin_net.get((instance, pin))
        if old is None:
            raise SystemExit(f"FAIL: {instance}/{pin} is not in the netlist")
        for table in (self.loads, self.drivers, self.unknown):
            if (instance, pin) in table[old]:
                table[old].remove((instance, pin))
                table[net].append((instance, pin))
        self.pin_net[(instance, pin)] = net


def describe(pin):
    instance, name = pin
    if instance == "port":
        return f"port {name}"
    if instance == "assign":
        return f"assign {name}"
    return f"{instance}/{name}"


# ===========================================================================
# Traces
# ===========================================================================

# Back from a pin through buffers and inverters to its source. Returns the
# source and the number of inversions, or a failure text.
def trace_back(design, net, limit=256):
    inversions = 0
    for _ in range(limit):
        if net.startswith("1'b"):
            return ("constant", net[3:]), inversions, None
        if design.unknown.get(net):
            return None, inversions, f"net {net} meets {describe(design.unknown[net][0])} of unknown direction"
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inversions, f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "port":
            return ("port", pin), inversions, None
        if instance == "assign":
            net = pin
            continue
        cell = design.cell(instance)
        role = cell.role()
        if role[0] == "tie":
            return ("constant", str(role[1])), inversions, None
        if role[0] not in ("buffer", "inverter"):
            return ("cell", f"{instance}/{pin}"), inversions, None
        if role[0] == "inverter":
            inversions += 1
        net = design.pin_net.get((instance, role[1]))
        if net is None:
            return None, inversions, f"{instance}/{role[1]} is unconnected"
    return None, inversions, f"no source within {limit} cells"


# Forward from a register's outputs through combinational cells to every
# load that is a register, a port or anything else. The cells crossed that
# are not buffers or inverters are returned as well.
def trace_forward(design, instance, limit=10000):
    cell = design.cell(instance)
    pending = [design.pin_net[(instance, pin)] for pin in cell.outputs() if (instance, pin) in design.pin_net]
    seen = set()
    ends = []
    gates = set()
    while pending:
        if len(seen) > limit:
            ends.append(("cone", ("port", f"over {limit} nets")))
            break
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for pin in design.unknown.get(net, []):
            ends.append(("unknown", pin))
        for load in design.loads.get(net, []):
            load_instance, load_pin = load
            if load_instance == "port":
                ends.append(("port", load))
                continue
            if load_instance == "assign":
                pending.append(load_pin)
                continue
            load_cell = design.cell(load_instance)
            if load_cell is not None and load_cell.combinational():
                if load_cell.role()[0] not in ("buffer", "inverter"):
                    gates.add(load_instance)
                for pin in load_cell.outputs():
                    output = design.pin_net.get((load_instance, pin))
                    if output is not None:
                        pending.append(output)
                continue
            ends.append(("pin", load))
    return ends, gates


class ScanEnable:
    def __init__(self, design, port):
        self.design = design
        self.port = port
        self.cache = {}

    # The pin must be at value when the port is at 1
    def check(self, instance, pin, value):
        net = self.design.pin_net.get((instance, pin))
        if net is None:
            return f"{instance}/{pin} is unconnected"
        if net not in self.cache:
            self.cache[net] = trace_back(self.design, net)
        source, inversions, failure = self.cache[net]
        if failure:
            return f"{instance}/{pin}: {failure}"
        if source != ("port", self.port):
            return f"{instance}/{pin} comes from {source[0]} {source[1]}, not from port {self.port}"
        if (1 + inversions) % 2 != value:
            return f"{instance}/{pin} is {1 - value} with {self.port} at 1 ({inversions} inversions)"
        return None


# ===========================================================================
# Exceptions in the SDC
# ===========================================================================
# Each hold false path to pins is proved by the rule of its ruled section.

EXCEPTION = re.compile(r"^\s*set_false_path\s+-hold\s+-to\s+\[get_pins\s+(-hierarchical\s+)?\{([^}]*)\}\s*\]\s*$")
RULED = re.compile(r"^#\s*={20,}\s*$")
RULES = {"Synchronizer first stages": "stage1", "Handshake words": "sink"}


def read_exceptions(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: SDC {path} not found")
    with open(path) as handle:
        lines = handle.read().splitlines()
    section = None
    exceptions = []
    unproved = []
    for number, line in enumerate(lines, 1):
        above = lines[number - 2] if number > 1 else ""
        below = lines[number] if number < len(lines) else ""
        if line.startswith("#") and not RULED.match(line) and RULED.match(above) and RULED.match(below):
            section = line.lstrip("#").strip()
            continue
        if not re.match(r"^\s*set_false_path\b.*-hold\b.*-to\s+\[get_pins", line):
            continue
        match = EXCEPTION.match(line)
        rule = RULES.get(section)
        if not match or rule is None:
            unproved.append(f"{os.path.basename(path)}:{number}: {line.strip()}")
            continue
        exceptions.append((number, section, rule, match.group(2).split()))
    return exceptions, unproved


# Instance and pin patterns as the timer matches them, * and ? only. The
# netlist is flat, so * runs across the dots of a hierarchical name.
def glob(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + r"\Z")


def matched_registers(design, pattern):
    if "/" not in pattern:
        raise SystemExit(f"FAIL: pattern {pattern} names no pin")
    instance_pattern, pin_pattern = pattern.rsplit("/", 1)
    instance_glob, pin_glob = glob(instance_pattern), glob(pin_pattern)
    found = []
    for instance in design.instances:
        if not instance_glob.match(instance):
            continue
        for pin in design.pins[instance]:
            if pin_glob.match(pin):
                found.append((instance, pin))
    return sorted(found)


# ===========================================================================
# Proofs
# ===========================================================================

def prove_first_stage(design, scan_enable, register, pin):
    cell = design.cell(register)
    failures = []
    if cell is None or not cell.sequential:
        return [f"{register} is not a register of the Liberty"], 0, 0, "loads"
    if cell.scan_enable is not None:
        failures.append(f"{register} is a scan flop ({cell.name})")

    source, _, failure = trace_back(design, design.pin_net[(register, pin)])
    tied = failure is None and source[0] == "constant"

    ends, gates = trace_forward(design, register)
    for kind, load in ends:
        if kind == "cone":
            failures.append(f"{register} fans out to {load[1]}")
            continue
        if kind == "port":
            failures.append(f"{register} reaches output port {load[1]}")
            continue
        if kind == "unknown":
            failures.append(f"{register} reaches {describe(load)} of unknown direction")
            continue
        load_cell = design.cell(load[0])
        if load_cell is None:
            failures.append(f"{register} reaches {describe(load)} of a cell outside the Liberty")
            continue
        if load[1] == load_cell.scan_input:
            failures.append(f"{register} reaches the scan input {describe(load)}")
            continue
        if tied:
            continue
        active, data = load_cell.scan()
        if active is None or load[1] not in data:
            failures.append(f"{register} reaches {describe(load)}, not a scan flop's data pin")
            continue
        problem = scan_enable.check(load[0], load_cell.scan_enable, active)
        if problem:
            failures.append(f"{register} reaches {describe(load)}, but {problem}")
    return failures, len(ends), len(gates), "tied" if tied else "loads"


def prove_sink(design, scan_enable, register, pin):
    cell = design.cell(register)
    if cell is None:
        return [f"{register} is not a cell of the Liberty"]
    active, data = cell.scan()
    if active is None:
        return [f"{register} is not a scan flop ({cell.name})"]
    if pin not in data:
        return [f"{register}/{pin} is not a data pin that scan enable masks"]
    problem = scan_enable.check(register, cell.scan_enable, active)
    return [f"{register}: {problem}"] if problem else []


# ===========================================================================
# Damage
# ===========================================================================

def damage(design, add_loads, tie_scan_enables):
    for text in add_loads:
        register, _, target = text.partition("=")
        instance, _, pin = target.rpartition("/")
        cell = design.cell(register)
        if cell is None or not cell.outputs():
            raise SystemExit(f"FAIL: --add-load: no register {register}")
        net = design.pin_net.get((register, cell.outputs()[0]))
        design.reconnect(instance, pin, net)
        print(f"damage: {instance}/{pin} now loads {register}/{cell.outputs()[0]} (net {net})")
    for text in tie_scan_enables:
        register, _, value = text.partition("=")
        cell = design.cell(register)
        if cell is None or cell.scan_enable is None or value not in ("0", "1"):
            raise SystemExit(f"FAIL: --tie-scan-enable: no scan flop {register} or no value 0 or 1")
        design.reconnect(register, cell.scan_enable, f"1'b{value}")
        print(f"damage: {register}/{cell.scan_enable} tied to {value}")


# ===========================================================================
# Main
# ===========================================================================

def prove_stage1(design, scan_enable, registers, verbose):
    failures = collections.defaultdict(list)
    counts = collections.Counter()
    loads = collections.Counter()
    gated = 0
    for register, pin in registers:
        result, load_count, gate_count, kind = prove_first_stage(design, scan_enable, register, pin)
        counts[kind] += 1
        loads[kind] += load_count
        gated += 1 if gate_count else 0
        if result:
            failures[register] = result
        if verbose:
            print(f"  {register}/{pin}: D {kind}, {load_count} loads, {gate_count} gates")
    text = (f"{len(registers)} registers. {counts['loads']} have a driven D and reach {loads['loads']} loads "
            f"({gated} of them through a gate), each the data pin of a scan flop whose scan enable is 1 "
            f"with {scan_enable.port} at 1")
    if counts["tied"]:
        text += f". {counts['tied']} have a tied D, which no path reaches"
    return failures, text + ". None reaches a scan input or an output port"


def prove_sinks(design, scan_enable, registers, verbose):
    failures = collections.defaultdict(list)
    for register, pin in registers:
        result = prove_sink(design, scan_enable, register, pin)
        if result:
            failures[register] = result
        if verbose:
            print(f"  {register}/{pin}")
    text = (f"{len(registers)} registers, each a scan flop whose scan enable is 1 with {scan_enable.port} "
            f"at 1, so its D is not captured")
    return failures, text


def check(design, arguments):
    scan_enable = ScanEnable(design, arguments.scan_enable)
    exceptions, unproved = read_exceptions(arguments.sdc)
    failed = False
    for text in unproved:
        print(f"FAIL: no proof for hold exception {text}")
        failed = True
    if not exceptions:
        print(f"FAIL: {arguments.sdc} has no hold exception to pins")
        return False

    # Black boxes on the same scan enable tree
    box_pins = [(name, arguments.scan_enable) for name, cell in design.instances.items()
                if cell in design.blackboxes and arguments.scan_enable in design.blackboxes[cell].ports]
    for name, pin in box_pins:
        problem = scan_enable.check(name, pin, 1)
        if problem:
            print(f"FAIL: {problem}")
            failed = True
    if box_pins:
        print(f"{arguments.level} {arguments.scan_enable}: {len(box_pins)} black-box pins, each 1 with port "
              f"{arguments.scan_enable} at 1 through buffers and inverters")

    # One proof per pattern
    for number, section, rule, patterns in exceptions:
        for pattern in patterns:
            title = f"{arguments.level} {rule}, line {number} ({pattern})"
            registers = matched_registers(design, pattern)
            if not registers:
                print(f"FAIL: {title}: matches no register")
                failed = True
                continue
            prove = prove_stage1 if rule == "stage1" else prove_sinks
            failures, text = prove(design, scan_enable, registers, arguments.verbose)
            if not failures:
                print(f"{title}: {text}. pass")
                continue
            failed = True
            print(f"FAIL: {title}: {len(failures)} of {len(registers)} registers fail")
            for register in sorted(failures):
                for failure in failures[register]:
                    print(f"      {failure}")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Prove the shift-mode hold exceptions on a netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[], help="netlist whose modules are read as port lists")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--add-load", action="append", default=[], metavar="REGISTER=INSTANCE/PIN")
    parser.add_argument("--tie-scan-enable", action="append", default=[], metavar="REGISTER=VALUE")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        blackboxes = {}
        for path in arguments.blackbox:
            blackboxes.update(read_modules(path, headers_only=True))
        modules = read_modules(arguments.netlist)
        if len(modules) > 1:
            raise Unparsed(f"{arguments.netlist}: {len(modules)} modules, a flat netlist is needed")
        design = Design(next(iter(modules.values())), cells, blackboxes)
        if arguments.scan_enable not in design.module.ports:
            raise Unparsed(f"{arguments.netlist}: no port {arguments.scan_enable}")
        damage(design, arguments.add_load, arguments.tie_scan_enable)
        passed = check(design, arguments)
    except Unparsed as error:
        print(f"FAIL: cannot read {error}")
        passed = False

    print(f"{arguments.level} shift exceptions: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

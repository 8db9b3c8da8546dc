#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ---------------------------------------------------------------------------
"""Check a placed (or routed) DEF of lane or top against the floorplan and
scan targets and the flow's settings. Prints one line per check and exits
non-zero if any fails or cannot be judged."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ===========================================================================
# Targets
# ===========================================================================

TARGETS = {
    "lane": {"utilization": 0.62, "chain_roots": ["clk_lane", "clk_lc"], "supply_top": "TopMetal1"},
    "top": {"utilization": 0.64, "chain_roots": ["clk_rf", "clk_lc"], "supply_top": "TopMetal2"},
}
GROWTH = 1.05                 # tree and repair still to come after placement
UTILIZATION_SLACK = 0.10      # placed utilization may sit this far under target / growth
ROUTED_TOLERANCE = 0.005      # routed utilization within half a point of the target
MAX_DIE_MM2 = 7.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
MAX_LANE_CHANNEL = 30.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UPRIGHT = {"N", "FS"}         # R0 and MX
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbp")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbp")
LOCKUP = "sg13g2_dllrq_1"


# ===========================================================================
# Reading
# ===========================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.die = None
        self.core = None
        self.units = 1000.0
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = float(units.group(1))
        scale = self.units
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(float(value) / scale for value in die.groups())
        rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
        if rows:
            xs, ys, x2s, y2s = [], [], [], []
            for x, y, count, lines, step_x, step_y in rows:
                x, y = float(x) / scale, float(y) / scale
                xs.append(x)
                ys.append(y)
                x2s.append(x + int(count) * float(step_x) / scale)
                y2s.append(y + 3.78)
            self.core = (min(xs), min(ys), max(x2s), max(y2s))

        section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
        for entry in section.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4), place.group(1))
            self.components[unescape(name)] = (master, location)

        section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
        for entry in section.split(";"):
            found = re.search(r"-\s+(\S+)\s+\+ NET", entry)
            if not found:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            special = "+ SPECIAL" in entry
            self.pins[unescape(found.group(1))] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
                "special": special,
            }

        blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
        if blockages:
            for entry in blockages.group(1).split(";"):
                if "PLACEMENT" not in entry or "SOFT" in entry:
                    continue
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    self.blockages.append(tuple(float(value) / scale for value in box))

        special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
        if special:
            self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", special.group(1)))

        section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
        for entry in section.split(";\n"):
            found = re.search(r"-\s+(\S+)", entry)
            if not found:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            self.nets[unescape(found.group(1))] = [(unescape(inst), pin) for inst, pin in connections]


# ===========================================================================
# Checks
# ===========================================================================

class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print("%-4s %-28s %s" % ("ok" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(location, size):
    x, y, orientation, _ = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(layout, level, checks):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    area = width * height / 1e6
    if level == "top":
        checks.report("die area", area < MAX_DIE_MM2, "%.2f mm2 (limit %.1f)" % (area, MAX_DIE_MM2))
        aspect = width / height
        checks.report("die aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                      "%.3f:1 (target %.1f:1, long side east-west)" % (aspect, ASPECT))
    else:
        checks.report("die area", True, "%.1f x %.1f um, %.3f mm2" % (width, height, area))


def check_macros(layout, level, sizes, checks):
    macros = {name: value for name, value in layout.components.items() if value[0] in sizes and
              (value[0].startswith("RM_") or value[0] == "bbrx_lane")}
    if level == "lane":
        masters = sorted(value[0] for value in macros.values())
        expected = ["RM_IHPSG13_1P_512x16_c2_bm_bist"] + ["RM_IHPSG13_2P_256x32_c2_bm_bist"] * 2
        checks.report("macro count", masters == expected, "%d SRAMs" % len(masters))
    else:
        names = sorted(name for name, value in macros.items() if value[0] == "bbrx_lane")
        checks.report("lane instances", names == ["u_lane%d" % index for index in range(4)], ", ".join(names))

    for name, (master, location) in sorted(macros.items()):
        if location is None:
            checks.report("macro placed", False, "%s is not placed" % name)
            continue
        checks.report("macro orientation", location[2] in UPRIGHT, "%s %s" % (name, location[2]))
        box = box_of(location, sizes[master])
        inside = layout.die[0] <= box[0] and box[2] <= layout.die[2] and layout.die[1] <= box[1] and box[3] <= layout.die[3]
        checks.report("macro inside die", inside, name)
        kept = any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] and
                   (b[2] - b[0]) > (box[2] - box[0]) for b in layout.blockages)
        checks.report("macro keep-out", kept, "%s has a hard blockage wider than itself" % name)

    if level == "lane":
        payload = sorted((value[1][1], value[1][2], name) for name, value in macros.items() if "_2P_" in value[0])
        if len(payload) == 2:
            pins_facing = payload[0][1] == "FS" and payload[1][1] == "N"
            checks.report("payload SRAMs face", pins_facing,
                          "lower %s %s, upper %s %s" % (payload[0][2], payload[0][1], payload[1][2], payload[1][1]))
    else:
        lanes = sorted((value[1][0], name) for name, value in macros.items() if value[0] == "bbrx_lane")
        width = sizes["bbrx_lane"][0]
        order = [name for _, name in lanes] == ["u_lane%d" % index for index in range(4)]
        checks.report("lanes west to east", order, " ".join(name for _, name in lanes))
        for (left, _), (right, _) in zip(lanes, lanes[1:]):
            channel = right - left - width
            checks.report("lane channel", 0 <= channel < MAX_LANE_CHANNEL, "%.1f um (limit %.0f)" % (channel, MAX_LANE_CHANNEL))
        bottoms = {macros[name][1][1] for _, name in lanes}
        checks.report("lanes along south", len(bottoms) == 1 and min(bottoms) - layout.die[1] < 50.0,
                      "lane bottoms at %s um" % sorted(bottoms))
    return macros


def check_cells(layout, level, sizes, macros, checks, routed):
    cell_area = 0.0
    intruders = 0
    halo_boxes = layout.blockages
    for name, (master, location) in layout.components.items():
        if name in macros or master not in sizes or location is None:
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        cell_area += width * height
        box = box_of(location, sizes[master])
        for blockage in halo_boxes:
            if overlaps(box, blockage):
                intruders += 1
                break
    checks.report("cells off keep-outs", intruders == 0, "%d cells inside hard blockages" % intruders)

    core = layout.core or layout.die
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - union_area(layout.blockages, core)
    utilization = cell_area / free_area
    target = TARGETS[level]["utilization"]
    if routed:
        least, most = target - ROUTED_TOLERANCE, target + ROUTED_TOLERANCE
    else:
        least, most = target / GROWTH - UTILIZATION_SLACK, target
    checks.report("utilization", least <= utilization <= most,
                  "%.1f%% of %.0f um2 outside macros and keep-outs (%s: %.1f%% to %.1f%%; routed target %.0f%%)" % (
                      100 * utilization, free_area, "routed" if routed else "placed",
                      100 * least, 100 * most, 100 * target))


def union_area(boxes, clip):
    """Area of the union of boxes inside clip, by coordinate compression."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def pin_side(layout, at):
    x, y = at
    distances = {"W": x - layout.die[0], "E": layout.die[2] - x, "S": y - layout.die[1], "N": layout.die[3] - y}
    return min(distances, key=distances.get)


def check_pins(layout, level, checks):
    signal = {name: pin for name, pin in layout.pins.items() if not pin["special"]}
    unplaced = [name for name, pin in signal.items() if pin["at"] is None]
    checks.report("pins placed", not unplaced, "%d unplaced" % len(unplaced))
    layers = {pin["layer"] for pin in signal.values()}
    checks.report("pin layers", layers <= set(SIGNAL_LAYERS), ", ".join(sorted(str(layer) for layer in layers)))
    placed = {name: pin for name, pin in signal.items() if pin["at"]}

    if level == "lane":
        wrong = [name for name, pin in placed.items() if pin_side(layout, pin["at"]) != "N"]
        checks.report("pin side", not wrong, "%d of %d pins off the north edge %s" % (len(wrong), len(placed), wrong[:4]))
        return

    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    rules = [
        ("radio at northeast", r"^(adc_|rf_gain|clk_rf$)",
         lambda at, side: (side == "E" and at[1] > layout.die[1] + height / 2) or (side == "N" and at[0] > layout.die[0] + width * 0.75)),
        ("link controller west", r"^(lc_|clk_lc$)", lambda at, side: side == "W"),
        ("scan_clk mid north", r"^scan_clk$",
         lambda at, side: side == "N" and abs(at[0] - (layout.die[0] + layout.die[2]) / 2) < width / 6),
    ]
    for label, pattern, rule in rules:
        names = [name for name in placed if re.search(pattern, name)]
        wrong = [name for name in names if not rule(placed[name]["at"], pin_side(layout, placed[name]["at"]))]
        checks.report(label, bool(names) and not wrong, "%d pins, %d misplaced %s" % (len(names), len(wrong), wrong[:4]))


def check_supply(layout, level, checks):
    top_layer = TARGETS[level]["supply_top"]
    above = {"lane": ["TopMetal2"], "top": []}[level]
    has_top = top_layer in layout.special_layers
    stray = [layer for layer in above if layer in layout.special_layers]
    checks.report("supply layers", has_top and not stray,
                  "grid on %s" % ", ".join(sorted(layout.special_layers)))


def check_routing_settings(level, checks):
    settings = {}
    for name in ("flow/common.mk", "flow/bbrx_%s.mk" % ("lane" if level == "lane" else "top")):
        path = os.path.join(ROOT, name)
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2)
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    checks.report("routing layers", low == "Metal2" and high == "Metal5", "flow routes %s to %s" % (low, high))
    roots = settings.get("SCAN_CHAIN_ROOTS", "").split()
    checks.report("chain roots", roots == TARGETS[level]["chain_roots"], " ".join(roots))


# ===========================================================================
# Scan chains
# ===========================================================================

def check_chains(layout, level, checks):
    pin_of = {}
    driver = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = net
    outputs = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if pin in outputs:
                driver[net] = (inst, pin)

    def master(inst):
        return layout.components.get(inst, ("", None))[0]

    def clock_source(inst):
        """Root port and nearest clock gate of a flop or latch."""
        pin = "GATE_N" if master(inst) == LOCKUP else "CLK"
        net = pin_of.get((inst, pin))
        gate = ""
        for _ in range(64):
            if net is None:
                return ("", gate)
            ports = [other for other, port_pin in layout.nets[net] if other == "PIN"]
            if ports:
                return (layout.nets[net][[c[0] for c in layout.nets[net]].index("PIN")][1], gate)
            source = driver.get(net)
            if source is None:
                return ("", gate)
            cell = master(source[0])
            if "slgcp" in cell or "lgcp" in cell:
                gate = gate or source[0]
                net = pin_of.get((source[0], "CLK"))
            elif "mux2" in cell:
                net = pin_of.get((source[0], "A0"))
            else:
                net = pin_of.get((source[0], "A"))
        return ("", gate)

    scan_cells = {name for name, value in layout.components.items() if SCAN_FLOPS.match(value[0])}
    plain = [name for name, value in layout.components.items() if PLAIN_FLOPS.match(value[0])]
    synchronizers = [name for name in plain if re.search(r"(^|\.)stage[12]\$", name)]
    checks.report("flops on chains", len(plain) == len(synchronizers),
                  "%d scan flops, %d plain flops of which %d synchronizer stages" % (len(scan_cells), len(plain), len(synchronizers)))

    # follow each chain from scan_in[k] through SCD/D and Q, buffers and lockups
    loads = {}
    for net, connections in layout.nets.items():
        loads[net] = [(inst, pin) for inst, pin in connections if inst != "PIN" and pin not in outputs]

    def through_buffers(net, depth=40):
        """Nets reached from net through buffers, delay cells and inverters
        that repair may have added; an inverted link only inverts the data."""
        found = [net]
        for inst, pin in loads.get(net, []):
            cell = master(inst)
            if not depth or pin != "A":
                continue
            if cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = pin_of.get((inst, "X"))
            elif cell.startswith("sg13g2_inv"):
                output = pin_of.get((inst, "Y"))
            else:
                continue
            if output:
                found += through_buffers(output, depth - 1)
        return found

    def next_link(net):
        for reached in through_buffers(net):
            for inst, pin in loads.get(reached, []):
                cell = master(inst)
                if (SCAN_FLOPS.match(cell) and pin == "SCD") or (cell == LOCKUP and pin == "D"):
                    return (inst, cell)
        return None

    def reaches_port(net, port):
        return any(("PIN", port) in layout.nets.get(reached, []) for reached in through_buffers(net))

    visited = set()
    roots = TARGETS[level]["chain_roots"]
    for chain, root in enumerate(roots):
        start = [net for net, connections in layout.nets.items() if ("PIN", "scan_in[%d]" % chain) in connections]
        if not start:
            checks.report("chain %d" % chain, False, "scan_in[%d] has no net" % chain)
            continue
        net = start[0]
        length = 0
        lockups = 0
        branch_changes = 0
        previous = None
        wrong_tree = 0
        first_source = None
        ended = False
        for _ in range(200000):
            step = next_link(net)
            if step is None:
                ended = reaches_port(net, "scan_out[%d]" % chain)
                if not ended:
                    print("  chain %d stops at net %s, loads %s" % (chain, net,
                          [(inst, master(inst), pin) for reached in through_buffers(net) for inst, pin in loads.get(reached, [])][:8]))
                break
            inst, cell = step
            if inst in visited:
                break
            visited.add(inst)
            if cell == LOCKUP:
                lockups += 1
            elif SCAN_FLOPS.match(cell):
                length += 1
                source = clock_source(inst)
                if first_source is None:
                    first_source = source
                if source[0] != root:
                    wrong_tree += 1
                if previous is not None and source != previous:
                    branch_changes += 1
                previous = source
            net = pin_of.get((inst, "Q"))
            if net is None:
                break
        # A balanced chain may borrow flops of another tree between lockup
        # latches, but both of its ends stay on the tree its ports are timed on.
        ends_on_root = first_source is not None and first_source[0] == root and previous[0] == root
        checks.report("chain %d" % chain, ended and ends_on_root,
                      "%d flops from scan_in[%d] to scan_out[%d], both ends on %s, %d borrowed from another tree"
                      % (length, chain, chain, root, wrong_tree) if ends_on_root else
                      "%d flops from scan_in[%d] to scan_out[%d], an end off %s" % (length, chain, chain, root))
        checks.report("chain %d lockups" % chain, lockups == branch_changes,
                      "%d lockup latches for %d changes of branch" % (lockups, branch_changes))
    unchained = scan_cells - visited
    checks.report("every scan flop chained", not unchained, "%d scan flops on no chain" % len(unchained))


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=[], help="technology and macro LEF files")
    parser.add_argument("--routed", action="store_true", help="judge utilization as routed, not as placed")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.exists(path):
            print("FAIL missing input %s" % path)
            return 1
    sizes = read_lef_sizes([CELL_LEF] + args.lef)
    layout = Def(args.def_file)
    checks = Checks()

    check_outline(layout, args.level, checks)
    macros = check_macros(layout, args.level, sizes, checks)
    check_cells(layout, args.level, sizes, macros, checks, args.routed)
    check_pins(layout, args.level, checks)
    check_supply(layout, args.level, checks)
    check_routing_settings(args.level, checks)
    check_chains(layout, args.level, checks)

    print("%d failed" % checks.failures)
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())

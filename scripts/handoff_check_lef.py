#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_check_lef.py : abstract pins against the routed DEF
# ---------------------------------------------------------------------------
"""Hold a LEF abstract to the routed DEF that it was written from: the same
size, the same pins with the same direction and use, and on each pin the
same shapes (layer and box, within 1 nm). The supply pins must lie on the
level's supply layer alone, and every routing layer up to that layer must
be obstructed. With --sides, each signal pin's edge is printed as well.

Usage: handoff_check_lef.py LEF DEF --supply-layer LAYER [--sides]"""

import argparse
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.001


def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": set()}
                pins[words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    obstructions.add(layer)
            elif words[0] == "RECT" and pin is not None:
                box = tuple(round(float(value), 3) for value in words[1:5])
                pin["shapes"].add((layer, box))
    return size, pins, obstructions


def transform(box, origin, orientation):
    if orientation != "N":
        sys.exit(f"handoff_check_lef: pin orientation {orientation} is not handled")
    x1, y1, x2, y2 = box
    return (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    block = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not block:
        sys.exit(f"handoff_check_lef: {path} has no PINS section")
    pins = {}
    for entry in block.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        if not place:
            sys.exit(f"handoff_check_lef: {path}: pin {name} is not placed")
        origin = (float(place.group(1)), float(place.group(2)))
        shapes = set()
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            box = transform(tuple(float(value) for value in corners), origin, place.group(3))
            shapes.add((layer, tuple(round(value / units, 3) for value in box)))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    return (die[2] - die[0], die[3] - die[1]), pins


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    remaining = list(second)
    for layer, box in first:
        for index, (other_layer, other_box) in enumerate(remaining):
            if layer == other_layer and all(abs(a - b) <= TOLERANCE for a, b in zip(box, other_box)):
                del remaining[index]
                break
        else:
            return False
    return True


def side(shapes, size):
    x1 = min(box[0] for _, box in shapes)
    y1 = min(box[1] for _, box in shapes)
    x2 = max(box[2] for _, box in shapes)
    y2 = max(box[3] for _, box in shapes)
    distances = {"west": x1, "south": y1, "east": size[0] - x2, "north": size[1] - y2}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--sides", action="store_true")
    args = parser.parse_args()

    size, lef_pins, obstructions = read_lef(args.lef)
    die, def_pins = read_def(args.def_file)
    misses = []

    if size is None or any(abs(a - b) > TOLERANCE for a, b in zip(size, die)):
        misses.append(f"size {size} against the DEF's die {die[0]:.3f} x {die[1]:.3f}")
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            misses.append(f"pin {name} only in the {'LEF' if name in lef_pins else 'DEF'}")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for field in ("direction", "use"):
            if lef_pin[field] != def_pin[field]:
                misses.append(f"pin {name} {field} {lef_pin[field]} against {def_pin[field]}")
        if not same_shapes(lef_pin["shapes"], def_pin["shapes"]):
            misses.append(f"pin {name} shapes {sorted(lef_pin['shapes'])[:2]} against {sorted(def_pin['shapes'])[:2]}")

    supplies = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        misses.append("no supply pin")
    for name in supplies:
        layers = {layer for layer, _ in lef_pins[name]["shapes"]}
        if layers != {args.supply_layer}:
            misses.append(f"supply pin {name} on {sorted(layers)}, not on {args.supply_layer} alone")
    needed = ROUTING_LAYERS[:ROUTING_LAYERS.index(args.supply_layer) + 1]
    for layer in needed:
        if layer not in obstructions:
            misses.append(f"no obstruction on {layer}")

    signal = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    print(f"{args.lef}: {size[0]:.3f} x {size[1]:.3f} um, {len(signal)} signal and {len(supplies)} supply pins, "
          f"obstructions on {', '.join(sorted(obstructions, key=ROUTING_LAYERS.index))}")
    if args.sides:
        groups = {}
        for name in signal:
            layers = sorted({layer for layer, _ in lef_pins[name]["shapes"]})
            key = (re.sub(r"\[\d+\]$", "", name), side(lef_pins[name]["shapes"], size), "/".join(layers))
            groups[key] = groups.get(key, 0) + 1
        for (group, edge, layers), count in sorted(groups.items()):
            print(f"  {group:14s} {count:3d}  {edge:6s} {layers}")
    for miss in misses:
        print(f"  miss {miss}")
    if misses:
        print(f"lef check: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("lef check: PASS")


if __name__ == "__main__":
    main()

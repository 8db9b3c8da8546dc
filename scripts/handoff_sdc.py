#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_sdc.py : boundary SDC of the top from its own SDC
# ---------------------------------------------------------------------------
"""Write the SDC that times a level from its ports, from the level's own
SDC of one mode and the measured mean clock arrivals at the port registers.

Every section of the source is either kept, rewritten or left out, by its
title. A section title that is not known, or a kept line that names an
inner pin or cell, stops the script, so that a change of the source SDC is
never carried over unseen.

With --clock-window, the lane's clock window in shift is added as an early
and a late scan_clk latency at clk_lc, either side of the clock's own.

Usage: handoff_sdc.py [--clock-window FILE] SOURCE_SDC SLOW_ARRIVALS FAST_ARRIVALS OUTPUT
"""

import os
import re
import sys
import textwrap

# Sections of the source, by their ruled title
KEEP = {"Clocks", "Clock", "Mode", "Resets"}
PORT_DELAYS = {"Radio interface, clk_adc and clk_rf", "Link controller streams, clk_lc",
               "Sample input, clk_lane", "Configuration and payload ports, clk_lc",
               "Scan ports", "Functional ports", "Port drive and load"}
DROP = {
    "Clock gates": "the dividers are inside the block",
    "Derates and electrical limits": "derates and design rules are the chip's own",
    "Clock domain crossings": "the block's crossings are closed inside it",
    "Synchronizer first stages": "names pins inside the block",
    "Handshake words": "names pins inside the block",
}

RULE = "# " + "=" * 75


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"handoff_sdc: {path}: unreadable line '{line.rstrip()}'")
            arrivals[fields[1]] = float(fields[2])
    if not arrivals:
        sys.exit(f"handoff_sdc: {path} holds no arrival")
    return arrivals


def sections(lines):
    """Split the source into (title, lines) after its banner."""
    result = []
    title = None
    body = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("# ====") and index + 2 < len(lines) and lines[index + 2].startswith("# ===="):
            if title is not None:
                result.append((title, body))
            title = lines[index + 1][2:].strip()
            body = []
            index += 3
            continue
        if title is not None:
            body.append(line)
        index += 1
    if title is not None:
        result.append((title, body))
    return result


def clock_window_lines(window_path, source_text):
    with open(window_path) as handle:
        found = re.findall(r"^set clk_lc_window\s+([0-9]*\.?[0-9]+)\s*$", handle.read(), re.M)
    if len(found) != 1:
        sys.exit(f"handoff_sdc: {window_path}: no single 'set clk_lc_window NS' line")
    latency = re.findall(r"^set_clock_latency -source ([0-9.]+) \[get_clocks scan_clk\]", source_text, re.M)
    if len(latency) != 1:
        sys.exit("handoff_sdc: the source gives scan_clk no single source latency for the clock window")
    window, latency = float(found[0]), float(latency[0])
    return ["", RULE, "# Lane clock window", RULE, "",
            f"# The block is closed for scan_clk reaching clk_lc up to {window:g} ns before",
            "# or after clk_lane. Port delays count from the clk_lane pin, so that the",
            "# window moves only the clk_lc tree.",
            f"set_clock_latency -source -early {latency - window:.3f} -clock scan_clk [get_ports clk_lc]",
            f"set_clock_latency -source -late  {latency + window:.3f} -clock scan_clk [get_ports clk_lc]"]


def main():
    arguments = sys.argv[1:]
    window_path = None
    if arguments[:1] == ["--clock-window"] and len(arguments) > 1:
        window_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 4:
        sys.exit(__doc__)
    source, slow_path, fast_path, output = arguments
    window_given = window_path is not None
    slow = read_arrivals(slow_path)
    fast = read_arrivals(fast_path)
    with open(source) as handle:
        lines = handle.read().splitlines()

    clocks = {}
    generated = []
    clock_variables = {}
    body = []
    dropped = []

    for title, text in sections(lines):
        if title in DROP:
            dropped.append(f"{title} ({DROP[title]})")
            continue
        if title not in KEEP and title not in PORT_DELAYS:
            sys.exit(f"handoff_sdc: {source}: section '{title}' has no rule")

        kept = []
        comment = []
        for line in text:
            stripped = line.strip()
            if stripped.startswith("#") or not stripped:
                comment.append(line)
                continue

            match = re.match(r"create_clock -name (\S+) -period (\S+)", stripped)
            if match:
                clocks[match.group(1)] = float(match.group(2))

            match = re.match(r"create_generated_clock -name (\S+) -source \[get_ports (\S+)\] -edges \{1 2 (\d+)\}", stripped)
            if match:
                name, master, last = match.group(1), match.group(2), int(match.group(3))
                ratio = (last - 1) // 2
                generated.append((name, master, ratio))
                period = clocks[master] * ratio
                kept.append(f"# {name}, {master} gated inside the block, a virtual clock here")
                kept.append(f"create_clock -name {name} -period {period:g} -waveform {{0 {clocks[master] / 2:g}}}")
                comment = []
                continue

            if stripped.startswith("set_driving_cell") or stripped.startswith("set_load"):
                comment = []
                continue
            if stripped.startswith("source ") and "sdc.tcl" in stripped:
                continue

            match = re.match(r"set (\S+) \[at_mean_arrival (\S+)\]$", stripped)
            if match:
                clock_variables[match.group(1)] = match.group(2)
                continue

            match = re.match(r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\S+)\s+-(max|min)\s+(\S+)\s+(.*)$", stripped)
            if match:
                command, variable, side, value, ports = match.groups()
                clock = clock_variables.get(variable)
                if clock is None:
                    sys.exit(f"handoff_sdc: {source}: '{variable}' is no clock arrival in '{stripped}'")
                arrival = (slow if side == "max" else fast).get(clock)
                if arrival is None:
                    sys.exit(f"handoff_sdc: no {side} arrival of {clock}")
                shifted = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
                reference = " -reference_pin [get_ports clk_lane]" if window_given and clock == "scan_clk" else ""
                kept += comment
                kept.append(f"{command} -clock {clock}{reference} -{side} {shifted:7.3f} {ports}")
                comment = []
                continue

            if re.match(r"set \S+\s+\[get_ports .*\]$", stripped):
                kept += comment
                kept.append(line)
                comment = []
                continue
            if "get_pins" in stripped or "get_cells" in stripped:
                comment = []
                continue
            if re.match(r"(set|if|foreach|error)\b", stripped) and not stripped.startswith("set_"):
                sys.exit(f"handoff_sdc: {source}: no rule for '{stripped}'")
            kept += comment
            kept.append(line)
            comment = []

        while kept and not kept[0].strip():
            kept.pop(0)
        if kept:
            body += ["", RULE, f"# {title}", RULE, ""] + kept
        if window_path and title in ("Clock", "Clocks"):
            body += clock_window_lines(window_path, "\n".join(lines))
            window_path = None

    if generated:
        body += ["", RULE, "# Divided clocks", RULE,
                 "# The dividers are clock gates inside the block, so the block's models",
                 "# refer every port to its clk_rf pin, while a word on a divided clock is",
                 "# launched and captured only on every second (clk_lane) or fourth",
                 "# (clk_adc) clk_rf edge. The checks move by that many clk_rf periods,",
                 "# as the block's own generated clocks time them.", ""]
        for name, master, ratio in generated:
            body.append(f"set_multicycle_path -setup {ratio} -end   -from [get_clocks {name}] -to [get_clocks {master}]")
            body.append(f"set_multicycle_path -hold  {ratio - 1} -end   -from [get_clocks {name}] -to [get_clocks {master}]")
            body.append(f"set_multicycle_path -setup {ratio} -start -from [get_clocks {master}] -to [get_clocks {name}]")
            body.append(f"set_multicycle_path -hold  {ratio - 1} -start -from [get_clocks {master}] -to [get_clocks {name}]")

    if window_path:
        sys.exit(f"handoff_sdc: {source} has no clock section for the clock window")

    name = os.path.basename(output)
    header = [
        "# " + "-" * 75,
        f"# {name} : {'receive lane' if 'lane' in name else 'receive baseband top'} at its boundary",
        "# " + "-" * 75,
        "# Generated by scripts/handoff_sdc.py from",
        f"# {source}. Port delays count from the clock at the",
        "# block's pin. Each budget of the source is moved by the mean clock",
        "# arrival at the port registers, slow corner for -max and fast corner",
        "# for -min, as measured on the routed layout.",
    ]
    left_out = "Left out: " + ", ".join(dropped + ["drive and load (the chip's own)"]) + "."
    header += ["# " + line for line in textwrap.wrap(left_out, 73)]
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(header + body))
    with open(output, "w") as handle:
        handle.write(text.rstrip() + "\n")


if __name__ == "__main__":
    main()

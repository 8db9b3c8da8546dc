#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_wrapper.py : netlist holding one timing model cell
# ---------------------------------------------------------------------------
"""Write a Verilog module LEVEL_model with the ports of LEVEL, as its
netlist declares them, and one instance of the Liberty cell LEVEL.

Usage: handoff_wrapper.py NETLIST LEVEL OUTPUT"""

import re
import sys


def ports_of(netlist, level):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(level)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", line)
            if match:
                ports.append(match.groups())
    if not ports:
        sys.exit(f"handoff_wrapper: {netlist} declares no ports of {level}")
    return ports


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, level, output = sys.argv[1:]
    ports = ports_of(netlist, level)
    lines = [f"module {level}_model ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {level} u_block (\n    {connections});", "endmodule"]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# release_copy.py : rename a released RTL file beside the current one
# ---------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--suffix", required=True)
parser.add_argument("--rename", default="", help="modules that take the suffix, comma separated")
parser.add_argument("--port", default="", help="input that the current module has and the release lacks")
parser.add_argument("--tie", default="", help="modules whose instances get the port tied to 0")
arguments = parser.parse_args()

renamed = [name for name in arguments.rename.split(",") if name]
tied = [name for name in arguments.tie.split(",") if name]

with open(arguments.source) as source:
    text = source.read()

declarations = re.findall(r"^\s*module\s+(\w+)", text, re.M)
if len(declarations) != 1:
    sys.exit(f"{arguments.source}: {len(declarations)} module declarations, one expected")
module = declarations[0]

# ===========================================================================
# Tied port on the instances of boxed units
# ===========================================================================

if tied and not arguments.port:
    sys.exit("--tie needs --port")

for name in tied:
    pattern = re.compile(r"^([ \t]*)" + name + r"\b(\s*#\s*\(.*?\))?(\s+\w+\s*\()[ \t]*\n", re.M | re.S)
    text, count = pattern.subn(
        lambda match: match.group(0) + f"{match.group(1)}  .{arguments.port} (1'b0),\n", text)
    if count == 0:
        sys.exit(f"{arguments.source}: no instance of {name} to tie")

# ===========================================================================
# Port of the current module
# ===========================================================================

header = re.search(r"^\s*module\s+" + module + r"\b(\s*#\s*\(.*?\)\s*)?\s*\(([^;]*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"{arguments.source}: no ANSI port list in module {module}")

if arguments.port and not re.search(r"\b" + arguments.port + r"\b", header.group(2)):
    opening = header.start(2)
    text = text[:opening] + f"\n  input  logic {arguments.port}," + text[opening:]

# ===========================================================================
# Module names
# ===========================================================================

for name in renamed:
    text = re.sub(r"\b" + name + r"\b", name + arguments.suffix, text)

with open(arguments.output, "w") as output:
    output.write(text)

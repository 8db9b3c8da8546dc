#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_files.py : signed-off file paths from a sign-off configuration
# ---------------------------------------------------------------------------
"""Print one value that a sign-off configuration or limits file holds, so
that the hand-off build follows the files that sign-off reads. KEY is a
dotted path such as files.def or routing.top_supply_layer, or
macro.NAME.FIELD (lef, gds, lib.slow, lib.typical, lib.fast) for a
[[macro]] entry. A key that the file does not hold is an error, never an
empty value."""

import os
import sys
import tomllib


def lookup(config, key):
    parts = key.split(".")
    if parts[0] == "macro" and len(parts) >= 3:
        macros = [entry for entry in config.get("macro", []) if entry.get("name") == parts[1]]
        value = macros[0] if len(macros) == 1 else None
        parts = parts[2:]
    else:
        value = config
    for field in parts:
        value = value.get(field) if isinstance(value, dict) else None
    if not isinstance(value, str) or not value:
        sys.exit(f"handoff_files: {key} is not given in the configuration")
    return os.path.expandvars(value)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_files.py CONFIG KEY")
    with open(sys.argv[1], "rb") as handle:
        config = tomllib.load(handle)
    print(lookup(config, sys.argv[2]))


if __name__ == "__main__":
    main()

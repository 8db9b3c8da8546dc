#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_files.py : signed-off file paths from a sign-off configuration
# ---------------------------------------------------------------------------
"""Print one path that a sign-off configuration names, so that the hand-off
build follows the files that sign-off reads. KEY is files.NAME (synth, def,
gds) or macro.NAME.FIELD (lef, gds, lib.slow, lib.typical, lib.fast). A key
that the configuration does not hold is an error, never an empty path."""

import os
import sys
import tomllib


def lookup(config, key):
    parts = key.split(".")
    if parts[0] == "files" and len(parts) == 2:
        value = config.get("files", {}).get(parts[1])
    elif parts[0] == "macro" and len(parts) >= 3:
        macros = [entry for entry in config.get("macro", []) if entry.get("name") == parts[1]]
        value = macros[0] if len(macros) == 1 else None
        for field in parts[2:]:
            value = value.get(field) if isinstance(value, dict) else None
    else:
        value = None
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

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_manifest.py : list of the hand-off views with their digests
# ---------------------------------------------------------------------------
"""Print every view under the hand-off folder with its size and SHA-256,
and the commit of the checkout that made it.

Usage: handoff_manifest.py FOLDER"""

import hashlib
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    print(f"BBRX hand-off views, made by make handoff from commit {commit or 'unknown'}")
    for level in sorted(os.listdir(folder)):
        path = os.path.join(folder, level)
        if level == "work" or not os.path.isdir(path):
            continue
        for name in sorted(os.listdir(path)):
            sha = hashlib.sha256()
            with open(os.path.join(path, name), "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    sha.update(block)
            size = os.path.getsize(os.path.join(path, name))
            print(f"{level}/{name:24s} {size:12d}  {sha.hexdigest()}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_check_gds.py : hand-off GDS against the signed-off file
# ---------------------------------------------------------------------------
"""Compare the SHA-256 of the hand-off GDS with that of the file that the
sign-off configuration names. A missing or empty file fails.

Usage: handoff_check_gds.py HANDOFF_GDS SIGNED_OFF_GDS"""

import hashlib
import os
import sys


def digest(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"gds check: FAIL, {path} is missing or empty")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    handoff, signed = sys.argv[1:]
    first, second = digest(handoff), digest(signed)
    print(f"{handoff}: sha256 {first}")
    print(f"{signed}: sha256 {second}")
    if first != second:
        print("gds check: FAIL, the hand-off GDS is not the signed-off file")
        sys.exit(1)
    print("gds check: PASS")


if __name__ == "__main__":
    main()

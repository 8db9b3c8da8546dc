#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ci.py : continuous-integration steps of the BBRX repository
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
import time

# ===========================================================================
# Steps
# ===========================================================================
# Each step is one command. A step whose command can't run fails, so a
# missing tool or report never counts as a pass.

STEPS = [
    ("model unit tests",         "python3 -m unittest discover -s tests/unit/model"),
    ("generated cases",          "python3 model/make_cases.py --check"),
    ("front-end unit tests",     "python3 tests/unit/frontend/run_tests.py"),
    ("top logic unit tests",     "bash tests/unit/toplogic/run_tests.sh"),
    ("lane front unit tests",    "python3 tests/unit/lanefront/run_units.py"),
    ("decoder unit tests",       "python3 tests/unit/decoder/run_units.py"),
    ("lane top unit tests",      "python3 tests/unit/lanetop/run_units.py"),
    ("reset domains",            "make check-reset-domains check-reset-domains-broken FLOW_THREADS=2"),
    ("lane sign-off, function",  "make signoff-function-lane"),
    ("top sign-off, function",   "make signoff-function-top"),
    ("lane layout",              "make place-lane final-lane"),
    ("lane layout checks",       "make flow-check-lane CHECK_STAGE=route"),
    ("lane floorplan checks",    "make check-lane check-routed-lane"),
    ("floorplan check fails on a turned SRAM", "make check-lane-rotated"),
    ("lane early sign-off",      "make early-lane"),
    ("lane equivalence",         "make equiv-lane equiv-lane-final equiv-lane-mutated"),
    ("top layout",               "make views && make place-top final-top"),
    ("top layout checks",        "make flow-check-top CHECK_STAGE=route"),
    ("top floorplan checks",     "make check-top check-routed-top"),
    ("top early sign-off",       "make early-top"),
    ("top equivalence",          "make equiv-top equiv-top-final"),
    ("flat timing, both levels", "make flat-timing"),
    ("lane scan shift",          "make scan-lane"),
    ("top scan shift",           "make scan-top"),
    ("four-state reset check",   "make reset-x reset-x-broken"),
]

# Unit runners print "NAME FAIL detail" for each failed check. Their listed
# misses stand in tests/pending as "STEP | NAME | reason".
UNIT_STEPS = {
    "front-end unit tests":  "unit-frontend",
    "top logic unit tests":  "unit-toplogic",
    "lane front unit tests": "unit-lanefront",
    "decoder unit tests":    "unit-decoder",
    "lane top unit tests":   "unit-lanetop",
    "lane floorplan checks": "floorplan-lane",
    "top floorplan checks":  "floorplan-top",
}
FAILED_CHECK = re.compile(r"^(?:(\S.*?)\s+FAIL\b|FAIL\s+(\S.*?)\s{2,})")


def listed_misses(path="tests/pending"):
    misses = {}
    if not os.path.exists(path):
        return misses
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 3:
                raise SystemExit(f"tests/pending: unparsed line: {line.rstrip()}")
            misses.setdefault(fields[0], set()).add(fields[1])
    return misses


def judge_unit_step(key, log, misses):
    """A runner that failed passes only if exactly its listed misses failed."""
    with open(log) as handle:
        failed = {match.group(1) or match.group(2) for match in map(FAILED_CHECK.match, handle) if match}
    listed = misses.get(key, set())
    if not failed:
        return False, "the runner failed with no failed check named"
    if failed != listed:
        return False, f"failed {sorted(failed - listed)}, listed but passing {sorted(listed - failed)}"
    return True, f"{len(failed)} listed misses"


# Layout steps depend on the ones before them at the same level.
NEEDS = {
    "lane layout checks":  "lane layout",
    "lane floorplan checks": "lane layout",
    "floorplan check fails on a turned SRAM": "lane layout",
    "top floorplan checks":  "top layout",
    "lane early sign-off": "lane layout",
    "top layout":          "lane layout",
    "top layout checks":   "top layout",
    "top early sign-off":  "top layout",
    "lane equivalence":    "lane layout",
    "lane scan shift":     "lane layout",
    "top scan shift":      "top layout",
    "top equivalence":     "top layout",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="", help="comma-separated step names")
    parser.add_argument("--log-dir", default="build/ci")
    arguments = parser.parse_args()

    os.makedirs(arguments.log_dir, exist_ok=True)
    wanted = [name.strip() for name in arguments.only.split(",") if name.strip()]
    results = {}
    misses = listed_misses()

    for name, command in STEPS:
        if wanted and name not in wanted:
            continue

        needed = NEEDS.get(name)
        if needed and results.get(needed, True) is False:
            print(f"FAIL  {name}: not run, {needed} failed", flush=True)
            results[name] = False
            continue

        log = os.path.join(arguments.log_dir, name.replace(" ", "_").replace(",", "") + ".log")
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.call(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60.0
        note = ""
        if status != 0 and name in UNIT_STEPS:
            passed_with_misses, note = judge_unit_step(UNIT_STEPS[name], log, misses)
            status = 0 if passed_with_misses else status
        elif status == 0 and UNIT_STEPS.get(name) in misses:
            status, note = 1, "listed misses no longer fail: remove them from tests/pending"
        results[name] = status == 0
        verdict = "PASS" if status == 0 else "FAIL"
        suffix = f", {note}" if note else ""
        print(f"{verdict}  {name} ({minutes:.1f} min, {log}{suffix})", flush=True)
        if status != 0:
            with open(log) as handle:
                tail = handle.readlines()[-15:]
            for line in tail:
                print("      " + line.rstrip())

    passed = sum(1 for value in results.values() if value)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

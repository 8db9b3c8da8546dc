#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ci.py : continuous-integration steps of the BBRX repository
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import time

# ===========================================================================
# Steps
# ===========================================================================
# Each step is one command with a pinned thread count. A step whose command
# can't run fails, so a missing tool or report never counts as a pass. Steps
# run side by side once the steps they need have passed, while the sum of
# the running steps' threads stays within the budget. The order below is the
# order of priority, so the layout chain of both levels and the lane's
# function step, the longest, start first.

# Synthesis and both layouts run at the thread count that the Makefile pins
# for the release, so that CI checks the layouts that are released.

def layout_threads(makefile="Makefile"):
    with open(makefile) as handle:
        match = re.search(r"^LAYOUT_THREADS\s*:=\s*(\d+)\s*$", handle.read(), re.M)
    if not match:
        raise SystemExit(f"ci: {makefile} pins no LAYOUT_THREADS")
    return int(match.group(1))


LAYOUT_THREADS = layout_threads()

STEPS = [
    # name                                   threads  command
    ("synthesis",                   LAYOUT_THREADS, f"make synth FLOW_THREADS={LAYOUT_THREADS}"),
    ("lane layout",                 LAYOUT_THREADS, "make layout-lane"),
    ("top layout",                  LAYOUT_THREADS, "make layout-top"),
    ("lane sign-off, function",                  4, "make signoff-function-lane SIGNOFF_JOBS=4"),
    ("top sign-off, function",                   6, "make signoff-function-top SIGNOFF_JOBS=6"),
    ("model unit tests",                         1, "python3 -m unittest discover -s tests/unit/model"),
    ("generated cases",                          1, "python3 model/make_cases.py --check"),
    ("front-end unit tests",                     2, "python3 tests/unit/frontend/run_tests.py"),
    ("top logic unit tests",                     2, "bash tests/unit/toplogic/run_tests.sh"),
    ("lane front unit tests",                    2, "python3 tests/unit/lanefront/run_units.py"),
    ("decoder unit tests",                       2, "python3 tests/unit/decoder/run_units.py"),
    ("lane top unit tests",                      2, "python3 tests/unit/lanetop/run_units.py --threads 2"),
    ("reset domains",                            1, "make check-reset-domains check-reset-domains-broken FLOW_THREADS=2"),
    ("lane layout checks",                       1, "make flow-check-lane CHECK_STAGE=route FLOW_THREADS=1"),
    ("lane floorplan checks",                    1, "make check-lane check-routed-lane"),
    ("floorplan check fails on a turned SRAM",   1, "make check-lane-rotated"),
    ("lane early sign-off",                      2, "make early-lane EARLY_JOBS=2"),
    ("lane equivalence",                         3, "make equiv-lane equiv-lane-final equiv-lane-mutated equiv-lane-final-mutated EQUIV_THREADS=3"),
    ("top layout checks",                        1, "make flow-check-top CHECK_STAGE=route FLOW_THREADS=1"),
    ("top floorplan checks",                     1, "make check-top check-routed-top"),
    ("top early sign-off",                       2, "make early-top EARLY_JOBS=2"),
    ("top equivalence",                          3, "make equiv-top equiv-top-final EQUIV_THREADS=3"),
    ("flat timing, both levels",                 4, "make -j 4 flat-timing"),
    ("lane scan shift",                          2, "make scan-lane SCAN_THREADS=2 FLOW_THREADS=2"),
    ("top scan shift",                           2, "make scan-top SCAN_THREADS=2 FLOW_THREADS=2"),
    ("four-state reset check",                   3, "make reset-x reset-x-broken RESET_X_THREADS=3"),
    ("sample-level bench",                       2, "make -j 2 sample-bench && make sample-check-perturbed && make rate-check-perturbed"),
    ("hand-off views and checks",                2, "make handoff handoff-check handoff-check-broken FLOW_THREADS=2"),
    ("lane clock window in shift",               4, "make -j 4 clock-window && make clock-window-narrow"),
    ("shift hold exceptions",                    1, "make check-shift-exceptions check-shift-exceptions-broken"),
    ("survivor probes",                          4, "make probe-bench PROBE_JOBS=4 && make probe-check-perturbed"),
    ("register load probe",                      4, "make load-fractions LOAD_JOBS=4 && make load-fractions-broken"),
    ("bank clock gates",                         2, "make clock-gates clock-gates-broken"),
    ("lane port bench",                          4, "make lane-ports LANE_PORTS_THREADS=4"),
    ("lane pair bench",                          4, "make lane-pairs LANE_PAIRS_THREADS=4"),
]

# Steps that need others. Synthesis comes first, because the reset domain
# check and both layouts read its netlists and must not remake them side by
# side; equivalence, flat timing and scan shift read the ECO results.
NEEDS = {
    "reset domains":            ["synthesis"],
    "lane layout":              ["synthesis"],
    "lane layout checks":       ["lane layout"],
    "lane floorplan checks":    ["lane layout"],
    "floorplan check fails on a turned SRAM": ["lane layout"],
    "lane early sign-off":      ["lane layout"],
    "lane equivalence":         ["lane layout"],
    "lane scan shift":          ["lane layout"],
    "top layout":               ["lane layout"],
    "top layout checks":        ["top layout"],
    "top floorplan checks":     ["top layout"],
    "top early sign-off":       ["top layout"],
    "top equivalence":          ["top layout"],
    "top scan shift":           ["top layout"],
    "flat timing, both levels": ["top layout"],
    # its bad-netlist check reuses the lane's mutated-netlist equivalence folder
    "hand-off views and checks": ["top layout", "lane equivalence", "top equivalence"],
    "shift hold exceptions":    ["top layout"],
    # reads both levels' synthesized netlists and register lists
    "register load probe":      ["synthesis"],
    "bank clock gates":         ["top layout"],
    # reads the hand-off's SPEF, which that step makes
    "lane clock window in shift": ["hand-off views and checks"],
}

THREAD_BUDGET = 14
POLL_SECONDS = 2.0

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


# ===========================================================================
# Schedule
# ===========================================================================

def log_path(log_dir, name):
    return os.path.join(log_dir, name.replace(" ", "_").replace(",", "") + ".log")


def check_graph(steps, budget):
    names = [name for name, _, _ in steps]
    for name, threads, _ in steps:
        if threads > budget:
            raise SystemExit(f"ci: step '{name}' needs {threads} threads, over the budget of {budget}")
        for needed in NEEDS.get(name, []):
            if needed not in names:
                raise SystemExit(f"ci: step '{name}' needs '{needed}', which is not a step")
    for name in NEEDS:
        if name not in names:
            raise SystemExit(f"ci: dependencies listed for '{name}', which is not a step")


def plan(steps, budget, minutes):
    """The schedule that the runner would follow, with the given step times."""
    clock = 0.0
    running = {}
    done = {}
    rows = []
    chosen = [name for name, _, _ in steps]
    waiting = list(steps)
    while waiting or running:
        free = budget - sum(threads for threads, _ in running.values())
        for step in list(waiting):
            name, threads, _ = step
            needs = [needed for needed in NEEDS.get(name, []) if needed in chosen]
            if all(needed in done for needed in needs) and threads <= free:
                length = minutes.get(name, 1.0)
                running[name] = (threads, clock + length)
                rows.append((clock, name, threads, length, sum(t for t, _ in running.values())))
                waiting.remove(step)
                free -= threads
        if not running:
            raise SystemExit("ci: the dependency graph leaves steps that can never start")
        name = min(running, key=lambda key: running[key][1])
        clock = running.pop(name)[1]
        done[name] = clock
    return rows, clock


def dry_run(steps, budget, times_file):
    minutes = {}
    if os.path.exists(times_file):
        with open(times_file) as handle:
            minutes = json.load(handle)
        source = f"step times of {times_file}"
    else:
        source = "1 minute a step, since no earlier run left its times"
    rows, total = plan(steps, budget, minutes)
    print(f"{'start':>6} {'minutes':>7} {'threads':>7} {'in use':>6}  step (needs)")
    for start, name, threads, length, in_use in rows:
        needs = ", ".join(NEEDS.get(name, [])) or "-"
        print(f"{start:6.1f} {length:7.1f} {threads:7d} {in_use:6d}  {name} ({needs})")
    print(f"planned: {len(rows)} steps in {total:.1f} min at {budget} threads, from {source}")
    print(f"peak threads in use: {max(row[4] for row in rows)}")
    return 0


def finish(name, status, log, started, misses, results, times):
    minutes = (time.time() - started) / 60.0
    note = ""
    if status != 0 and name in UNIT_STEPS:
        passed_with_misses, note = judge_unit_step(UNIT_STEPS[name], log, misses)
        status = 0 if passed_with_misses else status
    elif status == 0 and UNIT_STEPS.get(name) in misses:
        status, note = 1, "listed misses no longer fail: remove them from tests/pending"
    results[name] = status == 0
    times[name] = round(minutes, 2)
    verdict = "PASS" if status == 0 else "FAIL"
    suffix = f", {note}" if note else ""
    print(f"{verdict}  {name} ({minutes:.1f} min, {log}{suffix})", flush=True)
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        for line in tail:
            print("      " + line.rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="", help="comma-separated step names")
    parser.add_argument("--log-dir", default="build/ci")
    parser.add_argument("--threads", type=int, default=THREAD_BUDGET,
                        help="most threads of the steps running at once")
    parser.add_argument("--dry-run", action="store_true",
                        help="print the schedule with the last run's step times and run nothing")
    arguments = parser.parse_args()

    wanted = [name.strip() for name in arguments.only.split(",") if name.strip()]
    unknown = [name for name in wanted if name not in [step[0] for step in STEPS]]
    if unknown:
        raise SystemExit(f"ci: no step named {unknown}")
    steps = [step for step in STEPS if not wanted or step[0] in wanted]
    check_graph(STEPS, arguments.threads)
    times_file = os.path.join(arguments.log_dir, "minutes.json")
    if arguments.dry_run:
        return dry_run(steps, arguments.threads, times_file)

    os.makedirs(arguments.log_dir, exist_ok=True)
    misses = listed_misses()
    results = {}
    times = {}
    running = {}
    waiting = list(steps)
    started_all = time.time()

    while waiting or running:
        # Steps whose needed steps failed are not run, and fail.
        for step in list(waiting):
            name = step[0]
            failed = [needed for needed in NEEDS.get(name, []) if results.get(needed) is False]
            if failed:
                print(f"FAIL  {name}: not run, {failed[0]} failed", flush=True)
                results[name] = False
                waiting.remove(step)

        free = arguments.threads - sum(entry[1] for entry in running.values())
        for step in list(waiting):
            name, threads, command = step
            needs = [needed for needed in NEEDS.get(name, []) if not wanted or needed in wanted]
            if all(results.get(needed) for needed in needs) and threads <= free:
                log = log_path(arguments.log_dir, name)
                handle = open(log, "w")
                process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
                running[name] = (process, threads, handle, log, time.time())
                print(f"START {name} ({threads} threads, {arguments.threads - free + threads} in use)", flush=True)
                waiting.remove(step)
                free -= threads

        if not running and waiting:
            for name, _, _ in waiting:
                print(f"FAIL  {name}: not run, a needed step was left out by --only", flush=True)
                results[name] = False
            break

        time.sleep(POLL_SECONDS)
        for name in list(running):
            process, threads, handle, log, started = running[name]
            status = process.poll()
            if status is None:
                continue
            handle.close()
            del running[name]
            finish(name, status, log, started, misses, results, times)

    with open(times_file, "w") as handle:
        json.dump(times, handle, indent=1)

    print("")
    for name, threads, _ in steps:
        verdict = "PASS" if results.get(name) else "FAIL"
        minutes = f"{times[name]:.1f} min" if name in times else "not run"
        print(f"{verdict}  {name:<40} {threads:>2} threads  {minutes}")
    passed = sum(1 for value in results.values() if value)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed, {(time.time() - started_all) / 60.0:.1f} min")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

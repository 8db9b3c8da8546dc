#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan shift simulation of a placed level
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

MARKER = 0xFF00A5C3
MARKER_BITS = 32
LEAD_BITS = 64

# longest over shortest of a level's own chains
BALANCE_LIMIT = 1.10

DESIGNS = {"lane": "bbrx_lane", "top": "bbrx_top"}


class ScanError(Exception):
    pass


def run(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=cwd, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}\n"
                        + "\n".join(tail))


# ===========================================================================
# Netlists and chains from the databases
# ===========================================================================

def database(design, stage):
    # A stage may name its flow variant, as in eco/6_final.
    variant, _, stage = stage.rpartition("/")
    path = (ROOT / "build" / "flow" / design / "orfs" / "results" / "ihp-sg13g2"
            / design / (variant or "base") / f"{stage}.odb")
    if not path.is_file():
        raise ScanError(f"no database {path}")
    return path


def write_netlist(args, design, work):
    netlist = work / f"{design}.v"
    chains = work / f"{design}.chains"
    env = dict(os.environ,
               SCAN_DB=str(database(design, args.stage)),
               SCAN_NETLIST=str(netlist),
               SCAN_CHAINS=str(chains),
               SCAN_BLOCK_MASTER="bbrx_lane")
    command = [args.router, "-no_init", "-threads", str(args.threads), "-exit",
               str(ROOT / "tests" / "scan" / "write_netlist.tcl")]
    run(command, work / f"{design}.netlist.log", env=env)
    return netlist, read_chains(chains)


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "chain":
            chain = chains.setdefault(int(fields[1]), {"elements": []})
            chain.update(flops=int(fields[2]), latches=int(fields[3]), end=fields[4])
        elif fields[0] == "element":
            chain = chains.setdefault(int(fields[1]), {"elements": []})
            chain["elements"].append((fields[2], fields[3]))
    return chains


def expected_lengths(level_chains, lane_chains, count="flops"):
    lengths = {}
    for index, chain in level_chains.items():
        length = chain[count]
        for kind, name in chain["elements"]:
            if kind == "block":
                bit = int(re.search(r"scan_in\[(\d+)\]", name).group(1))
                length += lane_chains[bit][count]
        lengths[index] = length
    return lengths


# A level's own chains are those that pass through no lane instance. The
# top's chains through the lanes are balanced at the lane.
def balance(level_chains):
    own = {index: chain["flops"] for index, chain in level_chains.items()
           if not any(kind == "block" for kind, _ in chain["elements"])}
    if not own or min(own.values()) == 0:
        return own, None
    return own, max(own.values()) / min(own.values())


# ===========================================================================
# Bad netlists for the negative runs
# ===========================================================================

# The database escapes brackets in names, which Verilog writes plainly
# after a leading backslash.
def instance_pattern(name):
    name = name.replace("\\", "")
    if re.search(r"[^A-Za-z0-9_]", name):
        name = "\\" + name
    return re.escape(name) + r"\s+\("


def scan_input(text, name):
    match = re.search(instance_pattern(name) + r"[^;]*?\.SCD\(([^)]*)\)", text)
    if not match:
        raise ScanError(f"no scan input found on {name}")
    return match


def break_netlist(netlist, chains, how):
    text = netlist.read_text()
    flops = [name for kind, name in chains[0]["elements"] if kind == "flop"]
    if len(flops) < 3:
        raise ScanError("chain 0 is too short to break")
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    one = scan_input(text, first)
    if how == "cut":
        text = text[:one.start(1)] + "1'b0" + text[one.end(1):]
        note = f"scan input of {first} tied low"
    else:
        one, two = sorted([one, scan_input(text, second)], key=lambda match: match.start(1))
        text = (text[:one.start(1)] + two.group(1) + text[one.end(1):two.start(1)]
                + one.group(1) + text[two.end(1):])
        note = f"scan inputs of {first} and {second} swapped"
    broken = netlist.with_name(netlist.stem + f"_{how}.v")
    broken.write_text(text)
    return broken, note


# ===========================================================================
# Simulation
# ===========================================================================

def cell_models(args, work):
    cells = work.parent / "cells.v"
    if not cells.is_file():
        run(["yosys", "-q", "-p",
             f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
            work.parent / "cells.log", env=dict(os.environ, TMPDIR="/tmp"))
    return cells


def simulate(args, work, netlists, lengths):
    longest = max(lengths.values())
    flush = (longest + LEAD_BITS + 3) // 4 * 4
    cycles = flush + MARKER_BITS + longest + max(256, longest // 4)
    sources = [ROOT / "tests" / "scan" / "scan_tb.sv", ROOT / "tests" / "scan" / "clock_gate.v",
               cell_models(args, work)]
    sources += netlists
    sources += [PDK / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]
    record = work / "scan_out.txt"
    if record.exists():
        record.unlink()
    plusargs = [f"+flush={flush}", f"+cycles={cycles}", f"+marker={MARKER:08x}",
                f"+record={record}"]

    # Icarus is four-state and shows unknown bits, at about 50 cycles a
    # second on the lane.
    if args.simulator == "icarus":
        program = work / "scan_tb.vvp"
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_tb", "-o", str(program)]
        if args.level == "top":
            command.append("-DSCAN_TOP")
        run(command + [str(source) for source in sources], work / "build.log")
        run(["vvp", "-n", str(program)] + plusargs, work / "run.log")
        return record, flush, cycles

    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb",
               "--Mdir", str(objects), "--build-jobs", str(args.threads),
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-COMBDLY"]
    if args.level == "top":
        command.append("-DSCAN_TOP")
    command += [str(source) for source in sources]
    run(command, work / "build.log")
    run([str(objects / "Vscan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
        + plusargs, work / "run.log")
    return record, flush, cycles


# ===========================================================================
# Checks
# ===========================================================================

def stream_bit(cycle, flush):
    if flush <= cycle < flush + MARKER_BITS:
        return "1" if (MARKER >> (MARKER_BITS - 1 - (cycle - flush))) & 1 else "0"
    return "1" if cycle % 4 >= 2 else "0"


def check_chain(output, flush, cycles, expected):
    stream = "".join(stream_bit(cycle, flush) for cycle in range(cycles))
    signature = stream[flush - LEAD_BITS:flush + MARKER_BITS]
    found = output.find(signature)
    if found < 0:
        return None, "marker never seen"
    # the bit driven at cycle t leaves a chain of n flops after rising edge t + n - 1
    length = found - (flush - LEAD_BITS) + 1
    problems = []
    if length != expected:
        problems.append(f"length {length}, database {expected}")
    wrong = [cycle for cycle in range(length - 1, cycles)
             if output[cycle] != stream[cycle - length + 1]]
    unknown = [cycle for cycle in range(length - 1, cycles) if output[cycle] not in "01"]
    if unknown:
        problems.append(f"{len(unknown)} unknown bits from cycle {unknown[0]}")
    if wrong:
        problems.append(f"{len(wrong)} wrong bits from cycle {wrong[0]}")
    return length, "; ".join(problems)


def check(record, flush, cycles, lengths):
    lines = record.read_text().split()
    if len(lines) != cycles:
        raise ScanError(f"{record} holds {len(lines)} cycles of {cycles}")
    results = []
    for chain in sorted(lengths):
        output = "".join(line[chain] for line in lines)
        length, problem = check_chain(output, flush, cycles, lengths[chain])
        results.append((chain, lengths[chain], length, problem))
    return results


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed level.")
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--stage", default="3_place",
                        help="database stage: 3_place, 4_cts, 5_route, 6_final or eco/6_final")
    parser.add_argument("--router", default="openroad",
                        help="program that reads the databases and runs OpenROAD Tcl")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--break", dest="broken", choices=["swap", "cut"],
                        help="simulate a copy of the netlist with chain 0 damaged")
    parser.add_argument("--out", default=str(ROOT / "build" / "scan"))
    args = parser.parse_args()

    design = DESIGNS[args.level]
    name = args.level + (f"_{args.broken}" if args.broken else "")
    if args.simulator != "verilator":
        name += f"_{args.simulator}"
    work = Path(args.out) / args.stage / name
    work.mkdir(parents=True, exist_ok=True)

    try:
        lane_netlist, lane_chains = write_netlist(args, "bbrx_lane", work)
        if args.level == "top":
            top_netlist, level_chains = write_netlist(args, "bbrx_top", work)
            netlists = [top_netlist, lane_netlist]
        else:
            level_chains = lane_chains
            netlists = [lane_netlist]
        for chain in list(level_chains.values()) + list(lane_chains.values()):
            if not chain["end"].startswith("scan_out"):
                raise ScanError("a chain in the database does not reach its scan_out")
        lengths = expected_lengths(level_chains, lane_chains)
        latches = expected_lengths(level_chains, lane_chains, "latches")
        own, ratio = balance(level_chains)
        if args.broken:
            netlists[0], note = break_netlist(netlists[0], level_chains, args.broken)
            print(f"scan: bad netlist, {note}")
        record, flush, cycles = simulate(args, work, netlists, lengths)
        results = check(record, flush, cycles, lengths)
    except ScanError as error:
        print(f"scan: FAIL, {error}")
        return 1

    failed = 0
    print(f"scan: {design} at {args.stage}, {cycles} shift cycles, flush of {flush}")
    print(f"{'chain':>5} {'database':>9} {'measured':>9} {'latches':>8}  result")
    for chain, expected, length, problem in results:
        measured = "-" if length is None else str(length)
        print(f"{chain:>5} {expected:>9} {measured:>9} {latches[chain]:>8}  {problem or 'pass'}")
        failed += bool(problem)
    print(f"scan: {len(results) - failed} passed, {failed} failed")

    lengths_text = ", ".join(f"{own[index]}" for index in sorted(own))
    if ratio is None:
        print(f"scan: FAIL, the level's own chains ({lengths_text}) include an empty one")
        return 1
    verdict = "pass" if ratio <= BALANCE_LIMIT else "FAIL"
    print(f"scan: balance {verdict}, the level's own chains hold {lengths_text} flops, "
          f"longest over shortest {ratio:.3f} against {BALANCE_LIMIT:.2f}")
    return 1 if failed or ratio > BALANCE_LIMIT else 0


if __name__ == "__main__":
    sys.exit(main())

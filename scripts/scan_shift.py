#!/usr/bin/env python3

import argparse
import collections
import math
import pathlib
import re
import shlex
import subprocess
import sys

PERIOD_NS = 20.0
DRIVE_NS = 2.0   # the bench drives scan_in this long after the rising edge
STROBE_NS = 2.0  # and reads scan_out this long before the next one


def read_table(chain_file, count):
    members = collections.defaultdict(list)
    for line in chain_file.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        chain, position, name = fields[:3]
        kind, edge = (fields[3], fields[5]) if len(fields) >= 6 else ("flop", "rise")
        members[int(chain)].append((int(position), name, kind, edge))
    for chain in members:
        positions = [entry[0] for entry in sorted(members[chain])]
        if positions != list(range(len(positions))):
            sys.exit(f"chain {chain}: positions in {chain_file} are not consecutive")
    if sorted(members) != list(range(count)):
        sys.exit(f"{chain_file} lists chains {sorted(members)}, expected 0 to {count - 1}")
    return {chain: [entry[1:] for entry in sorted(members[chain])] for chain in members}


def shift_cycles(elements):
    """Cycles from driving a bit at scan_in to reading it at scan_out, through flops that capture on the
    rising or the falling edge and latches that are open while the clock is low."""
    half = PERIOD_NS / 2
    time = DRIVE_NS
    for _, kind, edge in elements:
        if kind == "latch":
            if time % PERIOD_NS < half:
                time = math.floor(time / PERIOD_NS) * PERIOD_NS + half
        elif edge == "rise":
            time = (math.floor(time / PERIOD_NS) + 1) * PERIOD_NS
        elif edge == "fall":
            time = math.floor((time - half) / PERIOD_NS + 1) * PERIOD_NS + half
        else:
            sys.exit(f"unknown element {kind} {edge}")
    if time % PERIOD_NS > PERIOD_NS - STROBE_NS:
        sys.exit("the last element changes after the strobe")
    return math.floor(time / PERIOD_NS)


def break_chain(netlist, flop):
    # The database escapes brackets; the netlist writes the name as an escaped identifier
    identifier = "\\" + flop.replace("\\", "") + " "
    start = netlist.find(identifier)
    if start < 0:
        sys.exit(f"flop {flop} not found in the netlist")
    end = netlist.index(";", start)
    instance, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", netlist[start:end])
    if count != 1:
        sys.exit(f"flop {flop} has no scan input in the netlist")
    return netlist[:start] + instance + netlist[end:]


def run(command, log, timeout):
    print("+", " ".join(shlex.quote(part) for part in command), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"timed out after {timeout} s: {command[0]}")
    log.write_text(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="the partition's chain, position, instance table")
    parser.add_argument("--partition-netlist", type=pathlib.Path,
                        help="the partition's netlist, for a top whose chains run on through its partitions")
    parser.add_argument("--top-chains", type=pathlib.Path, help="the top's segment table, with kind, clock and edge")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--liberty", type=pathlib.Path, required=True, help="standard cells")
    parser.add_argument("--macro-liberty", type=pathlib.Path, action="append", default=[],
                        help="macros, left empty: they are disabled in shift")
    parser.add_argument("--model", type=pathlib.Path, action="append", default=[], help="own cell models")
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--cell-reader", required=True, help="command that reads Liberty and writes Verilog")
    parser.add_argument("--verilate", required=True, help="simulator command taking Verilator's options")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-spread", type=int, default=4, help="largest difference in flops between two whole chains")
    parser.add_argument("--break", dest="broken", type=int, help="tie low the scan input of the middle flop of this chain (of its top segment at the top) in a copy of the netlist; the check must then fail")
    args = parser.parse_args()

    top = args.partition_netlist is not None
    if top != (args.top_chains is not None):
        sys.exit("--partition-netlist and --top-chains go together")
    partition_chains = read_table(args.chains, 5)
    if top:
        segments = read_table(args.top_chains, 5 * args.partitions)
        chains = {chain: segments[chain] + partition_chains[chain % 5] for chain in segments}
    else:
        segments = {}
        chains = partition_chains
    args.work.mkdir(parents=True, exist_ok=True)

    # CELL MODELS
    # The clock gates have no Liberty function and are skipped here, in favour of the own model
    cells = args.work / "cells.v"
    script = f"read_liberty -ignore_miss_func {args.liberty}; "
    script += "".join(f"read_liberty -lib {path}; " for path in args.macro_liberty)
    macros = args.work / "macros.v"
    script += f"write_verilog -noattr {cells}; write_verilog -noattr -blackboxes {macros}"
    result = run([*shlex.split(args.cell_reader), "-q", "-p", script], args.work / "cells.log", 300)
    if result.returncode != 0 or not cells.exists() or not macros.exists():
        sys.exit(f"cell models failed:\n{result.stdout[-2000:]}")
    modelled = {path.stem for path in args.model}
    text = cells.read_text() + macros.read_text()
    for name in modelled:
        text = re.sub(rf"^module {name}\(.*?^endmodule\n", "", text, flags=re.S | re.M)
    cells.write_text("// Generated by scripts/scan_shift.py from the kit's Liberty\n" + text)

    # NETLISTS
    netlist = args.netlist.read_text()
    if args.broken is not None:
        members = [name for name, kind, _ in (segments or chains)[args.broken] if kind == "flop"]
        flop = members[len(members) // 2]
        print(f"breaking chain {args.broken} at flop {len(members) // 2} of {len(members)}: {flop}")
        netlist = break_chain(netlist, flop)
    netlist_copy = args.work / "netlist.v"
    netlist_copy.write_text(netlist)
    sources = [netlist_copy]
    if top:
        sources.append(args.partition_netlist)

    # BUILD AND RUN
    build = args.work / "obj"
    command = [*shlex.split(args.verilate), "--binary", "--timing", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "--Mdir", str(build), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
               *(["+define+SCAN_TOP"] if top else []),
               str(args.bench), *map(str, sources), str(cells), *map(str, args.model)]
    result = run(command, args.work / "build.log", 3600)
    binary = build / "Vscan_shift_tb"
    if result.returncode != 0 or not binary.exists():
        sys.exit(f"bench build failed:\n{result.stdout[-3000:]}")

    expected = {chain: shift_cycles(chains[chain]) for chain in chains}
    plusargs = [f"+length{chain}={expected[chain]}" for chain in sorted(chains)]
    result = run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", f"+seed={args.seed}",
                  *plusargs], args.work / "run.log", 1800)
    print(result.stdout[-4000:])

    # VERDICT
    # The bench's own verdict, and every chain's measured length against the stitched tables
    measured = {int(chain): int(length)
                for chain, length in re.findall(r"^chain (\d+) length (-?\d+)", result.stdout, re.M)}
    failures = []
    if result.returncode != 0:
        failures.append(f"bench exited with {result.returncode}")
    if "scan shift passed" not in result.stdout:
        failures.append("bench gave no pass")
    for chain in sorted(chains):
        if measured.get(chain) != expected[chain]:
            failures.append(f"chain {chain}: measured {measured.get(chain)}, expected {expected[chain]}")

    print("chain lengths")
    print(f"{'chain':>5} {'top flops':>9} {'latches':>7} {'partition flops':>15} {'total flops':>11} {'cycles':>6} {'measured':>8}")
    totals = []
    for chain in sorted(chains):
        top_flops = sum(kind == "flop" for _, kind, _ in segments.get(chain, []))
        latches = sum(kind == "latch" for _, kind, _ in segments.get(chain, []))
        part_flops = len(partition_chains[chain % 5]) if top else len(chains[chain])
        print(f"{chain:>5} {top_flops:>9} {latches:>7} {part_flops:>15} {top_flops + part_flops:>11} "
              f"{expected[chain]:>6} {str(measured.get(chain)):>8}")
        totals.append(top_flops + part_flops)
    spread = max(totals) - min(totals)
    print(f"chain spread: {min(totals)} to {max(totals)} flops, {spread} apart (at most {args.max_spread})")
    if spread > args.max_spread:
        failures.append(f"chains differ by {spread} flops, over {args.max_spread}")
    if failures:
        print("SCAN SHIFT FAILED: " + "; ".join(failures))
        return 1
    print(f"scan shift passed: {len(chains)} chains at 50 MHz, test_mode and scan_en high")
    return 0


if __name__ == "__main__":
    sys.exit(main())

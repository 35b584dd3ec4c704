#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from own_check import CheckError, add_netlist_options, simulation_verdict, stage_database

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY_DIR = PLATFORM / "lib" / "NLDM"
SRAM_MODELS = [ROOT / "tests/four_state/sram_model.v", ROOT / "tests/four_state/fakeram_256x128.v",
               ROOT / "tests/four_state/fakeram7_256x32.v"]
ICG_MODEL = ROOT / "tests/scan/icg_model.v"
SHIFT_DRIVER = ROOT / "tests/scan/scan_shift_driver.sv"

CHAINS = {"lpm_slice": 4, "lpm_top": 20}
SLICES_IN_TOP = 4
MARKER_CYCLE = 8
TAIL_CYCLES = 16
THREADS = os.environ.get("SIM_THREADS", "3")
SCAN_FLOP = re.compile(r"^SDFH")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)

WRITE_NETLIST_TCL = """read_db $::env(SCAN_ODB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
"""


def run(command, log, env=None, timeout=3600):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with code {result.returncode}, see {log}")


# NETLISTS
def netlist_from(source, name, work):
    source = Path(source)
    if not source.exists():
        raise CheckError(f"{source} is missing")
    if source.suffix == ".v":
        return source
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST_TCL)
    netlist = work / f"{name}.v"
    env = dict(os.environ, SCAN_ODB=str(source), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
        work / f"{name}_write.log", env=env)
    if not netlist.exists():
        raise CheckError(f"openroad wrote no netlist from {source}")
    return netlist


# CELL MODELS
# Cell functions come from the typical Liberty of every Vt. Liberty gives the ICG no function, so each
# ICG cell that a netlist uses gets a wrapper around the own latch model.
def write_cell_models(work):
    libraries = sorted(path for path in LIBRARY_DIR.glob("asap7sc7p5t_*_TT_nldm_*.lib*")
                       if re.search(r"_(LVT|RVT|SLVT)_TT_", path.name) and "FAKE" not in path.name)
    if not libraries:
        raise CheckError(f"no typical Liberty found in {LIBRARY_DIR}")
    models = work / "cells.v"
    commands = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}"], work / "cells.log")
    return models


def icg_wrappers(names, work):
    wrappers = work / "icg_cells.v"
    text = []
    for name in sorted(names):
        text.append(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                    f"  icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                    f"endmodule\n")
    wrappers.write_text("\n".join(text))
    return wrappers


def complete_models(netlists, work):
    cells = write_cell_models(work)
    defined = set()
    for path in [cells, *SRAM_MODELS, *netlists]:
        defined |= set(MODULE.findall(Path(path).read_text()))
    used = set()
    for path in netlists:
        used |= {master for master, _ in INSTANCE.findall(Path(path).read_text()) if master != "module"}
    missing = used - defined
    gates = {name for name in missing if name.startswith("ICG")}
    if missing - gates:
        raise CheckError(f"no model for {', '.join(sorted(missing - gates))}")
    return [cells, icg_wrappers(gates, work), ICG_MODEL, *SRAM_MODELS]


def count_instances(netlist, pattern):
    return sum(1 for master, _ in INSTANCE.findall(Path(netlist).read_text()) if pattern.match(master))


# PATTERN
# Each chain gets 0011 repeated with two bits inverted as markers. The periodic part checks every stage
# with both values and both transitions, and the markers fix the chain's length. The markers of chain N
# are N + 1 cycles apart, so a stream that crosses into another chain never reads back as whole.
def pattern_bit(chain, cycle):
    return int(cycle % 4 >= 2) ^ int(cycle == MARKER_CYCLE) ^ int(cycle == MARKER_CYCLE + 1 + chain)


def write_pattern(path, chains, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern_bit(chain, cycle)) for chain in reversed(range(chains))) + "\n")


def find_length(chain, observed, cycles):
    stream = "".join(str(pattern_bit(chain, cycle)) for cycle in range(cycles))
    inverse = stream.translate(str.maketrans("01", "10"))
    for length in range(1, cycles - MARKER_CYCLE - 1 - chain - TAIL_CYCLES):
        tail = observed[length:]
        if tail == stream[:cycles - length]:
            return length, False
        if tail == inverse[:cycles - length]:
            return length, True
    return None, None


# SIMULATION
# Verilator starts every flop and memory bit at a random value, which stands in for power-up.
def simulate(level, netlists, models, cycles, work):
    pattern = work / f"{level}_pattern.txt"
    write_pattern(pattern, CHAINS[level], cycles)
    bench = ROOT / f"tests/scan/{level}_scan_tb.sv"
    build = work / f"{level}_obj"
    sources = [str(path) for path in [*models, *netlists, SHIFT_DRIVER, bench]]
    run(["verilator", "--binary", "--timing", "-j", THREADS, "--x-initial", "unique", "--x-assign", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", f"{level}_scan_tb", "-Mdir", str(build),
         "-o", "shift", *sources], work / f"{level}_build.log")
    log = work / f"{level}_shift.log"
    run([str(build / "shift"), "+verilator+rand+reset+2", "+verilator+seed+7", f"+pattern={pattern}",
         f"+cycles={cycles}"], log)
    chains = {}
    for line in log.read_text().splitlines():
        if line.startswith("SCAN ERROR"):
            raise CheckError(line)
        match = re.match(r"CHAIN (\d+) (\S+)$", line)
        if match:
            chains[int(match.group(1))] = match.group(2)
    if sorted(chains) != list(range(CHAINS[level])) or any(len(bits) != cycles for bits in chains.values()):
        raise CheckError(f"the shift run printed no complete record, see {log}")
    return chains


def check_level(level, netlists, work):
    models = complete_models(netlists, work)
    flops = count_instances(netlists[0], SCAN_FLOP)
    if level == "lpm_top":
        slices = count_instances(netlists[0], re.compile(r"^lpm_slice$"))
        if slices != SLICES_IN_TOP:
            raise CheckError(f"top netlist holds {slices} slices, not {SLICES_IN_TOP}")
        flops += slices * count_instances(netlists[1], SCAN_FLOP)
    if flops == 0:
        raise CheckError(f"{level} has no scan flops")

    # No chain can be longer than all scan flops together.
    cycles = flops + MARKER_CYCLE + 1 + CHAINS[level] + TAIL_CYCLES
    chains = simulate(level, netlists, models, cycles, work)

    failures = []
    lengths = {}
    total = 0
    print(f"{level}: {flops} scan flops, {cycles} shift cycles")
    print(f"{'chain':>5} {'flops':>6} {'output':>9}")
    for chain, observed in sorted(chains.items()):
        length, inverted = find_length(chain, observed, cycles)
        if length is None:
            settled = observed[-TAIL_CYCLES:]
            state = f", output stuck at {settled[0]}" if len(set(settled)) == 1 else ""
            failures.append(f"chain {chain}: the pattern never arrives{state}")
            print(f"{chain:>5} {'-':>6} {'broken':>9}")
            continue
        total += length
        lengths[chain] = length
        print(f"{chain:>5} {length:>6} {'inverted' if inverted else 'true':>9}")
        if inverted != bool(length % 2):
            failures.append(f"chain {chain}: {length} inverting stages but the output is "
                            f"{'inverted' if inverted else 'true'}")
    if not failures and total != flops:
        failures.append(f"chains hold {total} flops of {flops}")
    return failures, lengths


# CHAIN LENGTHS
# Top chains 0 to 15 run through slice u_slice(N / 4), chain N % 4.
def length_misses(lengths, balance, pipeline):
    misses = []
    slice_lengths = lengths.get("lpm_slice", {})
    if balance is not None and slice_lengths:
        spread = max(slice_lengths.values()) - min(slice_lengths.values())
        print(f"lpm_slice: chains {min(slice_lengths.values())} to {max(slice_lengths.values())} flops, "
              f"allowed spread {balance}")
        if spread > balance:
            misses.append(f"lpm_slice: chains differ by {spread} flops, more than {balance}")
    if pipeline is not None and "lpm_top" in lengths:
        if len(slice_lengths) != CHAINS["lpm_slice"]:
            misses.append("lpm_top: chain lengths through the slices need every slice chain's length")
            return misses
        for chain in range(SLICES_IN_TOP * CHAINS["lpm_slice"]):
            found = lengths["lpm_top"].get(chain)
            expected = slice_lengths[chain % CHAINS["lpm_slice"]] + pipeline
            if found is not None and found != expected:
                misses.append(f"lpm_top: chain {chain} is {found} flops, not {expected} "
                              f"(slice chain {chain % CHAINS['lpm_slice']} and {pipeline} pipeline registers)")
        print(f"lpm_top: chains 0 to {SLICES_IN_TOP * CHAINS['lpm_slice'] - 1} checked for their slice chain "
              f"and {pipeline} pipeline registers")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of each level.")
    parser.add_argument("--level", choices=["lpm_slice", "lpm_top", "both"], default="both")
    parser.add_argument("--balance", type=int, metavar="FLOPS",
                        help="most flops by which the slice chains may differ")
    parser.add_argument("--pipeline", type=int, metavar="FLOPS",
                        help="flops by which each top chain through a slice is longer than its slice chain")
    add_netlist_options(parser, ROOT / "build/sims/scan")
    args = parser.parse_args()

    database = stage_database(args)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    levels = ["lpm_slice", "lpm_top"] if args.level == "both" else [args.level]
    failures = []
    lengths = {}
    try:
        if args.pipeline is not None and args.level != "both":
            raise CheckError("--pipeline compares the top with the slice, so it needs both levels")
        if args.balance is not None and args.level == "lpm_top":
            raise CheckError("--balance judges the slice chains, so it needs the slice level")
        slice_netlist = netlist_from(args.slice or ROOT / "build/lpm_slice" / database, "lpm_slice", work)
        for level in levels:
            if level == "lpm_slice":
                netlists = [slice_netlist]
            else:
                top = netlist_from(args.top or ROOT / "build/lpm_top" / database, "lpm_top", work)
                netlists = [top, slice_netlist]
            level_failures, lengths[level] = check_level(level, netlists, work)
            failures += [f"{level}: {failure}" for failure in level_failures]
        failures += length_misses(lengths, args.balance, args.pipeline)
    except (CheckError, subprocess.TimeoutExpired) as error:
        failures.append(str(error))

    return simulation_verdict("SCAN SHIFT", failures, args)


if __name__ == "__main__":
    sys.exit(main())

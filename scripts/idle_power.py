#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from own_check import CheckError, add_netlist_options, simulation_verdict, stage_database  # noqa: E402
from scan_shift import LIBRARY_DIR, ROOT, THREADS, complete_models, netlist_from, run  # noqa: E402

IDLE_LIMIT = 0.15  # idle target, as a share of full load
WINDOWS = ("full", "idle")
MACRO_LIBRARIES = [LIBRARY_DIR / "fakeram_256x128.lib", LIBRARY_DIR / "fakeram7_256x32.lib"]

# The bench runs one level down, under a top that dumps one window. The dump starts and stops on
# absolute times from the bench's own figures, and ends the run there.
DUMP_MODULE = """module idle_power_dump;
  timeunit 1ns;
  timeprecision 1ps;

  lpm_top_tb bench ();

  string dump_file;
  real   start_ns;
  real   end_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file) && $value$plusargs("dump_start_ns=%f", start_ns)
        && $value$plusargs("dump_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("DUMP DONE %0.1f %0.1f", start_ns, end_ns);
      $finish;
    end
  end
endmodule
"""

# Clock periods are in the Liberty time unit (ps).
POWER_TCL = """foreach library $::env(POWER_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(POWER_SLICE)
read_verilog $::env(POWER_TOP)
link_design lpm_top
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
"""


# SIMULATION
def build_bench(netlists, work):
    design = json.loads((ROOT / "designs/lpm_top.json").read_text())
    bench = [ROOT / path for path in design["bench"]["files"]]
    dump = work / "idle_power_dump.sv"
    dump.write_text(DUMP_MODULE)
    models = complete_models(netlists, work)
    build = work / "bench_obj"
    sources = [str(path) for path in [*models, *netlists, *bench, dump]]
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", THREADS, "--timescale", "1ns/1ps",
         "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-I{ROOT}",
         "--top-module", "idle_power_dump", "-Mdir", str(build), "-o", "workload", *sources], work / "bench_build.log",
        timeout=7200)
    return build / "workload"


def run_workload(binary, work, name, extra):
    log = work / f"workload_{name}.log"
    run([str(binary), "+test=workload", *extra, "+period_ns=1.0"], log, timeout=3600)
    return log.read_text()


def figures(text):
    found = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# POWER
def vcd_scope(vcd):
    scopes = []
    with open(vcd) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
                if scopes[-1] == "dut":
                    return "/".join(scopes)
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$enddefinitions"):
                break
    raise CheckError(f"{vcd} has no dut scope")


def window_power(netlists, vcd, work, name):
    libraries = sorted(path for path in LIBRARY_DIR.glob("asap7sc7p5t_*_TT_nldm_*.lib*")
                       if re.search(r"_(LVT|RVT|SLVT)_TT_", path.name) and "FAKE" not in path.name)
    script = work / "power.tcl"
    script.write_text(POWER_TCL)
    env = dict(os.environ, POWER_LIBRARIES=" ".join(str(path) for path in [*libraries, *MACRO_LIBRARIES]),
               POWER_TOP=str(netlists[0]), POWER_SLICE=str(netlists[1]), POWER_VCD=str(vcd),
               POWER_SCOPE=vcd_scope(vcd))
    log = work / f"power_{name}.log"
    run(["sta", "-no_init", "-no_splash", "-exit", str(script)], log, env=env)
    text = log.read_text()
    groups = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    if "Total" not in groups or "Macro" not in groups or not annotated or int(annotated.group(1)) == 0:
        raise CheckError(f"no power report or no annotated activity in {log}")
    groups["Cells"] = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
    groups["annotated"] = int(annotated.group(1))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load from the workload.")
    add_netlist_options(parser, ROOT / "build/sims/idle_power")
    parser.add_argument("--idle-window", nargs=2, type=float, metavar=("START_NS", "END_NS"),
                        help="idle window in place of the bench's figures")
    args = parser.parse_args()

    database = stage_database(args)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        slice_netlist = netlist_from(args.slice or ROOT / "build/lpm_slice" / database, "lpm_slice", work)
        top_netlist = netlist_from(args.top or ROOT / "build/lpm_top" / database, "lpm_top", work)
        netlists = [top_netlist, slice_netlist]
        binary = build_bench(netlists, work)

        # Whole run on the netlist, which must pass, and gives the windows.
        text = run_workload(binary, work, "whole", [])
        if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL", text):
            raise CheckError(f"the workload fails on the {args.stage} netlist, see {work / 'workload_whole.log'}")
        found = figures(text)
        needed = ["full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns"]
        if any(key not in found for key in needed):
            raise CheckError(f"the workload printed no {', '.join(key for key in needed if key not in found)}")
        spans = {"full": (found["full_start_ns"], found["full_end_ns"]),
                 "idle": tuple(args.idle_window) if args.idle_window else (found["idle_start_ns"], found["idle_end_ns"])}

        power = {}
        for name in WINDOWS:
            start, end = spans[name]
            if end <= start:
                raise CheckError(f"{name} window {start} to {end} ns is empty")
            vcd = work / f"{name}.vcd"
            vcd.unlink(missing_ok=True)
            text = run_workload(binary, work, name, [f"+dump_file={vcd}", f"+dump_start_ns={start}",
                                                     f"+dump_end_ns={end}"])
            if "DUMP DONE" not in text or not vcd.exists():
                raise CheckError(f"no activity dumped for the {name} window")
            power[name] = window_power(netlists, vcd, work, name)

        estimate = " (estimate: no wire parasitics" + (", no clock tree)" if args.stage == "place" else ")")
        print(f"Standard-cell power at TT from the {args.stage} netlists{estimate}, SRAM macros excluded")
        print(f"{'window':<6} {'from ns':>9} {'to ns':>9} {'seq mW':>9} {'comb mW':>9} {'clock mW':>9} "
              f"{'cells mW':>9} {'macro mW':>9}")
        for name in WINDOWS:
            groups = power[name]
            start, end = spans[name]
            print(f"{name:<6} {start:>9.1f} {end:>9.1f} {groups['Sequential'] * 1e3:>9.3f} "
                  f"{groups['Combinational'] * 1e3:>9.3f} {groups['Clock'] * 1e3:>9.3f} "
                  f"{groups['Cells'] * 1e3:>9.3f} {groups['Macro'] * 1e3:>9.3f}")
        ratio = power["idle"]["Cells"] / power["full"]["Cells"]
        print(f"FIGURE idle_power_ratio {ratio:.4f}")
        if ratio > IDLE_LIMIT:
            failures.append(f"idle standard-cell power is {ratio:.1%} of full load, above {IDLE_LIMIT:.0%}")
    except (CheckError, subprocess.TimeoutExpired) as error:
        failures.append(str(error))

    return simulation_verdict("IDLE POWER", failures, args)


if __name__ == "__main__":
    sys.exit(main())

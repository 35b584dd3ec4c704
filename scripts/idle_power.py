#!/usr/bin/env python3
import argparse
import hashlib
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
UNANNOTATED_LIMIT = 0.001  # loaded nets without parasitics, as a share of all driven nets
ACTIVITY_LIMIT = 0.95  # pins with activity from the dump, as sign-off asks of its workload
WINDOWS = ("full", "idle")
CORNERS = ("TT", "SS")
SPEF_CORNER = "slow"
CELL_GROUPS = [(group, vt) for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ") for vt in ("LVT", "RVT", "SLVT")]
MACRO_LIBRARIES = [LIBRARY_DIR / "fakeram_256x128.lib", LIBRARY_DIR / "fakeram7_256x32.lib"]
POWER_SCRIPT = Path(__file__).resolve().with_name("idle_power.tcl")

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


# DESIGN FILE
# The clocks, the functional SDC and the bench come from the design file, so each release is measured at
# its own clock.
def read_design(path, sdc):
    try:
        design = json.loads(Path(path).read_text())
        periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
        bench_period = float(design["clocks"][0]["period_ns"])
        bench_files = design["bench"]["files"]
        sdc = Path(sdc) if sdc else ROOT / design["flow"]["sdc"][0]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckError(f"cannot read clocks, SDC and bench from {path}: {error!r}")
    if not bench_files:
        raise CheckError(f"{path} names no bench files")
    if sorted(periods) != ["clk", "ring_clk"]:
        raise CheckError(f"{path} gives clocks {', '.join(sorted(periods))}, not clk and ring_clk")
    return design, {"sdc": sdc, "periods": periods, "bench_period": bench_period}


# SIMULATION
def build_bench(netlists, work, design):
    bench = [ROOT / path for path in design["bench"]["files"]]
    includes = [f"-I{ROOT / path}" for path in design["bench"].get("inc", [])]
    dump = work / "idle_power_dump.sv"
    dump.write_text(DUMP_MODULE)
    models = complete_models(netlists, work)
    build = work / "bench_obj"
    sources = [str(path) for path in [*models, *netlists, *bench, dump]]
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", THREADS,
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", *includes, f"-I{ROOT}", "--top-module", "idle_power_dump", "-Mdir", str(build),
               "-o", "workload", *sources]

    # A bench built from the same command and sources is used again, since a build takes several minutes.
    digest = hashlib.sha256("\0".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "bench.sha256"
    binary = build / "workload"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"bench: {binary}, built from the same sources")
        return binary
    stamp.unlink(missing_ok=True)
    run(command, work / "bench_build.log", timeout=7200)
    stamp.write_text(digest.hexdigest())
    return binary


def run_workload(binary, work, name, extra, period_ns):
    log = work / f"workload_{name}.log"
    run([str(binary), "+test=workload", *extra, f"+period_ns={period_ns!r}"], log, timeout=3600)
    return log.read_text()


def figures(text):
    found = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# INPUTS
def cell_libraries(corner):
    found = {}
    for path in LIBRARY_DIR.glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib*"):
        match = re.fullmatch(rf"asap7sc7p5t_([A-Z]+)_([A-Z]+)_{corner}_nldm_\d+\.lib(\.gz)?", path.name)
        if match:
            found.setdefault(match.group(1, 2), []).append(path)
    libraries = []
    for key in CELL_GROUPS:
        if len(found.get(key, [])) != 1:
            raise CheckError(f"{len(found.get(key, []))} {corner} Liberty files for {' '.join(key)} in {LIBRARY_DIR}")
        libraries += found[key]
    return libraries


def beside(source, suffix):
    source = Path(source)
    return source.with_name(f"{source.stem}{suffix}")


def require(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")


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


def session_figures(text, log, parasitics):
    found = {"groups": {}, "clock_cells": {}, "cases": {}, "clocks": {}}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            found["groups"][match.group(1)] = float(match.group(5))
        match = re.fullmatch(r"CLOCK_CELLS (\S+) (\d+)", line)
        if match:
            found["clock_cells"][match.group(1)] = int(match.group(2))
        match = re.fullmatch(r"CLOCK (\S+) (\S+) (\S+)", line)
        if match:
            found["clocks"][match.group(1)] = (float(match.group(2)), match.group(3))
        match = re.fullmatch(r"CASE (\S+) (\S+)", line)
        if match:
            found["cases"][match.group(1)] = match.group(2)
        match = re.fullmatch(r"PARASITICS drivers (\d+) unannotated (\d+) loaded (\d+) partial (\d+) clock (\d+)", line)
        if match:
            found["parasitics"] = dict(zip(("drivers", "unannotated", "loaded", "partial", "clock"),
                                           map(int, match.groups())))
        match = re.fullmatch(r"(vcd|unannotated)\s+(\d+)", line)
        if match:
            found[match.group(1)] = int(match.group(2))

    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Total") if name not in found["groups"]]
    if missing:
        raise CheckError(f"no {', '.join(missing)} power in {log}")
    if sorted(found["clocks"]) != ["clk", "ring_clk"] or sorted(found["cases"]) != ["scan_en", "test_mode"]:
        raise CheckError(f"no clock or case report in {log}")
    if parasitics and "parasitics" not in found:
        raise CheckError(f"no parasitic annotation count in {log}")
    if "unannotated" not in found:
        raise CheckError(f"no activity annotation report in {log}")
    found["vcd"] = found.get("vcd", 0)
    found["pins"] = found["vcd"] + found["unannotated"]
    if found["vcd"] == 0:
        raise CheckError(f"the dump gave no pin any activity, see {log}")
    groups = found["groups"]
    groups["Cells"] = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
    return found


def window_power(inputs, vcd, corner, work, name, timing):
    script_inputs = dict(POWER_LIBRARIES=" ".join(str(path) for path in [*cell_libraries(corner), *MACRO_LIBRARIES]),
                         POWER_TOP=str(inputs["top"]), POWER_SLICE=str(inputs["slice"]),
                         POWER_TOP_SPEF=str(inputs.get("top_spef", "")),
                         POWER_SLICE_SPEF=str(inputs.get("slice_spef", "")),
                         POWER_SDC=str(timing["sdc"]), POWER_VCD=str(vcd), POWER_SCOPE=vcd_scope(vcd),
                         POWER_PERIODS=" ".join(f"{clock} {1000.0 * period:g}"
                                                for clock, period in sorted(timing["periods"].items())))
    log = work / f"power_{corner.lower()}_{name}.log"
    run(["sta", "-no_init", "-no_splash", "-threads", THREADS, "-exit", str(POWER_SCRIPT)], log,
        env=dict(os.environ, **script_inputs))
    return session_figures(log.read_text(), log, "top_spef" in inputs)


# JUDGEMENT
def annotation_misses(figures, corner):
    misses = []
    counts = figures.get("parasitics")
    if counts:
        share = (counts["loaded"] + counts["partial"]) / counts["drivers"]
        if counts["clock"]:
            misses.append(f"{counts['clock']} clock nets lack parasitics at {corner}")
        if share > UNANNOTATED_LIMIT:
            misses.append(f"{share:.2%} of nets at {corner} lack parasitics, above {UNANNOTATED_LIMIT:.1%}")
    share = figures["vcd"] / figures["pins"]
    if share < ACTIVITY_LIMIT:
        misses.append(f"the dump gives {share:.1%} of pins their activity at {corner}, below {ACTIVITY_LIMIT:.0%}")
    return misses


def print_report(stage, inputs, spans, power, sdc):
    parasitics = "top_spef" in inputs
    print(f"Standard-cell power of lpm_top from the {stage} netlists. SRAM macro power is left out, as the idle "
          f"target counts standard cells only.")
    if parasitics:
        print(f"Parasitics: {inputs['top_spef']} at the top, {inputs['slice_spef']} at u_slice0 to u_slice3. "
              f"ASAP7 has one set of extraction rules and no typical SPEF, so TT uses the slow-corner SPEF.")
    else:
        print("Estimate: no parasitics and ideal clocks, since the placed netlists have no extraction and no tree.")
    clocks = power["TT"]["full"]["clocks"]
    print(f"Clocks from {os.path.relpath(sdc, ROOT)}: " +
          ", ".join(f"{name} {period:.0f} ps {kind}" for name, (period, kind) in sorted(clocks.items())) +
          "; scan_en and test_mode held at 0.")
    print("SRAM pin loads and output slews come from their typical-only models at both corners, so the cell "
          "power on nets to and from the SRAMs is an estimate.")
    print()
    print(f"{'corner':<6} {'window':<6} {'from ns':>9} {'to ns':>9} {'seq mW':>9} {'comb mW':>9} {'clock mW':>9} "
          f"{'cells mW':>9} {'clock %':>8} {'SRAM mW':>9}")
    for corner in CORNERS:
        for name in WINDOWS:
            groups = power[corner][name]["groups"]
            start, end = spans[name]
            print(f"{corner:<6} {name:<6} {start:>9.1f} {end:>9.1f} {groups['Sequential'] * 1e3:>9.3f} "
                  f"{groups['Combinational'] * 1e3:>9.3f} {groups['Clock'] * 1e3:>9.3f} "
                  f"{groups['Cells'] * 1e3:>9.3f} {groups['Clock'] / groups['Cells']:>8.1%} "
                  f"{groups['Macro'] * 1e3:>9.3f}")
    print("SRAM mW is the SRAM models' own power, for reference only; it is in no ratio.")
    print()

    cells = power["TT"]["full"]["clock_cells"]
    print(f"Clock group: the {sum(cells.values())} cells whose every output is on a clock net (" +
          ", ".join(f"{count} {family}" for family, count in sorted(cells.items())) +
          "), with their leakage, internal power and the switching of the clock nets they drive. "
          "The clock pins of flops count in Sequential.")
    for corner in CORNERS:
        for name in WINDOWS:
            figures = power[corner][name]
            line = f"{corner} {name}: activity from the dump on {figures['vcd']} of {figures['pins']} pins"
            counts = figures.get("parasitics")
            if counts:
                line += (f"; {counts['unannotated']} of {counts['drivers']} driven nets without parasitics, "
                         f"{counts['loaded']} of them loaded, {counts['partial']} partly annotated, "
                         f"{counts['clock']} of these on clock nets")
            print(line)
    bars = f"activity from the dump on {ACTIVITY_LIMIT:.0%} of pins"
    if parasitics:
        bars = (f"parasitics on every loaded clock net and on all loaded nets but {UNANNOTATED_LIMIT:.1%} of the "
                f"driven ones, and {bars}")
    print(f"Each session must have {bars}.")
    print()


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load from the workload.")
    add_netlist_options(parser, ROOT / "build/sims/idle_power")
    parser.add_argument("--views", nargs=2, metavar=("TOP_DIR", "SLICE_DIR"),
                        help="hand-off view folders, whose netlists and SPEF replace the stage's")
    parser.add_argument("--spef", nargs=2, metavar=("TOP_SPEF", "SLICE_SPEF"),
                        help="top and slice SPEF in place of the slow-corner files beside the netlists")
    parser.add_argument("--idle-window", nargs=2, type=float, metavar=("START_NS", "END_NS"),
                        help="idle window in place of the bench's figures")
    parser.add_argument("--design", default=str(ROOT / "designs/lpm_top.json"),
                        help="design file whose clocks, SDC and bench the run takes")
    parser.add_argument("--sdc", help="functional SDC of the top in place of the design file's")
    args = parser.parse_args()

    database = stage_database(args)
    if args.views:
        args.top = args.top or str(Path(args.views[0]) / "lpm_top.v")
        args.slice = args.slice or str(Path(args.views[1]) / "lpm_slice.v")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        # Parasitics sit beside a final database or a netlist as NAME_slow.spef. The placed stage has none.
        sources = {"top": Path(args.top or ROOT / "build/lpm_top" / database),
                   "slice": Path(args.slice or ROOT / "build/lpm_slice" / database)}
        inputs = dict(sources)
        if args.spef:
            inputs["top_spef"], inputs["slice_spef"] = map(Path, args.spef)
        elif args.stage == "final" or args.views:
            inputs["top_spef"] = beside(sources["top"], f"_{SPEF_CORNER}.spef")
            inputs["slice_spef"] = beside(sources["slice"], f"_{SPEF_CORNER}.spef")
        require([*inputs.values(), POWER_SCRIPT, args.design])
        design, timing = read_design(args.design, args.sdc)
        require([timing["sdc"]])

        inputs["slice"] = netlist_from(sources["slice"], "lpm_slice", work)
        inputs["top"] = netlist_from(sources["top"], "lpm_top", work)
        netlists = [inputs["top"], inputs["slice"]]
        binary = build_bench(netlists, work, design)

        # Whole run on the netlist, which must pass, and gives the windows.
        text = run_workload(binary, work, "whole", [], timing["bench_period"])
        if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL", text):
            raise CheckError(f"the workload fails on the {args.stage} netlist, see {work / 'workload_whole.log'}")
        found = figures(text)
        needed = ["full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns"]
        if any(key not in found for key in needed):
            raise CheckError(f"the workload printed no {', '.join(key for key in needed if key not in found)}")
        spans = {"full": (found["full_start_ns"], found["full_end_ns"]),
                 "idle": tuple(args.idle_window) if args.idle_window else (found["idle_start_ns"], found["idle_end_ns"])}

        vcds = {}
        for name in WINDOWS:
            start, end = spans[name]
            if end <= start:
                raise CheckError(f"{name} window {start} to {end} ns is empty")
            vcd = work / f"{name}.vcd"
            vcd.unlink(missing_ok=True)
            text = run_workload(binary, work, name, [f"+dump_file={vcd}", f"+dump_start_ns={start}",
                                                     f"+dump_end_ns={end}"], timing["bench_period"])
            if "DUMP DONE" not in text or not vcd.exists():
                raise CheckError(f"no activity dumped for the {name} window")
            vcds[name] = vcd

        power = {corner: {name: window_power(inputs, vcds[name], corner, work, name, timing) for name in WINDOWS}
                 for corner in CORNERS}
        print_report(args.stage if not (args.top or args.slice) else "given", inputs, spans, power, timing["sdc"])

        ratios = {}
        for corner in CORNERS:
            for name in WINDOWS:
                failures += annotation_misses(power[corner][name], f"{corner} {name}")
            ratios[corner] = power[corner]["idle"]["groups"]["Cells"] / power[corner]["full"]["groups"]["Cells"]
            print(f"FIGURE idle_power_ratio_{corner.lower()} {ratios[corner]:.4f}")
            if ratios[corner] > IDLE_LIMIT:
                failures.append(f"idle standard-cell power at {corner} is {ratios[corner]:.1%} of full load, "
                                f"above {IDLE_LIMIT:.0%}")
        print(f"FIGURE idle_power_ratio {max(ratios.values()):.4f}")
    except (CheckError, subprocess.TimeoutExpired) as error:
        failures.append(str(error))

    return simulation_verdict("IDLE POWER", failures, args)


if __name__ == "__main__":
    sys.exit(main())

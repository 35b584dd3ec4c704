import argparse
import os
import re
import statistics
import sys

from own_check import CheckError, judge, read_table

INSERTION_LIMIT_PS = 590.0
SKEW_LIMIT_PS = 100.0
TAPS = ["spine", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SINK = re.compile(r"(root|flop|sram) (\S+) (-?\d+\.\d) (-?\d+\.\d)")
GROUP = re.compile(r"group (\S+) (\S+)")
TAP_ENABLE = re.compile(r"(u_slice\d) (\S+) (-?\d+\.\d|-?Inf|INF) (-?\d+\.\d|-?Inf|INF)")


def tap_of(pin):
    head = pin.split("/", 1)[0]
    return head if head in TAPS and "/" in pin else "spine"


# ONE CORNER
def corner_report(run, lines):
    (mode, corner, clocks), rows = read_table(os.path.join(run, "clock_sinks.txt"), SINK)
    if mode != "func":
        raise CheckError(f"{run}: clock insertion is judged in mode func, not {mode}")
    if clocks != "propagated":
        raise CheckError(f"{run}: clocks are {clocks}, so there is no insertion delay to judge")

    # Each arrival is the midpoint of early and late, which takes out the 5% derate. It counts from the earliest
    # first cell on the clk net, so the pin's own driver from the SDC is left out.
    roots = [(float(early) + float(late)) / 2 for kind, _, early, late in rows if kind == "root"]
    if not roots:
        raise CheckError(f"{run}: no cell on the clk net")
    origin = min(roots)
    sinks = {}
    for kind, pin, early, late in rows:
        if kind != "root":
            sinks.setdefault((tap_of(pin), kind), []).append((float(early) + float(late)) / 2 - origin)
    for tap in TAPS:
        if (tap, "flop") not in sinks:
            raise CheckError(f"{run}: no flop on tap {tap}")

    # The spine's flops are shown again by the clock gate that they sit behind.
    header, groups = read_table(os.path.join(run, "clock_groups.txt"), GROUP)
    if header != (mode, corner, clocks):
        raise CheckError(f"{run}: clock_groups.txt and clock_sinks.txt come from different runs")
    gate_of = dict(groups)
    spine_flops = {pin: (float(early) + float(late)) / 2 - origin for kind, pin, early, late in rows
                   if kind == "flop" and tap_of(pin) == "spine"}
    if sorted(gate_of) != sorted(spine_flops):
        raise CheckError(f"{run}: clock_groups.txt lists {len(gate_of)} spine flops, clock_sinks.txt {len(spine_flops)}")
    by_gate = {}
    registers = {}
    for pin, arrival in spine_flops.items():
        by_gate.setdefault(gate_of[pin], []).append(arrival)
        registers.setdefault(gate_of[pin], []).append(re.match(r"[^\[$/]+", pin).group(0))

    def row(name, kind, values):
        return (f"{name:<22} {kind:<5} {len(values):>6} {min(values):>7.1f} {statistics.fmean(values):>7.1f} "
                f"{max(values):>7.1f} {max(values) - min(values):>6.1f}")

    lines.append(f"Insertion from clk at {corner} ({os.path.basename(os.path.normpath(run))}), ps")
    lines.append(f"{'tap':<22} {'kind':<5} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}")
    for tap in TAPS:
        for kind in ("flop", "sram"):
            values = sinks.get((tap, kind))
            if values:
                lines.append(row(tap, kind, values))
    every = [value for values in sinks.values() for value in values]
    insertion = max(every)
    skew = insertion - min(every)
    lines.append(row("all", "", every))
    means = [statistics.fmean(values) for values in sinks.values()]
    lines.append(f"Across taps: skew {skew:.1f} ps, tap means {min(means):.1f} to {max(means):.1f} ps")
    lines.append("")
    lines.append(f"Spine flops by clock gate at {corner}, ps")
    lines.append(f"{'gate':<22} {'kind':<5} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}  registers")
    for gate in sorted(by_gate, key=lambda name: (name == "none", name)):
        common = statistics.mode(registers[gate])
        lines.append(row("ungated" if gate == "none" else gate, "flop", by_gate[gate]) + f"  {common}*")
    lines.append("")

    header, gates = read_table(os.path.join(run, "tap_enables.txt"), TAP_ENABLE)
    if header != (mode, corner, clocks):
        raise CheckError(f"{run}: tap_enables.txt and clock_sinks.txt come from different runs")
    if sorted(gate[0] for gate in gates) != TAPS[1:]:
        raise CheckError(f"{run}: tap_enables.txt does not list the four slice gates")
    lines.append(f"Tap gate enables at {corner}, setup slack ps")
    for slice_name, gate, setup, _ in gates:
        lines.append(f"{slice_name:<10} {gate:<16} {float(setup):>7.1f}")
    lines.append("")

    missed = []
    if insertion > INSERTION_LIMIT_PS:
        missed.append(f"{corner} insertion {insertion:.1f} ps over {INSERTION_LIMIT_PS:g}")
    if skew > SKEW_LIMIT_PS:
        missed.append(f"{corner} skew {skew:.1f} ps over {SKEW_LIMIT_PS:g}")
    for slice_name, gate, setup, _ in gates:
        if float(setup) < 0:
            missed.append(f"{corner} {gate} enable setup slack {float(setup):.1f} ps")
    lines.append(f"At {corner}: insertion {insertion:.1f} ps (limit {INSERTION_LIMIT_PS:g}), "
                 f"skew {skew:.1f} ps (limit {SKEW_LIMIT_PS:g})")
    lines.append("")
    return corner, missed


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew for each tap, from the flat timing runs.")
    parser.add_argument("--report", required=True, help="file for the report")
    parser.add_argument("runs", nargs="+", help="flat timing folders of mode func, one for each corner")
    options = parser.parse_args()

    def measure(lines):
        missed = []
        corners = []
        for run in options.runs:
            corner, corner_missed = corner_report(run, lines)
            corners.append(corner)
            missed += corner_missed
        if sorted(corners) != ["fast", "slow"]:
            raise CheckError(f"expected the slow and the fast corner, got {', '.join(corners)}")
        return missed

    return judge(measure, "clock report",
                 "clock report: insertion, skew and tap enables within their limits at both corners",
                 report=options.report)


if __name__ == "__main__":
    sys.exit(main())

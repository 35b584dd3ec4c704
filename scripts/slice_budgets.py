import argparse
import fnmatch
import os
import re
import statistics
import sys
import tomllib

from own_check import CheckError, judge, read_table

NUMBER = r"(-?\d+\.\d)"
PORT = re.compile(rf"(u_slice\d) (\S+) (input|output) (?:(unused|constant|untimed)|timed {NUMBER} {NUMBER} {NUMBER} {NUMBER})")
SINK = re.compile(rf"(root|flop|sram) (\S+) {NUMBER} {NUMBER}")
SUMMARY = re.compile(r"(\w+) (\S+)")
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


# BUDGETS FROM THE SLICE CONFIGURATION
def read_configuration(path):
    """The port, clock and mode entries of a signoff configuration and the files that it includes."""
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    timing = data.get("timing", {})
    ports = list(timing.get("port", []))
    clocks = list(timing.get("clock", []))
    modes = list(data.get("mode", []))
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        more_ports, more_clocks, more_modes = read_configuration(name)
        ports += more_ports
        clocks += more_clocks
        modes += more_modes
    return ports, clocks, modes


# The result ports' hold split is set per corner in each mode's SDC, on this one line.
SPLIT = re.compile(r"set result_hold_split_ps \{((?:\w+ \d+(?:\.\d+)?\s*)+)\}")


def read_hold_splits(modes):
    """{mode: {corner: split in ps}} from the one split line of each mode's SDC files."""
    splits = {}
    for entry in modes:
        found = []
        for path in entry.get("sdc", []):
            try:
                text = open(path).read()
            except OSError as error:
                raise CheckError(f"cannot read {path}: {error.strerror}")
            for line in text.splitlines():
                if "result_hold_split_ps {" not in line:
                    continue
                match = SPLIT.fullmatch(line.strip())
                if not match:
                    raise CheckError(f"{path}: unparsed hold split line '{line}'")
                words = match.group(1).split()
                found.append({corner: float(value) for corner, value in zip(words[::2], words[1::2])})
        if len(found) != 1:
            raise CheckError(f"mode {entry.get('name')}: {len(found)} hold split lines in its SDC, not one")
        splits[entry["name"]] = found[0]
    return splits


def applies(entry, name, mode):
    # Brackets in a port name are its bus index, not a set of characters.
    pattern = entry["name"].replace("[", "[[]")
    return fnmatch.fnmatchcase(name, pattern) and mode in entry.get("modes", [mode])


def budget_for(ports, name, mode, direction):
    """(input min, input max, output min, output max) in ps for one slice port. An entry may leave out the
    side that the port's direction does not use, which then reads as None."""
    # A named entry tightens "*", so it binds where it matches.
    matching = [entry for entry in ports if applies(entry, name, mode)]
    named = [entry for entry in matching if entry["name"] != "*"]
    found = {(tuple(entry.get("input_ns", ())), tuple(entry.get("output_ns", ())), entry.get("against", "pin"))
             for entry in (named or matching)}
    if len(found) != 1:
        raise CheckError(f"port {name} in mode {mode} has {len(found)} different budgets")
    inputs, outputs, against = found.pop()
    if against != "mean":
        raise CheckError(f"port {name} in mode {mode} has a budget against the {against}, and only the mean is judged")
    used, other = (inputs, outputs) if direction == "input" else (outputs, inputs)
    if len(used) != 2 or len(other) not in (0, 2):
        raise CheckError(f"port {name} in mode {mode} needs a two-value {direction}_ns")
    return in_ps(inputs) + in_ps(outputs)


def in_ps(side):
    return tuple(1000.0 * value for value in side) if side else (None, None)


def clock_for(clocks, mode):
    """Period and (hold, setup) uncertainty of clk in ps: the first entry that matches binds."""
    for entry in clocks:
        if applies(entry, "clk", mode):
            if "period_ns" not in entry or len(entry.get("uncertainty_ns", ())) != 2:
                raise CheckError(f"the clock entry for clk in mode {mode} needs period_ns and uncertainty_ns")
            hold, setup = entry["uncertainty_ns"]
            return 1000.0 * entry["period_ns"], 1000.0 * hold, 1000.0 * setup
    raise CheckError(f"no clock entry for clk in mode {mode}")


# ONE FLAT TIMING RUN
def check_run(run, ports, clocks, splits, lines):
    _, summary = read_table(os.path.join(run, "summary.txt"), SUMMARY, header=False)
    summary = dict(summary)
    (mode, corner, clocking), sinks = read_table(os.path.join(run, "clock_sinks.txt"), SINK)
    header, rows = read_table(os.path.join(run, "slice_ports.txt"), PORT)
    if header != (mode, corner, clocking):
        raise CheckError(f"{run}: slice_ports.txt and clock_sinks.txt come from different runs")
    period, hold_uncertainty, setup_uncertainty = clock_for(clocks, mode)
    if abs(float(summary.get("period_ps", "nan")) - period) > 0.5:
        raise CheckError(f"{run}: clk period {summary.get('period_ps')} ps differs from the budget's {period:g} ps")

    # Budgets count from the mean clock arrival at the slice's own flops, midway between early and late. Ideal
    # clocks reach every register at the edge itself, whatever arrivals the clock network shows.
    means = {}
    for slice_name in SLICES:
        arrivals = [(float(early) + float(late)) / 2 for kind, pin, early, late in sinks
                    if kind == "flop" and pin.startswith(slice_name + "/")]
        if not arrivals:
            raise CheckError(f"{run}: no flops of {slice_name} in clock_sinks.txt")
        means[slice_name] = statistics.fmean(arrivals) if clocking == "propagated" else 0.0

    # Each check splits the slack of the worst path through a port at the budgeted boundary time. The side before
    # the boundary gets boundary minus arrival (setup) or arrival minus boundary (hold), and the side after it the rest.
    worst = {}
    failures = {}
    skipped = {}
    groups = {}
    timed = 0
    for slice_name, name, direction, state, latest, setup_required, earliest, hold_required in rows:
        if state:
            skipped.setdefault(state, []).append(f"{slice_name}/{name}")
            continue
        timed += 1
        input_min, input_max, output_min, output_max = budget_for(ports, name, mode, direction)
        if direction == "output" and output_min < 0:
            # A hold split: the entry gives the smallest over the corners, and the run's corner binds here.
            split = splits.get(mode, {})
            if corner not in split:
                raise CheckError(f"port {name} has a hold split in mode {mode}, and the SDC gives none for {corner}")
            if abs(-output_min - min(split.values())) > 0.05:
                raise CheckError(f"port {name} in mode {mode}: the configuration's hold split {-output_min:g} ps "
                                 f"is not the smallest of the SDC's {split}")
            output_min = -split[corner]
        mean = means[slice_name]
        latest, setup_required = float(latest), float(setup_required)
        earliest, hold_required = float(earliest), float(hold_required)
        if direction == "input":
            setup_boundary = mean + input_max
            hold_boundary = mean + input_min
            sides = ("spine", "slice")
        else:
            setup_boundary = mean + period - output_max - setup_uncertainty
            hold_boundary = mean - output_min + hold_uncertainty
            sides = ("slice", "spine")
        checks = {
            (sides[0], "setup"): setup_boundary - latest,
            (sides[1], "setup"): setup_required - setup_boundary,
            (sides[0], "hold"): earliest - hold_boundary,
            (sides[1], "hold"): hold_boundary - hold_required,
        }
        for key, slack in checks.items():
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, f"{slice_name}/{name}")
            if slack < 0:
                failures[key] = failures.get(key, 0) + 1

        # Port groups for the budget table: a bus by its name, a port with a budget of its own by itself.
        own = any(applies(entry, name, mode) and "[" in entry["name"] for entry in ports)
        group = groups.setdefault(name if own else name.split("[")[0], {"direction": direction})
        group["budget"] = (input_min, input_max) if direction == "input" else (output_min, output_max)
        for key, slack in checks.items():
            group[key] = min(group.get(key, slack), slack)

    if not timed:
        raise CheckError(f"{run}: no timed slice port")

    lines.append(f"Slice port budgets, mode {mode}, corner {corner}, clocks {clocking}")
    lines.append("Mean flop clock arrival, ps: " + ", ".join(f"{name} {means[name]:.1f}" for name in SLICES))
    lines.append(f"{timed} ports timed, " + ", ".join(f"{len(names)} {state}" for state, names in sorted(skipped.items())))
    # A port with no timed path through it has no budget to meet here, so it is named and not judged.
    if "untimed" in skipped:
        lines.append("No timed path: " + " ".join(skipped["untimed"]))
    lines.append(f"{'side':<6} {'check':<6} {'worst_ps':>9} {'fails':>6}  port")
    missed = []
    for side in ("spine", "slice"):
        for check in ("setup", "hold"):
            slack, port = worst[(side, check)]
            failed = failures.get((side, check), 0)
            lines.append(f"{side:<6} {check:<6} {slack:>9.1f} {failed:>6}  {port}")
            if failed:
                missed.append(f"{mode} {corner} {side} {check}: {failed} ports, worst {slack:.1f} ps at {port}")
    lines.append("Port groups, budget min and max in ps, worst slack of each side in ps")
    lines.append(f"{'group':<12} {'dir':<6} {'min':>6} {'max':>6} {'spine_setup':>11} {'spine_hold':>10} "
                 f"{'slice_setup':>11} {'slice_hold':>10}")
    for name in sorted(groups):
        group = groups[name]
        budget_min, budget_max = group["budget"]
        lines.append(f"{name:<12} {group['direction']:<6} {budget_min:>6.0f} {budget_max:>6.0f} "
                     f"{group[('spine', 'setup')]:>11.1f} {group[('spine', 'hold')]:>10.1f} "
                     f"{group[('slice', 'setup')]:>11.1f} {group[('slice', 'hold')]:>10.1f}")
    lines.append("")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets against the flat timing runs.")
    parser.add_argument("--report", required=True, help="file for the report")
    parser.add_argument("configuration", help="the slice's signoff configuration")
    parser.add_argument("runs", nargs="+", help="flat timing folders")
    options = parser.parse_args()

    def measure(lines):
        ports, clocks, modes = read_configuration(options.configuration)
        if not ports:
            raise CheckError(f"{options.configuration} gives no port budgets")
        splits = read_hold_splits(modes)
        missed = []
        for run in options.runs:
            missed += check_run(run, ports, clocks, splits, lines)
        return missed

    return judge(measure, "slice budgets", "slice budgets: both sides of every slice port fit their share",
                 report=options.report)


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re
import sys

from own_check import CheckError, judge

SLACK_TOLERANCE_PS = 1.0
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
COVERAGE = ("no_input_delay", "no_output_delay", "unconstrained_endpoints")

# SDC 2.1 commands that a timer reads from a plain constraint file, and the object queries inside them.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_dynamic_power", "set_max_fanout",
    "set_max_leakage_power", "set_max_time_borrow", "set_max_transition", "set_min_capacitance",
    "set_min_delay", "set_min_porosity", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group", "sdc_version",
}
QUERIES = {"all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
           "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list"}

RECORD_LINE = re.compile(r"(?:(slow|fast) (setup|hold)_ps (-?\d+\.\d+)"
                         r"|(no_input_delay|no_output_delay|unconstrained_endpoints) (\d+)"
                         r"|reference_pins (\d+)|bad_reference (.+)|message (.*))")


# PLAIN SDC TEXT
def commands(path):
    """(line number, text) of each command, with continued lines joined."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    found = []
    start = None
    text = ""
    for number, line in enumerate(lines, 1):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        found.append((start, text + line))
        start = None
        text = ""
    if start is not None:
        found.append((start, text))
    return found


def tcl_misses(path, number, text):
    """What in one command is not plain SDC: a command other than the SDC's, a substitution other than an object
    query, a variable, a second command on the line, or unbalanced braces and brackets."""
    misses = []
    words = text.split()
    if words[0] not in SDC_COMMANDS:
        misses.append(f"{path}:{number}: '{words[0]}' is no SDC command")
    depth = 0
    brackets = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth < 0:
                misses.append(f"{path}:{number}: unbalanced braces")
                break
        elif depth == 0 and character == "[":
            brackets += 1
            query = re.match(r"\[\s*([^\s\]]*)", text[index:]).group(1)
            if query not in QUERIES:
                misses.append(f"{path}:{number}: '[{query}' is no object query")
        elif depth == 0 and character == "]":
            brackets -= 1
        elif depth == 0 and character == "$":
            misses.append(f"{path}:{number}: a Tcl variable")
        elif depth == 0 and character == ";":
            misses.append(f"{path}:{number}: a second command after ';'")
        index += 1
    if depth != 0 or brackets != 0:
        misses.append(f"{path}:{number}: unbalanced braces or brackets")
    return misses


# SESSION RECORDS
def read_record(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# level "):
        raise CheckError(f"{path}:1: no '# level ..' header")
    record = {"slack": {}, "coverage": {}, "references": None, "bad_references": [], "messages": []}
    for number, line in enumerate(lines[1:], 2):
        match = RECORD_LINE.fullmatch(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        corner, check, slack, flag, count, references, bad_reference, message = match.groups()
        if corner:
            record["slack"][corner, check] = float(slack)
        elif flag:
            record["coverage"][flag] = int(count)
        elif references:
            record["references"] = int(references)
        elif bad_reference:
            record["bad_references"].append(bad_reference)
        else:
            record["messages"].append(message)
    return record


def main():
    parser = argparse.ArgumentParser(description="Plain SDC of each level and mode, read in a fresh sta session on "
                                                 "the views alone, against the session that wrote it.")
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("LEVEL", "MODE", "SDC", "FRESH", "FINAL"),
                        help="plain SDC, the fresh session's record and the writing session's record")
    parser.add_argument("--report")
    options = parser.parse_args()

    def measure(lines):
        missed = []
        lines.append("Worst slack in a fresh sta session on the views under the plain SDC (fresh), and in the views")
        lines.append("session on the final database under the committed SDC, which wrote it (final).")
        lines.append(f"{'level':<10} {'mode':<6} {'corner':<6} {'check':<6} {'fresh_ps':>9} {'final_ps':>9} "
                     f"{'diff_ps':>8}")
        notes = []
        for level, mode, sdc, fresh_path, final_path in options.run:
            run = f"{level} {mode}"
            found = commands(sdc)
            if not found:
                missed.append(f"{run}: {sdc} holds no command")
            for number, text in found:
                missed.extend(tcl_misses(sdc, number, text))
            fresh = read_record(fresh_path)
            final = read_record(final_path)
            missed.extend(f"{run}: read_sdc: {message}" for message in fresh["messages"])
            missed.extend(f"{run}: -reference_pin {name} is no register clock pin" for name in fresh["bad_references"])
            if not fresh["references"]:
                missed.append(f"{run}: no -reference_pin, so the port delays do not follow the built tree")
            for flag in COVERAGE:
                if flag not in fresh["coverage"] or flag not in final["coverage"]:
                    missed.append(f"{run}: no {flag} count")
                elif fresh["coverage"][flag] != final["coverage"][flag]:
                    missed.append(f"{run}: {flag} {fresh['coverage'][flag]} against {final['coverage'][flag]}")
            for corner in CORNERS:
                for check in CHECKS:
                    if (corner, check) not in fresh["slack"] or (corner, check) not in final["slack"]:
                        missed.append(f"{run}: no {corner} {check} slack")
                        continue
                    ours = fresh["slack"][corner, check]
                    theirs = final["slack"][corner, check]
                    lines.append(f"{level:<10} {mode:<6} {corner:<6} {check:<6} {ours:>9.2f} {theirs:>9.2f} "
                                 f"{ours - theirs:>8.2f}")
                    if abs(ours - theirs) > SLACK_TOLERANCE_PS:
                        missed.append(f"{run}: {corner} {check} slack {ours:.2f} ps against {theirs:.2f} ps")
            coverage = ", ".join(f"{flag} {fresh['coverage'].get(flag, '-')}" for flag in COVERAGE)
            notes.append(f"{run}: {len(found)} commands, {fresh['references'] or 0} reference pins, {coverage}")
        lines.extend(notes)
        return missed

    return judge(measure, "plain SDC", f"plain SDC of every level and mode reads cleanly and times within "
                 f"{SLACK_TOLERANCE_PS:g} ps of the committed SDC", report=options.report)


if __name__ == "__main__":
    sys.exit(main())

import os
import re

HEADER = re.compile(r"# mode (\S+) corner (\S+) clocks (\S+)")


class CheckError(Exception):
    pass


# FLAT TIMING TABLES
def read_table(path, pattern, header=True):
    """Header fields and the matched lines of one file written by the flat timing run."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    fields = None
    if header:
        match = HEADER.fullmatch(lines[0]) if lines else None
        if not match:
            raise CheckError(f"{path}:1: no '# mode .. corner .. clocks ..' header")
        fields = match.groups()
        lines = lines[1:]
    rows = []
    for number, line in enumerate(lines, 2 if header else 1):
        match = pattern.fullmatch(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        rows.append(match.groups())
    return fields, rows


# VERDICT
def judge(measure, title, passed, failed=None, separator="; ", report=None):
    """Runs measure(lines), which adds its report lines and returns what missed, then prints the lines and the
    verdict, and writes them to the report file if one is named. Returns the exit code."""
    lines = []
    try:
        missed = measure(lines)
    except CheckError as error:
        lines.append(f"FAIL {title}: {error}")
        missed = None
    if missed:
        lines.append(f"FAIL {failed or title}: {separator.join(missed)}")
    elif missed is not None:
        lines.append(f"PASS {passed}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write(text)
    return 0 if missed == [] else 1


# NETLIST SIMULATIONS
def add_netlist_options(parser, work):
    parser.add_argument("--stage", choices=["final", "place"], default="final")
    parser.add_argument("--slice", help="slice netlist (.v) or database (.odb) in place of the stage's")
    parser.add_argument("--top", help="top netlist (.v) or database (.odb) in place of the stage's")
    parser.add_argument("--work", default=str(work))


def stage_database(options):
    return {"final": "6_final.odb", "place": "3_place.odb"}[options.stage]


def simulation_verdict(title, failures, options):
    source = "given" if options.slice or options.top else options.stage
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{title} {'FAIL' if failures else 'PASS'} ({source} netlists)")
    return 1 if failures else 0

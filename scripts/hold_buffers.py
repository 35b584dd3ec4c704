import argparse
import re
import sys

from own_check import CheckError, judge

HOLD_SHARE_LIMIT_PCT = 10.0
# repair_timing -hold names every buffer it inserts hold<N>.
HOLD_BUFFER = re.compile(r"hold\d+")
# Fill, decap and well taps carry no logic, so they stay out of the cell area.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
TOKEN = re.compile(r"\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


# LEF MASTERS
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        name = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters.setdefault(name, {"class": None, "area": None, "source": f"{path}:{number}"})
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE" and masters[name]["area"] is None:
                if len(words) != 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: unparsed SIZE line")
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                if masters[name]["class"] is None or masters[name]["area"] is None:
                    raise CheckError(f"{path}:{number}: {name} has no CLASS or SIZE")
                name = None
    return masters


# FLAT NETLIST
def read_netlist(path):
    """Module name and the (instance, master) pairs of a netlist that holds one flat module."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)
              if not match.group().startswith("(*")]

    def fail(index, message):
        line = text.count("\n", 0, tokens[min(index, len(tokens) - 1)][1]) + 1
        raise CheckError(f"{path}:{line}: {message}")

    def skip_statement(index):
        while index < len(tokens) and tokens[index][0] != ";":
            index += 1
        if index == len(tokens):
            fail(index, "statement without ';'")
        return index + 1

    def skip_group(index):
        depth = 0
        for position in range(index, len(tokens)):
            depth += {"(": 1, ")": -1}.get(tokens[position][0], 0)
            if depth == 0:
                return position + 1
        fail(index, "unbalanced parentheses")

    module = None
    ended = False
    cells = []
    index = 0
    while index < len(tokens):
        word = tokens[index][0]
        if ended:
            fail(index, "text after endmodule")
        if word == "module":
            if module is not None:
                fail(index, "a second module; the netlist must be flat")
            module = tokens[index + 1][0]
            index = skip_statement(index)
        elif word == "endmodule":
            ended = True
            index += 1
        elif module is not None and word in DECLARATIONS:
            index = skip_statement(index)
        elif module is not None and IDENTIFIER.fullmatch(word) and index + 2 < len(tokens) \
                and IDENTIFIER.fullmatch(tokens[index + 1][0]) and tokens[index + 2][0] == "(":
            after = skip_group(index + 2)
            if after >= len(tokens) or tokens[after][0] != ";":
                fail(after, "instance without ';'")
            cells.append((tokens[index + 1][0].lstrip("\\"), word))
            index = after + 1
        else:
            fail(index, f"unparsed statement at '{word}'")
    if module is None or not ended:
        raise CheckError(f"{path}: no complete module")
    return module, cells


def standard_cells(cells, masters, path):
    """Standard cells with their LEF data; macros, blocks and physical cells are left out."""
    found = []
    for instance, master in cells:
        if master not in masters:
            raise CheckError(f"{path}: {instance} is a {master}, which no LEF defines")
        kind = masters[master]["class"]
        if kind.startswith("CORE") and kind not in PHYSICAL_CLASSES:
            found.append((instance, master, masters[master]["area"]))
    if not found:
        raise CheckError(f"{path}: no standard cells")
    return found


# LEVELS
def judge_levels(description, columns, measure, title, passed, failed):
    """Command line of a check on the flat netlist of each level. measure(path, module, cells) gives the level's
    row of the table and its miss, or None."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", action="append", required=True, help="flat netlist of one level")
    options = parser.parse_args()

    def measure_levels(lines):
        masters = read_lef(options.lef)
        levels = [(path, *read_netlist(path)) for path in options.level]
        missed = []
        lines.append(columns)
        for path, module, cells in levels:
            row, miss = measure(path, module, standard_cells(cells, masters, path))
            lines.append(row)
            if miss:
                missed.append(miss)
        return missed

    return judge(measure_levels, title, passed, failed, separator=", ")


# HOLD BUFFER SHARE
def hold_share(path, module, cells):
    area = sum(cell_area for _, _, cell_area in cells)
    hold = [cell for cell in cells if HOLD_BUFFER.fullmatch(cell[0].rsplit("/", 1)[-1])]
    hold_area = sum(cell_area for _, _, cell_area in hold)
    share = 100.0 * hold_area / area
    row = f"{module:<12} {len(cells):>7} {area:>10.1f} {len(hold):>6} {hold_area:>9.1f} {share:>9.2f}"
    return row, f"{module} {share:.2f}%" if share >= HOLD_SHARE_LIMIT_PCT else None


def main():
    limit = f"{HOLD_SHARE_LIMIT_PCT:g}% of cell area"
    return judge_levels("Hold buffer area as a share of standard cell area at each level.",
                        f"{'level':<12} {'cells':>7} {'area_um2':>10} {'hold':>6} {'hold_um2':>9} {'share_pct':>9}",
                        hold_share, "hold buffers", f"hold buffers under {limit} at every level",
                        f"hold buffers at or over {limit}")


if __name__ == "__main__":
    sys.exit(main())

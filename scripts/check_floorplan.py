import argparse
import glob
import os
import re
import sys

import odb

UTILIZATION_PCT = 53.0
UTILIZATION_FLOOR_PCT = 52.0
KEEPOUT_UM = 1.08
MACRO_ORIENTS = {"R0", "MY", "MX", "R180"}
PIN_LAYER = "M6"
TOP_LAYER = 6
SCAN_CHAINS = 4
FLOP_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_MASTER = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
# The synthesis puts an inverter beside the QN of a register that drives a port or a slice pin.
PASS_THROUGH_INVERTED = re.compile(r"^(BUF|HB|INV)")
SOUTH_PORTS = re.compile(r"^(req|res)_")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL load: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"FAIL load: cannot read {path}")
    block = db.getChip().getBlock()
    return db, block, block.getDbUnitsPerMicron()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def corners(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


# UTILIZATION AT THE FLOORPLAN
def check_utilization(block, dbu, bounds):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    used = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts())
    percent = 100.0 * used / core_area
    ok = bounds[0] <= percent <= bounds[1]
    report("utilization", ok, f"{percent:.2f}% of {core_area:.0f} um2 (cells, taps and macros), "
           f"allowed {bounds[0]} to {bounds[1]}")


# MACROS
def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(block, dbu):
    core = block.getCoreArea()
    macros = macros_of(block)
    if not macros:
        report("macros", False, "no macro in the database")
        return
    wrong = [f"{m.getName()} {m.getOrient()}" for m in macros if m.getOrient() not in MACRO_ORIENTS]
    report("macro orientation", not wrong, f"{len(macros)} macros" + (f", wrong: {wrong}" if wrong else ""))

    # A macro is flush when an edge lies on the core edge or it sits directly on a flush macro.
    boxes = {m.getName(): m.getBBox() for m in macros}
    flush = set()
    for name, box in boxes.items():
        if (box.xMin() == core.xMin() or box.xMax() == core.xMax()
                or box.yMin() == core.yMin() or box.yMax() == core.yMax()):
            flush.add(name)
    grown = True
    while grown:
        grown = False
        for name, box in boxes.items():
            if name in flush:
                continue
            for other in flush:
                below = boxes[other]
                touching = box.yMin() == below.yMax() or box.yMax() == below.yMin()
                if touching and box.xMin() < below.xMax() and below.xMin() < box.xMax():
                    flush.add(name)
                    grown = True
                    break
    loose = sorted(set(boxes) - flush)
    report("macros flush", not loose, f"{len(flush)} of {len(boxes)} on the core edge or stacked on one"
           + (f", loose: {loose}" if loose else ""))


def check_keepouts(block, dbu):
    halo = round(KEEPOUT_UM * dbu) - 1
    intruders = []
    rows = [(row.getName(), corners(row.getBBox())) for row in block.getRows()]
    cells = [(inst.getName(), corners(inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for macro in macros_of(block):
        x_min, y_min, x_max, y_max = corners(macro.getBBox())
        zone = (x_min - halo, y_min - halo, x_max + halo, y_max + halo)
        intruders += [f"row {name} at {macro.getName()}" for name, box in rows if overlap(box, zone)]
        intruders += [f"{name} at {macro.getName()}" for name, box in cells if overlap(box, zone)]
    report("keep-outs", not intruders, f"{KEEPOUT_UM} um round every macro"
           + (f", {len(intruders)} intrusions such as {intruders[:3]}" if intruders else ""))


# PINS
def check_pins(block, dbu):
    die = block.getDieArea()
    off_edge, wrong_layer, unplaced = [], [], []
    clock_y = None
    south = []
    for bterm in block.getBTerms():
        pins = list(bterm.getBPins())
        if not pins or not all(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")
                               for pin in pins):
            unplaced.append(bterm.getName())
            continue
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer != PIN_LAYER:
                    wrong_layer.append(f"{bterm.getName()} on {layer}")
                if not supply and box.xMax() != die.xMax():
                    off_edge.append(bterm.getName())
                if bterm.getName() == "clk":
                    clock_y = (box.yMin() + box.yMax()) / 2
                elif SOUTH_PORTS.match(bterm.getName()):
                    south.append(box.yMax())
    report("pins placed", not unplaced, f"{len(unplaced)} unplaced" + (f": {unplaced[:5]}" if unplaced else ""))
    report("pin layer", not wrong_layer, f"signal and supply pins on {PIN_LAYER}"
           + (f", {len(wrong_layer)} not: {wrong_layer[:5]}" if wrong_layer else ""))
    report("pin side", not off_edge, "signal pins on the east (spine) edge"
           + (f", {len(off_edge)} not: {off_edge[:5]}" if off_edge else ""))
    if clock_y is None:
        report("clock pin", False, "clk has no pin")
        return
    middle = (die.yMin() + die.yMax()) / 2
    offset = abs(clock_y - middle) / dbu
    report("clock pin", offset <= 0.1, f"{offset:.3f} um from the middle of the edge")
    above = [y for y in south if y > clock_y]
    report("request and result pins", bool(south) and not above,
           f"{len(south)} pins south of the clock pin" + (f", {len(above)} north of it" if above else ""))


# SCAN
def follow(net, seen, through=PASS_THROUGH):
    """Scan inputs and output ports reached from a net through buffers."""
    inputs, ports = [], []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            inputs.append(inst)
        elif through.match(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_inputs, more_ports = follow(output.getNet(), seen, through)
                    inputs += more_inputs
                    ports += more_ports
    ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return inputs, ports


def check_scan(block):
    flops = [inst for inst in block.getInsts() if FLOP_MASTER.match(inst.getMaster().getName())]
    plain = [f.getName() for f in flops if not SCAN_MASTER.match(f.getMaster().getName())]
    report("scan flops", bool(flops) and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are SDFH"
           + (f", plain: {plain[:5]}" if plain else ""))

    lengths, problems, chained = [], [], set()
    for chain in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or start.getNet() is None or block.findBTerm(end) is None:
            problems.append(f"chain {chain} has no scan ports")
            continue
        net, length = start.getNet(), 0
        while True:
            inputs, ports = follow(net, set())
            if end in ports and not inputs:
                break
            if len(inputs) != 1 or ports:
                problems.append(f"chain {chain} forks or ends at {net.getName()} after {length} flops")
                break
            flop = inputs[0]
            if flop.getName() in chained:
                problems.append(f"chain {chain} loops at {flop.getName()}")
                break
            chained.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {flop.getName()}")
                break
        lengths.append(length)
    missing = len(flops) - len(chained)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    ok = not problems and missing == 0 and balanced and len(lengths) == SCAN_CHAINS
    report("scan chains", ok, f"{len(lengths)} chains of {lengths} flops, {missing} flops in none"
           + (f", {problems[:3]}" if problems else ""))


# ROUTING LAYERS
def check_layers(block, flow_scripts):
    settings = []
    for path in sorted(glob.glob(flow_scripts)):
        with open(path) as script:
            for line in script:
                for low, high in re.findall(r"-(?:signal|clock)\s+(M\d+)-(M\d+)", line):
                    if "set_routing_layers" in line:
                        settings.append((path, layer_number(high)))
    high_settings = [path for path, top in settings if top > TOP_LAYER]
    report("routing layer settings", bool(settings) and not high_settings,
           f"{len(settings)} set_routing_layers settings up to M{TOP_LAYER}"
           + (f", above it in {high_settings}" if high_settings else ""))

    high_wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and layer_number(box.getTechLayer().getName()) > TOP_LAYER:
                    high_wires.add(net.getName())
    report("supply wires", not high_wires, f"no supply wire above M{TOP_LAYER}"
           + (f", above it: {sorted(high_wires)[:5]}" if high_wires else ""))


# TOP LEVEL
TOP_ASPECT = (1.0, 1.5)
SLICE_ORIENTS = {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"}
CHANNEL_UM = 10.0
TOP_SIGNAL_LAYER = 7
TOP_SUPPLY_LAYER = "M9"
PIPE_PIN_LAYERS = {"M5", "M7"}
SIDE_PIN_LAYERS = {"M4", "M6"}
SPINE_CHAINS = range(16, 20)
SLICE_CHAINS = range(0, 16)
SYNCHRONIZER = re.compile(r"^u_(core|ring)_reset\.u_(first|second)$")
PIPE_PORT = re.compile(r"^(req|res)(\d)_")
WEST_PORT = re.compile(r"^ring_")
EAST_PORT = re.compile(r"^(rst_n|scan_en|test_mode|scan_in|scan_out)")


def check_top_outline(block, dbu):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report("aspect", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
           f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {aspect:.3f}, allowed {TOP_ASPECT[0]} to {TOP_ASPECT[1]}")

    slices = {name: block.findInst(name) for name in SLICE_ORIENTS}
    missing = [name for name, inst in slices.items() if inst is None]
    if missing:
        report("slices", False, f"missing {missing}")
        return
    wrong = [f"{name} {inst.getOrient()}" for name, inst in slices.items() if inst.getOrient() != SLICE_ORIENTS[name]]
    report("slice orientation", not wrong, "R0, MY, MX and R180" + (f", wrong: {wrong}" if wrong else ""))

    # The east pair is the west pair mirrored about the die's vertical centre line.
    centre2 = die.xMin() + die.xMax()
    unmirrored = []
    for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        west_box, east_box = slices[west].getBBox(), slices[east].getBBox()
        if west_box.xMin() + east_box.xMax() != centre2 or west_box.yMin() != east_box.yMin():
            unmirrored.append(f"{east} against {west}")
    report("slice mirror", not unmirrored, "east pair mirrors the west pair"
           + (f", not: {unmirrored}" if unmirrored else ""))

    channels = []
    for south, north in (("u_slice0", "u_slice2"), ("u_slice1", "u_slice3")):
        channels.append((slices[north].getBBox().yMin() - slices[south].getBBox().yMax()) / dbu)
    report("channels", all(0 < width <= CHANNEL_UM for width in channels),
           f"{', '.join(f'{width:.3f}' for width in channels)} um between the slices of a side, at most {CHANNEL_UM}")


def check_top_pins(block, dbu):
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    middle_half = (die.xMin() + width / 4, die.xMax() - width / 4)
    problems, unplaced, clock = [], [], None
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        pins = list(bterm.getBPins())
        if not pins:
            if not supply:
                unplaced.append(name)
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                x_mid = (box.xMin() + box.xMax()) / 2
                if supply:
                    if layer != TOP_SUPPLY_LAYER:
                        problems.append(f"{name} on {layer}")
                    continue
                if layer_number(layer) > TOP_SIGNAL_LAYER:
                    problems.append(f"{name} on {layer}")
                pipe = PIPE_PORT.match(name)
                if name == "clk":
                    clock = (box, layer)
                elif pipe:
                    edge_y = die.yMin() if int(pipe.group(2)) < 2 else die.yMax()
                    if layer not in PIPE_PIN_LAYERS or edge_y not in (box.yMin(), box.yMax()) \
                            or not middle_half[0] <= x_mid <= middle_half[1]:
                        problems.append(f"{name} at {x_mid / dbu:.2f} on {layer}")
                elif WEST_PORT.match(name):
                    if layer not in SIDE_PIN_LAYERS or box.xMin() != die.xMin():
                        problems.append(f"{name} not west on M4 or M6")
                elif EAST_PORT.match(name):
                    if layer not in SIDE_PIN_LAYERS or box.xMax() != die.xMax():
                        problems.append(f"{name} not east on M4 or M6")
                else:
                    problems.append(f"{name} has no side")
    report("top pins", not unplaced and not problems,
           "pipelines 0 and 1 south and 2 and 3 north in the middle half on M5 and M7, ring west, reset and test east"
           + (f", {len(unplaced)} unplaced" if unplaced else "") + (f", {len(problems)} wrong: {problems[:5]}" if problems else ""))
    if clock is None:
        report("clock pin", False, "clk has no pin")
        return
    box, layer = clock
    offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / dbu
    south = box.yMin() == die.yMin()
    report("clock pin", south and offset <= 1.0, f"clk {'on' if south else 'off'} the south edge, {offset:.3f} um from its centre, on {layer}")

    # Supplies reach the die only on the top layer of the grid.
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        supply_layers.add(box.getTechLayer().getName())
    report("power layers", TOP_SUPPLY_LAYER in supply_layers and "M8" in supply_layers,
           f"supply straps on {sorted(supply_layers, key=layer_number)}")


def check_top_scan(block):
    flops = [inst for inst in block.getInsts() if FLOP_MASTER.match(inst.getMaster().getName())]
    plain = [f.getName() for f in flops if not SCAN_MASTER.match(f.getMaster().getName())]
    stray = [name for name in plain if not SYNCHRONIZER.match(name)]
    report("spine scan flops", bool(flops) and not stray,
           f"{len(flops) - len(plain)} of {len(flops)} spine flops are SDFH, {len(plain) - len(stray)} synchronizer flops"
           + (f", plain: {stray[:5]}" if stray else ""))

    lengths, problems, chained = [], [], set()
    for chain in SPINE_CHAINS:
        start = block.findBTerm(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or start.getNet() is None or block.findBTerm(end) is None:
            problems.append(f"chain {chain} has no scan ports")
            continue
        net, length = start.getNet(), 0
        while True:
            inputs, ports = follow(net, set())
            if end in ports and not inputs:
                break
            if len(inputs) != 1 or ports:
                problems.append(f"chain {chain} forks or ends at {net.getName()} after {length} flops")
                break
            flop = inputs[0]
            if flop.getName() in chained:
                problems.append(f"chain {chain} loops at {flop.getName()}")
                break
            chained.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {flop.getName()}")
                break
        lengths.append(length)
    missing = len(flops) - len(plain) - len(chained)
    report("spine scan chains", not problems and missing == 0 and len(lengths) == len(SPINE_CHAINS),
           f"chains {SPINE_CHAINS.start} to {SPINE_CHAINS.stop - 1} of {lengths} flops, {missing} scan flops in none"
           + (f", {problems[:3]}" if problems else ""))

    # Chains 0 to 15 run from their ports straight through the slices, four to a slice.
    broken = []
    for chain in SLICE_CHAINS:
        slice_name, pin = f"u_slice{chain // 4}", f"scan_in[{chain % 4}]"
        start = block.findBTerm(f"scan_in[{chain}]")
        reached = start is not None and start.getNet() is not None and any(
            iterm.getInst().getName() == slice_name and iterm.getMTerm().getName() == pin
            for iterm in reachable_iterms(start.getNet()))
        out = block.findInst(slice_name).findITerm(f"scan_out[{chain % 4}]") if block.findInst(slice_name) else None
        ends = out is not None and out.getNet() is not None and f"scan_out[{chain}]" in follow(out.getNet(), set())[1]
        if not reached or not ends:
            broken.append(chain)
    report("slice scan chains", not broken, "chains 0 to 15 through the slices" + (f", broken: {broken}" if broken else ""))


# SCAN PIPELINE AT THE TOP
# Every top chain starts in scan_in_q[N] beside its scan_in pin and ends in scan_out_q[N] beside its
# scan_out pin. The registers of chains 0 to 15 take SI from their own D net, so a chain reaches the
# register's SI through the pin's buffers and leaves it by QN towards the slice or the pin. Synthesis
# names each tail register after the scan_out port that it drives.
PIPELINE_REGISTER = re.compile(r"^scan_(in_q|out_q|out)\\?\[(\d+)\\?\]\$")
PIPELINE_COLUMN_UM = 12.0  # width of the placement group at the core's east edge
RING_CHAINS = {19}


def clock_port(iterm):
    """Clock port above a clock pin, through buffers, inverters and clock gates. An odd count of inverters
    gives the port's name with a tilde."""
    inverted = False
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return ("~" if inverted else "") + bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif PASS_THROUGH_INVERTED.match(master):
            inverted ^= master.startswith("INV")
            iterm = inst.findITerm("A")
        else:
            return None
        if iterm is None:
            return None
    return None


def pipeline_registers(block):
    found = {}
    for inst in block.getInsts():
        match = PIPELINE_REGISTER.match(inst.getName())
        if match:
            side = "in" if match.group(1) == "in_q" else "out"
            found.setdefault((side, int(match.group(2))), []).append(inst)
    return found


def check_top_scan_pipeline(block, dbu):
    chains = list(SLICE_CHAINS) + list(SPINE_CHAINS)
    found = pipeline_registers(block)
    problems = []
    for side in ("in", "out"):
        for chain in chains:
            count = len(found.get((side, chain), []))
            if count != 1:
                problems.append(f"{count} {side} registers of chain {chain}")
    problems += sorted(f"{side} register of chain {chain}, which the top does not have"
                       for side, chain in found if chain not in chains)
    wrong_clock, unplaced = [], []
    core = block.getCoreArea()
    column = core.xMax() - round(PIPELINE_COLUMN_UM * dbu)
    east = [block.findInst(name) for name in ("u_slice1", "u_slice3")]
    if None in east:
        problems.append("u_slice1 or u_slice3 missing, so the channel between them is unknown")
        low = high = None
    else:
        low, high = east[0].getBBox().yMax(), east[1].getBBox().yMin()
    for (side, chain), insts in sorted(found.items()):
        for inst in insts:
            if not SCAN_MASTER.match(inst.getMaster().getName()):
                problems.append(f"{inst.getName()} is a {inst.getMaster().getName()}")
                continue
            clock = clock_port(inst.findITerm("CLK"))
            expected = "ring_clk" if chain in RING_CHAINS else "clk"
            if clock != expected:
                wrong_clock.append(f"{inst.getName()} on {clock}, not {expected}")
            box = inst.getBBox()
            if not inst.isPlaced() or box.xMin() < column or low is None or box.yMin() < low or box.yMax() > high:
                unplaced.append(inst.getName())
    report("scan pipeline registers", not problems and not wrong_clock,
           f"{sum(len(insts) for insts in found.values())} registers, one at each end of chains 0 to 19, "
           "on the chain's clock" + (f", {problems[:5]}" if problems else "")
           + (f", {len(wrong_clock)} on another clock: {wrong_clock[:3]}" if wrong_clock else ""))
    report("scan pipeline place", bool(found) and not unplaced,
           f"registers within {PIPELINE_COLUMN_UM} um of the core's east edge, in the channel between the "
           "east slices" + (f", {len(unplaced)} outside: {unplaced[:3]}" if unplaced else ""))
    return {key: insts[0] for key, insts in found.items() if len(insts) == 1}


def names(insts, ports):
    return ", ".join([inst.getName() for inst in insts] + ports) or "nothing"


def check_top_scan_chains(block, registers):
    """The top's chains with a pipeline register at each end."""
    flops = [inst for inst in block.getInsts() if FLOP_MASTER.match(inst.getMaster().getName())]
    plain = [f.getName() for f in flops if not SCAN_MASTER.match(f.getMaster().getName())]
    stray = [name for name in plain if not SYNCHRONIZER.match(name)]
    report("spine scan flops", bool(flops) and not stray,
           f"{len(flops) - len(plain)} of {len(flops)} spine flops are SDFH, {len(plain) - len(stray)} synchronizer flops"
           + (f", plain: {stray[:5]}" if stray else ""))

    def head_of(chain, problems):
        start = block.findBTerm(f"scan_in[{chain}]")
        head = registers.get(("in", chain))
        if start is None or start.getNet() is None or block.findBTerm(f"scan_out[{chain}]") is None:
            problems.append(f"chain {chain} has no scan ports")
            return None
        if head is None:
            problems.append(f"chain {chain} has no head register")
            return None
        inputs, ports = follow(start.getNet(), set(), PASS_THROUGH_INVERTED)
        if [inst.getName() for inst in inputs] != [head.getName()] or ports:
            problems.append(f"scan_in[{chain}] reaches {names(inputs, ports)}, not the SI of {head.getName()}")
            return None
        return head

    def tail_ends(chain, tail, problems):
        inputs, ports = follow(tail.findITerm("QN").getNet(), set(), PASS_THROUGH_INVERTED)
        if inputs or ports != [f"scan_out[{chain}]"]:
            problems.append(f"{tail.getName()} reaches {names(inputs, ports)}, not scan_out[{chain}]")

    lengths, problems, chained = [], [], set()
    for chain in SPINE_CHAINS:
        head, tail = head_of(chain, problems), registers.get(("out", chain))
        if head is None or tail is None:
            if tail is None:
                problems.append(f"chain {chain} has no tail register")
            lengths.append(0)
            continue
        flop, length = head, 1
        chained.add(head.getName())
        while flop.getName() != tail.getName():
            net = flop.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {flop.getName()}")
                break
            through = PASS_THROUGH_INVERTED if flop.getName() == head.getName() else PASS_THROUGH
            inputs, ports = follow(net, set(), through)
            if len(inputs) != 1 or ports:
                problems.append(f"chain {chain} forks or ends at {net.getName()} after {length} flops, "
                                f"before {tail.getName()}")
                break
            flop = inputs[0]
            if flop.getName() in chained:
                problems.append(f"chain {chain} loops at {flop.getName()}")
                break
            chained.add(flop.getName())
            length += 1
        else:
            tail_ends(chain, tail, problems)
        lengths.append(length)
    missing_spine = [flop for flop in flops if SCAN_MASTER.match(flop.getMaster().getName())
                     and flop.getName() not in chained and not PIPELINE_REGISTER.match(flop.getName())]
    report("spine scan chains", not problems and not missing_spine,
           f"chains {SPINE_CHAINS.start} to {SPINE_CHAINS.stop - 1} of {lengths} flops from head to tail register, "
           f"{len(missing_spine)} spine scan flops in none" + (f", {problems[:3]}" if problems else ""))

    # Chains 0 to 15 run from their head register through the slices, four to a slice, to their tail register.
    broken = []
    for chain in SLICE_CHAINS:
        problems = []
        slice_name, index = f"u_slice{chain // 4}", chain % 4
        head, tail = head_of(chain, problems), registers.get(("out", chain))
        inst = block.findInst(slice_name)
        if head is not None and tail is not None and inst is not None:
            reached = any(iterm.getInst().getName() == slice_name and iterm.getMTerm().getName() == f"scan_in[{index}]"
                          for iterm in reachable_iterms(head.findITerm("QN").getNet(), PASS_THROUGH_INVERTED))
            if not reached:
                problems.append(f"{head.getName()} does not reach {slice_name}/scan_in[{index}]")
            out = inst.findITerm(f"scan_out[{index}]")
            inputs, ports = follow(out.getNet(), set(), PASS_THROUGH_INVERTED) if out.getNet() else ([], [])
            if [flop.getName() for flop in inputs] != [tail.getName()] or ports:
                problems.append(f"{slice_name}/scan_out[{index}] reaches {names(inputs, ports)}, "
                                f"not the SI of {tail.getName()}")
            tail_ends(chain, tail, problems)
        elif tail is None:
            problems.append(f"chain {chain} has no tail register")
        if problems:
            broken.append(f"chain {chain}: {problems[0]}")
    report("slice scan chains", not broken,
           "chains 0 to 15 from their head register through the slices to their tail register"
           + (f", {len(broken)} broken: {broken[:3]}" if broken else ""))


def reachable_iterms(net, through=PASS_THROUGH):
    """Input pins reached from a net through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if through.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += reachable_iterms(output.getNet(), through)
        else:
            found.append(iterm)
    return found


def check_top_layers(block):
    settings = []
    for path in sorted(glob.glob("flow/scripts/top_*.tcl")):
        with open(path) as script:
            for line in script:
                if "set_routing_layers" in line or "detailed_route" in line:
                    for high in re.findall(r"(?:-(?:signal|clock)\s+M\d+-|-top_routing_layer\s+)(M\d+)", line):
                        settings.append((path, layer_number(high)))
    high_settings = [path for path, top in settings if top > TOP_SIGNAL_LAYER]
    report("top routing layer settings", bool(settings) and not high_settings,
           f"{len(settings)} layer settings up to M{TOP_SIGNAL_LAYER}"
           + (f", above it in {high_settings}" if high_settings else ""))

    # Over the slices, M7 may only run north to south.
    slices = [block.findInst(name).getBBox() for name in SLICE_ORIENTS if block.findInst(name) is not None]
    high_wires, across = set(), set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for layer, start, end in wire_segments(net.getWire()):
            if layer_number(layer) > TOP_SIGNAL_LAYER:
                high_wires.add(net.getName())
            if layer == f"M{TOP_SIGNAL_LAYER}" and start[1] == end[1] and start[0] != end[0]:
                box = (min(start[0], end[0]), start[1], max(start[0], end[0]), start[1] + 1)
                if any(overlap(box, corners(slice_box)) for slice_box in slices):
                    across.add(net.getName())
    report("signal wires", not high_wires, f"no signal wire above M{TOP_SIGNAL_LAYER}"
           + (f", above it: {sorted(high_wires)[:5]}" if high_wires else ""))
    report("M7 over the slices", not across, f"M{TOP_SIGNAL_LAYER} runs only vertically over the slices"
           + (f", across them: {sorted(across)[:5]}" if across else ""))


def wire_segments(wire):
    """Layer name and end points of each straight segment of a routed wire."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None and layer is not None:
                yield layer, (last[0], last[1]), (point[0], point[1])
            last = point


def main():
    parser = argparse.ArgumentParser(prog="openroad -python scripts/check_floorplan.py")
    parser.add_argument("floorplan", help="floorplan database")
    parser.add_argument("placed", help="placed database")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW_PCT", "HIGH_PCT"),
                        default=(UTILIZATION_FLOOR_PCT, UTILIZATION_PCT), help="slice utilization bounds")
    parser.add_argument("--scan-pipeline", action="store_true",
                        help="top chains start and end in scan pipeline registers")
    options = parser.parse_args()
    _, floorplan, floorplan_dbu = load(options.floorplan)
    _, placed, dbu = load(options.placed)
    if placed.getName() == "lpm_top":
        check_top_outline(placed, dbu)
        check_top_pins(placed, dbu)
        if options.scan_pipeline:
            check_top_scan_chains(placed, check_top_scan_pipeline(placed, dbu))
        else:
            registers = pipeline_registers(placed)
            if registers:
                report("scan pipeline registers", False, f"{len(registers)} found, and only --scan-pipeline follows them")
            check_top_scan(placed)
        check_top_layers(placed)
    else:
        check_utilization(floorplan, floorplan_dbu, options.utilization)
        check_macros(placed, dbu)
        check_keepouts(placed, dbu)
        check_pins(placed, dbu)
        check_scan(placed)
        check_layers(placed, "flow/scripts/slice_*.tcl")
    print(f"floorplan check: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()

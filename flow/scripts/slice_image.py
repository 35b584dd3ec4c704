import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

# The slice drawn from the database: die, signal wires once routed, macros, flops, other cells and pins.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("lpm_slice")
styles = {
    "die": (0x202020, 1),  # hollow
    "wire": (0xd4ac0d, 0),
    "macro": (0x8e44ad, 0),
    "flop": (0x2e86c1, 0),
    "cell": (0x909497, 0),
    "pin": (0xc0392b, 0),
    "new": (0x27ae60, 0),
}
layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, start=1)}


def add(layer, box):
    top.shapes(layers[layer]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


add("die", block.getDieArea())
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() not in ("SIGNAL", "CLOCK") or wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            if not path_shape.shape.isVia():
                add("wire", path_shape.shape)
# With a start database named, every cell that it lacks is drawn as new: the cells of an ECO.
start_names = None
if len(sys.argv) > 3:
    start = odb.dbDatabase.create()
    odb.read_db(start, sys.argv[3])
    start_names = {inst.getName() for inst in start.getChip().getBlock().getInsts()}
for inst in block.getInsts():
    master = inst.getMaster()
    if start_names is not None and inst.getName() not in start_names and master.getType() == "CORE" \
            and not master.getName().startswith("FILLER"):
        add("new", inst.getBBox())
    elif master.isBlock():
        add("macro", inst.getBBox())
    elif master.getName().startswith("SDFH"):
        add("flop", inst.getBBox())
    elif master.getType() == "CORE":
        add("cell", inst.getBBox())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            add("pin", box)

# RENDERING
view = klay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for name, (color, dither) in styles.items():
    props = klay.LayerPropertiesNode()
    props.source = f"{list(styles).index(name) + 1}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(sys.argv[2], 900, 680)

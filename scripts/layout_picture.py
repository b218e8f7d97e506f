import argparse

import klayout.db as kdb
import klayout.lay as klay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=640)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# LAYERS
styles = {
    "die": (0x404040, 0x000000, False),
    "cells": (0x7fa7d8, 0x7fa7d8, True),
    "flops": (0x2f6fbf, 0x2f6fbf, True),
    "taps": (0xb0b0b0, 0xb0b0b0, True),
    "srams": (0xd08a2c, 0xf2c27b, True),
    "partitions": (0x5e9c4a, 0xb9dca9, True),
    "blockages": (0xc03030, 0xc03030, False),
    "power": (0xb89ae0, 0xb89ae0, True),
    "pins": (0xd02020, 0xd02020, True),
}
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
index = {name: layout.layer(number, 0) for number, name in enumerate(styles, start=1)}


def add(name, box):
    top.shapes(index[name]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# PLACEMENT
add("die", block.getDieArea())
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.isBlock():
        add("srams" if master.getName().startswith("fakeram") else "partitions", inst.getBBox())
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        add("taps", inst.getBBox())
    elif master.isSequential():
        add("flops", inst.getBBox())
    else:
        add("cells", inst.getBBox())
for blockage in block.getBlockages():
    add("blockages", blockage.getBBox())

# SUPPLY STRAPS ON THE TOP LAYER OF THE GRID
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer() is not None:
                straps.append((shape.getTechLayer().getRoutingLevel(), shape))
top_level = max((level for level, _ in straps), default=0)
for level, shape in straps:
    if level == top_level:
        add("power", shape)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            grown = odb.Rect(box.xMin() - dbu // 4, box.yMin() - dbu // 4, box.xMax() + dbu // 4, box.yMax() + dbu // 4)
            add("pins", grown)

# PICTURE
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(layout)
view.cellview(cellview).cell = view.cellview(cellview).layout().top_cell()
for name, (frame, fill, filled) in styles.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(name) + 1}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if filled else 1
    properties.transparent = name == "power"
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = block.getDieArea()
height = round(arguments.width * die.dy() / die.dx())
view.save_image(arguments.picture, arguments.width, height)
print(f"{arguments.picture}: {arguments.width} x {height} pixels")

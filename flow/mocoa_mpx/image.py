# mocoa_mpx layout picture

import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 0.001 * block.getDbUnitsPerMicron() * scale
top = layout.create_cell("mocoa_mpx")
layers = {}
styles = {
    "die": (0x000000, 1, False),
    "cells": (0x8a8a8a, 0, True),
    "buffers": (0xd07020, 0, True),
    "partitions": (0x3060c0, 5, True),
    "srams": (0x30a050, 5, True),
    "blockages": (0xd02020, 8, True),
    "soft blockages": (0xe08080, 12, True),
    "pins": (0xd02020, 0, True),
    "clock wires": (0xc020c0, 0, True),
}
for index, name in enumerate(styles):
    layers[name] = layout.layer(index + 1, 0)


def box(layer, rect):
    top.shapes(layers[layer]).insert(kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


# Draw the die, cells, macros and blockages
box("die", block.getDieArea())
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    name = master.getName()
    if name == "mpx_macropixel":
        box("partitions", inst.getBBox())
    elif master.isBlock():
        box("srams", inst.getBBox())
    elif inst.getName().startswith(("input", "output", "port_buffer")):
        box("buffers", inst.getBBox())
    else:
        box("cells", inst.getBBox())
        cells += 1
for blockage in block.getBlockages():
    box("soft blockages" if blockage.isSoft() else "blockages", blockage.getBBox())

# Draw the routed clock wires, once there are any
clock_wires = 0
grow = int(1.5 / scale)
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if segment.shape.isVia():
                continue
            # Widen each wire to 3 um so that it shows at this scale
            rect = segment.shape.getBox()
            top.shapes(layers["clock wires"]).insert(
                kdb.Box(rect.xMin() - grow, rect.yMin() - grow, rect.xMax() + grow, rect.yMax() + grow))
            clock_wires += 1

# Enlarge the pins so that they show at this scale
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        rect = bpin.getBBox()
        cx, cy = (rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2
        half = int(2.0 / scale)
        top.shapes(layers["pins"]).insert(kdb.Box(cx - half, cy - half, cx + half, cy + half))

# Render
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("mocoa_mpx").cell_index(), 0)
for name, (color, dither, filled) in styles.items():
    props = klay.LayerPropertiesNode()
    props.source = f"{list(styles).index(name) + 1}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither if filled else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width = 900
die = block.getDieArea()
height = int(width * die.dy() / die.dx())
view.save_image(os.environ["IMAGE"], width, height)
print(f"image: {os.environ['IMAGE']}, {width} x {height} px, {cells} logic cells and {clock_wires} clock wire shapes drawn")

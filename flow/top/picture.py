# vcp_top layout picture

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

source, picture = sys.argv[1], sys.argv[2]
congestion = sys.argv[3] if len(sys.argv) > 3 else None
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Copy die, blockages, tiles, SRAMs and standard cells into a plain drawing
colours = {"die": 0x303030, "blockages": 0xd8d8d8, "tiles": 0xbcd0ee, "srams": 0x2f4f8f, "cells": 0xe07a28,
           "clock": 0xc01010, "congestion": 0x8a2be2}
drawing = kdb.Layout()
drawing.dbu = 1.0 / block.getDbUnitsPerMicron()
top = drawing.create_cell(block.getName())
layers = {kind: drawing.layer(100 + n, 0) for n, kind in enumerate(colours)}


def add(kind, box):
    top.shapes(layers[kind]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


add("die", block.getDieArea())
for blockage in block.getBlockages():
    add("blockages", blockage.getBBox())
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() == "vcp_tile":
        add("tiles", inst.getBBox())
    elif master.isBlock():
        add("srams", inst.getBBox())
    elif any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" and iterm.isOutputSignal()
             for iterm in inst.getITerms()):
        # Clock buffers and gates, drawn 3 um wide to show the tree
        box = inst.getBBox()
        grow = int(1.5 * block.getDbUnitsPerMicron())
        top.shapes(layers["clock"]).insert(kdb.Box(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow,
                                                   box.yMax() + grow))
    else:
        add("cells", inst.getBBox())

# Mark the global router's congested places and count them
# The counts split the die at the spine edges, so that a place over a tile reads as such.
if congestion:
    dbu = block.getDbUnitsPerMicron()
    places = re.findall(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)",
                        open(congestion).read())
    if not places and os.path.getsize(congestion) > 0:
        sys.exit("picture: no congested place could be read from %s" % congestion)
    tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "vcp_tile"]
    spine_low = min(box.yMax() for box in tiles if box.yMin() < block.getDieArea().yMax() / 2) / dbu
    spine_high = max(box.yMin() for box in tiles if box.yMin() > block.getDieArea().yMax() / 2) / dbu
    over_tiles = 0
    middle = 0
    layers_seen = {}
    for x0, y0, x1, y1, layer in places:
        x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
        top.shapes(layers["congestion"]).insert(kdb.Box(int(x0 * dbu), int(y0 * dbu), int(x1 * dbu), int(y1 * dbu)))
        layers_seen[layer] = layers_seen.get(layer, 0) + 1
        centre_y = (y0 + y1) / 2
        if centre_y < spine_low or centre_y > spine_high:
            over_tiles += 1
        if 200.0 <= (x0 + x1) / 2 <= 300.0:
            middle += 1
    print("picture: %d congested places, %d over the tiles, %d between x = 200 and 300 um" %
          (len(places), over_tiles, middle))
    print("picture: by layer %s" % " ".join("%s %d" % item for item in sorted(layers_seen.items())))

# Draw it at 4 pixels per micron
sketch = os.path.splitext(picture)[0] + ".gds"
drawing.write(sketch)
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(sketch, True)
view.add_missing_layers()
entry = view.begin_layers()
while not entry.at_end():
    node = entry.current().dup()
    kind = list(colours)[node.source_layer - 100]
    node.fill_color = colours[kind]
    node.frame_color = 0x303030 if kind in ("die", "tiles", "srams") else colours[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    view.set_layer_properties(entry, node)
    entry.next()
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(picture, int(box.width() * 4), int(box.height() * 4))
print("picture: %s" % picture)

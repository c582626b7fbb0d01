# vcp_top macro placement

import os
import re
import sys

import odb

CHANNEL = 8.0
HALO_X = 4.0
MIN_ROW = 14.0
SITE = 0.054
ROW = 0.270
TILE_GRID = 0.432
SRAM_GRID_Y = 2.160

build = os.environ["TOP_BUILD"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "2_1_floorplan.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def snap(value, grid):
    return round(value / grid) * grid


def place(inst, orient, x, y):
    # Place by lower left corner whatever the orientation
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(int(round(x * dbu)) - box.xMin(), int(round(y * dbu)) - box.yMin())
    inst.setPlacementStatus("FIRM")
    print("  %-44s %-4s at %8.3f %8.3f" % (inst.getName(), orient, x, y))


def numbers(name):
    return [int(n) for n in re.findall(r"\d+", name)]


def half_of(name):
    # The lower and upper 64 bits of a stage FIFO
    for part in reversed(re.split(r"[.\[\]/]", name)):
        if re.search(r"(^|_)(lo|low)($|_)", part):
            return "lo"
        if re.search(r"(^|_)(hi|high)($|_)", part):
            return "hi"
    return None


# Find the macros by master and hierarchy
tiles = {}
fifo = {}
survivors = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = inst.getName()
    if master == "vcp_tile":
        tiles[numbers(name)[-1]] = inst
    elif master == "fakeregfile_64x64":
        stage = numbers(name)[0] if numbers(name) else None
        half = half_of(name)
        if stage is None or half is None:
            sys.exit("FIFO macro %s names no stage and half" % name)
        fifo[(stage, half)] = inst
    elif master == "fakeregfile_128x64":
        survivors.append(inst)
survivors.sort(key=lambda inst: (half_of(inst.getName()) != "lo", inst.getName()))

if sorted(tiles) != list(range(8)):
    sys.exit("expected tiles 0 to 7, found %s" % sorted(tiles))
if sorted(fifo) != sorted((t, h) for t in range(8) for h in ("lo", "hi")):
    sys.exit("expected two FIFO macros per tile, found %s" % sorted(fifo))
if len(survivors) != 2:
    sys.exit("expected two survivor macros, found %d" % len(survivors))
print("Found 8 tiles, %d FIFO macros and %d survivor macros" % (len(fifo), len(survivors)))

die = block.getDieArea()
die_width = um(die.xMax())
die_height = um(die.yMax())
tile_master = tiles[0].getMaster()
tile_width = um(tile_master.getWidth())
tile_height = um(tile_master.getHeight())
margin_x = (die_width - 4 * tile_width - 3 * CHANNEL) / 2
margin_y = 3 * ROW
spine_low = margin_y + tile_height
spine_high = die_height - margin_y - tile_height
spine_mid = (spine_low + spine_high) / 2

# Place the tiles
# Column c holds tile 2c below the spine and tile 2c+1 mirrored above it, so that all tile pins face the spine.
print("Tiles")
columns = []
for c in range(4):
    x = snap(margin_x + c * (tile_width + CHANNEL), TILE_GRID)
    place(tiles[2 * c], "R0", x, margin_y)
    place(tiles[2 * c + 1], "MX", x, spine_high)
    columns.append(x)


def out_data_centre(inst):
    xs = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName().startswith("out_data["):
            box = iterm.getBBox()
            xs.append(um((box.xMin() + box.xMax()) / 2))
    return sum(xs) / len(xs)


def place_pair(west, east, x, height):
    # Back to back: the west macro keeps its pins on the west edge, the east one is mirrored to face east
    y = snap(spine_mid - height / 2, SRAM_GRID_Y)
    place(west, "R0", snap(x, SITE), y)
    place(east, "MY", snap(x + um(west.getMaster().getWidth()), SITE), y)


# Place the stage FIFOs
# Each tile's pair stands beside its output pins. The gap between the two pairs of a column leaves rows of at
# least MIN_ROW after the halos, so that every row segment gets a tap.
print("Stage FIFOs")
sram_width = um(fifo[(0, "lo")].getMaster().getWidth())
sram_height = um(fifo[(0, "lo")].getMaster().getHeight())
pair_width = 2 * sram_width
pair_pitch = pair_width + 2 * HALO_X + MIN_ROW + 2.0
fifo_west = {}
for c in range(4):
    centre = out_data_centre(tiles[2 * c])
    lowest = columns[c] + HALO_X
    highest = columns[c] + tile_width - pair_pitch - pair_width
    x = min(max(centre - pair_pitch / 2 - pair_width / 2, lowest), highest)

    # Move the inner columns' pairs to the outer end of their columns
    # All nine crossbar buses cross the middle of the spine, and a macro pair there leaves M2 and M4 free over
    # less than half of its height, so no macro stands within about 70 um of the centre channel.
    if c == 1:
        x = lowest
    elif c == 2:
        x = highest
    for k, t in enumerate((2 * c, 2 * c + 1)):
        place_pair(fifo[(t, "lo")], fifo[(t, "hi")], x + k * pair_pitch, sram_height)
        fifo_west[t] = x + k * pair_pitch

# Place the survivor buffer
# It stands west of the last column's FIFOs, next to the output stream.
print("Survivor buffer")
survivor_height = um(survivors[0].getMaster().getHeight())
survivor_width = 2 * um(survivors[0].getMaster().getWidth())
x = fifo_west[6] - (pair_pitch - pair_width) - survivor_width
place_pair(survivors[0], survivors[1], x, survivor_height)

# Block the channels beside the tiles
# Channels carry routing only. Rows there are cut with the tile halos too, and the blockages keep
# repair buffers out.
edges = [0.0]
for x in columns:
    edges += [x, x + tile_width]
edges.append(die_width)
count = 0
for west, east in zip(edges[0::2], edges[1::2]):
    for low, high in ((0.0, spine_low), (spine_high, die_height)):
        odb.dbBlockage_create(block, int(west * dbu), int(low * dbu), int(east * dbu), int(high * dbu))
        count += 1
for x in columns:
    for low, high in ((0.0, margin_y), (die_height - margin_y, die_height)):
        odb.dbBlockage_create(block, int(x * dbu), int(low * dbu), int((x + tile_width) * dbu), int(high * dbu))
        count += 1
print("Placement blockages: %d" % count)

odb.write_db(db, os.path.join(build, "2_2_macros.odb"))

# vcp_top GDS from the routed DEF

import fnmatch
import os
import re
import sys

import klayout.db as db


# DEF orientation: rotation in degrees and mirror about the x axis first, as KLayout composes them
ORIENTATIONS = {"N": (0, False), "W": (90, False), "S": (180, False), "E": (270, False),
                "FN": (180, True), "FW": (90, True), "FS": (0, True), "FE": (270, True)}


def def_tiles(def_file):
    # Name, lower left in um and orientation of every vcp_tile in the DEF's components
    units = None
    tiles = {}
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = re.match(r"\s*- (\S+) vcp_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name, x, y, orient = match.groups()
                tiles[name] = (int(x) / units, int(y) / units, orient)
            elif line.startswith("END COMPONENTS"):
                break
    if units is None or not tiles:
        sys.exit(f"stream: no units or no vcp_tile in {def_file}")
    return tiles


def main():
    def_file, gds_file, top = sys.argv[1], sys.argv[2], sys.argv[3]
    tile_gds = os.environ["TILE_GDS"]
    allow_empty = os.environ["TOP_GDS_ALLOW_EMPTY"].split()

    # Read the DEF with the platform's layer map and LEFs
    # The LEFs are named by absolute path, since the reader takes a relative one from the DEF's
    # folder and a miss only warns (the tile's LEF was missed so, and its cell made a dummy).
    tech = db.Technology()
    tech.load(os.environ["KLAYOUT_TECH"])
    options = tech.load_layout_options
    config = options.lefdef_config
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"stream: no LEF {lef}")
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"stream: no cell {top} in {def_file}")

    # Empty the cells' LEF views, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the standard cells from the kit's GDS
    for gds in os.environ["CELL_GDS"].split():
        layout.read(gds)

    # Merge the tile's own GDS as its cell
    # The abstract cell is renamed first and the tile's stream is read with its existing cells
    # skipped, so that the kit's cells and the top's vias are not drawn twice.
    abstract = layout.cell("vcp_tile")
    abstract.name = "vcp_tile_abstract"
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(tile_gds, merge)
    tile = layout.cell("vcp_tile")
    if tile is None or tile.is_empty():
        sys.exit(f"stream: no vcp_tile layout in {tile_gds}")
    # Each tile goes where the DEF puts it
    # With the tile's LEF missed, the DEF reader gave the flipped tiles (FS) a mirror about their DEF
    # location, so that their GDS lay one tile height below their place (found by sign-off's LVS on
    # the first routed top). Each tile's transform is now computed from its DEF line, found by the
    # instance's name: orientation, then the displacement that puts the lower left of the oriented
    # outline at the DEF location.
    placements = def_tiles(def_file)
    tiles = 0
    for inst in list(top_cell.each_inst()):
        if inst.cell_index != abstract.cell_index():
            continue
        inst.cell_index = tile.cell_index()
        name = inst.property(1)
        if name not in placements:
            sys.exit(f"stream: tile instance {name} is not among the DEF's tiles")
        x, y, orient = placements[name]
        if orient not in ORIENTATIONS:
            sys.exit(f"stream: {name} has the orientation {orient}, which is not a DEF orientation")
        angle, mirror = ORIENTATIONS[orient]
        rotation = db.DCplxTrans(1.0, angle, mirror, 0.0, 0.0)
        box = tile.dbbox().transformed(rotation)
        inst.dcplx_trans = db.DCplxTrans(1.0, angle, mirror, x - box.left, y - box.bottom)
        placed = inst.dbbox()
        if abs(placed.left - x) > 1e-3 or abs(placed.bottom - y) > 1e-3:
            sys.exit(f"stream: {name} lies at {placed.left} {placed.bottom}, not at its DEF place {x} {y}")
        tiles += 1
    if tiles != len(placements):
        sys.exit(f"stream: {tiles} tiles placed, the DEF has {len(placements)}")
    layout.delete_cell(abstract.cell_index())

    # Copy the design's tree alone
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top).copy_tree(top_cell)
    empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
    missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty)]
    if missing:
        sys.exit(f"stream: {len(missing)} cells have no layout, first {missing[0]}")
    orphans = [cell.name for cell in output.each_cell() if cell.name != top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"stream: orphan cells {' '.join(orphans[:5])}")

    output.write(gds_file)
    cells = sum(1 for _ in output.cell(top).each_inst())
    print(f"stream: {gds_file}, {cells} instances in {top}, {tiles} tiles from {tile_gds}, "
          f"{output.cells()} cells, empty: {' '.join(sorted(set(empty))) or 'none'}")


if __name__ == "__main__":
    main()

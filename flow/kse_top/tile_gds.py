import os
import re
import sys

import pya

# KLayout's batch mode drops the message of sys.exit, so failures print their own.
def fail(message):
    print(message, flush=True)
    sys.exit(1)


# INPUTS
# Given by klayout -rd: in_file (the top with the kit's cells merged), def_file (the
# top's DEF), tile_file and out_file.
layout = pya.Layout()
layout.read(in_file)  # noqa: F821
tile = layout.cell("kse_tile")
if tile is None:
    fail(f"tile_gds: no cell kse_tile in {in_file}")  # noqa: F821

# TILE LAYOUT
# The tile cell is empty until the tile's own GDS fills it. The cells
# below the tile are the kit's, which the top already holds unchanged, so cells of
# the same name are taken over from the tile's file rather than added to.
if not os.path.exists(tile_file):  # noqa: F821
    print(f"tile_gds: no {tile_file}; the tile cell stays empty and the merge is open")  # noqa: F821
    layout.write(out_file)  # noqa: F821
    sys.exit(0)

tile.clear()
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(tile_file, options)  # noqa: F821
tile = layout.cell("kse_tile")
if tile.is_empty():
    fail(f"tile_gds: kse_tile is empty after reading {tile_file}")  # noqa: F821

# The kit ships no layout of its SRAMs, so they stay black boxes.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    fail(f"tile_gds: cells without layout: {' '.join(empty)}")

# TILE PLACES
# The DEF reader placed the tiles while their cell was still empty, so a flipped
# tile (FS, the north row) was turned about its lower edge and lies a tile's height
# too low. Each tile instance is placed again from the DEF's location and
# orientation, now that the cell has its size.
width = tile.bbox().width()
height = tile.bbox().height()
placements = {}
with open(def_file) as channel:  # noqa: F821
    text = channel.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
scale = 1.0 / (units * layout.dbu)
for match in re.finditer(r"-\s+\S+\s+kse_tile\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
    x, y = (round(int(match.group(index)) * scale) for index in (1, 2))
    placements[(x, y)] = match.group(3)
transforms = {
    "N": lambda x, y: pya.Trans(0, False, x, y),
    "FS": lambda x, y: pya.Trans(0, True, x, y + height),
    "S": lambda x, y: pya.Trans(2, False, x + width, y + height),
    "FN": lambda x, y: pya.Trans(2, True, x + width, y),
}
top = layout.cell("kse_top")
placed = 0
for instance in top.each_inst():
    if instance.cell.name != "kse_tile":
        continue
    key = (instance.trans.disp.x, instance.trans.disp.y)
    if key not in placements:
        fail(f"tile_gds: a tile at {key} has no place in the DEF")
    instance.trans = transforms[placements[key]](*key)
    placed += 1
if placed != len(placements):
    fail(f"tile_gds: {placed} tile instances in the GDS, {len(placements)} in the DEF")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["kse_top"]:
    fail(f"tile_gds: top cells {tops}, expected kse_top alone")
print(f"tile_gds: kse_tile from {tile_file}, {sum(1 for _ in layout.each_cell())} cells, writing {out_file}")  # noqa: F821
layout.write(out_file)  # noqa: F821

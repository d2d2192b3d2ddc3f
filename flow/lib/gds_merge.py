import sys

import pya

# INPUTS
# Given by klayout -rd: top_name, def_file, tech_file (.lyt), lef_files and cell_files
# (lists) and out_file.
lef_files = lef_files.split()  # noqa: F821
cell_files = cell_files.split()  # noqa: F821

# CELL NAMES
# Only cells that the kit's layouts hold are replaced; vias that the DEF defines stay.
kit_cells = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

# LAYOUT FROM DEF
# The technology's LEF paths count from the DEF's folder, so the full list is given here;
# a via from a LEF that is not found is dropped with a warning alone.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
design = layout.cell(top_name)  # noqa: F821
if design is None:
    sys.exit(f"gds_merge: no cell {top_name} in {def_file}")  # noqa: F821

for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and cell.name in kit_cells:
        cell.clear()
for path in cell_files:
    layout.read(path)

# TOP CELL AND ITS TREE
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)  # noqa: F821
merged_top.copy_tree(design)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in merged.each_cell() if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
for name in empty:
    print(f"gds_merge: cell {name} has no layout")
for name in orphans:
    print(f"gds_merge: cell {name} is placed nowhere")
print(f"gds_merge: {sum(1 for _ in merged.each_cell())} cells, writing {out_file}")  # noqa: F821
merged.write(out_file)  # noqa: F821
sys.exit(1 if empty or orphans else 0)

import os
import sys

import pya

# tech, lefs, design (the DEF), cells, top and gds come from klayout's -rd options
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere loses every via with only a
# warning. The LEFs are therefore given here with absolute paths, and none is taken from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.abspath(design), options)
top_index = layout.cell(top).cell_index()

# the cells' own layout replaces their LEF outlines
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {result.cells()} cells, {vias} via cells")
if vias == 0:
    print("gds: no via cells, the LEFs were not read")
    errors += 1
if errors:
    sys.exit(1)
result.write(gds)

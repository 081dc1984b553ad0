import os
import sys

import pya

build = os.environ["TOP_BUILD"]
platform = os.environ["TOP_PLATFORM"]
design = os.environ["TOP_DESIGN"]
tile = os.environ["TOP_TILE"]
tile_gds = os.environ["TOP_TILE_GDS"]

# The platform's layer map and LEF/DEF settings, with every LEF named by its full path: the technology's own path
# counts from the DEF's folder, and a GDS streamed from elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [os.environ["TOP_TECH_LEF"]] + os.environ["TOP_CELL_LEFS"].split()
lefs += os.environ["TOP_MACRO_LEFS"].split() + [os.environ["TOP_TILE_LEF"]]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.cell(design)

# Every cell below the top is emptied of its LEF view and filled from the kit's GDS, or the tile's own; the vias that
# the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
sources = [f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds", f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds"]
if os.path.exists(tile_gds):
    sources.append(tile_gds)
    print(f"gds tile from {tile_gds}")
else:
    print(f"gds tile: no {tile_gds}, {tile} stays an empty cell")
for source in sources:
    layout.read(source)

# the top and what it instantiates only
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The SRAMs have no layout and stay empty cells, as does the tile until its GDS exists; any other empty cell fails.
allowed = set(os.environ["TOP_MACROS"].split())
if not os.path.exists(tile_gds):
    allowed.add(tile)
errors = 0
empty = []
for cell in final.each_cell():
    if cell.is_empty():
        empty.append(cell.name)
        if cell.name not in allowed:
            print(f"gds error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds error: cell {cell.name} is not instantiated")
        errors += 1
print(f"gds cells {final.cells()}, empty: {' '.join(sorted(empty))}")

final.write(f"{build}/6_final.gds")
print(f"gds written {build}/6_final.gds, {errors} errors")
sys.exit(1 if errors else 0)

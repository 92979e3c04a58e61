import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, output = sys.argv[1], sys.argv[2]
# The reader takes relative LEF paths from the DEF's folder, and makes up a
# dummy of a macro that it does not find, which puts mirrored copies astray.
macro_lefs = [os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()]
cell_gds = os.environ["CELL_GDS"].split()
block_gds = os.environ.get("BLOCK_GDS", "").split()

# LAYOUT FROM DEF
# The technology file's layer map streams every layer and pin to the kit's
# numbers (pins on datatype 251).
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")
] + macro_lefs
lefdef.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()


# BLOCK LAYOUTS
# Each hardened block's cell takes the layout of the block's own GDS, and
# each instance of the block references that one cell. Its standard cells
# bear the same names as ours and are replaced from the library below. Its
# vias may share a name with one of ours but not the shapes (the grids' vias
# are named by their cut arrays alone), so they are renamed after the block.
blocks = set()
for path in block_gds:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    blocks.add(block_top.name)
    renamed = 0
    for source in block.each_cell():
        target = layout.cell(source.name)
        if target is None:
            continue
        if source.name.startswith("VIA_"):
            source.name = f"{source.name}_{block_top.name}"
            renamed += 1
        else:
            target.clear()
    merged = os.path.splitext(output)[0] + f".{block_top.name}.gds"
    block.write(merged)
    layout.read(merged)
    os.remove(merged)
    print(f"block {block_top.name} from {path}: {block.cells()} cells, {renamed} vias renamed")

# CELL LAYOUTS
# The cells stay instances: each standard cell takes the layout of the cell of
# the same name in the library's GDS, also those that a block's file brought.
# Vias are drawn by the reader already. A macro without a layout is left
# empty, as a black box: its abstract's M4 supply pins end 24 nm from its
# signal pins, which the deck's M4.S.2 flags.
library = db.Layout()
for path in cell_gds:
    library.read(path)
replaced = 0
empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in blocks:
        continue
    source = library.cell(cell.name)
    if source is None:
        cell.clear()
        empty.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print(f"cells from the library: {replaced}")
print(f"cells left empty: {' '.join(sorted(empty)) or 'none'}")

# No time stamps, so that a rebuild from the same database gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)

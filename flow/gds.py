import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, output = sys.argv[1], sys.argv[2]
macro_lefs = os.environ.get("MACRO_LEFS", "").split()
cell_gds = os.environ["CELL_GDS"].split()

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

# CELL LAYOUTS
# The cells stay instances: each LEF abstract is replaced by the cell of the
# same name from the library's GDS. Vias are drawn by the reader already.
# A macro without a layout is left empty, as a black box: its abstract's M4
# supply pins end 24 nm from its signal pins, which the deck's M4.S.2 flags.
library = db.Layout()
for path in cell_gds:
    library.read(path)
replaced = 0
empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is None:
        empty.append(cell.name)
        continue
    cell.copy_tree(source)
    replaced += 1
print(f"cells from the library: {replaced}")
print(f"cells left empty: {' '.join(sorted(empty)) or 'none'}")

# No time stamps, so that a rebuild from the same database gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)

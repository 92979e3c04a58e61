import re
import sys

import klayout.db as db

change, source, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# MOVED CELL
# The first logic cell from the south-west corner goes one site (54 nm) east,
# on top of its neighbour's edge, which only base layers and M1 can show.
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
if change == "moved":
    site = round(0.054 / layout.dbu)
    cells = [
        instance for instance in top.each_inst()
        if STANDARD.search(instance.cell.name) and not FILL.match(instance.cell.name)
    ]
    if not cells:
        sys.exit(f"no standard cell in {top.name}")
    instance = min(cells, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    before = instance.trans.disp
    instance.transform(db.Trans(site, 0))
    print(f"moved {instance.cell.name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
          f"by {site * layout.dbu:.3f} um")

# OTHER TOP CELL, UNIT AND LAYER
elif change == "renamed":
    top.name = f"{top.name}_other"
    print(f"top cell renamed {top.name}")
elif change == "rescaled":
    layout.dbu = 0.001
    print("database unit set to 0.001 um")
elif change == "unmapped":
    top.shapes(layout.layer(240, 0)).insert(db.Box(0, 0, 400, 400))
    print("box drawn on layer 240/0")
else:
    sys.exit(f"unknown change {change}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)

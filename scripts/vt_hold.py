#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
HOLD_LIMIT_PCT = 10.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(text):
    print(f"FAIL vt-hold: {text}")
    sys.exit(1)


def read_masters(lef_paths):
    masters = {}
    for path in lef_paths:
        name = None
        size = None
        kind = ""
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                size = None
                kind = ""
            elif name and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                size = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                masters[name] = (size or 0.0, kind)
                name = None
    return masters


def read_components(def_path):
    components = []
    inside = False
    entry = ""
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        entry += " " + line.strip()
        if entry.rstrip().endswith(";"):
            words = entry.split()
            if words and words[0] == "-":
                components.append((words[1], words[2]))
            entry = ""
    return components


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", default=[])
arguments = parser.parse_args()

for path in [arguments.def_file] + arguments.lef:
    if not Path(path).is_file():
        fail(f"missing input {path}")

masters = read_masters(arguments.lef)
components = read_components(arguments.def_file)
if not components:
    fail(f"no components in {arguments.def_file}")

# COUNT
# Taps, fill, decap and blocks are left out, as in the flow's own figures.
cells = 0
slvt = 0
cell_area = 0.0
hold_area = 0.0
hold_count = 0
unknown = set()
for instance, master in components:
    if master not in masters:
        unknown.add(master)
        continue
    area, kind = masters[master]
    if kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP") or PHYSICAL_ONLY.match(master):
        continue
    cells += 1
    cell_area += area
    if master.endswith("_SL"):
        slvt += 1
    # The timing repair names every buffer that it adds for hold hold<N>, and
    # the top's ECO stage its own eco_hold_<N>.
    if re.match(r"(eco_)?hold_?\d+$", instance):
        hold_area += area
        hold_count += 1

if unknown:
    fail(f"{len(unknown)} masters without a LEF view, such as {sorted(unknown)[0]}")
if cells == 0:
    fail("no standard cells counted")

slvt_pct = 100.0 * slvt / cells
hold_pct = 100.0 * hold_area / cell_area
design = Path(arguments.def_file)
print(f"{design}: {cells} cells, {cell_area:.1f} um2, {slvt} SLVT, {hold_count} hold buffers of {hold_area:.1f} um2")

status = 0
if slvt_pct <= SLVT_LIMIT_PCT:
    print(f"PASS slvt_share: {slvt_pct:.2f}% of cells (limit {SLVT_LIMIT_PCT:.0f}%)")
else:
    print(f"FAIL slvt_share: {slvt_pct:.2f}% of cells (limit {SLVT_LIMIT_PCT:.0f}%)")
    status = 1
if hold_pct < HOLD_LIMIT_PCT:
    print(f"PASS hold_buffer_area: {hold_pct:.2f}% of cell area (limit under {HOLD_LIMIT_PCT:.0f}%)")
else:
    print(f"FAIL hold_buffer_area: {hold_pct:.2f}% of cell area (limit under {HOLD_LIMIT_PCT:.0f}%)")
    status = 1
sys.exit(status)

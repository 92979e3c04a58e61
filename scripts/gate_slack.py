#!/usr/bin/env python3
"""Worst slack at the clock gates' enables and the SRAM pins in a sign-off run."""

import argparse
import sys
from pathlib import Path

GROUPS = (("sram gate", "ram_gate"), ("register gate", "reg_gate"), ("SRAM pin", "ram_pin"))


def group(endpoint):
    if endpoint.endswith("/ENA"):
        return "ram_gate" if ".u_clock_gate." in endpoint else "reg_gate"
    if ".u_macro/" in endpoint:
        return "ram_pin"
    return None


def worst_slacks(path):
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        kind = fields[2]
        slack = float(fields[4])
        key = group(fields[5])
        if key and slack < worst.get((key, kind), float("inf")):
            worst[(key, kind)] = slack
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/kve_slice")
arguments = parser.parse_args()

tables = sorted(Path(arguments.run).glob("timing/*/*/sta.tsv"))
if not tables:
    sys.exit(f"FAIL gate_slack: no timing/MODE/CORNER/sta.tsv under {arguments.run}")

columns = [f"{name} {kind}" for name, _ in GROUPS for kind in ("setup", "hold")]
print("mode          corner  " + "  ".join(f"{column:>18}" for column in columns))
for table in tables:
    mode, corner = table.parts[-3], table.parts[-2]
    worst = worst_slacks(table)
    cells = []
    for _, key in GROUPS:
        for kind in ("setup", "hold"):
            value = worst.get((key, kind))
            cells.append(f"{value * 1000:+18.1f}" if value is not None else f"{'none':>18}")
    print(f"{mode:<13} {corner:<7} " + "  ".join(cells))

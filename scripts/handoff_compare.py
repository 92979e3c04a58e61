import argparse
import json
import os
import re

CORNERS = {"slow": "SS", "fast": "FF"}
FIGURES = re.compile(r"^(?:PASS|FAIL) \S+ (\S+) (\S+): setup (-?[\d.]+) ps, hold (-?[\d.]+) ps")


def read_logs(folder, prefix):
    found = {}
    if not os.path.isdir(folder):
        return found
    for name in os.listdir(folder):
        if not (name.startswith(prefix) and name.endswith(".log")):
            continue
        for line in open(os.path.join(folder, name)):
            match = FIGURES.match(line)
            if match:
                mode, corner, setup, hold = match.groups()
                found[(mode, corner)] = (float(setup), float(hold))
    return found


def pair(figures):
    if figures is None or None in figures:
        return "none"
    return f"{figures[0]:+.1f} / {figures[1]:+.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("--reading", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--flat", required=True)
parser.add_argument("--mode", action="append", required=True)
arguments = parser.parse_args()

reading = read_logs(arguments.reading, "")
flat = read_logs(arguments.flat, "flat_timing_")
signoff = {}
if os.path.isfile(arguments.signoff):
    figures = json.load(open(arguments.signoff))["figures"]
    for mode in arguments.mode:
        for corner, code in CORNERS.items():
            slack = [figures.get(f"{kind}_slack_{mode}_{code}_ns") for kind in ("setup", "hold")]
            signoff[(mode, corner)] = tuple(None if value is None else value * 1000 for value in slack)

print("setup / hold slack in ps: hand-off views, sign-off, flat netlists")
print(f"{'mode':14}{'corner':8}{'hand-off':18}{'sign-off':18}{'flat':18}")
for mode in arguments.mode:
    for corner in CORNERS:
        key = (mode, corner)
        print(f"{mode:14}{corner:8}{pair(reading.get(key)):18}{pair(signoff.get(key)):18}{pair(flat.get(key)):18}")

#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MARGIN = 1.25
LEVEL_LIMITS_PCT = {"slice": 0.5, "top": 2.5}
TOTAL_LIMIT_PCT = 3.0

# Each mode's power run and the constraints mode that it is signed off in
MODES = {"workload": "func", "bist": "mbist", "scan_shift": "scan_shift"}
PARTS = ("macro", "clock", "sequential", "combinational", "leakage")
FIGURES = ("power_mw", "ir_drop_pct") + tuple(f"{part}_power_mw" for part in PARTS)

DROP_TEXT = re.compile(r"([0-9.]+) % \(at most [0-9.]+\)")
MODE_TEXT = re.compile(r"\bmode (\w+)")
SLICE_POWER_NOTE = re.compile(r"each kve_slice counts with the ([0-9.e+-]+) mW of its own run")


def fail(text):
    print(f"FAIL ir_scaled: {text}")
    sys.exit(1)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read {what} from {text!r}")


def read_run(level, mode, path):
    if not Path(path).is_file():
        fail(f"missing input {path} (the {level}'s {mode} run)")
    try:
        report = json.loads(Path(path).read_text())
        checks, figures = report["checks"], report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is no sign-off report ({error})")

    values = {name: figures.get(name) for name in FIGURES}
    missing = [name for name, value in values.items() if not isinstance(value, (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)} (the {level}'s {mode} run needs power and ir)")

    # The run must be in the mode that the power belongs to
    totals = [item["text"] for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"]
    found = MODE_TEXT.search(totals[0]) if totals else None
    if not found:
        fail(f"{path} does not say which mode its power was taken in")
    if found[1] != MODES[mode]:
        fail(f"{path} took its power in the mode {found[1]}, and the {mode} run is signed off in {MODES[mode]}")

    rails = {}
    for item in checks.get("ir", {}).get("items", []):
        if not str(item.get("name", "")).startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        found = DROP_TEXT.match(str(item.get("text", "")))
        if not found:
            fail(f"cannot read the drop of {rail} in {path} from {item.get('text')!r}")
        rails[rail] = number(found[1], f"the drop of {rail} in {path}")
    if not rails:
        fail(f"{path} gives no drop per rail")
    if abs(max(rails.values()) - values["ir_drop_pct"]) > 0.001 * values["ir_drop_pct"] + 1e-4:
        fail(f"{path}: the worst rail, {max(rails.values())}%, is not its ir_drop_pct of {values['ir_drop_pct']}%")

    notes = " ".join(checks.get("power", {}).get("notes", []))
    slice_power = SLICE_POWER_NOTE.search(notes)
    layout = {name: digest for name, digest in report.get("inputs", {}).items() if name.startswith("build/")}
    return {"path": path, "figures": values, "rails": rails, "layout": layout,
            "slice_mw": number(slice_power[1], f"the slice power in {path}") if slice_power else None}


def mode_reports(level, given):
    paths = {}
    for entry in given or []:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not path:
            fail(f"--{level} takes MODE=REPORT with a mode of {', '.join(MODES)}, not {entry!r}")
        paths[mode] = path
    if missing := [mode for mode in MODES if mode not in paths]:
        fail(f"no {', '.join(missing)} report for the {level}")
    return {mode: read_run(level, mode, path) for mode, path in paths.items()}


parser = argparse.ArgumentParser()
parser.add_argument("--slice", action="append", metavar="MODE=REPORT", help="sign-off report of a slice power run")
parser.add_argument("--top", action="append", metavar="MODE=REPORT", help="sign-off report of a top power run")
arguments = parser.parse_args()

runs = {"slice": mode_reports("slice", arguments.slice), "top": mode_reports("top", arguments.top)}

# CONSISTENCY
# Every run of a level must be on the same layout, and each top run must count
# the slices at the power of the slice's run in the same mode.
for level, by_mode in runs.items():
    for mode, run in by_mode.items():
        reference = by_mode["workload"]
        if not any(name.endswith(".def") and name in reference["layout"] for name in run["layout"]):
            fail(f"the {level}'s {mode} run names no layout of its workload run, so they cannot be compared")
        if changed := sorted(name for name, digest in run["layout"].items()
                             if name in reference["layout"] and reference["layout"][name] != digest):
            fail(f"the {level}'s {mode} run read another {', '.join(changed)} than its workload run")
for mode, run in runs["top"].items():
    slice_mw = runs["slice"][mode]["figures"]["power_mw"]
    if run["slice_mw"] is None:
        fail(f"{run['path']} does not say at what power it counts each slice")
    if abs(run["slice_mw"] - slice_mw) > 0.0005 * slice_mw + 0.005:
        fail(f"the top's {mode} run counts each slice at {run['slice_mw']:g} mW, and the slice's {mode} run "
             f"measured {slice_mw:.4g} mW (name it with -D slice_run)")

rails = sorted(runs["top"]["workload"]["rails"])
for level, by_mode in runs.items():
    for mode, run in by_mode.items():
        if sorted(run["rails"]) != rails:
            fail(f"{run['path']} gives the rails {', '.join(sorted(run['rails']))}, and the top's workload run {', '.join(rails)}")

# FIGURES
for level, by_mode in runs.items():
    for mode, run in by_mode.items():
        figures = run["figures"]
        parts = ", ".join(f"{part} {figures[f'{part}_power_mw']:.2f}" for part in PARTS)
        drops = ", ".join(f"{rail} {run['rails'][rail]:.3f}%" for rail in rails)
        print(f"{level} {mode}: {figures['power_mw']:.2f} mW ({parts}); drop {drops}")

# SCALED DROP PER RAIL
status = 0
total = dict.fromkeys(rails, 0.0)
for level, by_mode in runs.items():
    limit = LEVEL_LIMITS_PCT[level]
    for rail in rails:
        mode = max(by_mode, key=lambda name: by_mode[name]["rails"][rail])
        scaled = MARGIN * by_mode[mode]["rails"][rail]
        total[rail] += scaled
        verdict = "PASS" if scaled <= limit else "FAIL"
        print(f"{verdict} ir_scaled {level} {rail}: {scaled:.3f}% at {MARGIN} times the {mode} drop (limit {limit}%)")
        status |= verdict == "FAIL"

for rail in rails:
    verdict = "PASS" if total[rail] <= TOTAL_LIMIT_PCT else "FAIL"
    print(f"{verdict} ir_scaled total {rail}: {total[rail]:.3f}% for slice and top together (limit {TOTAL_LIMIT_PCT}%)")
    status |= verdict == "FAIL"
sys.exit(status)

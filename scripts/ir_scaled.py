#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

MARGIN = 1.25
LEVEL_LIMITS_PCT = {"slice": 0.5, "top": 2.5}
TOTAL_LIMIT_PCT = 3.0
WORKLOAD_MHZ = 900.0
SHIFT_MHZ = 100.0

# Estimates for the two test modes, until bench runs give their activity:
# scan shift toggles every flop at 0.5 a cycle with random patterns, against
# an assumed 0.05 a cycle in the workload, and the SRAMs are taken as busy in
# every shift cycle. A BIST run keeps every SRAM busy, which the workload
# figure already counts at its full power, while the drained core switches
# less than the workload, so BIST is taken at workload power.
SHIFT_TOGGLE_RATE = 0.5
WORKLOAD_TOGGLE_RATE = 0.05
BIST_RATIO = 1.0

FIGURES = ("ir_drop_pct", "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw")


def fail(text):
    print(f"FAIL ir_scaled: {text}")
    sys.exit(1)


def read_figures(level, path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    figures = json.loads(Path(path).read_text()).get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)} (the {level} needs a whole sign-off run)")
    return figures


def shift_ratio(figures):
    """Scan-shift power over workload power, from the workload's own breakdown."""
    frequency = SHIFT_MHZ / WORKLOAD_MHZ
    leakage = figures["leakage_power_mw"]
    logic = figures["sequential_power_mw"] + figures["combinational_power_mw"] - leakage
    shift = (leakage + (figures["clock_power_mw"] + figures["macro_power_mw"]) * frequency
             + max(logic, 0.0) * frequency * SHIFT_TOGGLE_RATE / WORKLOAD_TOGGLE_RATE)
    return shift / figures["power_mw"]


parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="sign-off report of the slice")
parser.add_argument("--top", required=True, help="sign-off report of the top")
parser.add_argument("--shift-ratio", type=float, help="measured scan-shift over workload power, both levels")
parser.add_argument("--bist-ratio", type=float, help="measured BIST over workload power, both levels")
arguments = parser.parse_args()

status = 0
scaled = {}
for level, path in (("slice", arguments.slice), ("top", arguments.top)):
    figures = read_figures(level, path)
    ratios = {
        "workload": 1.0,
        "scan_shift": arguments.shift_ratio if arguments.shift_ratio is not None else shift_ratio(figures),
        "bist": arguments.bist_ratio if arguments.bist_ratio is not None else BIST_RATIO,
    }
    drop = figures["ir_drop_pct"]
    given = {"scan_shift": arguments.shift_ratio is not None, "bist": arguments.bist_ratio is not None}
    print(f"{level}: {drop:.3f}% drop at {figures['power_mw']:.2f} mW of workload power; power ratios "
          + ", ".join(f"{mode} {ratio:.2f}" + ("" if mode == "workload" else " given" if given[mode] else " estimated")
                      for mode, ratio in ratios.items()))
    mode, ratio = max(ratios.items(), key=lambda entry: entry[1])
    scaled[level] = drop * MARGIN * ratio
    limit = LEVEL_LIMITS_PCT[level]
    figure = f"{scaled[level]:.3f}% at {MARGIN} times {mode} power (limit {limit}%)"
    if scaled[level] <= limit:
        print(f"PASS ir_scaled {level}: {figure}")
    else:
        print(f"FAIL ir_scaled {level}: {figure}")
        status = 1

total = scaled["slice"] + scaled["top"]
if total <= TOTAL_LIMIT_PCT:
    print(f"PASS ir_scaled total: {total:.3f}% for slice and top together (limit {TOTAL_LIMIT_PCT}%)")
else:
    print(f"FAIL ir_scaled total: {total:.3f}% for slice and top together (limit {TOTAL_LIMIT_PCT}%)")
    status = 1
sys.exit(status)

#!/usr/bin/env python3
"""Join a level's plain and derated timing models into its Liberty view.

Both models come from one session and differ only in their values. Delay arcs,
clock tree paths and every other line are taken from the plain model; checks
are taken from the derated one. A hold margin, when given, is added to every
hold check and taken off every early delay arc, and a setup margin is added to
every setup check and every late delay arc.
"""

import argparse
import re
import sys

CHECKS = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling",
    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
    "min_pulse_width", "minimum_period",
}
DELAYS = {
    "combinational", "combinational_rise", "combinational_fall",
    "rising_edge", "falling_edge", "three_state_enable", "three_state_disable",
    "max_clock_tree_path", "min_clock_tree_path",
}
NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"
VALUES = re.compile(rf'^\s*(values\()?"({NUMBER})(,{NUMBER})*"(,\\|\);)?\s*$')
LIBRARY = re.compile(r"^library \((\S+)\) \{$")


def skeleton(line):
    """A line with its numbers taken out, or the line itself."""
    if VALUES.match(line):
        return re.sub(NUMBER, "N", line)
    return line


def merge(plain, derated, source):
    if len(plain) != len(derated):
        raise ValueError(f"the models differ in length ({len(plain)} and {len(derated)} lines)")
    merged = []
    groups = []
    depth = 0
    timing_depth = None
    group = []
    group_type = None
    pin = None
    counts = {"check": 0, "delay": 0}
    for number, (line, other) in enumerate(zip(plain, derated), start=1):
        if skeleton(line) != skeleton(other) and not (LIBRARY.match(line) and LIBRARY.match(other)):
            raise ValueError(f"line {number} differs in more than its values:\n  {line.rstrip()}\n  {other.rstrip()}")
        found = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
        if timing_depth is None and line.strip() == "timing() {":
            timing_depth = depth
            group = []
            group_type = None
        if timing_depth is not None:
            group.append((line, other))
            found = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found:
                group_type = found.group(1)
        else:
            merged.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth == timing_depth:
            if group_type is None:
                group_type = "combinational"
            start = len(merged)
            if group_type in CHECKS:
                merged.extend(other for _, other in group)
                counts["check"] += 1
            elif group_type in DELAYS:
                merged.extend(line for line, _ in group)
                counts["delay"] += 1
            else:
                raise ValueError(f"timing group ending at line {number} has timing_type {group_type}, "
                                 "which is neither a check nor a delay")
            groups.append({"pin": pin, "type": group_type, "start": start, "end": len(merged)})
            timing_depth = None
    if depth != 0 or timing_depth is not None:
        raise ValueError("the models end inside a group")
    if not counts["check"] or not counts["delay"]:
        raise ValueError(f"found {counts['check']} checks and {counts['delay']} delay arcs, expected both")
    return merged, groups, counts


def tables(lines, group, names):
    """Line numbers of the values of the group's tables of the given names."""
    found = []
    inside = False
    for index in range(group["start"], group["end"]):
        text = lines[index].strip()
        if re.match(rf"^({'|'.join(names)})\(", text):
            inside = True
        elif text == "}":
            inside = False
        elif inside and VALUES.match(lines[index]):
            found.append(index)
    return found


def shift(lines, indices, amount):
    for index in indices:
        lines[index] = re.sub(NUMBER, lambda value: f"{float(value.group(0)) + amount:.2f}", lines[index])


def mean(lines, indices):
    numbers = [float(value) for index in indices for value in re.findall(NUMBER, lines[index])]
    return sum(numbers) / len(numbers)


def add_margins(lines, groups, hold, setup):
    """Hold checks grow by the hold margin and setup checks by the setup margin. Of each delay arc's early and late
    timing groups, the early one shrinks by the hold margin and the late one grows by the setup margin."""
    counts = {"hold": 0, "setup": 0, "early": 0, "late": 0}
    pairs = {}
    for group in groups:
        if group["type"].startswith("hold_") and hold:
            shift(lines, tables(lines, group, ["rise_constraint", "fall_constraint"]), hold)
            counts["hold"] += 1
        elif group["type"].startswith("setup_") and setup:
            shift(lines, tables(lines, group, ["rise_constraint", "fall_constraint"]), setup)
            counts["setup"] += 1
        elif group["type"] in ("rising_edge", "falling_edge", "combinational"):
            related = next((re.search(r'"([^"]+)"', lines[index]).group(1) for index in range(group["start"], group["end"])
                            if lines[index].strip().startswith("related_pin")), None)
            pairs.setdefault((group["pin"], related, group["type"]), []).append(group)
    for key, pair in pairs.items():
        if len(pair) != 2:
            raise ValueError(f"the arc from {key[1]} to {key[0]} has {len(pair)} timing groups, expected an early and a late one")
        delays = [tables(lines, group, ["cell_rise", "cell_fall"]) for group in pair]
        if not all(delays):
            raise ValueError(f"the arc from {key[1]} to {key[0]} has a group without delay tables")
        early = min(range(2), key=lambda side: mean(lines, delays[side]))
        if hold:
            shift(lines, delays[early], -hold)
            counts["early"] += 1
        if setup:
            shift(lines, delays[1 - early], setup)
            counts["late"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plain", required=True)
    parser.add_argument("--derated", required=True)
    parser.add_argument("--source", required=True, help="what the models were written from, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold-margin", type=float, default=0.0, help="ps added to hold checks, taken off early delays")
    parser.add_argument("--setup-margin", type=float, default=0.0, help="ps added to setup checks and late delays")
    args = parser.parse_args()
    with open(args.plain) as handle:
        plain = handle.readlines()
    with open(args.derated) as handle:
        derated = handle.readlines()
    try:
        merged, groups, counts = merge(plain, derated, args.source)
        margins = add_margins(merged, groups, args.hold_margin, args.setup_margin)
    except ValueError as error:
        print(f"FAIL view_merge {args.out}: {error}")
        return 1
    header = (f"/* Generated by scripts/view_merge.py from {args.source}: delay arcs from the plain model, checks from "
              f"the model written with the level's derates, a hold margin of {args.hold_margin:g} ps on "
              f"{margins['hold']} hold checks and {margins['early']} early delay arcs, and a setup margin of "
              f"{args.setup_margin:g} ps on {margins['setup']} setup checks and {margins['late']} late delay arcs. */\n")
    with open(args.out, "w") as handle:
        handle.writelines([header] + merged)
    print(f"view_merge {args.out}: {counts['check']} checks derated, {counts['delay']} delay arcs plain, "
          f"{args.hold_margin:g} ps hold margin on {margins['hold']} checks and {margins['early']} early arcs, "
          f"{args.setup_margin:g} ps setup margin on {margins['setup']} checks and {margins['late']} late arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

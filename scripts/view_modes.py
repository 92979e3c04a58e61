#!/usr/bin/env python3
"""Check a mode's timing view against the mode's clocks and test pins.

Every minimum_period must lie within its clock's period, and pins named by
--no-arcs (the scan pins, in the system modes) must carry no arc at all.
"""

import argparse
import fnmatch
import re
import sys

CLOCK = re.compile(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]")


def clock_periods(sdc):
    periods = {}
    with open(sdc) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            if "create_clock" not in line:
                continue
            found = CLOCK.search(line)
            if not found:
                raise ValueError(f"{sdc}: unparsed clock line: {line.strip()}")
            periods[found.group(3)] = float(found.group(2))
    if not periods:
        raise ValueError(f"{sdc}: no clock")
    return periods


def read_arcs(view):
    """(pin, related pin, timing type, largest value) for every timing group."""
    arcs = []
    pin = None
    group = None
    depth = 0
    with open(view) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            depth += text.count("{") - text.count("}")
            found = re.match(r'^pin\("([^"]+)"\)\s*\{$', text)
            if found:
                pin = found.group(1)
                continue
            if text == "timing() {":
                if pin is None:
                    raise ValueError(f"{view}:{number}: timing group outside a pin")
                group = {"pin": pin, "related": None, "type": "combinational", "values": [], "depth": depth - 1}
                continue
            if group is None:
                continue
            found = re.match(r'^related_pin\s*:\s*"([^"]+)"\s*;$', text)
            if found:
                group["related"] = found.group(1)
            found = re.match(r"^timing_type\s*:\s*(\w+)\s*;$", text)
            if found:
                group["type"] = found.group(1)
            if group["type"] == "minimum_period" and "values(" in text:
                numbers = re.findall(r"-?[0-9.]+", text.split("values(", 1)[1])
                if not numbers:
                    raise ValueError(f"{view}:{number}: unparsed minimum_period value")
                group["values"].extend(float(value) for value in numbers)
            if depth == group["depth"]:
                arcs.append(group)
                group = None
    if not arcs:
        raise ValueError(f"{view}: no timing arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--sdc", required=True, help="the clocks and case analysis the view was written with")
    parser.add_argument("--no-arcs", nargs="*", default=[], help="pin patterns that must carry no arc")
    args = parser.parse_args()
    try:
        periods = clock_periods(args.sdc)
        arcs = read_arcs(args.view)
    except (OSError, ValueError) as error:
        print(f"FAIL view_modes {args.view}: {error}")
        return 1

    failures = []
    worst = {}
    for arc in arcs:
        if arc["type"] != "minimum_period":
            continue
        if not arc["values"]:
            failures.append(f"minimum_period on {arc['pin']} has no value")
            continue
        if arc["pin"] not in periods:
            failures.append(f"minimum_period on {arc['pin']}, which is no clock of the mode")
            continue
        worst[arc["pin"]] = max(worst.get(arc["pin"], 0.0), max(arc["values"]))
    for pin, value in sorted(worst.items()):
        if value > periods[pin]:
            failures.append(f"minimum_period {value:.1f} ps on {pin} is above its period of {periods[pin]:.1f} ps")
    for arc in arcs:
        for name in (arc["pin"], arc["related"]):
            if name and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.no_arcs):
                failures.append(f"{arc['type']} arc from {arc['related']} to {arc['pin']} on a pin that the mode holds")
                break

    summary = ", ".join(f"{pin} {value:.1f}/{periods[pin]:.0f} ps" for pin, value in sorted(worst.items())) or "none"
    for failure in failures:
        print(f"FAIL view_modes {args.view}: {failure}")
    if failures:
        return 1
    print(f"PASS view_modes {args.view}: {len(arcs)} arcs, minimum periods {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

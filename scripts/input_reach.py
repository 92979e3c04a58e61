"""Reach of every input port to its loads, read from a routed DEF.

A hand-off view gives an input port its whole net as one capacitance and
times its checks from the first cell on, so a long wire between the pin and a
load is missing from the view. For every signal input of each DEF this reads
the Manhattan distance from the middle of the pin's shape to the origin of
each cell on the pin's net, and fails where any input reaches a load farther
than the limit. A pin without a place or shape, a load that is not placed, a
block on an input's net and a DEF without pins or nets fail too.

    python3 scripts/input_reach.py --limit 20 build/boreray_kve/final.def ...
"""
import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
SHAPE = re.compile(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
DIRECTION = re.compile(r"\+ DIRECTION (\S+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")
COMPONENT_PLACE = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class InputError(Exception):
    pass


def statements(lines):
    """Yields (line number, statement) of a DEF section up to its END line."""
    text = ""
    start = 0
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise InputError(f"line {start}: statement cut off by {stripped}")
            return
        if not text:
            start = number
        text += " " + stripped
        if stripped.endswith(";"):
            yield start, text.strip()
            text = ""
    raise InputError("the file ends inside a section")


def read_def(path, blocks):
    units = None
    pins = {}
    cells = {}
    nets = {}
    wanted = None
    seen = set()
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("PINS "):
                seen.add("PINS")
                for start, text in statements(lines):
                    match = PIN.match(text)
                    if not match:
                        raise InputError(f"line {start}: pin not read: {text[:80]}")
                    direction = DIRECTION.search(text)
                    if "+ SPECIAL" in text or (direction and direction.group(1) != "INPUT"):
                        continue
                    if not direction:
                        raise InputError(f"line {start}: pin {match.group(1)} has no direction")
                    shape = SHAPE.search(text)
                    place = PLACE.search(text)
                    if not shape or not place:
                        raise InputError(f"line {start}: input {match.group(1)} has no placed shape")
                    if place.group(3) != "N":
                        raise InputError(f"line {start}: input {match.group(1)} has orientation {place.group(3)}")
                    x1, y1, x2, y2 = (int(value) for value in shape.groups())
                    x, y = int(place.group(1)), int(place.group(2))
                    pins[match.group(1)] = (match.group(2), x + (x1 + x2) / 2, y + (y1 + y2) / 2)
                wanted = {net for net, _, _ in pins.values()}
            elif stripped.startswith("COMPONENTS "):
                seen.add("COMPONENTS")
                for start, text in statements(lines):
                    match = COMPONENT.match(text)
                    place = COMPONENT_PLACE.search(text)
                    if not match or not place:
                        raise InputError(f"line {start}: component not read: {text[:80]}")
                    if place.group(1) == "UNPLACED":
                        cells[match.group(1)] = (match.group(2), None)
                    else:
                        cells[match.group(1)] = (match.group(2), (int(place.group(2)), int(place.group(3))))
            elif stripped.startswith("NETS "):
                seen.add("NETS")
                if wanted is None:
                    raise InputError("NETS come before PINS")
                for start, text in statements(lines):
                    name = text.split()[1]
                    if name in wanted:
                        nets[name] = CONNECTION.findall(text.split(" + ")[0])
    for section in ("PINS", "COMPONENTS", "NETS"):
        if section not in seen:
            raise InputError(f"no {section} section")
    if units is None:
        raise InputError("no UNITS DISTANCE MICRONS")
    if not pins:
        raise InputError("no input pins")

    reaches = {}
    for pin, (net, x, y) in sorted(pins.items()):
        if net not in nets:
            raise InputError(f"input {pin}: net {net} not in NETS")
        far = 0.0
        load = None
        for instance, _ in nets[net]:
            if instance == "PIN":
                continue
            if instance not in cells:
                raise InputError(f"input {pin}: load {instance} not in COMPONENTS")
            master, place = cells[instance]
            if place is None:
                raise InputError(f"input {pin}: load {instance} is not placed")
            if any(re.fullmatch(pattern, master) for pattern in blocks):
                raise InputError(f"input {pin}: drives the block {instance} ({master}) with no cell between")
            distance = (abs(place[0] - x) + abs(place[1] - y)) / units
            if load is None or distance > far:
                far, load = distance, instance
        reaches[pin] = (far, load)
    return reaches


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, required=True, help="farthest load allowed, um")
    parser.add_argument("--block", action="append", default=[], help="master name (regular expression) of a block")
    parser.add_argument("--show", type=int, default=5, help="inputs shown for each DEF")
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.defs:
        try:
            reaches = read_def(path, arguments.block)
        except (InputError, OSError, ValueError, IndexError) as error:
            print(f"FAIL input_reach {path}: {error}")
            status = 1
            continue
        ordered = sorted(reaches.items(), key=lambda item: -item[1][0])
        for pin, (far, load) in ordered[:arguments.show]:
            print(f"  {path}: {pin} reaches {load} at {far:.1f} um")
        over = [pin for pin, (far, _) in ordered if far > arguments.limit]
        pin, (far, _) = ordered[0]
        if over:
            print(f"FAIL input_reach {path}: {len(over)} of {len(reaches)} inputs reach a load farther than "
                  f"{arguments.limit:g} um, farthest {pin} at {far:.1f} um")
            status = 1
        else:
            print(f"PASS input_reach {path}: all {len(reaches)} inputs reach their loads within "
                  f"{arguments.limit:g} um, farthest {pin} at {far:.1f} um")
    return status


if __name__ == "__main__":
    sys.exit(main())

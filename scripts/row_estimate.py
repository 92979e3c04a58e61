import argparse
import os
import re
import sys

from row_classes import CLASS_NAMES, TableError, classify, read_table, rst_table

# UNIT PLAN
# Where the row's plan puts each unit of the strip, as x ranges in um. A unit
# stands at the middle of its range and of the strip's height. The test box
# is 60 um by 20 um at the centre of the south edge, and the staging SRAM's
# own cells stand at its west edge. Slices, SRAMs and pins are read from the
# row's floorplan. A path with a top cell of no unit at either end (the clock
# gates, spares and the slices' status registers) takes its length from the
# row's first placement, since the plan cannot place one end alone. In the
# placement's order every start and end stands where that placement put it.
PLAN = [
    (("u_parser.", "u_completion.", "u_list.", "u_list_contexts."), (0.0, 60.0)),
    (("u_hasher.",), (60.0, 150.0)),
    (("u_hazard.", "u_dispatch."), "centre"),
    (("u_staging.",), "staging"),
    (("u_map_if.",), (420.0, 470.0)),
    (("u_tap.", "u_test_ctrl.", "u_mbist.", "u_ring.", "u_ring_", "u_core_reset_sync."), "test"),
]
TEST_BOX_HEIGHT = 20.0
STAGING = "u_staging.u_macro"
SLICES = ["u_slice_0", "u_slice_1", "u_slice_2", "u_slice_3"]


class InputError(Exception):
    pass


def is_block(master):
    return master.startswith(("kve_slice", "fakeram"))


def read_lef(paths):
    """Sizes of every macro and the centre of each pin's first shape, in um."""
    sizes, pins = {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and pin and pin not in pins[macro]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def read_def(path):
    """Die, components and pins of a DEF, up to the end of its pins."""
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units, die, components, ports = None, None, {}, {}
    section, statement = None, []
    with stream:
        for line in stream:
            words = line.replace("\\", "").split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = (float(words[2]), float(words[3]), float(words[6]), float(words[7]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END":
                if words[1] == "PINS":
                    break
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if "PLACED" in statement or "FIXED" in statement:
                at = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                x, y, orientation = float(statement[at + 2]), float(statement[at + 3]), statement[at + 5]
                if section == "COMPONENTS":
                    components[statement[1]] = (statement[2], x / units, y / units, orientation)
                else:
                    offset = (0.0, 0.0)
                    if "LAYER" in statement:
                        layer = statement.index("LAYER")
                        x1, y1, x2, y2 = (float(statement[layer + index]) for index in (3, 4, 7, 8))
                        offset = ((x1 + x2) / 2, (y1 + y2) / 2)
                    ports[statement[1]] = ((x + offset[0]) / units, (y + offset[1]) / units)
            statement = []
    if units is None or die is None or not components or not ports:
        raise InputError(f"{path} has no units, die, components or pins where expected")
    return {"die": tuple(value / units for value in die), "components": components, "ports": ports}


def transform(point, size, origin, orientation):
    (px, py), (width, height), (ox, oy) = point, size, origin
    if orientation == "N":
        return ox + px, oy + py
    if orientation == "S":
        return ox + width - px, oy + height - py
    if orientation == "FN":
        return ox + width - px, oy + py
    if orientation == "FS":
        return ox + px, oy + height - py
    raise InputError(f"orientation {orientation} of a macro is not handled")


class Layout:
    def __init__(self, layout, sizes, pins):
        self.layout, self.sizes, self.pins = layout, sizes, pins

    def has(self, instance):
        return instance in self.layout["components"]

    def point(self, name):
        """Where a port, macro pin or cell of the layout stands, in um."""
        if name in self.layout["ports"]:
            return self.layout["ports"][name]
        if "/" not in name:
            raise KeyError(name)
        instance, pin = name.rsplit("/", 1)
        master, x, y, orientation = self.layout["components"][instance]
        if master not in self.sizes:
            raise InputError(f"no LEF gives the size of {master}")
        size = self.sizes[master]
        if is_block(master):
            if pin not in self.pins[master]:
                raise InputError(f"no LEF gives pin {pin} of {master}")
            return transform(self.pins[master][pin], size, (x, y), orientation)
        return x + size[0] / 2, y + size[1] / 2


class Plan:
    def __init__(self, row, order):
        self.row, self.order = row, order
        components = row.layout["components"]
        missing = [name for name in SLICES + [STAGING] if name not in components]
        if missing:
            raise InputError(f"the row's floorplan has no {', '.join(missing)}")
        self.die_width = row.layout["die"][2]
        self.strip = min(components[name][2] for name in SLICES)
        self.centre = self.die_width / 2
        master, x, y, _ = components[STAGING]
        self.staging = (x, y + row.sizes[master][1] / 2)
        self.staging_span = (x, x + row.sizes[master][0])

    def unit_point(self, instance):
        for prefixes, place in PLAN:
            if instance.startswith(prefixes):
                if place == "centre":
                    return self.centre, self.strip / 2
                if place == "test":
                    return self.centre, TEST_BOX_HEIGHT / 2
                if place == "staging":
                    return self.staging
                return (place[0] + place[1]) / 2, self.strip / 2
        return None

    def point(self, name):
        """The plan's place of a start or end, and where it came from."""
        if self.order == "placement":
            return self.row.point(name), "placement"
        if name in self.row.layout["ports"]:
            return self.row.point(name), "plan"
        instance = name.rsplit("/", 1)[0]
        if instance in self.row.layout["components"] and is_block(self.row.layout["components"][instance][0]):
            return self.row.point(name), "plan"
        unit = self.unit_point(instance)
        if unit:
            return unit, "plan"
        return None, "free"


def unit(name):
    """The unit of a start or end: its first name part, or the port."""
    return re.split(r"[./\[]", name, maxsplit=1)[0]


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def estimate(slack, start, end, a_layout, row, plan, per_um):
    """One path's lengths in A and in the row, and its estimated slack."""
    try:
        a_distance = manhattan(a_layout.point(start), a_layout.point(end))
    except KeyError as error:
        raise InputError(f"{error} of {start} -> {end} is not in A's DEF")
    try:
        placed = manhattan(row.point(start), row.point(end))
    except KeyError:
        placed = None
    try:
        (start_point, start_source), (end_point, end_source) = plan.point(start), plan.point(end)
    except KeyError as error:
        if plan.order != "placement":
            raise InputError(f"{error} of {start} -> {end} is not in the row's DEF")
        start_source = end_source = "free"
    entry = {"class": classify(start, end), "slack": slack, "start": start, "end": end, "a": a_distance,
             "plan": None, "added": None, "estimate": None, "placed": placed, "source": "plan"}
    if "free" in (start_source, end_source):
        entry["plan"], entry["source"] = placed, "placement"
    else:
        entry["plan"], entry["source"] = manhattan(start_point, end_point), start_source
    if entry["plan"] is None:
        entry["source"] = "none"
    else:
        entry["added"] = entry["plan"] - a_distance
        entry["estimate"] = slack - max(entry["added"], 0.0) * per_um
    return entry


def move_staging(row, x):
    """Puts the staging SRAM's lower left corner at x, and its own cells with it."""
    components = row.layout["components"]
    if STAGING not in components:
        raise InputError(f"the row's floorplan has no {STAGING}")
    master, old_x, y, orientation = components[STAGING]
    if master not in row.sizes:
        raise InputError(f"no LEF gives the size of {master}")
    if x < 0 or x + row.sizes[master][0] > row.layout["die"][2]:
        raise InputError(f"the staging SRAM at x {x:g} um leaves the die, {row.layout['die'][2]:.3f} um wide")
    shift = x - old_x
    for name, (cell, cell_x, cell_y, cell_orientation) in components.items():
        if name.startswith("u_staging."):
            components[name] = (cell, cell_x + shift, cell_y, cell_orientation)
    return old_x


def read_wire_delay(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            figures[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
    # A summary of single stages has no paths count. Its median is mostly the
    # repeater's own delay and reads several times the cost of long wire.
    if any(key not in figures for key in ("paths", "fit_ps_per_100um", "fit_intercept_ps")):
        raise InputError(f"{path} gives no paths, fit_ps_per_100um and fit_intercept_ps of a fit over long paths")
    if figures["fit_ps_per_100um"] <= 0:
        raise InputError(f"{path} gives a slope of {figures['fit_ps_per_100um']:g} ps per 100 um")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="A's sign-off run")
    parser.add_argument("--a-def", required=True, help="A's routed DEF")
    parser.add_argument("--row-def", required=True, help="the row's first placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--wire-delay", required=True)
    parser.add_argument("--order", choices=["plan", "placement"], default="plan",
                        help="units at the plan's places, or every end where the row's DEF puts it")
    parser.add_argument("--staging-x", type=float, help="move the staging SRAM's lower left corner to this x (um)")
    parser.add_argument("--near", type=float, default=25.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", help="write every path's estimate here")
    arguments = parser.parse_args()

    try:
        wire = read_wire_delay(arguments.wire_delay)
        sizes, pins = read_lef(arguments.lef)
        a_layout = Layout(read_def(arguments.a_def), sizes, pins)
        row = Layout(read_def(arguments.row_def), sizes, pins)
        staging_from = move_staging(row, arguments.staging_x) if arguments.staging_x is not None else None
        plan = Plan(row, arguments.order)
        table = os.path.join(arguments.signoff, "timing", "func", "SS", "sta.tsv")
        ends = read_table(table)["max"]
    except (InputError, TableError) as error:
        print(f"FAIL row_estimate: {error}")
        return 1
    per_um = wire["fit_ps_per_100um"] / 100.0

    # PATHS
    try:
        paths = [estimate(slack, start, end, a_layout, row, plan, per_um) for slack, end, start in ends]
    except InputError as error:
        print(f"FAIL row_estimate: {error}")
        return 1

    # CLASSES
    rows = []
    for name in CLASS_NAMES:
        members = [entry for entry in paths if entry["class"] == name]
        placed = [entry for entry in members if entry["estimate"] is not None]
        row_entry = {"class": name, "ends": len(members), "unplaced": len(members) - len(placed),
                     "from_placement": sum(entry["source"] == "placement" for entry in members),
                     "a_worst": min(members, key=lambda entry: entry["slack"]) if members else None,
                     "estimated": min(placed, key=lambda entry: entry["estimate"]) if placed else None,
                     "failing": sum(entry["estimate"] < 0 for entry in placed),
                     "near": sum(entry["estimate"] < arguments.near for entry in placed)}
        rows.append(row_entry)

    number = lambda value: "-" if value is None else f"{value:.1f}"
    lines = [
        f"# Generated by scripts/row_estimate.py from the setup ends of {table} (SS, func),",
        f"# distances in {arguments.a_def} and in the row's "
        f"{'plan over' if arguments.order == 'plan' else 'placement in'} {arguments.row_def},",
        f"# and {wire['fit_ps_per_100um']:.2f} ps per 100 um of repeated wire from {arguments.wire_delay}",
        f"# (slope of {wire['paths']:.0f} paths, intercept {wire['fit_intercept_ps']:.1f} ps).",
        f"# Order: {arguments.order}. Die {plan.die_width:.3f} um wide, strip {plan.strip:.3f} um, "
        f"centre x {plan.centre:.3f} um, staging SRAM x {plan.staging_span[0]:.3f}-{plan.staging_span[1]:.3f} um"
        + (f", moved from x {staging_from:.3f} um with its own cells." if staging_from is not None else "."),
        "# estimate = A's slack - max(row - A, 0) * delay per um; a shorter path earns nothing.",
        "class\tends\tunplaced\tfrom_placement\ta_worst_ps\ta_worst_a_um\ta_worst_plan_um\ta_worst_estimate_ps\t"
        "a_worst_path\test_worst_ps\test_a_slack_ps\test_a_um\test_plan_um\test_added_um\test_placed_um\t"
        "est_failing\test_near\test_worst_path",
    ]
    for entry in rows:
        worst, estimated = entry["a_worst"] or {}, entry["estimated"] or {}
        lines.append("\t".join([
            entry["class"], str(entry["ends"]), str(entry["unplaced"]), str(entry["from_placement"]),
            number(worst.get("slack")), number(worst.get("a")), number(worst.get("plan")),
            number(worst.get("estimate")),
            f"{worst['start']} -> {worst['end']}" if worst else "-",
            number(estimated.get("estimate")), number(estimated.get("slack")), number(estimated.get("a")),
            number(estimated.get("plan")), number(estimated.get("added")), number(estimated.get("placed")),
            str(entry["failing"]), str(entry["near"]),
            f"{estimated['start']} -> {estimated['end']}" if estimated else "-"]))

    columns = ["class", "ends", "A worst (ps)", "A slack (ps)", "A (um)", "row (um)", "estimate (ps)",
               "failing", "near"]
    table_rows = []
    for entry in rows:
        worst, estimated = entry["a_worst"] or {}, entry["estimated"] or {}
        table_rows.append([entry["class"], str(entry["ends"]), number(worst.get("slack")),
                           number(estimated.get("slack")), number(estimated.get("a")), number(estimated.get("plan")),
                           number(estimated.get("estimate")), str(entry["failing"]), str(entry["near"])])
    lines += ["", "Worst estimated path of each class: A slack, distances and estimate are that path's, and failing",
              f"and near count the class's paths estimated under 0 and under {arguments.near:g} ps.", ""]
    lines += rst_table(columns, table_rows)

    # UNIT PAIRS
    pairs = {}
    for entry in paths:
        if entry["estimate"] is None or entry["estimate"] >= arguments.near:
            continue
        key = (entry["class"], unit(entry["start"]), unit(entry["end"]))
        count, worst = pairs.get(key, (0, None))
        pairs[key] = (count + 1, entry["estimate"] if worst is None else min(worst, entry["estimate"]))
    pair_rows = [[name, start, end, str(count), number(worst)]
                 for (name, start, end), (count, worst) in sorted(pairs.items(), key=lambda item: item[1][1])]
    lines += ["", f"Paths estimated under {arguments.near:g} ps, by the units at their ends.", ""]
    lines += rst_table(["class", "start", "end", "paths", "worst estimate (ps)"], pair_rows or [["-"] * 5])

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)

    if arguments.paths:
        with open(arguments.paths, "w") as stream:
            stream.write(f"# Generated by scripts/row_estimate.py, one row per setup end of {table}\n")
            stream.write("class\tslack_ps\ta_um\tplan_um\tadded_um\testimate_ps\tplaced_um\tsource\tstart\tend\n")
            for entry in sorted(paths, key=lambda entry: (CLASS_NAMES.index(entry["class"]),
                                                          entry["estimate"] if entry["estimate"] is not None
                                                          else float("inf"))):
                stream.write("\t".join([entry["class"], number(entry["slack"]), number(entry["a"]),
                                        number(entry["plan"]), number(entry["added"]), number(entry["estimate"]),
                                        number(entry["placed"]), entry["source"], entry["start"], entry["end"]])
                             + "\n")

    unplaced = sum(entry["unplaced"] for entry in rows)
    failing = sum(entry["failing"] for entry in rows)
    print(f"row_estimate: {len(paths)} setup ends of A, {failing} estimated to fail in the row, "
          f"{unplaced} without a place in the row ({arguments.order} order), at {per_um * 100:.2f} ps per 100 um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

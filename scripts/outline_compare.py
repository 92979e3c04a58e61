#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys
from fractions import Fraction
from pathlib import Path

SHOWN = 8
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_CELLS = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MX90", "MY90"}
SKIPPED_SECTIONS = {"NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS",
                    "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")


class Unreadable(Exception):
    pass


def micron(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def point(values):
    return " ".join(micron(value) for value in values)


def require(paths, check):
    for path in paths:
        if not Path(path).is_file():
            print(f"FAIL {check}: missing input {path}")
            sys.exit(1)


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def shape_text(shape):
    layer, kind, mask, values = shape
    masked = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{masked} {point(values)}"


def compare_shapes(where, reference, candidate, differences):
    only_reference = list((collections.Counter(reference) - collections.Counter(candidate)).elements())
    only_candidate = list((collections.Counter(candidate) - collections.Counter(reference)).elements())
    if not only_reference and not only_candidate:
        return
    if len(only_reference) <= 1 and len(only_candidate) <= 1:
        before = shape_text(only_reference[0]) if only_reference else "none"
        after = shape_text(only_candidate[0]) if only_candidate else "none"
        differences.append(f"{where}: shape {before} -> {after}")
        return
    text = f"{where}: {len(only_reference)} of {len(reference)} shapes only in the reference, " \
           f"{len(only_candidate)} of {len(candidate)} only here"
    if only_reference:
        text += f", such as {shape_text(sorted(only_reference)[0])}"
    if only_candidate:
        text += f" -> {shape_text(sorted(only_candidate)[0])}"
    differences.append(text)


def compare_fields(where, reference, candidate, differences):
    for field in reference:
        if reference[field] != candidate[field]:
            differences.append(f"{where}: {field} {show(reference[field])} -> {show(candidate[field])}")


def show(value):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return "(" + " ".join(show(item) for item in value) + ")"
    if isinstance(value, Fraction):
        return micron(value)
    return str(value)


def compare_named(kind, reference, candidate, compare_one, differences):
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    if missing:
        differences.append(f"{counted(len(missing), kind)} missing, such as {missing[0]}")
    if extra:
        differences.append(f"{counted(len(extra), kind)} that the reference does not have, such as {extra[0]}")
    changed = len(missing) + len(extra)
    for name in sorted(set(reference) & set(candidate)):
        before = len(differences)
        compare_one(f"{kind} {name}", reference[name], candidate[name], differences)
        changed += len(differences) > before
    return changed


def report(check, differences, passed, reference, candidate, summary=None):
    if not differences:
        print(f"PASS {check}: {passed} of {candidate} match {reference}")
        return 0
    print(f"FAIL {check}: {counted(len(differences), 'difference')} from {reference} to {candidate}"
          + (f", {summary}" if summary else ""))
    for line in differences[:SHOWN]:
        print(f"  {line}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    return 1


# LEF READING
def lef_tokens(path):
    tokens = []
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        for word in re.findall(r'"[^"]*"|\S+', line):
            if word.startswith("#"):
                break
            if word.endswith(";") and word != ";":
                tokens.append((number, word[:-1]))
                word = ";"
            tokens.append((number, word))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.index = 0

    def fail(self, text):
        number = self.tokens[min(self.index, len(self.tokens) - 1)][0] if self.tokens else 0
        raise Unreadable(f"{self.path}:{number}: {text}")

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("the file ends inside a statement")
        word = self.tokens[self.index][1]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return Fraction(word)
        except ValueError:
            self.fail(f"'{word}' is not a number")

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.index < len(self.tokens) and self.tokens[self.index][1] == name:
                self.index += 1
                return

    def shape(self, layer, words):
        kind = words[0]
        mask = None
        values = words[1:]
        if values[:1] == ["MASK"]:
            mask, values = values[1], values[2:]
        if "ITERATE" in values:
            self.fail(f"an iterated {kind} is not read")
        if kind == "VIA":
            return (values[2], kind, mask, tuple(self.number(value) for value in values[:2]))
        numbers = tuple(self.number(value) for value in values)
        if kind == "RECT":
            if len(numbers) != 4:
                self.fail("a RECT needs four numbers")
            numbers = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
        if layer is None:
            self.fail(f"a {kind} before any LAYER")
        return (layer, kind, mask, numbers)

    def geometry(self):
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            self.index -= 1
            words = self.statement()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                shapes.append(self.shape(layer, words))
            elif words[0] == "VIA":
                shapes.append(self.shape(None, words))
            elif words[0] not in ("WIDTH", "CLASS"):
                self.fail(f"cannot read '{' '.join(words)}' in a port or OBS")

    def pin(self, name):
        pin = {"direction": None, "use": None, "shape": None}
        ports = []
        while True:
            word = self.next()
            if word == "PORT":
                ports.append(tuple(sorted(self.geometry())))
            elif word == "END":
                if self.next() != name:
                    self.fail(f"PIN {name} is not closed")
                pin["ports"] = tuple(sorted(ports))
                return pin
            else:
                self.index -= 1
                words = self.statement()
                if words[0] in ("DIRECTION", "USE", "SHAPE"):
                    pin[words[0].lower()] = " ".join(words[1:])

    def macro(self, name):
        macro = {"class": None, "foreign": None, "origin": (Fraction(0), Fraction(0)), "size": None,
                 "symmetry": None, "site": None}
        pins = {}
        obstructions = None
        while True:
            word = self.next()
            if word == "PIN":
                pin_name = self.next()
                pins[pin_name] = self.pin(pin_name)
            elif word == "OBS":
                obstructions = self.geometry()
            elif word == "END":
                if self.next() != name:
                    self.fail(f"MACRO {name} is not closed")
                if macro["size"] is None:
                    self.fail(f"MACRO {name} has no SIZE")
                return macro, pins, obstructions or []
            else:
                self.index -= 1
                words = self.statement()
                key = words[0] if words else ""
                if key == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif key == "FOREIGN":
                    macro["foreign"] = " ".join(words[1:])
                elif key == "ORIGIN":
                    macro["origin"] = (self.number(words[1]), self.number(words[2]))
                elif key == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        self.fail("cannot read SIZE")
                    macro["size"] = (self.number(words[1]), self.number(words[3]))
                elif key == "SYMMETRY":
                    macro["symmetry"] = " ".join(sorted(words[1:]))
                elif key == "SITE":
                    macro["site"] = " ".join(words[1:])

    def read(self):
        macros = {}
        sites = {}
        while self.index < len(self.tokens):
            word = self.next()
            if word == "MACRO":
                name = self.next()
                macros[name] = self.macro(name)
            elif word == "SITE":
                name = self.next()
                size = None
                while True:
                    word = self.next()
                    if word == "END":
                        if self.next() != name:
                            self.fail(f"SITE {name} is not closed")
                        break
                    self.index -= 1
                    words = self.statement()
                    if words[:1] == ["SIZE"]:
                        size = (self.number(words[1]), self.number(words[3]))
                if size is None:
                    self.fail(f"SITE {name} has no SIZE")
                sites[name] = size
            elif word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
                self.skip_block(self.next())
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.skip_block(word)
            elif word == "END":
                if self.next() == "LIBRARY":
                    break
            else:
                self.index -= 1
                self.statement()
        return macros, sites


def read_lef(path):
    reader = LefReader(path)
    try:
        return reader.read()
    except IndexError:
        reader.fail("a statement is cut short")


# ABSTRACT COMPARISON
def compare_lef_pin(where, reference, candidate, differences):
    compare_fields(where, {key: value for key, value in reference.items() if key != "ports"}, candidate, differences)
    if len(reference["ports"]) != len(candidate["ports"]):
        differences.append(f"{where}: {len(reference['ports'])} ports -> {len(candidate['ports'])}")
        return
    for number, (before, after) in enumerate(zip(reference["ports"], candidate["ports"]), 1):
        compare_shapes(f"{where} port {number}" if len(reference["ports"]) > 1 else where, before, after, differences)


def covers_outline(macro, shapes):
    left, bottom = -macro["origin"][0], -macro["origin"][1]
    right, top = left + macro["size"][0], bottom + macro["size"][1]
    layers = {shape[0] for shape in shapes}
    for layer in layers:
        if not any(kind == "RECT" and values[0] <= left and values[1] <= bottom and values[2] >= right and values[3] >= top
                   for name, kind, mask, values in shapes if name == layer):
            return False
    return bool(layers)


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def compare_abstracts(arguments):
    check = "abstract_compare"
    require([arguments.reference, arguments.candidate], check)
    try:
        reference_macros, _ = read_lef(arguments.reference)
        candidate_macros, _ = read_lef(arguments.candidate)
    except Unreadable as error:
        print(f"FAIL {check}: cannot read {error}")
        return 1
    name = arguments.macro
    if name is None:
        if len(reference_macros) != 1:
            print(f"FAIL {check}: {arguments.reference} holds {len(reference_macros)} macros, name one with --macro")
            return 1
        name = next(iter(reference_macros))
    check = f"{check} {name}"
    for path, macros in ((arguments.reference, reference_macros), (arguments.candidate, candidate_macros)):
        if name not in macros:
            print(f"FAIL {check}: {path} has no MACRO {name}")
            return 1

    reference_macro, reference_pins, reference_obstructions = reference_macros[name]
    candidate_macro, candidate_pins, candidate_obstructions = candidate_macros[name]
    differences = []
    compare_fields("macro", reference_macro, candidate_macro, differences)
    changed_pins = compare_named("pin", reference_pins, candidate_pins, compare_lef_pin, differences)
    status = report(check, differences, f"class, size, origin, symmetry and {len(reference_pins)} pins",
                    arguments.reference, arguments.candidate, f"{changed_pins} of {len(reference_pins)} pins differ")

    # OBSTRUCTIONS
    # A cover of the whole outline on every layer is the same for any layout
    # in this outline, so a difference fails. An OBS that follows the
    # layout's own shapes differs between two layouts and is only noted.
    layers = sorted({shape[0] for shape in reference_obstructions})
    obstruction_differences = []
    compare_shapes("OBS", reference_obstructions, candidate_obstructions, obstruction_differences)
    reference_count = collections.Counter(reference_obstructions)
    candidate_count = collections.Counter(candidate_obstructions)
    changed = (reference_count - candidate_count) + (candidate_count - reference_count)
    changed_layers = sorted({shape[0] for shape in changed})
    if covers_outline(reference_macro, reference_obstructions):
        if obstruction_differences:
            print(f"FAIL {check}: OBS of the reference covers the outline on each of its {len(layers)} layers, "
                  f"and differs here on {counted(len(changed_layers), 'layer')} ({', '.join(changed_layers)})")
            print(f"  {obstruction_differences[0]}")
            status = 1
        else:
            print(f"PASS {check}: OBS covers the outline on the same {len(layers)} layers in both")
    elif obstruction_differences:
        print(f"NOTE {check}: OBS of the reference follows its layout, so it is not compared. It differs here on "
              f"{counted(len(changed_layers), 'layer')} ({', '.join(changed_layers)}), with "
              f"{len(reference_obstructions)} shapes in the reference and {len(candidate_obstructions)} here")
    else:
        print(f"NOTE {check}: OBS of the reference follows its layout and is the same here "
              f"({len(reference_obstructions)} shapes)")

    reference_sum = sha256(arguments.reference)
    candidate_sum = sha256(arguments.candidate)
    if reference_sum == candidate_sum:
        print(f"{name} abstracts are byte-identical, sha256 {reference_sum}")
    else:
        print(f"{name} abstracts differ in bytes, sha256 {reference_sum} (reference) and {candidate_sum}")
    return status


# DEF READING
def placement(words, index, where):
    status = words[index]
    if status == "UNPLACED":
        return (status, None, None), index + 1
    if words[index + 1] != "(" or words[index + 4] != ")":
        raise Unreadable(f"{where}: cannot read the placement")
    return (status, (int(words[index + 2]), int(words[index + 3])), words[index + 5]), index + 6


def def_points(words, where):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            break
        try:
            points.append((int(words[index + 1]), int(words[index + 2])))
        except (IndexError, ValueError):
            raise Unreadable(f"{where}: cannot read a point")
        if words[index + 3] != ")":
            raise Unreadable(f"{where}: cannot read a point")
        index += 4
    return points, index


def def_pin(words, where):
    pin = {"net": None, "special": False, "direction": None, "use": None, "properties": ()}
    ports = []
    port = None
    properties = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"{where}: '{words[index]}' where '+' is expected")
        key = words[index + 1]
        index += 2
        if key in ("LAYER", "POLYGON", "VIA") + PLACEMENTS + ("UNPLACED",) and port is None:
            port = {"shapes": [], "placement": ("UNPLACED", None, None)}
            ports.append(port)
        if key == "NET":
            pin["net"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "placement": ("UNPLACED", None, None)}
            ports.append(port)
        elif key in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            mask = None
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                if words[index] == "MASK":
                    mask = words[index + 1]
                index += 2
            points, used = def_points(words[index:], where)
            index += used
            if key == "LAYER":
                if len(points) != 2:
                    raise Unreadable(f"{where}: a LAYER shape needs two points")
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            port["shapes"].append((layer, "RECT" if key == "LAYER" else key, mask, tuple(points)))
        elif key == "VIA":
            via = words[index]
            index += 1
            mask = None
            if words[index] == "MASK":
                mask = words[index + 1]
                index += 2
            points, used = def_points(words[index:], where)
            index += used
            port["shapes"].append((via, "VIA", mask, tuple(points)))
        elif key in PLACEMENTS or key == "UNPLACED":
            port["placement"], index = placement(words, index - 1, where)
        else:
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            properties.append((key, tuple(values)))
    pin["properties"] = tuple(sorted(properties))
    pin["ports"] = ports
    return pin


def def_component(words, where):
    if len(words) < 3:
        raise Unreadable(f"{where}: cannot read the component")
    result = ("UNPLACED", None, None)
    index = 3
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENTS + ("UNPLACED",):
            result, index = placement(words, index + 1, where)
        else:
            index += 1
    return words[1], words[2], result


def read_statement(layout, section, statement, where, entries):
    if section == "COMPONENTS":
        if statement[:1] != ["-"]:
            raise Unreadable(f"{where}: cannot read the component")
        name, master, result = def_component(statement, where)
        layout["components"][name] = (master,) + result
        entries[section] += 1
    elif section == "PINS":
        if statement[:1] != ["-"] or len(statement) < 2:
            raise Unreadable(f"{where}: cannot read the pin")
        layout["pins"][statement[1]] = def_pin(statement, where)
        entries[section] += 1
    elif statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        layout["units"] = int(statement[3])
    elif statement[:1] == ["DIEAREA"]:
        layout["die"], _ = def_points(statement[1:], where)
    elif statement[:1] == ["ROW"]:
        layout["rows"].append(statement)


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}}
    declared = {}
    entries = collections.Counter()
    section = None
    pending = []
    ended = False
    with open(path, errors="replace") as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if words and words[0].startswith("#"):
                continue
            if not words:
                continue
            if section is None and not pending:
                if words[0] in SKIPPED_SECTIONS:
                    closing = "END " + words[0]
                    for number, line in lines:
                        if line.strip().startswith(closing):
                            break
                    else:
                        raise Unreadable(f"{path}: the file ends inside {words[0]}")
                    continue
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                if words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    if len(words) < 2 or not words[1].isdigit():
                        raise Unreadable(f"{path}:{number}: {section} gives no count")
                    declared[section] = int(words[1])
                    continue
            if section and words[:2] == ["END", section]:
                if pending:
                    raise Unreadable(f"{path}:{number}: {section} ends inside an entry")
                section = None
                continue
            for word in words:
                if word.endswith(";") and word != ";":
                    pending.append(word[:-1])
                    word = ";"
                if word != ";":
                    pending.append(word)
                    continue
                statement, pending = pending, []
                try:
                    read_statement(layout, section, statement, f"{path}:{number}", entries)
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: cannot read '{' '.join(statement[:6])} ...'")
    if not ended:
        raise Unreadable(f"{path} has no END DESIGN, the file is cut short")
    for name in ("COMPONENTS", "PINS"):
        if name not in declared:
            raise Unreadable(f"{path} has no {name} section")
        if declared[name] != entries[name]:
            raise Unreadable(f"{path} declares {declared[name]} {name} and holds {entries[name]}")
    if not layout["units"] or not layout["die"]:
        raise Unreadable(f"{path} has no UNITS or no DIEAREA")
    return layout


# DEF COMPARISON
# Coordinates are turned into microns, so two files of other database units
# still compare.
def in_microns(layout):
    units = layout["units"]

    def scale(points):
        return tuple(Fraction(value, units) for pair in points for value in pair)

    pins = {}
    for name, pin in layout["pins"].items():
        ports = []
        for port in pin["ports"]:
            status, location, orient = port["placement"]
            shapes = tuple(sorted((layer, kind, mask, scale(points)) for layer, kind, mask, points in port["shapes"]))
            ports.append(((status, scale([location]) if location else None, orient), shapes))
        fields = {key: value for key, value in pin.items() if key != "ports"}
        fields["ports"] = tuple(sorted(ports, key=repr))
        pins[name] = fields
    components = {name: (master, status, scale([location]) if location else None, orient)
                  for name, (master, status, location, orient) in layout["components"].items()}
    return scale(layout["die"]), pins, components


def compare_def_pin(where, reference, candidate, differences):
    compare_fields(where, {key: value for key, value in reference.items() if key != "ports"}, candidate, differences)
    if len(reference["ports"]) != len(candidate["ports"]):
        differences.append(f"{where}: {len(reference['ports'])} ports -> {len(candidate['ports'])}")
        return
    for number, (before, after) in enumerate(zip(reference["ports"], candidate["ports"]), 1):
        label = f"{where} port {number}" if len(reference["ports"]) > 1 else where
        (status, location, orient), shapes = before
        (new_status, new_location, new_orient), new_shapes = after
        compare_fields(label, {"status": status, "location": location, "orientation": orient},
                       {"status": new_status, "location": new_location, "orientation": new_orient}, differences)
        compare_shapes(label, shapes, new_shapes, differences)


def compare_component(where, reference, candidate, differences):
    names = ("master", "status", "location", "orientation")
    compare_fields(where, dict(zip(names, reference)), dict(zip(names, candidate)), differences)


def footprint(master, location, orient, units):
    width, height = master
    if orient in ROTATED:
        width, height = height, width
    left, bottom = Fraction(location[0], units), Fraction(location[1], units)
    return left, bottom, left + width, bottom + height


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else Fraction(0)


# UTILIZATION
# Standard-cell area over the area of the rows that no macro covers. Cells
# are the instances of CORE masters other than taps, fill and decap, and
# macros those of BLOCK, PAD, RING and COVER masters.
def utilization(path, layout, masters, sites):
    units = layout["units"]
    macros = []
    cell_area = Fraction(0)
    cells = 0
    unknown = set()
    for name, (master, status, location, orient) in layout["components"].items():
        if master not in masters:
            unknown.add(master)
            continue
        kind, size = masters[master]
        if kind.startswith(MACRO_CLASSES):
            if location is not None:
                macros.append(footprint(size, location, orient, units))
            continue
        if kind.startswith(NOT_CELLS) or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        cell_area += size[0] * size[1]
    if unknown:
        raise Unreadable(f"{path}: {len(unknown)} masters without a LEF view, such as {sorted(unknown)[0]}")

    row_area = Fraction(0)
    covered = Fraction(0)
    for row in layout["rows"]:
        site = row[2]
        if site not in sites:
            raise Unreadable(f"{path}: row {row[1]} of site {site}, which no LEF defines")
        width, height = sites[site]
        if row[5] in ROTATED:
            width, height = height, width
        across, up, step_x, step_y = 1, 1, width, height
        if "DO" in row:
            at = row.index("DO")
            across, up = int(row[at + 1]), int(row[at + 3])
            if "STEP" in row:
                step = row.index("STEP")
                step_x, step_y = Fraction(int(row[step + 1]), units), Fraction(int(row[step + 2]), units)
        left, bottom = Fraction(int(row[3]), units), Fraction(int(row[4]), units)
        box = (left, bottom, left + (across - 1) * step_x + width, bottom + (up - 1) * step_y + height)
        row_area += (box[2] - box[0]) * (box[3] - box[1])
        covered += sum(overlap(box, macro) for macro in macros)
    free = row_area - covered
    if free <= 0:
        raise Unreadable(f"{path}: no row area outside the macros")
    return cells, cell_area, free, covered


def compare_layouts(arguments):
    check = "outline_compare"
    require([arguments.reference, arguments.candidate] + arguments.lef, check)
    try:
        masters = {}
        sites = {}
        for path in arguments.lef:
            macros, found_sites = read_lef(path)
            sites.update(found_sites)
            for name, (macro, _, _) in macros.items():
                masters[name] = (macro["class"] or "", macro["size"])
        reference_layout = read_def(arguments.reference)
        candidate_layout = read_def(arguments.candidate)
        figures = [utilization(path, layout, masters, sites) for path, layout in
                   ((arguments.reference, reference_layout), (arguments.candidate, candidate_layout))]
    except Unreadable as error:
        print(f"FAIL {check}: cannot read {error}")
        return 1

    reference_die, reference_pins, reference_components = in_microns(reference_layout)
    candidate_die, candidate_pins, candidate_components = in_microns(candidate_layout)
    differences = []
    if reference_die != candidate_die:
        differences.append(f"die area {show(reference_die)} -> {show(candidate_die)}")
    changed_pins = compare_named("pin", reference_pins, candidate_pins, compare_def_pin, differences)

    def blocks(components):
        return {name: value for name, value in components.items() if value[0] == arguments.block}

    reference_blocks = blocks(reference_components)
    candidate_blocks = blocks(candidate_components)
    for name in set(reference_blocks) ^ set(candidate_blocks):
        if name in reference_components and name in candidate_components:
            reference_blocks.setdefault(name, reference_components[name])
            candidate_blocks.setdefault(name, candidate_components[name])
    if not reference_blocks:
        differences.append(f"the reference places no {arguments.block}")
    changed_blocks = compare_named(arguments.block, reference_blocks, candidate_blocks, compare_component, differences)
    summary = f"die {'differs' if reference_die != candidate_die else 'matches'}, {changed_pins} of " \
              f"{len(reference_pins)} pins and {changed_blocks} of {len(reference_blocks)} {arguments.block} placements differ"
    status = report(check, differences, f"die, {len(reference_pins)} pins and {len(reference_blocks)} "
                    f"{arguments.block} placements", arguments.reference, arguments.candidate, summary)

    # SRAMS
    # Other macros may move with the grade's own layout, so they are listed
    # and not compared.
    def srams(components):
        return {name: value for name, value in components.items()
                if value[0] != arguments.block and masters[value[0]][0].startswith(MACRO_CLASSES)}

    reference_srams = srams(reference_components)
    candidate_srams = srams(candidate_components)
    for name in sorted(set(reference_srams) | set(candidate_srams)):
        before = reference_srams.get(name)
        after = candidate_srams.get(name)
        if before == after:
            print(f"sram {name} {before[0]}: {before[1]} {show(before[2])} {before[3]} in both")
        else:
            text = [f"{value[0]} {value[1]} {show(value[2])} {value[3]}" if value else "absent" for value in (before, after)]
            print(f"sram {name}: {text[0]} in the reference, {text[1]} here")

    for path, (cells, cell_area, free, covered) in zip((arguments.reference, arguments.candidate), figures):
        print(f"utilization {path}: {float(100 * cell_area / free):.1f}% = {float(cell_area):.1f} um2 of {cells} cells "
              f"(no taps, fill or decap) / {float(free):.1f} um2 of rows outside the macros "
              f"({float(covered):.1f} um2 of rows under macros left out)")
    return status


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
layouts = commands.add_parser("def")
layouts.add_argument("reference")
layouts.add_argument("candidate")
layouts.add_argument("--lef", action="append", default=[])
layouts.add_argument("--block", default="kve_slice")
abstracts = commands.add_parser("lef")
abstracts.add_argument("reference")
abstracts.add_argument("candidate")
abstracts.add_argument("--macro")
arguments = parser.parse_args()

if arguments.command == "def":
    if not arguments.lef:
        print("FAIL outline_compare: no LEF named for the cells and macros")
        sys.exit(1)
    sys.exit(compare_layouts(arguments))
sys.exit(compare_abstracts(arguments))

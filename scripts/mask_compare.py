import argparse
import collections
import concurrent.futures
import glob
import hashlib
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"^M\d+$")
VIA = re.compile(r"^V\d+$")
INTERCONNECT_PURPOSES = {"drawing", "pin", "label"}
PURPOSES = INTERCONNECT_PURPOSES | {"net", "blockage"}


class CompareError(Exception):
    pass


# LAYER MAP
def kit_file(platform, pattern):
    found = sorted(glob.glob(os.path.join(platform, "**", pattern), recursive=True))
    if len(found) != 1:
        raise CompareError(f"expected one {pattern} under {platform}, found {len(found)}")
    return found[0]


def split_name(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    if len(words) == 1 and "." in words[0]:
        base, purpose = words[0].rsplit(".", 1)
        if purpose.lower() in PURPOSES:
            return base, purpose.lower()
    return " ".join(words), "drawing"


def read_layer_map(platform):
    names = {}
    order = []
    properties = kit_file(platform, "*.lyp")
    try:
        tree = ElementTree.parse(properties)
    except ElementTree.ParseError as error:
        raise CompareError(f"cannot parse {properties}: {error}")
    for node in tree.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)(@\d+)?\s*$", node.findtext("source") or "")
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if not source or not text:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        if key not in names:
            names[key] = split_name(text)
            order.append(key)
    if not names:
        raise CompareError(f"no layer in {properties}")

    # The technology's stream map names layers that the display file leaves
    # blank, such as the die area that the DEF reader writes.
    technology = kit_file(platform, "*.lyt")
    with open(technology) as stream:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read()):
            key = (int(layer), int(datatype))
            if key not in names:
                names[key] = split_name(name)
                order.append(key)
    return names, order


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def label(name, purpose):
    name = name.replace(" ", "_")
    return name if purpose == "drawing" else f"{name}.{purpose.upper()}"


def is_interconnect(name, purpose):
    return bool(METAL.match(name) or VIA.match(name)) and purpose in INTERCONNECT_PURPOSES


# LAYOUTS
def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, not one")
    return layout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# COMPARISON
# The layouts are read once before the workers fork, so each worker shares
# them and compares whole layers on its own.
LAYOUTS = {}


def flat_texts(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    texts = collections.Counter()
    for text in db.Texts(iterator).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


def compare_layer(key):
    store = db.DeepShapeStore()
    regions = []
    for side in ("base", "revision"):
        layout = LAYOUTS[side]
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    # The shapes of the difference are counted as the hierarchy cuts them,
    # which can be more than the merged polygons. The area is exact.
    difference = regions[0] ^ regions[1]
    shapes = difference.count()
    area = difference.area() * LAYOUTS["base"].dbu ** 2 if shapes else 0.0
    base_texts = flat_texts(LAYOUTS["base"], key)
    revision_texts = flat_texts(LAYOUTS["revision"], key)
    texts = sum(((base_texts - revision_texts) + (revision_texts - base_texts)).values())
    return key, shapes, area, texts


def compare(base, revision, names, order, threads):
    LAYOUTS["base"] = read_layout(base)
    LAYOUTS["revision"] = read_layout(revision)
    base_top = LAYOUTS["base"].top_cell().name
    revision_top = LAYOUTS["revision"].top_cell().name
    if base_top != revision_top:
        raise CompareError(f"top cell {revision_top} of {revision} is not {base_top} of {base}")
    base_dbu = LAYOUTS["base"].dbu
    revision_dbu = LAYOUTS["revision"].dbu
    if abs(base_dbu - revision_dbu) > 1e-12:
        raise CompareError(f"database unit {revision_dbu:g} um of {revision} is not {base_dbu:g} um of {base}")

    keys = set()
    for layout in LAYOUTS.values():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    # A layer that the map does not name cannot be cleared, even where it is
    # the same in both.
    unknown = sorted(keys - set(names))
    if unknown:
        raise CompareError(f"{count(len(unknown), 'layer')} not in the kit's layer map: {' '.join(f'{layer}/{datatype}' for layer, datatype in unknown)}")
    rank = {key: position for position, key in enumerate(order)}
    keys = sorted(keys, key=rank.get)

    # Metal and via layers hold most of the shapes, so they go out first.
    queue = sorted(keys, key=lambda key: not is_interconnect(*names[key]))
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(threads, mp_context=context) as pool:
        results = {key: (shapes, area, texts) for key, shapes, area, texts in pool.map(compare_layer, queue)}
    return keys, results


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision", help="the revised GDS")
    parser.add_argument("base", help="the released GDS")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    return parser.parse_args()


def main(arguments):
    for path in (arguments.revision, arguments.base):
        if not os.path.isfile(path):
            raise CompareError(f"cannot read {path}: no such file")
    names, order = read_layer_map(arguments.platform)
    keys, results = compare(arguments.base, arguments.revision, names, order, arguments.threads)

    lines = []
    differing = []
    faults = []
    for key in keys:
        shapes, area, texts = results[key]
        if shapes == 0 and texts == 0:
            continue
        name = label(*names[key])
        differing.append(name)
        if is_interconnect(*names[key]):
            kind = "interconnect"
        else:
            kind = "not interconnect"
            faults.append(name)
        lines.append(f"{name} {key[0]}/{key[1]} {kind}: {count(shapes, 'shape')}, {area:.4f} um2, {count(texts, 'text')} differ")

    if faults:
        verdict = f"FAIL mask_compare: {count(len(differing), 'layer')} differ, {len(faults)} not interconnect: {' '.join(faults)}"
    else:
        verdict = f"PASS mask_compare: {count(len(differing), 'layer')} differ, all interconnect: {' '.join(differing) or 'none'}"
    return lines, verdict


if __name__ == "__main__":
    arguments = parse()
    lines = []
    try:
        lines, verdict = main(arguments)
    except CompareError as error:
        verdict = f"FAIL mask_compare: {error}"
    except Exception as error:
        verdict = f"FAIL mask_compare: {type(error).__name__}: {error}"
    print("\n".join(lines + [verdict]))

    if arguments.report:
        with open(arguments.report, "w") as stream:
            for side, path in (("base", arguments.base), ("revision", arguments.revision)):
                digest = sha256(path) if os.path.isfile(path) else "unreadable"
                stream.write(f"{side} {path} sha256 {digest}\n")
            stream.write("\n".join(lines + [verdict]) + "\n")
    sys.exit(0 if verdict.startswith("PASS") else 1)

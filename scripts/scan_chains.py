#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPREAD_LIMIT = 0.03
CHAINS = 16
SLICE_SEGMENTS = 4
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fail(text):
    print(f"FAIL scan_chains: {text}")
    sys.exit(1)


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path, module):
    """Instances of one module as (name, cell, {pin: [nets]}), and its assigns."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        fail(f"{path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = []
    aliases = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            aliases[left.strip()] = right.strip()
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|(?:\\\S+ ?)|[^()]*)\)", match.group(3)):
            pins[pin] = split_bus(nets)
        instances.append((match.group(2), match.group(1), pins))
    return instances, aliases


class Netlist:
    def __init__(self, path, module):
        self.instances, self.aliases = read_netlist(path, module)
        self.cells = {name: cell for name, cell, _ in self.instances}
        self.pins = {name: pins for name, _, pins in self.instances}
        self.drivers = {}
        for name, cell, pins in self.instances:
            outputs = OUTPUT_PINS if cell.endswith(("_R", "_L", "_SL")) else {"scan_out"}
            for pin, nets in pins.items():
                if pin in outputs:
                    for bit, net in enumerate(reversed(nets)):
                        self.drivers[net] = (name, pin if len(nets) == 1 else f"{pin}[{bit}]")

    def source(self, net):
        """Walks back from a net through buffers and inverters to what drives it."""
        inversions = 0
        for _ in range(64):
            net = self.aliases.get(net, net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("port", net), inversions
            name, pin = driver
            cell = self.cells[name]
            if re.match(r"(BUF|HB)", cell):
                net = self.pins[name]["A"][0]
            elif re.match(r"INV", cell):
                net = self.pins[name]["A"][0]
                inversions += 1
            else:
                return (name, pin), inversions
        fail(f"buffer loop behind {net}")


def segments(netlist, level):
    """Scan segments keyed by their start, each a list of flops and latches."""
    successor = {}
    starts = {}
    links = {}
    for name, cell, pins in netlist.instances:
        if cell.startswith("SDFH"):
            data = pins.get("SI", [None])[0]
        elif cell.startswith("DLL"):
            data = pins.get("D", [None])[0]
        else:
            continue
        if data is None:
            fail(f"{level}: {name} has no scan input")
        (driver, pin), inversions = netlist.source(data)
        if driver in netlist.cells and re.match(r"(SDFH|DLL)", netlist.cells[driver]):
            if driver in successor:
                fail(f"{level}: {driver} feeds two scan elements")
            successor[driver] = (name, inversions)
        else:
            starts[name] = ((driver, pin), inversions)
    result = {}
    for first, (origin, inversions) in starts.items():
        elements = []
        current = first
        while current is not None:
            elements.append(current)
            step = successor.get(current)
            if step is None:
                break
            current, extra = step
            inversions += extra
        flops = sum(1 for element in elements if netlist.cells[element].startswith("SDFH"))
        latches = len(elements) - flops
        result[origin] = {"elements": elements, "flops": flops, "latches": latches,
                          "inversions": inversions + flops}
    chained = sum(len(segment["elements"]) for segment in result.values())
    scan_cells = sum(1 for cell in netlist.cells.values() if re.match(r"(SDFH|DLL)", cell))
    if chained != scan_cells:
        fail(f"{level}: {scan_cells - chained} scan cells lie in no segment")
    return result


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--slice", required=True)
parser.add_argument("--args", required=True, help="plusargs file for the testbench")
arguments = parser.parse_args()
for path in (arguments.top, arguments.slice):
    if not Path(path).is_file():
        fail(f"missing input {path}")

# SLICE SEGMENTS
slice_netlist = Netlist(arguments.slice, "kve_slice")
slice_segments = {}
for (origin, pin), segment in segments(slice_netlist, "kve_slice").items():
    match = re.match(r"scan_in\[(\d+)\]$", pin)
    if origin != "port" or not match:
        fail(f"kve_slice: a segment starts at {origin} {pin}, not at a scan input")
    slice_segments[int(match.group(1))] = segment
if sorted(slice_segments) != list(range(SLICE_SEGMENTS)):
    fail(f"kve_slice: segments start at scan_in {sorted(slice_segments)}")
for index, segment in slice_segments.items():
    (last, _), extra = slice_netlist.source(f"scan_out[{index}]")
    if last != segment["elements"][-1]:
        fail(f"kve_slice: scan_out[{index}] is not driven by the end of segment {index}")
    segment["inversions"] += extra

# TOP SEGMENTS
# Each starts behind a slice's scan output and ends at the chain muxes.
top_netlist = Netlist(arguments.top, "boreray_kve")
top_segments = {}
for (origin, pin), segment in segments(top_netlist, "boreray_kve").items():
    slice_match = re.match(r"u_slice_(\d+)$", origin)
    pin_match = re.match(r"scan_out\[(\d+)\]$", pin)
    if not slice_match or not pin_match:
        fail(f"boreray_kve: a segment starts at {origin} {pin}, not at a slice's scan output")
    chain = 4 * int(slice_match.group(1)) + int(pin_match.group(1))
    top_segments[chain] = segment
if sorted(top_segments) != list(range(CHAINS)):
    fail(f"boreray_kve: top segments follow chains {sorted(top_segments)}")

# CHAINS
lengths = []
plusargs = []
for chain in range(CHAINS):
    slice_segment = slice_segments[chain % SLICE_SEGMENTS]
    top_segment = top_segments[chain]
    length = slice_segment["flops"] + top_segment["flops"]
    inverted = (slice_segment["inversions"] + top_segment["inversions"]) % 2
    lengths.append(length)
    plusargs.append(f"+length{chain}={length} +inverted{chain}={inverted}")
    print(f"chain {chain:2}: {length} flops ({slice_segment['flops']} in slice {chain // 4}, "
          f"{top_segment['flops']} at the top), {slice_segment['latches'] + top_segment['latches']} lockup latches, "
          f"{'inverting' if inverted else 'not inverting'}")
Path(arguments.args).write_text("\n".join(plusargs) + "\n")

mean = sum(lengths) / len(lengths)
spread = max(abs(length - mean) for length in lengths) / mean
figure = f"lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}, widest {100 * spread:.2f}% from the mean (limit 3%)"
if spread <= SPREAD_LIMIT:
    print(f"PASS chain_balance: {figure}")
else:
    print(f"FAIL chain_balance: {figure}")
    sys.exit(1)

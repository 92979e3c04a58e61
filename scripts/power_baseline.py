#!/usr/bin/env python3
import argparse
import collections
import json
import re
import statistics
import tomllib
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
CLOCK_PINS = {"CLK", "clk"}
BINS = ((0.125, "under 1/8"), (0.5, "1/8 to 1/2"), (float("inf"), "over 1/2"))

# An ICG's clock pin loads the tree like this many flop clock pins
# (ICGx1 2.19 fF against SDFHx1 0.48 fF in the SEQ Liberty at TT).
ICG_CLOCK_LOAD = 2.19 / 0.48
BITS_PER_GATE = 16
ICG_AREA_UM2 = 0.26244


# READERS

def read_power(path):
    power = {}
    for line in Path(path).read_text().splitlines()[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def read_activity(path):
    activity = {}
    for pin, rate, duty in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', Path(path).read_text(), re.M):
        activity[re.sub(r"\\(.)", r"\1", pin)] = (float(rate), float(duty))
    return activity


def read_netlist(path):
    text = Path(path).read_text()
    outputs = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                outputs |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                outputs.add(name)
    cells = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            nets = nets.strip().strip("{}")
            pins[pin] = [net.strip().lstrip("\\").strip() for net in nets.split(",") if net.strip()]
        cells[name.lstrip("\\")] = (cell, pins)
    return cells, outputs


def read_registers(path):
    registers = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        source, fate, instance, pin = line.split("\t")[:4]
        if fate == "kept":
            registers[instance] = (source, pin)
    return registers


# CLASSES

def is_standard(cell):
    return "_ASAP7_75t_" in cell


def is_sequential(cell):
    return re.match(r"(SDF|DFF|DLL|DHL)", cell) is not None


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (not is_standard(cell) and pin.startswith("rd_out"))


class Level:
    def __init__(self, signoff, layout, limits):
        signoff, layout = Path(signoff), Path(layout)
        self.report = json.loads((signoff / "report.json").read_text())
        self.top = self.report["top"]
        self.figures = self.report["figures"]
        self.fixed = tomllib.loads(Path(limits).read_text()).get("power", {}).get("macro_mw", {})
        self.power = read_power(signoff / "power" / "instances.tsv")
        self.activity = read_activity(signoff / "activity" / "activity.tcl")
        self.cells, self.outputs = read_netlist(layout / "final.v")
        self.registers = read_registers(layout / "synth.registers.tsv")

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if is_output(cell, pin):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

        self.macros = {name for name, (cell, _) in self.cells.items() if not is_standard(cell)}
        self.sequential = {name for name, (cell, _) in self.cells.items() if is_sequential(cell)}
        self.blocks = {name for name in self.macros if self.power[name][0] not in self.fixed}
        self.clock_tree = self.trace_clocks()
        self.unit = self.assign_units()

    def toggles(self, instance, pin):
        return self.activity.get(f"{instance}.{pin}", (0.0, 0.0))

    def trace_clocks(self):
        # Walk back from every clock pin. A gate is followed only through inputs that toggle
        # about as fast as its output, so the select of a clock mux stays out of the tree.
        tree, todo = set(), []
        for name in self.sequential | self.macros:
            cell, pins = self.cells[name]
            todo += [net for pin in CLOCK_PINS & pins.keys() for net in pins[pin]]
        while todo:
            net = todo.pop()
            if net not in self.driver:
                continue
            name, pin = self.driver[net]
            if name in tree or name in self.sequential or name in self.macros:
                continue
            tree.add(name)
            rate = self.toggles(name, pin)[0]
            for input_pin, nets in self.cells[name][1].items():
                if not is_output(self.cells[name][0], input_pin) and self.toggles(name, input_pin)[0] >= 0.5 * rate:
                    todo += nets
        return tree

    def first_level(self, name):
        return name.split(".", 1)[0] if "." in name else "(own registers)"

    def assign_units(self):
        # Flattened gates carry no hierarchy. Each takes the unit of the nearest register,
        # macro or port that it feeds, found breadth first from all of them at once.
        unit, queue = {}, collections.deque()
        for name in sorted(self.sequential | self.macros):
            label = f"{self.cells[name][0]} inputs" if name in self.blocks else self.first_level(name)
            unit[name] = label
            for pin, nets in self.cells[name][1].items():
                if pin not in CLOCK_PINS and not is_output(self.cells[name][0], pin):
                    queue += [(net, label) for net in nets]
        queue += [(net, "output ports") for net in sorted(self.outputs)]
        while queue:
            net, label = queue.popleft()
            if net not in self.driver:
                continue
            name = self.driver[net][0]
            if name in unit or name in self.clock_tree:
                continue
            unit[name] = name.split(".", 1)[0] if "." in name else label
            for pin, nets in self.cells[name][1].items():
                if not is_output(self.cells[name][0], pin):
                    queue += [(net, unit[name]) for net in nets]
        return unit

    def group(self, name):
        if name in self.clock_tree:
            return "clock tree", "clock tree"
        cell = self.power[name][0]
        if name in self.macros:
            return self.unit[name], "macro"
        if is_sequential(cell):
            return self.unit[name], "sequential"
        return self.unit.get(name, "unconnected"), "combinational"

    def macro_power(self, name):
        cell, _, _, _, total = self.power[name]
        return total + self.fixed.get(cell, 0.0) / 1e3

    # ENABLES

    def through_buffers(self, net):
        """The net behind a chain of buffers and inverters, and whether the chain inverts."""
        inverted = False
        while net in self.driver and self.cells[self.driver[net][0]][0].startswith(("BUF", "INV")):
            cell, pins = self.cells[self.driver[net][0]]
            net, inverted = pins["A"][0], inverted ^ cell.startswith("INV")
        return net, inverted

    def enable_mux(self, name):
        """The hold mux in front of D and the duty of its load select, or None."""
        cell, pins = self.cells[name]
        stored = pins["QN"][0] if "QN" in pins else pins["Q"][0]
        net, inverted = self.through_buffers(pins["D"][0])
        if net not in self.driver:
            return None
        mux = self.driver[net][0]
        kind, mux_pins = self.cells[mux]
        if not kind.startswith(("AO", "OA")):
            return None
        inverted ^= kind.startswith(("AOI", "OAI"))

        # The fed-back net must carry the stored value in the mux output's own polarity.
        def fed_back(net):
            source, chain = self.through_buffers(net)
            return source == stored and ("QN" in pins) ^ chain == inverted

        terms = collections.defaultdict(dict)
        for pin, nets in mux_pins.items():
            if pin != "Y":
                terms[pin[0]][pin] = nets[0]
        for term in terms.values():
            back = [pin for pin, net in term.items() if fed_back(net)]
            others = sorted({net: pin for pin, net in term.items() if pin not in back}.values())
            if back and len(others) == 1:
                # An AND term passes the stored value while its select is high, an OR term while it is low.
                duty = self.toggles(mux, others[0])[1]
                return mux, 1.0 - duty if kind.startswith("AO") else duty
        return None

    def flops(self):
        rows = []
        for name in sorted(self.sequential):
            cell, pins = self.cells[name]
            clock_rate = self.toggles(name, "CLK")[0] / 2
            out_pin = self.registers.get(name, (None, "QN" if "QN" in pins else "Q"))[1]
            q_rate = self.toggles(name, out_pin)[0]
            per_cycle = q_rate / clock_rate if clock_rate else 0.0
            enable = self.enable_mux(name) if "D" in pins else None
            rows.append(dict(name=name, cell=self.power[name][0], unit=self.unit[name], clock_rate=clock_rate,
                             q_per_cycle=per_cycle, mux=enable and enable[0], load=max(enable[1], per_cycle) if enable else per_cycle,
                             internal=self.power[name][1], total=self.power[name][4]))
        return rows


# TABLES

def table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f".. table:: {title}\n")
    for index, row in enumerate(cells):
        if index in (0, 1):
            print("   " + rule)
        print("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print("   " + rule + "\n")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def bin_of(rate):
    return next(label for limit, label in BINS if rate < limit)


def report(level):
    name = level.top
    print(f"{name}\n{'-' * len(name)}\n")

    # power by unit
    classes = ("macro", "sequential", "combinational", "clock tree")
    units = collections.defaultdict(collections.Counter)
    for instance, row in level.power.items():
        if instance in level.blocks:
            continue
        unit, part = level.group(instance)
        units[unit][part] += level.macro_power(instance) if part == "macro" else row[4]
        units[unit]["leakage"] += row[3]
    order = sorted(units, key=lambda unit: -sum(units[unit][part] for part in classes))
    rows = [[unit] + [mw(units[unit][part]) for part in classes + ("leakage",)]
            + [mw(sum(units[unit][part] for part in classes))] for unit in order if sum(units[unit].values()) >= 5e-7]
    total = collections.Counter()
    for unit in units.values():
        total.update(unit)
    rows.append(["total"] + [mw(total[part]) for part in classes + ("leakage",)] + [mw(sum(total[part] for part in classes))])
    table(f"{name}: power by unit at the workload, mW (leakage is included in the classes)",
          ["unit", "macro", "sequential", "combinational", "clock tree", "of it leakage", "total"], rows)

    # classes against the sign-off figures
    blocks = len(level.blocks) * level.block_power
    figures = {"macro": level.figures["macro_power_mw"] / 1e3 - blocks, "sequential": level.figures["sequential_power_mw"] / 1e3,
               "combinational": level.figures["combinational_power_mw"] / 1e3, "clock tree": level.figures["clock_power_mw"] / 1e3}
    rows = []
    for part in classes:
        difference = 100 * (total[part] - figures[part]) / figures[part] if figures[part] else 0.0
        rows.append([part, mw(total[part]), mw(figures[part]), f"{difference:+.1f}%"])
    own = level.figures["power_mw"] / 1e3 - blocks
    rows.append(["total (own logic)", mw(sum(total[part] for part in classes)), mw(own),
                 f"{100 * (sum(total[part] for part in classes) - own) / own:+.1f}%"])
    rows.append(["of it leakage", mw(total["leakage"]), mw(level.figures["leakage_power_mw"] / 1e3), ""])
    if level.blocks:
        rows.append([f"{len(level.blocks)} blocks at their own run", "", mw(blocks), ""])
    table(f"{name}: classes against report.json", ["class", "this table", "sign-off", "difference"], rows)

    # macros
    rows = []
    fixed_total = 0.0
    for instance in sorted(level.macros - level.blocks):
        cell, internal, _, _, total_w = level.power[instance]
        fixed_total += level.fixed.get(cell, 0.0) / 1e3
        access = level.toggles(instance, "ce_in")[1]
        writes = level.toggles(instance, "we_in")[1]
        rows.append([level.first_level(instance), cell, f"{access:.3f}", f"{writes:.3f}", mw(internal), mw(total_w),
                     f"{level.fixed.get(cell, 0.0):.1f}", mw(level.macro_power(instance))])
    table(f"{name}: SRAM accesses (duty of ce_in and we_in) and power, mW",
          ["unit", "macro", "access", "write", "view, internal", "view, total", "fixed", "counted"], rows)
    views = sum(level.power[instance][4] for instance in level.macros - level.blocks)
    print(f"macro_power_mw {level.figures['macro_power_mw']:.3f} = views {views * 1e3:.3f} + fixed {fixed_total * 1e3:.3f}"
          f" + blocks {blocks * 1e3:.3f} = {(views + fixed_total + blocks) * 1e3:.3f}\n")

    # registers by change rate
    flops = level.flops()
    for key, title in (("q_per_cycle", "Q toggles per cycle"), ("load", "load share (enable duty where found, else Q toggles)")):
        groups = collections.defaultdict(collections.Counter)
        for flop in flops:
            counts = groups[flop["unit"]]
            counts[bin_of(flop[key])] += 1
            counts[bin_of(flop[key]) + " W"] += flop["total"]
            counts["enable"] += bool(flop["mux"])
        groups["total"] = sum(groups.values(), collections.Counter())
        rows = []
        for unit in sorted(groups, key=lambda unit: (unit == "total", -sum(groups[unit][label] for _, label in BINS))):
            counts = groups[unit]
            rows.append([unit, sum(counts[label] for _, label in BINS)] + ([counts["enable"]] if key == "load" else [])
                        + [f"{counts[label]} / {mw(counts[label + ' W'])}" for _, label in BINS])
        header = ["unit", "flops"] + (["enable found"] if key == "load" else []) + [label for _, label in BINS]
        table(f"{name}: registers by {title}, count / sequential mW", header, rows)
    return flops


def gating(level, flops):
    name = level.top
    saved = collections.Counter()

    # SRAM clocks
    rows = []
    for instance in sorted(level.macros - level.blocks):
        access = level.toggles(instance, "ce_in")[1]
        buffers = sum(level.power[buffer][4] for buffer in level.power
                      if buffer.startswith(instance.replace(".", "_") + "_clock_"))
        view = (1 - access) * level.power[instance][1]
        saved["SRAM clocks"] += view + (1 - access) * buffers
        rows.append([level.first_level(instance), f"{access:.3f}", mw(view), mw((1 - access) * buffers)])
    table(f"{name}: SRAM clock gating, mW saved", ["unit", "access", "view", "hand clock buffers"], rows)

    # Idle clock energy of each flop cell, from flops whose Q never moved.
    idle = collections.defaultdict(list)
    for flop in flops:
        if flop["q_per_cycle"] == 0 and flop["clock_rate"]:
            idle[flop["cell"]].append(flop["internal"] / flop["clock_rate"])
    idle = {cell: statistics.median(energies) for cell, energies in idle.items()}
    typical = statistics.median(idle.values())

    # Leaf net switching is charged to the leaf buffer, so it is shared among the buffer's flops.
    leaf = {}
    for buffer in level.clock_tree:
        sinks = [load for net in level.cells[buffer][1].get("Y", []) for load in level.loads[net] if load[0] in level.sequential]
        for sink, _ in sinks:
            leaf[sink] = level.power[buffer][2] / len(sinks)

    groups = collections.defaultdict(collections.Counter)
    for flop in flops:
        if flop["load"] >= 0.125 or not flop["clock_rate"]:
            continue
        kind = "enable" if flop["mux"] else "plain"
        clock = idle.get(flop["cell"], typical) * flop["clock_rate"] + leaf.get(flop["name"], 0.0)
        counts = groups[flop["unit"]]
        counts[kind] += 1
        counts[kind + " clock"] += clock
        counts[kind + " saved"] += (1 - flop["load"]) * clock + (level.power[flop["mux"]][4] if flop["mux"] else 0.0)
    # An ICG runs every cycle and costs the clock power of ICG_CLOCK_LOAD idle flops.
    rows, total = [], collections.Counter()
    for unit in sorted(groups, key=lambda unit: -groups[unit]["enable saved"] - groups[unit]["plain saved"]):
        row = [unit]
        for kind in ("enable", "plain"):
            counts = groups[unit]
            gates = -(-counts[kind] // BITS_PER_GATE)
            cost = gates * ICG_CLOCK_LOAD * counts[kind + " clock"] / counts[kind] if counts[kind] else 0.0
            saved[f"registers, {kind}"] += counts[kind + " saved"] - cost
            total.update({kind: counts[kind], kind + " gates": gates})
            row += [counts[kind], gates, mw(counts[kind + " saved"] - cost)]
        rows.append(row)
    rows.append(["total"] + [value for kind in ("enable", "plain")
                             for value in (total[kind], total[kind + " gates"], mw(saved[f"registers, {kind}"]))])
    table(f"{name}: register clock gating under 1/8 load, {BITS_PER_GATE} flops a gate, mW saved net of the ICGs",
          ["unit", "enable found", "ICGs", "saved", "no enable found", "ICGs", "saved"], rows)

    own = level.figures["power_mw"] / 1e3 - len(level.blocks) * level.block_power
    print(f"idle clock energy per flop: {', '.join(f'{cell} {energy * 1e15:.2f} fJ' for cell, energy in sorted(idle.items()))}\n")
    for part, watts in saved.items():
        print(f"{name} saved, {part}: {mw(watts)} mW")
    for kind in ("enable", "plain"):
        print(f"{name} ICGs, {kind}: {total[kind + ' gates']}, {total[kind + ' gates'] * ICG_AREA_UM2:.1f} um2")
    print(f"{name} own logic: {mw(own)} mW now, {mw(own - sum(saved.values()))} mW with all of it gated\n")
    return saved


def main():
    parser = argparse.ArgumentParser(description="Workload power of a level by unit and class, register load rates and a gating estimate.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("SIGNOFF", "LAYOUT", "LIMITS"),
                        help="the level's sign-off folder, layout folder and limits file; a hardened level before the levels that place it")
    arguments = parser.parse_args()

    power, gated = {}, {}
    for signoff, layout, limits in arguments.level:
        level = Level(signoff, layout, limits)
        masters = {level.power[name][0] for name in level.blocks}
        if masters - power.keys():
            parser.error(f"{level.top} places {', '.join(sorted(masters - power.keys()))}; give that level first")
        level.block_power = max((power[master] for master in masters), default=0.0)
        saved = gating(level, report(level))
        power[level.top] = level.figures["power_mw"] / 1e3
        blocks = len(level.blocks) * max((gated[master] for master in masters), default=0.0)
        gated[level.top] = power[level.top] - len(level.blocks) * level.block_power - sum(saved.values()) + blocks
        print(f"{level.top}: {mw(power[level.top])} mW now, {mw(gated[level.top])} mW gated"
              + (f" with its {len(level.blocks)} blocks gated as estimated above" if level.blocks else "") + "\n")


if __name__ == "__main__":
    main()

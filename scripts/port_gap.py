import argparse
import hashlib
import json
import math
import os
import re
import statistics
import sys

# The router's reading of the input port ends, as the port ECO writes it,
# against sign-off's hold table at FF in the functional mode, and optionally
# against the flat check's reading of the same ends. The gap is the router's
# slack minus sign-off's, so a positive gap is hold that the router sees and
# sign-off does not.
PORT = re.compile(r"^(cmd_|cpl_|map_)[^/]*$")
KIND = re.compile(r"^[a-z_]+$")


class InputError(Exception):
    pass


def shown(line):
    return line.strip().replace("\t", " ")[:100]


def pin_name(name):
    return name.replace("\\", "")


def read_router(path):
    """The ECO's table as {end: (port, buffers, slack_ps)}, and its reference registers as {clock: (pin, ps)}."""
    ends = {}
    references = {}
    header = None
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("# reference\t"):
                try:
                    _, clock, pin, mean = line[2:].rstrip("\n").split("\t")
                    references[clock] = (pin_name(pin), float(mean))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line '{shown(line)}'")
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != ["end", "port", "buffers", "slack_ps"]:
                    raise InputError(f"{path}:{number}: no header 'end port buffers slack_ps'")
                header = fields
                continue
            try:
                end, port, buffers, slack = fields
                if not end or not port:
                    raise ValueError
                entry = (port, int(buffers), float(slack))
                if not math.isfinite(entry[2]):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line '{shown(line)}'")
            if pin_name(end) in ends:
                raise InputError(f"{path}:{number}: {end} is listed twice")
            ends[pin_name(end)] = entry
    if not ends:
        raise InputError(f"{path} lists no ends")
    return ends, references


def read_signoff(run):
    return read_timing(os.path.join(run, "timing", "func", "FF", "sta.tsv"))


def read_timing(path):
    """Hold in a table of sign-off's layout as {end: (slack_ps, start)}, the worst row of each end, and its
    reference registers as {clock: (pin, ps)}."""
    ends = {}
    references = {}
    worst = None
    complete = False
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if not KIND.match(fields[0]):
                raise InputError(f"{path}:{number}: unparsed line '{shown(line)}'")
            if complete:
                raise InputError(f"{path}:{number}: a row after the table's end")
            try:
                if fields[0] == "slack":
                    _, side, _, _, slack, end, start = fields
                    if side not in ("max", "min") or not end or not start:
                        raise ValueError
                    value = float(slack) * 1000.0
                    if side == "min" and (pin_name(end) not in ends or value < ends[pin_name(end)][0]):
                        ends[pin_name(end)] = (value, pin_name(start))
                elif fields[0] == "reference":
                    _, clock, pin, arrival = fields
                    references[clock] = (pin_name(pin), float(arrival) * 1000.0)
                elif fields[0] == "worst":
                    _, side, slack = fields
                    if side == "min":
                        worst = float(slack) * 1000.0
                elif fields[0] == "end":
                    complete = True
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed {fields[0]} row '{shown(line)}'")
    if not complete:
        raise InputError(f"{path} stops before its end row")
    if not ends:
        raise InputError(f"{path} has no hold rows")
    if worst is None:
        raise InputError(f"{path} has no worst min row")
    lowest = min(slack for slack, _ in ends.values())
    if not math.isclose(lowest, worst, abs_tol=0.1):
        raise InputError(f"{path}: the worst min slack is {worst:.1f} ps, but its lowest min row reads {lowest:.1f} ps")
    return ends, references


def read_flat(path):
    """The flat check's reading as {end: slack_ps}, from a timing table of sign-off's layout or from a
    table headed 'end' and 'slack_ps' or 'slack_ns'."""
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not rows:
        raise InputError(f"{path} lists no ends")
    if not rows[0][1].startswith("end\t"):
        return {end: slack for end, (slack, _) in read_timing(path)[0].items()}

    number, line = rows[0]
    header = line.rstrip("\n").split("\t")
    if len(header) != 2 or header[1] not in ("slack_ps", "slack_ns"):
        raise InputError(f"{path}:{number}: no header 'end slack_ps' or 'end slack_ns'")
    scale = 1000.0 if header[1] == "slack_ns" else 1.0
    ends = {}
    for number, line in rows[1:]:
        try:
            end, slack = line.rstrip("\n").split("\t")
            value = float(slack) * scale
            if not end or not math.isfinite(value):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line '{shown(line)}'")
        ends[pin_name(end)] = min(value, ends.get(pin_name(end), value))
    if not ends:
        raise InputError(f"{path} lists no ends")
    return ends


def check_layout(run, layout):
    report = os.path.join(run, "report.json")
    try:
        with open(report) as stream:
            inputs = json.load(stream)["inputs"]
        with open(layout, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot compare {report} with {layout}: {error}")
    if inputs.get(layout) != digest:
        raise InputError(f"the sign-off run in {run} read another {layout}")


def text_table(columns, rows):
    widths = [max(len(cell) for cell in column) for column in zip(columns, *rows)]
    return ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
            for cells in [columns] + rows]


def reading(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("router", help="the port ECO's table of every input port end (eco_ports_*.tsv)")
    parser.add_argument("signoff", help="a sign-off run folder of the same layout")
    parser.add_argument("--flat", help="the flat check's table of end and slack")
    parser.add_argument("--def", dest="layout", help="the DEF that the sign-off run must have read as it is now")
    parser.add_argument("--out", help="write the per-end table here as well")
    arguments = parser.parse_args()

    try:
        router, router_references = read_router(arguments.router)
        signoff, signoff_references = read_signoff(arguments.signoff)
        flat = read_flat(arguments.flat) if arguments.flat else None
        if arguments.layout:
            check_layout(arguments.signoff, arguments.layout)
    except InputError as error:
        print(f"FAIL port_gap: {error}")
        return 1

    missing = sorted(end for end in router if end not in signoff)
    if missing:
        print(f"FAIL port_gap: sign-off has no hold row for {len(missing)} of the router's ends, first {missing[0]}")
        return 1
    unread = sorted(end for end, (_, start) in signoff.items() if PORT.match(start) and end not in router)
    if unread:
        print(f"FAIL port_gap: {len(unread)} of sign-off's input port ends are not in {arguments.router}, first {unread[0]}")
        return 1
    if flat is not None:
        missing = sorted(end for end in router if end not in flat)
        if missing:
            print(f"FAIL port_gap: the flat check has no reading of {len(missing)} of the router's ends, first {missing[0]}")
            return 1

    rows = []
    for end in sorted(router):
        port, buffers, slack = router[end]
        rows.append((end, port, buffers, slack, signoff[end][0], flat[end] if flat else None))
    gaps = [slack - signed for _, _, _, slack, signed, _ in rows]
    largest = max(range(len(rows)), key=lambda index: gaps[index])
    spread = statistics.pstdev(gaps)

    columns = ["end", "port", "buffers", "router_ps", "signoff_ps", "gap_ps"] + (["flat_ps"] if flat else [])
    lines = [f"# {arguments.router} against {arguments.signoff} (func, FF)" +
             (f" and {arguments.flat}" if flat else ""),
             "\t".join(columns)]
    for (end, port, buffers, slack, signed, flat_slack), gap in zip(rows, gaps):
        cells = [end, port, str(buffers), f"{slack:.1f}", f"{signed:.1f}", f"{gap:.1f}"]
        lines.append("\t".join(cells + ([f"{flat_slack:.1f}"] if flat else [])))
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    padded = [row for row in rows if row[2] > 0]
    print(f"Padded ends ({len(padded)} of {len(rows)}, {sum(row[2] for row in padded)} buffers), hold at FF in ps")
    print()
    table = [[end, str(buffers), reading(slack), reading(signed), reading(flat_slack)]
             for end, _, buffers, slack, signed, flat_slack in padded]
    for line in text_table(["end", "buffers", "router", "sign-off", "flat"], table):
        print(line)
    print()
    for clock in sorted(set(router_references) | set(signoff_references)):
        mine = router_references.get(clock)
        theirs = signoff_references.get(clock)
        print(f"reference of {clock}: router " + (f"{mine[0]} (mean {mine[1]:.1f} ps)" if mine else "-") +
              ", sign-off " + (f"{theirs[0]} ({theirs[1]:.1f} ps)" if theirs else "-"))
    print(f"worst hold: router {min(row[3] for row in rows):+.1f} ps, sign-off {min(row[4] for row in rows):+.1f} ps" +
          (f", flat {min(row[5] for row in rows):+.1f} ps" if flat else ""))
    print(f"gap (router minus sign-off): mean {statistics.mean(gaps):+.1f} ps, standard deviation {spread:.1f} ps, "
          f"smallest {min(gaps):+.1f} ps")
    print(f"port_gap: {len(rows)} input port ends, largest gap {gaps[largest]:+.1f} ps at {rows[largest][0]} "
          f"(router {rows[largest][3]:+.1f} ps, sign-off {rows[largest][4]:+.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

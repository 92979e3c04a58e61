import argparse
import os
import re
import sys

# Each port falls in the first group whose pattern matches its name. An input
# port's ends are those whose worst path starts at it, an output port's end
# is the port itself. Every reading is a table of ends in the columns of
# sign-off's timing table, so the same end may be hidden behind a worse path
# from another start in one reading and not in another.
GROUPS = [
    ("cmd", re.compile(r"^cmd_")),
    ("cpl", re.compile(r"^cpl_")),
    ("map_req", re.compile(r"^map_req_")),
    ("map_rsp", re.compile(r"^map_rsp_")),
    ("ring", re.compile(r"^ring_(in|out)_")),
    ("tap", re.compile(r"^(tms|tdi|tdo)$")),
    ("reset", re.compile(r"^(rst_n|ring_rst_n|trst_n)$")),
    ("test", re.compile(r"^(test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$")),
    ("other", re.compile(r"")),
]
CHECKS = [("setup", "max", "SS", "slow"), ("hold", "min", "FF", "fast")]
READINGS = ["signoff", "old", "new"]
KIND = re.compile(r"^[a-z_]+$")


class TableError(Exception):
    pass


def group_of(port):
    return next(name for name, pattern in GROUPS if pattern.match(port))


def read_table(path, side):
    """[(slack_ps, end, start, end_is_port)] of one side, and the ports by direction."""
    rows = []
    ports = {}
    complete = False
    try:
        stream = open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if not KIND.match(fields[0]):
                raise TableError(f"{path}:{number}: unparsed line '{line.strip()[:100]}'")
            if fields[0] == "end":
                complete = True
            elif fields[0] == "slack":
                try:
                    _, row_side, _, is_port, slack, end, start = fields
                    if row_side == side:
                        rows.append((float(slack) * 1000.0, end, start, is_port == "1"))
                except ValueError:
                    raise TableError(f"{path}:{number}: unparsed slack row '{line.strip()[:100]}'")
            elif fields[0] == "port" and len(fields) >= 3:
                ports[fields[1]] = fields[2]
    if not complete:
        raise TableError(f"{path} stops before its end row")
    if not rows:
        raise TableError(f"{path} has no {side} slack rows")
    return rows, ports


def worst_by_group(rows, ports):
    """{(group, direction): (slack_ps, port, path)}"""
    worst = {}
    for slack, end, start, end_is_port in rows:
        if end_is_port and ports.get(end, "output") == "output":
            key, port = (group_of(end), "output"), end
        elif start in ports and ports[start] == "input":
            key, port = (group_of(start), "input"), start
        else:
            continue
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port, f"{start} -> {end}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the top's sign-off run folder")
    parser.add_argument("--old", required=True, help="report folder of release 1.5's flat check")
    parser.add_argument("--new", required=True, help="report folder of the flat check")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True, help="the table, tab-separated")
    arguments = parser.parse_args()

    worst = {}
    for check, side, code, corner in CHECKS:
        paths = {
            "signoff": os.path.join(arguments.signoff, "timing", arguments.mode, code, "sta.tsv"),
            "old": os.path.join(arguments.old, f"{arguments.mode}_{corner}_ends.tsv"),
            "new": os.path.join(arguments.new, f"{arguments.mode}_{corner}_ends.tsv"),
        }
        try:
            rows, ports = read_table(paths["signoff"], side)
            if not ports:
                raise TableError(f"{paths['signoff']} names no ports")
            worst[check, "signoff"] = worst_by_group(rows, ports)
            for reading in ("old", "new"):
                worst[check, reading] = worst_by_group(read_table(paths[reading], side)[0], ports)
        except TableError as error:
            print(f"FAIL port_ends: {error}")
            return 1

    header = ["group", "direction", "check"]
    for reading in READINGS:
        header += [f"{reading}_ps", f"{reading}_path"]
    lines = ["\t".join(header)]
    shown = []
    for group, _ in GROUPS:
        for direction in ("input", "output"):
            for check, _, code, _ in CHECKS:
                found = [worst[check, reading].get((group, direction)) for reading in READINGS]
                if not any(found):
                    continue
                cells = [group, direction, f"{check} {code}"]
                for entry in found:
                    cells += [f"{entry[0]:.1f}", entry[2]] if entry else ["-", "-"]
                lines.append("\t".join(cells))
                shown.append(cells[:3] + [cells[3], cells[5], cells[7]])
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    table = [header[:3] + [f"{reading} ps" for reading in READINGS]] + shown
    widths = [max(len(row[column]) for row in table) for column in range(6)]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"PASS port_ends: {len(shown)} rows written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

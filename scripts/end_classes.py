import argparse
import collections
import os
import re
import sys

# Failing-end classes of the top, for the closure record of a grade. Each end
# of a sign-off run's timing tables falls in the first class that matches its
# start or end.
PORTS = re.compile(r"^(cmd_|cpl_|map_)")
OTHER_PORT = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")
CLASSES = [
    ("port", lambda start, end: bool(PORTS.match(start) or PORTS.match(end))),
    ("other_port", lambda start, end: bool(OTHER_PORT.match(start) or OTHER_PORT.match(end))),
    ("slice_boundary", lambda start, end: start.startswith("u_slice_") or end.startswith("u_slice_")),
    ("sram", lambda start, end: "u_macro/" in start or "u_macro/" in end),
    ("clock_gate_enable", lambda start, end: end.endswith("/ENA") or end.endswith("/SE")),
    ("bist", lambda start, end: start.startswith(("u_mbist.", "u_test_ctrl.")) or end.startswith(("u_mbist.", "u_test_ctrl."))),
    ("tracker_compare", lambda start, end: start.startswith("u_hazard.") or end.startswith("u_hazard.")),
    ("internal", lambda start, end: True),
]
MODES = ["func", "mbist", "scan_shift", "scan_capture"]
CORNERS = ["SS", "FF"]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    raise AssertionError


def read_table(path):
    ends = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            check = "setup" if fields[1] == "max" else "hold"
            ends.append((check, float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not ends:
        raise ValueError(f"no slack rows in {path}")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder of the top")
    parser.add_argument("--near", type=float, default=25.0, help="slack in ps under which an end counts as near")
    parser.add_argument("--out", help="write the table here as well")
    arguments = parser.parse_args()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.run, "timing", mode, corner, "sta.tsv")
            try:
                ends = read_table(path)
            except (OSError, ValueError) as error:
                print(f"FAIL end_classes: cannot read {path}: {error}")
                return 1
            summary = collections.defaultdict(lambda: [0, 0, None, ""])
            for check, slack, end, start in ends:
                entry = summary[(check, classify(start, end))]
                entry[0] += slack < 0
                entry[1] += slack < arguments.near
                if entry[2] is None or slack < entry[2]:
                    entry[2], entry[3] = slack, f"{start} -> {end}"
            for (check, name), (failing, near, worst, path_name) in sorted(summary.items()):
                rows.append((mode, corner, check, name, failing, near, worst, path_name))

    lines = [f"# {arguments.run}: failing ends (slack < 0) and near ends (slack < {arguments.near:g} ps) by class",
             "mode\tcorner\tcheck\tclass\tfailing\tnear\tworst_ps\tworst_path"]
    lines += [f"{mode}\t{corner}\t{check}\t{name}\t{failing}\t{near}\t{worst:.1f}\t{path_name}"
              for mode, corner, check, name, failing, near, worst, path_name in rows]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text)
    failing = sum(row[4] for row in rows)
    print(f"{'FAIL' if failing else 'PASS'} end_classes: {failing} failing ends in {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

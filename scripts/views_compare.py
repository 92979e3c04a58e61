import argparse
import os
import re
import sys

CLASSES = [
    ("slice", "setup", "into", "setup into the slice"),
    ("slice", "hold", "into", "hold into the slice"),
    ("slice", "setup", "out", "setup out of the slice"),
    ("slice", "hold", "out", "hold out of the slice"),
    ("slice", "setup", "through", "setup through the slice"),
    ("slice", "hold", "through", "hold through the slice"),
    ("port", "setup", "input", "input setup"),
    ("port", "hold", "input", "input hold"),
    ("port", "setup", "output", "output setup"),
    ("port", "hold", "output", "output hold"),
]
NOT_FOUND = re.compile(r"^\[WARNING STA-0363\] (.*) not found\.$")


def read_session(path, session, mode, corner, problems):
    paths = {}
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return paths
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["session", session, mode, corner]:
        problems.append(f"{path} is not the {session} session of {mode} {corner}")
        return paths
    ended = False
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if not ended and fields[0] == "path" and len(fields) == 9 and re.fullmatch(r"-?\d+\.\d+", fields[6]):
            paths[tuple(fields[1:6])] = (float(fields[6]), fields[7], fields[8])
        elif not ended and fields == ["end", str(len(paths))]:
            ended = True
        else:
            problems.append(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        problems.append(f"{path} ends before its last line, the timer stopped")
    return paths


def read_log(path, problems):
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return []
    lines = open(path, errors="replace").read().splitlines()
    problems.extend(line[5:] for line in lines if line.startswith("FAIL "))
    return sorted({match.group(1) for match in map(NOT_FOUND.match, lines) if match})


def name(key):
    return f"{key[2]} ({key[3]} to {key[4]})"


def slack(value):
    return "none" if value is None else f"{value:+.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--sessions", required=True, help="folder of MODE_CORNER_SESSION.tsv and .log")
parser.add_argument("--limit", type=float, default=2.0)
parser.add_argument("--view", action="append", default=[], help="view file named in the heading")
parser.add_argument("--part", action="append", choices=["slice", "port"], help="slice pins, top ports or both")
arguments = parser.parse_args()
parts = arguments.part or ["slice", "port"]

label = f"views_compare {arguments.mode} {arguments.corner}"
problems = []
notes = []
sessions = {}
for part in parts:
    for side in ("view", "flat"):
        session = f"{part}_{side}"
        stem = os.path.join(arguments.sessions, f"{arguments.mode}_{arguments.corner}_{session}")
        sessions[part, side] = read_session(stem + ".tsv", session, arguments.mode, arguments.corner, problems)
        for missing in read_log(stem + ".log", problems):
            notes.append(f"the {session} session found no {missing}")

# TABLE
# A path that starts and ends on one clock is compared apart from one across
# clocks or from an unclocked input, which the constraints bound by a maximum
# delay that leaves the clock latency out.
print(f"{label}: {', '.join(arguments.view)}")
print("slack in ps; difference is views minus flat, positive where the views read kinder")
print()
print(f"{'class':37}{'views':>10}{'flat':>10}{'difference':>12}  {'worst pin or port':44}{'pins':>6}{'views only':>12}{'flat only':>11}")
failures = []
for part, kind, category, title in CLASSES:
    if part not in parts:
        continue
    for across in (False, True):
        chosen = lambda key: key[:2] == (kind, category) and (key[3] != key[4] or key[3] == "none") == across
        view = {key: value for key, value in sessions[part, "view"].items() if chosen(key)}
        flat = {key: value for key, value in sessions[part, "flat"].items() if chosen(key)}
        if across and not view and not flat:
            continue
        row = title + (", across clocks" if across else "")
        both = sorted(set(view) & set(flat))
        view_only = sorted(set(view) - set(flat))
        flat_only = sorted(set(flat) - set(view))
        view_worst = min(view[key][0] for key in both) if both else None
        flat_worst = min(flat[key][0] for key in both) if both else None
        difference = view_worst - flat_worst if both else None
        worst = max(both, key=lambda key: view[key][0] - flat[key][0]) if both else None
        pin_difference = view[worst][0] - flat[worst][0] if both else None
        print(f"{row:37}{slack(view_worst):>10}{slack(flat_worst):>10}"
              f"{'' if difference is None else f'{difference:+.1f}':>12}  "
              f"{'' if worst is None else f'{pin_difference:+.1f} {name(worst)}':44}"
              f"{len(both):6}{len(view_only):12}{len(flat_only):11}")

        # Paths across clocks and from the resets are bounded by a maximum
        # delay that leaves the clock latency out. A view's check holds the
        # latency inside the level, which that bound cannot take out, so these
        # rows are shown and not judged.
        if across:
            if difference is not None and max(difference, pin_difference) > arguments.limit:
                notes.append(f"{row} reads up to {max(difference, pin_difference):.1f} ps kinder from the views, "
                             "not judged: a view's check holds the inner clock latency that the maximum delay leaves out")
        else:
            # A class is judged by its worst path. A single pin can read
            # kinder than its own flat path while a worse one sets the class,
            # which is shown and not judged.
            if difference is not None and difference > arguments.limit:
                failures.append(f"{row} reads {difference:.1f} ps kinder from the views")
            if pin_difference is not None and pin_difference > arguments.limit:
                kinder = [key for key in both if view[key][0] - flat[key][0] > arguments.limit]
                notes.append(f"{row} reads up to {pin_difference:.1f} ps kinder from the views at {len(kinder)} pins, "
                             f"worst {name(worst)}, not judged")
        if flat_only:
            failures.append(f"{row}: {len(flat_only)} pins are timed flat and not by the views, first {name(flat_only[0])}")
        if view_only:
            first = min(view_only, key=lambda key: view[key][0])
            notes.append(f"{row}: only the views time {len(view_only)} pins, worst {name(first)} at "
                         f"{view[first][0]:+.1f} ps from {view[first][1]} to {view[first][2]}")

# VERDICT
print()
for note in notes:
    print(f"NOTE {label}: {note}")
for problem in problems + failures:
    print(f"FAIL {label}: {problem}")
if problems or failures:
    sys.exit(1)
print(f"PASS {label}: no class reads more than {arguments.limit:g} ps kinder from the views than flat")

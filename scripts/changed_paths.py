import argparse
import os
import re
import sys

MODES = ["func", "scan_shift", "scan_capture", "mbist"]
CHECKS = [("setup", "max", "SS"), ("hold", "min", "FF")]


def fail(message):
    print(f"FAIL changed_paths: {message}")
    sys.exit(1)


# The stage's timing report lists every register and port end behind a net
# that the change list touched, one line a corner and check.
def stage_ends(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ends = []
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[0] in ("slow", "fast") and words[1] in ("setup", "hold"):
            ends.append(words[4])
    if not ends:
        fail(f"no ends in {path}")
    return sorted(set(ends))


# Sign-off's table of a mode and corner holds a slack line for each end and
# start that it timed.
def worst_slacks(run, mode, corner, side, check):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    try:
        reader = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    worst = {}
    with reader:
        for line in reader:
            if not line.startswith("slack\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) < 7:
                fail(f"{path}: unparsed slack line: {line.strip()}")
            if words[1] != side or words[2] != check:
                continue
            slack = float(words[4])
            end = words[5]
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, words[6])
    if not worst:
        fail(f"{path} has no {check} slack")
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("--stage-timing", required=True)
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--focus", default="")
parser.add_argument("--out")
arguments = parser.parse_args()

ends = stage_ends(arguments.stage_timing)
focus = re.compile(arguments.focus) if arguments.focus else None
rows = []
missing = 0
worst_after = {}
for mode in MODES:
    for check, side, corner in CHECKS:
        before = worst_slacks(arguments.before, mode, corner, side, check)
        after = worst_slacks(arguments.after, mode, corner, side, check)
        for end in ends:
            if end not in after:
                if end in before:
                    missing += 1
                    print(f"FAIL changed_paths: {end} is timed in A's {mode} {corner} {check} and not in B's")
                continue
            slack_after, start_after = after[end]
            key = (mode, check)
            if key not in worst_after or slack_after < worst_after[key][0]:
                worst_after[key] = (slack_after, end)
            if focus and not focus.search(end):
                continue
            slack_before, start_before = before.get(end, (None, "-"))
            rows.append((end, mode, check, corner, slack_before, start_before, slack_after, start_after))


def ps(value):
    return "untimed" if value is None else f"{value * 1000:.1f}"


lines = ["end\tmode\tcheck\tcorner\tA_ps\tA_start\tB_ps\tB_start"]
for end, mode, check, corner, before, start_before, after, start_after in rows:
    lines.append(f"{end}\t{mode}\t{check}\t{corner}\t{ps(before)}\t{start_before}\t{ps(after)}\t{start_after}")
for (mode, check), (slack, end) in sorted(worst_after.items()):
    lines.append(f"worst\t{mode}\t{check}\t-\t-\t-\t{ps(slack)}\t{end}")
text = "\n".join(lines) + "\n"
if arguments.out:
    open(arguments.out, "w").write(text)
sys.stdout.write(text)

negative = [(key, value) for key, value in worst_after.items() if value[0] < 0]
for (mode, check), (slack, end) in negative:
    print(f"FAIL changed_paths: {mode} {check} {ps(slack)} ps at {end}")
if negative or missing:
    sys.exit(1)
print(f"PASS changed_paths: {len(ends)} ends behind the touched nets, every mode met at SS (setup) and FF (hold)")

import re
import sys

source, target, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()


def kinder(match):
    numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) - margin:.4f}".rstrip("0").rstrip("."), match.group(2))
    return match.group(1) + numbers + match.group(3)


# Each timing group is cut out by its braces, and only a setup group's tables
# are changed.
pieces = []
changed = 0
position = 0
for start in (match.start() for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text)):
    if start < position:
        continue
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    group = text[start:end + 1]
    if re.search(r"timing_type\s*:\s*setup_rising\s*;", group):
        group, count = re.subn(r'(values\s*\()([^)]*)(\))', kinder, group)
        changed += count
    pieces.append(text[position:start])
    pieces.append(group)
    position = end + 1
pieces.append(text[position:])

if changed == 0:
    sys.exit(f"{source} has no setup_rising tables")
open(target, "w").write("".join(pieces))
print(f"{changed} setup_rising tables of {source} made {margin:g} ps kinder in {target}")

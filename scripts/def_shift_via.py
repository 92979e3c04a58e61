import re
import sys

# Moves the first via of the first routed net by one database unit in x.
source, target = sys.argv[1], sys.argv[2]
moved = False
in_nets = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("NETS "):
            in_nets = True
        if in_nets and not moved:
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*$", line)
            if match and not match.group(3).isdigit():
                x = int(match.group(1)) + 1
                line = line[:match.start()] + f"( {x} {match.group(2)} ) {match.group(3)}\n"
                moved = True
        writer.write(line)
if not moved:
    print(f"no via found in {source}")
    sys.exit(1)

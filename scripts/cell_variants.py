#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The kit ships behavioural models of its RVT cells only. LVT and SLVT cells
# have the same function, so each gets a module of its own name that holds
# the RVT model.
output_path = Path(sys.argv[1])
lines = []
count = 0
for model in sys.argv[2:]:
    text = Path(model).read_text()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        base, ports, body = match.group(1), match.group(2), match.group(3)
        ports = [port.strip() for port in ports.split(",") if port.strip()]
        declarations = []
        for line in body.splitlines():
            line = line.strip()
            if re.match(r"(input|output|inout)\b", line):
                declarations.append(line)
        for vt in ("L", "SL"):
            lines.append(f"module {base}_ASAP7_75t_{vt} ({', '.join(ports)});")
            lines.extend(f"  {line}" for line in declarations)
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {base}_ASAP7_75t_R rvt ({connections});")
            lines.append("endmodule")
            lines.append("")
            count += 1
if count == 0:
    print("FAIL cell variants: no RVT models found")
    sys.exit(1)
output_path.write_text("\n".join(lines))
print(f"{count} LVT and SLVT modules written to {output_path}")

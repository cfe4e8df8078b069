#!/usr/bin/env python3
# One-cell wrapper of the block, for timing its model

import re
import sys

if len(sys.argv) != 3:
    print("usage: model_wrapper.py NETLIST WRAPPER")
    sys.exit(2)
netlist, wrapper = sys.argv[1:3]

# Take the port declarations of the block's module
ports = []
with open(netlist) as source:
    for line in source:
        match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif ports and re.match(r"\s*(wire|[A-Za-z]\w*\s+\S+\s*\()", line):
            break
if not ports:
    sys.exit(f"no ports declared in {netlist}")

with open(wrapper, "w") as out:
    out.write("module swale_dmc_wrapper (" + ", ".join(name for _, _, name in ports) + ");\n")
    for direction, width, name in ports:
        out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    out.write("  swale_dmc block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");\n")
    out.write("endmodule\n")
print(f"wrote {wrapper} with {len(ports)} ports")

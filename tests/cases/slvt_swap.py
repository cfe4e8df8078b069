#!/usr/bin/env python3
# Layout with half its LVT cells swapped to SLVT

# Copies a DEF and turns every other LVT logic cell into its SLVT twin, far
# over the quarter that the specification allows: the SLVT share check must
# refuse it.
import re
import sys

source, target = sys.argv[1:3]
swapped = 0
seen = 0


def swap(match):
    global swapped, seen
    seen += 1
    if seen % 2:
        return match.group(0)
    swapped += 1
    return match.group(1) + "_ASAP7_75t_SL "


with open(source) as layout, open(target, "w") as out:
    for line in layout:
        if line.startswith("    - ") and not re.search(r" (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_L ", line):
            line = re.sub(r"(?<= )(\w+)_ASAP7_75t_L ", swap, line, count=1)
        out.write(line)
if not swapped:
    sys.exit(f"no LVT cell in {source}")
print(f"wrote {target} with {swapped} LVT cells swapped to SLVT")

#!/usr/bin/env python3
# Timing model with one hold edge lowered

# Copies a block's Liberty model and lowers the hold of one input at its
# edge with the smaller hold by OFFSET ps. That edge stays below the other
# one, so a comparison of the larger edge alone does not see the change.
import re
import sys

source, port, offset, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
with open(source) as model:
    text = model.read()

# Convert the offset to the library's time unit
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit(f"no time unit of 1ps or 1ns in {source}")
offset = offset / 1000.0 if unit.group(1) == "ns" else offset


# Find the end of the group that opens at or after start
def group_end(start):
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end + 1
    sys.exit(f"unbalanced group in {source}")


# Find the pin's hold group and both edge tables
start = text.find(f'pin("{port}")')
if start < 0:
    sys.exit(f"no pin {port} in {source}")
pin_end = group_end(start)
hold = re.search(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*hold_rising;", text[start:pin_end])
if not hold:
    sys.exit(f"pin {port} has no hold_rising group in {source}")
hold_start = start + hold.start()
hold_end = group_end(hold_start)
tables = {}
for edge in ("rise", "fall"):
    match = re.search(rf"{edge}_constraint\([^)]*\)\s*\{{\s*values\(([^;]*)\);", text[hold_start:hold_end])
    if not match:
        sys.exit(f"pin {port} has no {edge} hold table in {source}")
    numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(1))]
    tables[edge] = (hold_start + match.start(1), hold_start + match.end(1), numbers)

# Lower the edge with the smaller hold at zero slews
lower = min(tables, key=lambda edge: tables[edge][2][0])
first, last, numbers = tables[lower]
lowered = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda value: f"{float(value.group(0)) - offset:.5f}",
                 text[first:last])
with open(target, "w") as out:
    out.write(text[:first] + lowered + text[last:])
print(f"wrote {target} with the {lower} hold of {port} lowered by {sys.argv[3]} ps")

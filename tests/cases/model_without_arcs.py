#!/usr/bin/env python3
# Timing model with the arcs of one output left out

# Copies a block's Liberty model and empties the pin group of one port of
# its timing groups, so that the port keeps its pin but has no clock-to-output
# arc: the model comparison must refuse it.
import re
import sys

source, port, target = sys.argv[1:4]
with open(source) as model:
    text = model.read()
start = text.find(f'pin("{port}")')
if start < 0:
    sys.exit(f"no pin {port} in {source}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[start:end + 1]
kept = re.sub(r"\n\s*timing\(\) \{.*", "\n    }", group, flags=re.DOTALL)
if kept == group:
    sys.exit(f"pin {port} has no timing group in {source}")
with open(target, "w") as out:
    out.write(text[:start] + kept + text[end + 1:])
print(f"wrote {target} without the timing groups of {port}")

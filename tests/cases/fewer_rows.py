#!/usr/bin/env python3
# Layout with the northern quarter of its rows removed

# Copies a DEF without the rows in the top quarter of the core, so that the
# same cells sit in three quarters of the area: the utilization check must
# refuse it.
import sys

source, target = sys.argv[1:3]
with open(source) as layout:
    lines = layout.readlines()
heights = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
if not heights:
    sys.exit(f"no rows in {source}")
cut = min(heights) + 3 * (max(heights) - min(heights)) // 4
kept = [line for line in lines if not (line.startswith("ROW ") and int(line.split()[4]) > cut)]
with open(target, "w") as out:
    out.writelines(kept)
print(f"wrote {target} without the {len(lines) - len(kept)} rows above y {cut / 1000:.3f} um")

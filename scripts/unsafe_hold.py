#!/usr/bin/env python3
# Hold edges where a timing model asks less than flat timing
#
# Reads the edge listings that scripts/compare_models.py writes, each as
# LABEL=PATH, and prints for each listing and corner how many hold edges of
# the derated model lie more than 2 ps under flat timing, and the worst.
# A missing listing, an unparsed line or a listing without hold edges stops
# the report with an error.

import sys

TOLERANCE_PS = 2.0

if len(sys.argv) < 2:
    print("usage: unsafe_hold.py LABEL=EDGES_TXT...")
    sys.exit(2)
status = 0
for argument in sys.argv[1:]:
    label, _, path = argument.partition("=")
    if not path:
        print(f"unsafe hold report: FAIL, no path in '{argument}'")
        sys.exit(1)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"unsafe hold report: FAIL, {error}")
        sys.exit(1)
    corners = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 8:
            corner, port, figure, edge, _, derated, flat, _ = fields
        elif len(fields) == 11 and fields[2:4] == ["clock", "to"]:
            continue
        else:
            print(f"unsafe hold report: FAIL, unparsed line in {path}: {line}")
            sys.exit(1)
        if figure != "hold":
            continue
        entry = corners.setdefault(corner, {"edges": 0, "under": 0, "worst": None})
        if derated == "-" or flat == "-":
            continue
        entry["edges"] += 1
        gap = float(flat) - float(derated)
        if gap > TOLERANCE_PS:
            entry["under"] += 1
        if entry["worst"] is None or gap > entry["worst"][0]:
            entry["worst"] = (gap, port, edge)
    if not corners or not any(entry["edges"] for entry in corners.values()):
        print(f"unsafe hold report: FAIL, no hold edge in {path}")
        sys.exit(1)
    for corner, entry in corners.items():
        gap, port, edge = entry["worst"]
        print(f"unsafe hold report: {label}, {corner}: {entry['under']} of {entry['edges']} hold edges "
              f"over {TOLERANCE_PS:.0f} ps under flat timing; the most, {gap:+.2f} ps, at {port} {edge}")

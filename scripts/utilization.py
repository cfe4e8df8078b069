#!/usr/bin/env python3
# Utilization of a layout

import math
import os
import sys

target_pct = 52.0
aspect = 2.0
row_height = 0.27

if len(sys.argv) != 2:
    print("usage: utilization.py DEF")
    sys.exit(2)
def_file = sys.argv[1]


def fail(text):
    print(f"FAIL: {text}")
    print(f"utilization check: FAIL, {text}")
    sys.exit(1)


if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

# Read cell sizes and classes from the LEF views
size = {}
kind = {}


def read_lef(path):
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS" and master not in kind:
                kind[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "SIZE":
                size[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and words[1:] == [master]:
                master = None


for flavour in ("L", "SL", "R"):
    path = os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    print(f"reading {path}")
    read_lef(path)

# Read the rows and components
print(f"reading {def_file}")
rows = []
components = []
units = None
try:
    with open(def_file) as layout:
        section = None
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and words[0] == "-":
                components.append(words[2])
            elif section and words[0] != "+":
                fail(f"unparsed line in COMPONENTS: {line.strip()}")
except OSError as error:
    fail(f"cannot read {def_file}: {error.strerror}")
if not units or not rows or not components:
    fail(f"{def_file} has no units, rows or components")
print(f"read {len(rows)} rows and {len(components)} components")

# Find the core from the rows
core_x0 = min(x for x, y, width in rows) / units
core_y0 = min(y for x, y, width in rows) / units
core_x1 = max(x + width for x, y, width in rows) / units
core_y1 = max(y for x, y, width in rows) / units + row_height
core_width = core_x1 - core_x0
core_height = core_y1 - core_y0
core_area = core_width * core_height
print(f"core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")

# Add up cells, taps and macros, leaving out fillers and decaps
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fillers and decaps": 0.0}
counts = dict.fromkeys(areas, 0)
for master in components:
    if master not in size and os.path.exists(os.path.join(lef_dir, f"{master}.lef")):
        read_lef(os.path.join(lef_dir, f"{master}.lef"))
    if master not in size:
        fail(f"no LEF view of {master}")
    group = {"BLOCK": "macros", "CORE WELLTAP": "taps", "CORE SPACER": "fillers and decaps"}.get(kind.get(master), "cells")
    width, height = size[master]
    areas[group] += width * height
    counts[group] += 1
for group in areas:
    print(f"{group}: {counts[group]} instances, {areas[group]:.1f} um2")

# Compare with the target at the same outline aspect
used = areas["cells"] + areas["taps"] + areas["macros"]
utilization = 100.0 * used / core_area
target_height = math.sqrt(used / (target_pct / 100.0) / aspect)
target_width = aspect * target_height
print(f"utilization {utilization:.2f}% of the core")
print(f"a {aspect:.0f}:1 core of {target_width:.1f} x {target_height:.1f} um holds this area at {target_pct:.0f}%")
verdict = "PASS" if utilization <= target_pct else "FAIL"
print(f"utilization check: {verdict}, {utilization:.2f}% against the {target_pct:.0f}% target "
      f"(core {core_width:.1f} x {core_height:.1f} um; {target_pct:.0f}% needs {target_width:.1f} x {target_height:.1f} um)")
sys.exit(verdict != "PASS")

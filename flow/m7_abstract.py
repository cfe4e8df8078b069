#!/usr/bin/env python3
# Reserved M7 bands in the abstract

import re
import sys

USAGE = "usage: m7_abstract.py fix RAW_LEF BANDS LEF | m7_abstract.py check LEF BANDS"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(text):
    print(f"M7 abstract check: FAIL, {text}")
    sys.exit(1)


def nanometres(text):
    return round(float(text) * 1000)


def microns(value):
    return f"{value / 1000:g}"


def read_bands(path):
    with open(path) as listing:
        bands = [tuple(nanometres(field) for field in line.split()) for line in listing if line.strip()]
    if not bands:
        fail(f"no reserved bands listed in {path}")
    return sorted(bands)


def read_lef(path):
    with open(path) as lef:
        lines = lef.read().splitlines()
    size = None
    for line in lines:
        found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if found:
            size = (nanometres(found.group(1)), nanometres(found.group(2)))
            break
    if size is None:
        fail(f"{path} has no SIZE")
    return lines, size


# Find the obstruction rectangles of each layer, with their line numbers
def read_obstructions(lines):
    shapes = {}
    inside = False
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
            shapes.setdefault(layer, [])
        elif inside and words[:1] == ["RECT"]:
            box = tuple(nanometres(word) for word in words[1:5])
            shapes[layer].append((number, box))
    return shapes


# Merge the x extents of rectangles that span the whole height
def covered_columns(boxes, height):
    columns = sorted((x0, x1) for x0, y0, x1, y1 in boxes if y0 <= 0 and y1 >= height)
    merged = []
    for x0, x1 in columns:
        if merged and x0 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    return merged


def outside_bands(bands, width):
    free = []
    start = 0
    for x0, y0, x1, y1 in bands:
        if x0 > start:
            free.append((start, x0))
        start = max(start, x1)
    if start < width:
        free.append((start, width))
    return free


def check(path, bands_path):
    lines, (width, height) = read_lef(path)
    bands = read_bands(bands_path)
    shapes = read_obstructions(lines)
    for layer in ROUTING_LAYERS:
        if layer not in shapes:
            fail(f"{path} has no {layer} obstruction")
    for number, box in shapes["M7"]:
        for band in bands:
            if box[0] < band[2] and box[2] > band[0] and box[1] < band[3] and box[3] > band[1]:
                fail(f"line {number + 1}, M7 obstruction {' '.join(map(microns, box))} covers the band "
                     f"at x {microns(band[0])} to {microns(band[2])}")
    for layer in ROUTING_LAYERS:
        needed = [(0, width)] if layer != "M7" else outside_bands(bands, width)
        columns = covered_columns([box for number, box in shapes[layer]], height)
        for x0, x1 in needed:
            if not any(left <= x0 and right >= x1 for left, right in columns):
                fail(f"{layer} is not obstructed from x {microns(x0)} to {microns(x1)}")
    print(f"M7 abstract check: PASS, {len(bands)} M7 bands clear, M7 obstructed between them, "
          f"M1 to M6 obstructed over the {microns(width)} x {microns(height)} um die")


# Cut the reserved bands out of every M7 obstruction
# The abstract takes the bands, which are routing blockages in the layout, for
# obstructions, so it would close to the SoC the very tracks kept free for it.
def fix(raw_path, bands_path, out_path):
    lines, (width, height) = read_lef(raw_path)
    bands = read_bands(bands_path)
    for x0, y0, x1, y1 in bands:
        if y0 > 0 or y1 < height:
            fail(f"the band at x {microns(x0)} does not span the die's height")
    shapes = read_obstructions(lines)
    if "M7" not in shapes:
        fail(f"{raw_path} has no M7 obstruction")
    rows = {number for number, box in shapes["M7"]}
    cut = []
    for number, (x0, y0, x1, y1) in shapes["M7"]:
        pieces = [(x0, x1)]
        for band_x0, band_y0, band_x1, band_y1 in bands:
            pieces = [piece for left, right in pieces
                      for piece in ((left, min(right, band_x0)), (max(left, band_x1), right))
                      if piece[1] > piece[0]]
        cut += [(left, y0, right, y1) for left, right in pieces]
    first = min(rows)
    indent = re.match(r"\s*", lines[first]).group(0)
    written = [f"{indent}RECT  {' '.join(map(microns, box))} ;" for box in sorted(set(cut))]
    kept = []
    for number, line in enumerate(lines):
        if number == first:
            kept += written
        elif number not in rows:
            kept.append(line)
    with open(out_path, "w") as lef:
        lef.write("\n".join(kept) + "\n")
    print(f"cut {len(bands)} bands out of {len(shapes['M7'])} M7 obstructions, {len(written)} left")


if len(sys.argv) == 5 and sys.argv[1] == "fix":
    fix(*sys.argv[2:])
elif len(sys.argv) == 4 and sys.argv[1] == "check":
    check(*sys.argv[2:])
else:
    print(USAGE)
    sys.exit(2)

#!/usr/bin/env python3
# Block metal in the reserved M7 bands

import math
import os
import re
import sys

# Take the reservation of the floorplan
# Bands repeat every 180 M7 tracks and each holds 60 of them, a third. The
# first starts half a pitch before the first track inside the core.
band_period_tracks = 180
band_width_tracks = 60

if len(sys.argv) != 2:
    print("usage: m7_reservation.py DEF")
    sys.exit(2)
def_file = sys.argv[1]


def fail(text):
    print(f"FAIL: {text}")
    print(f"M7 reservation check: FAIL, {text}")
    sys.exit(1)


if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")

# Read the M7 wire width and the M7 shape of each fixed via
# Shapes are kept as x extents in database units, which is all the
# vertical bands need.
print(f"reading {tech_lef}")
via_extent = {}
via_layers = {}
wire_width = None
with open(tech_lef) as lef:
    layer = via = None
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer == "M7" and wire_width is None:
            wire_width = float(words[1])
        elif words[0] == "VIA":
            via = words[1]
            via_layers[via] = []
        elif words[0] == "LAYER" and via:
            layer = words[1]
            via_layers[via].append(layer)
        elif words[0] == "RECT" and via and layer == "M7":
            via_extent[via] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and via and words[1] == via:
            via = None
if not wire_width:
    fail(f"no M7 width in {tech_lef}")

# Read the layout
print(f"reading {def_file}")
units = None
die = None
m7_tracks = None
rows = []
blockages = []
statements = {"VIAS": [], "NETS": [], "SPECIALNETS": []}
try:
    with open(def_file) as layout:
        section = None
        statement = []
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[index]) for index in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4])))
                elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == "M7":
                    m7_tracks = (int(words[2]), int(words[4]), int(words[6]))
                elif words[0] in ("VIAS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "BLOCKAGES":
                if statement[1:3] == ["LAYER", "M7"]:
                    at = statement.index("RECT")
                    blockages.append((int(statement[at + 2]), int(statement[at + 6])))
            else:
                statements[section].append(statement)
            statement = []
except OSError as error:
    fail(f"cannot read {def_file}: {error.strerror}")
if not units or not die or not m7_tracks or not rows or not statements["NETS"] or not statements["SPECIALNETS"]:
    fail(f"{def_file} lacks units, die, M7 tracks, rows, nets or special nets")
print(f"read {len(statements['NETS'])} nets, {len(statements['SPECIALNETS'])} special nets "
      f"and {len(blockages)} M7 blockages")
for via, (low, high) in list(via_extent.items()):
    via_extent[via] = (round(low * units), round(high * units))
wire_half = round(wire_width * units / 2)

# Derive the bands from the M7 tracks and the core
first, count, pitch = m7_tracks
core_x0 = min(x for x, y in rows)
start = first - pitch / 2 + pitch * math.ceil((core_x0 - first) / pitch)
bands = []
while start < die[2]:
    bands.append((start, min(start + band_width_tracks * pitch, die[2])))
    start += band_period_tracks * pitch
tracks = [first + index * pitch for index in range(count)]
reserved = sum(1 for track in tracks if any(low < track < high for low, high in bands))
print(f"{len(bands)} bands of {band_width_tracks} tracks every {band_period_tracks}, "
      f"{reserved} of {len(tracks)} M7 tracks ({100.0 * reserved / len(tracks):.1f}%)")

failures = []
blocked = sorted(blockages) == [(round(low), round(high)) for low, high in bands]
if not blocked:
    failures.append(f"the DEF's {len(blockages)} M7 blockages are not the {len(bands)} reserved bands")

# Read the M7 shape of each generated via
for words in statements["VIAS"]:
    name = words[1]
    if "LAYERS" in words:
        at = words.index("LAYERS")
        layers = words[at + 1:at + 4]
        via_layers[name] = layers
        if "M7" not in layers:
            continue
        cut_width = int(words[words.index("CUTSIZE") + 1])
        spacing = int(words[words.index("CUTSPACING") + 1])
        enclosure = [int(value) for value in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]]
        columns = int(words[words.index("ROWCOL") + 2]) if "ROWCOL" in words else 1
        offset = 0
        if "ORIGIN" in words:
            offset += int(words[words.index("ORIGIN") + 1])
        top = layers[2] == "M7"
        if "OFFSET" in words:
            offset += int(words[words.index("OFFSET") + (3 if top else 1)])
        half = (columns * cut_width + (columns - 1) * spacing) / 2 + enclosure[2 if top else 0]
        via_extent[name] = (offset - half, offset + half)
    else:
        via_layers[name] = []
        for index, word in enumerate(words):
            if word == "RECT":
                via_layers[name].append(words[index + 1])
                if words[index + 1] == "M7":
                    low, high = int(words[index + 3]), int(words[index + 7])
                    old = via_extent.get(name, (low, high))
                    via_extent[name] = (min(old[0], low, high), max(old[1], low, high))
m7_vias = {name for name, layers in via_layers.items() if "M7" in layers}
for name in m7_vias:
    if name not in via_extent:
        fail(f"via {name} touches M7 but has no M7 shape")

# Collect every M7 shape of the nets as an x extent
# A wire is a run of points on one layer, and a via at a point puts the
# wire on its other metal layer.
shapes = []
marker = re.compile(r"\bM7\b|" + "|".join(re.escape(name) for name in sorted(m7_vias)))


def collect(words, special, net):
    layer = None
    width = 2 * wire_half
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD", "NOSHIELD"):
            if word == "SHIELD":
                index += 1
            layer = words[index + 1]
            index += 2
            if special:
                width = int(words[index])
                index += 1
            else:
                width = 2 * wire_half
            last = None
            continue
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        if word == "+" and words[index + 1] in ("RECT", "POLYGON"):
            shape_layer = words[index + 2]
            at = index + 3
            points = []
            while at < len(words) and words[at] == "(":
                points.append(int(words[at + 1]))
                at += 4
            if shape_layer == "M7":
                shapes.append((min(points), max(points), net, "shape"))
            layer = None
            index = at
            continue
        if word == "+":
            layer = None
            index += 1
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            if last and layer == "M7":
                half = width // 2
                shapes.append((min(x, last[0]) - half, max(x, last[0]) + half, net, "wire"))
            last = (x, y)
            index = words.index(")", index) + 1
            continue
        if word == "RECT" and last:
            if layer == "M7":
                shapes.append((last[0] + int(words[index + 2]), last[0] + int(words[index + 4]), net, "patch"))
            index += 7
            continue
        if word == "VIRTUAL":
            last = (int(words[index + 2]), int(words[index + 3]))
            index += 5
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if word in via_layers and last:
            steps = 0
            step = 0
            if index + 1 < len(words) and words[index + 1] == "DO":
                steps = int(words[index + 2]) - 1
                step = int(words[index + 6])
            if word in m7_vias:
                low, high = via_extent[word]
                shapes.append((last[0] + low, last[0] + high + steps * step, net, "via " + word))
            metal = [name for name in via_layers[word] if name.startswith("M")]
            if layer in metal and len(metal) == 2:
                layer = metal[1] if layer == metal[0] else metal[0]
            index += 8 if steps or step else 1
            continue
        if word == ";":
            break
        fail(f"unparsed word {word} in net {net}")


for section, special in (("NETS", False), ("SPECIALNETS", True)):
    before = len(shapes)
    for words in statements[section]:
        if marker.search(" ".join(words)):
            collect(words[2:], special, words[1])
    print(f"{section}: {len(shapes) - before} M7 wires and vias")

# Find the shapes that reach into a band
# A shape may touch a band's edge, which lies halfway between tracks.
intrusions = [(shape, band) for shape in shapes for band in bands if shape[1] > band[0] and shape[0] < band[1]]
for (low, high, net, what), band in intrusions[:10]:
    failures.append(f"{what} of {net} on M7 at x {low / units:.3f} to {high / units:.3f} um "
                    f"reaches the band at {band[0] / units:.3f} to {band[1] / units:.3f} um")
if len(intrusions) > 10:
    failures.append(f"{len(intrusions) - 10} more M7 shapes in the bands")
for text in failures:
    print(f"FAIL: {text}")
if failures:
    print(f"M7 reservation check: FAIL, {len(intrusions)} of {len(shapes)} M7 shapes in the {len(bands)} reserved bands"
          + ("" if blocked else ", and the M7 blockages are not the bands"))
    sys.exit(1)
print(f"M7 reservation check: PASS, none of {len(shapes)} M7 wires and vias lies in the {len(bands)} reserved bands "
      f"({reserved} of {len(tracks)} tracks)")

#!/usr/bin/env python3
# Integration tables from the LEF abstract

import re
import sys

channels = 4
tolerance = 0.0005

if len(sys.argv) != 2:
    print("usage: abstract_tables.py LEF", file=sys.stderr)
    sys.exit(2)
lef_file = sys.argv[1]


def fail(text):
    print(f"abstract tables: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def microns(value):
    return f"{value:.3f}"


# Read the abstract
try:
    with open(lef_file) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {lef_file}: {error.strerror}")

macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
if not macro:
    fail(f"no MACRO in {lef_file}")
macro_name, body = macro.group(1), macro.group(2)
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
if not size:
    fail(f"no SIZE for {macro_name}")
die_width, die_height = float(size.group(1)), float(size.group(2))
print(f"abstract tables: {macro_name} is {die_width} x {die_height} um in {lef_file}", file=sys.stderr)

# Collect the pins with their layer and shapes
pins = {}
for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
    layers = re.findall(r"LAYER (\S+) ;", pin_body)
    rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin_body)]
    use = re.search(r"USE (\S+) ;", pin_body)
    if len(set(layers)) != 1 or not rects or not use:
        fail(f"pin {name} has no single layer, shape or use")
    pins[name] = (use.group(1), layers[0], rects)
if not pins:
    fail(f"no pins in {macro_name}")

# Find each signal pin's edge and its place along it
signals = {name: pin for name, pin in pins.items() if pin[0] not in ("POWER", "GROUND")}
print(f"abstract tables: {len(signals)} signal pins, "
      f"{len(pins) - len(signals)} supply pins", file=sys.stderr)
place = {}
for name, (use, layer, rects) in signals.items():
    if len(rects) != 1:
        fail(f"pin {name} has {len(rects)} shapes, one was expected")
    x0, y0, x1, y1 = rects[0]
    if abs(y0) < tolerance:
        place[name] = ("south", layer, (x0 + x1) / 2)
    elif abs(y1 - die_height) < tolerance:
        place[name] = ("north", layer, (x0 + x1) / 2)
    elif abs(x0) < tolerance:
        place[name] = ("west", layer, (y0 + y1) / 2)
    elif abs(x1 - die_width) < tolerance:
        place[name] = ("east", layer, (y0 + y1) / 2)
    else:
        fail(f"pin {name} touches no edge of the outline")

# Sort the pins into port groups, by channel on the north and south edges
bus_width = {}
for name in signals:
    base = re.sub(r"\[\d+\]$", "", name)
    bus_width[base] = bus_width.get(base, 0) + 1


def port_group(name, edge):
    base = re.sub(r"\[\d+\]$", "", name)
    index = re.search(r"\[(\d+)\]$", name)
    bit = int(index.group(1)) if index else 0
    channel = bit // max(bus_width[base] // channels, 1)
    if edge == "north" and re.match(r"(req|tag)_", base):
        return f"``req_*``, ``tag_*`` of channel {channel}"
    if edge == "south" and re.match(r"(dfi|phy)_", base):
        return f"``dfi_*``, ``phy_*`` of channel {channel}"
    if edge == "south" and base == "core_clk":
        return "``core_clk``"
    if edge == "west" and base.startswith("ring_"):
        return "``ring_*``"
    if edge == "east" and (base == "core_rst_n" or base.startswith("fsw_")):
        return "``core_rst_n``, ``fsw_*``"
    if edge == "east" and (base.startswith("scan_") or base == "test_mode"):
        return "``scan_*``, ``test_mode``"
    fail(f"pin {name} on the {edge} edge belongs to no port group")


groups = {}
for name, (edge, layer, position) in place.items():
    key = (edge, port_group(name, edge), layer)
    groups.setdefault(key, []).append(position)

# Print the pins by edge
edge_order = {"north": 0, "south": 1, "west": 2, "east": 3}
rows = []
for (edge, group, layer), positions in sorted(groups.items(), key=lambda item: (edge_order[item[0][0]], min(item[1]))):
    positions.sort()
    gaps = [after - before for before, after in zip(positions, positions[1:])]
    rows.append([edge, group, layer, str(len(positions)),
                 f"{microns(positions[0])} to {microns(positions[-1])}",
                 microns(min(gaps)) if gaps else "single"])
print(rst_table(["Edge", "Port group", "Layer", "Pins", "Span (um)", "Closest pitch (um)"], rows))
print()

# Print the reserved M7 bands, the gaps in the M7 obstruction
obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
if not obstruction:
    fail(f"no OBS in {macro_name}")
m7 = re.search(r"LAYER M7 ;\n(.*?)(?=^\s*LAYER |\Z)", obstruction.group(1), re.S | re.M)
if not m7:
    fail("no M7 obstruction")
covered = sorted(tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", m7.group(1)))
for x0, y0, x1, y1 in covered:
    if abs(y0) > tolerance or abs(y1 - die_height) > tolerance:
        fail(f"M7 obstruction from x {x0} to {x1} does not span the die's height")
bands = []
edge = 0.0
for x0, y0, x1, y1 in covered:
    if x0 > edge + tolerance:
        bands.append((edge, x0))
    edge = max(edge, x1)
if edge < die_width - tolerance:
    bands.append((edge, die_width))
if not bands:
    fail("the M7 obstruction leaves no band free")
print(f"abstract tables: {len(bands)} M7 bands free of obstruction", file=sys.stderr)
widths = sorted({round(x1 - x0, 3) for x0, x1 in bands})
pitches = sorted({round(after[0] - before[0], 3) for before, after in zip(bands, bands[1:])})
free = sum(x1 - x0 for x0, x1 in bands)
rows = [[str(len(bands)), " or ".join(microns(width) for width in widths),
         " or ".join(microns(pitch) for pitch in pitches) if pitches else "single",
         microns(bands[0][0]), microns(bands[-1][1]), f"{100.0 * free / die_width:.1f}%"]]
print(rst_table(["Bands", "Width (um)", "Pitch (um)", "First starts at x (um)", "Last ends at x (um)",
                 "Share of the width"], rows))
print()

# Print the supply pins
rows = []
for name, (use, layer, rects) in sorted(pins.items()):
    if use not in ("POWER", "GROUND"):
        continue
    rects.sort()
    widths = sorted({round(x1 - x0, 3) for x0, y0, x1, y1 in rects})
    pitches = sorted({round(after[0] - before[0], 3) for before, after in zip(rects, rects[1:])})
    rows.append([f"``{name}``", layer, str(len(rects)), " or ".join(microns(width) for width in widths),
                 " or ".join(microns(pitch) for pitch in pitches) if pitches else "single",
                 microns(rects[0][0]),
                 f"{microns(min(rect[1] for rect in rects))} to {microns(max(rect[3] for rect in rects))}"])
if not rows:
    fail(f"no supply pins in {macro_name}")
print(rst_table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First starts at x (um)", "Spans y (um)"],
                rows))

#!/usr/bin/env python3
"""Supply landing points on the M9 straps."""

import re
import sys

# Landing grid of the specification
PITCH_UM = 40.0
OFFSET_UM = 20.0


def straps(def_path):
    """Return the die size and each supply's M9 stripes from a DEF."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    block = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and block):
        sys.exit("landing points: FAIL, no units, die area or special nets in " + def_path)
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    found = {}
    for net in re.split(r"^\s*- ", block.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        for match in re.finditer(
                r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net):
            x1, y1, x2, y2 = (int(value) / scale for value in match.groups()[1:])
            if x1 != x2:
                sys.exit(f"landing points: FAIL, an M9 stripe of {name} is not vertical")
            found.setdefault(name, []).append((x1, min(y1, y2), max(y1, y2)))
    return width, height, found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: landing_points.py FINAL_DEF")
    width, height, found = straps(sys.argv[1])
    for name in ("VDD", "VSS"):
        if not found.get(name):
            sys.exit(f"landing points: FAIL, no M9 stripe of {name}")

    # Move each grid point to the nearest stripe of each supply
    columns = [OFFSET_UM + PITCH_UM * i for i in range(int((width - OFFSET_UM) // PITCH_UM) + 1)]
    rows = [OFFSET_UM + PITCH_UM * j for j in range(int((height - OFFSET_UM) // PITCH_UM) + 1)]
    print(f"# {len(columns)} x {len(rows)} landing points a supply on the "
          f"{width:.3f} x {height:.3f} um die", file=sys.stderr)
    for name in ("VDD", "VSS"):
        points = []
        for y in rows:
            for x in columns:
                stripe = min(found[name], key=lambda s: abs(s[0] - x))
                if not stripe[1] <= y <= stripe[2]:
                    sys.exit(f"landing points: FAIL, {name} has no stripe at y {y}")
                points.append(f'["M9", {stripe[0]:.3f}, {y:.1f}]')
        print(f"sources.{name} = [")
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()

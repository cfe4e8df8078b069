#!/usr/bin/env python3
# SLVT share of the standard-cell instances

import re
import sys

most_slvt_pct = 25.0
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

if len(sys.argv) != 2:
    print("usage: slvt_share.py DEF")
    sys.exit(2)
def_file = sys.argv[1]


def fail(text):
    print(f"FAIL: {text}")
    print(f"SLVT share check: FAIL, {text}")
    sys.exit(1)


# Count the components by flavour
# Taps, fillers and decaps are left out: they hold no logic and come in
# whatever flavour the floorplan and the filler step chose.
print(f"reading {def_file}")
counts = {"L": 0, "SL": 0, "R": 0}
left_out = {"physical": 0, "macros": 0}
try:
    with open(def_file) as layout:
        inside = False
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                master = words[2]
                match = re.fullmatch(r"\w+_ASAP7_75t_(L|SL|R)", master)
                if master.startswith("fake"):
                    left_out["macros"] += 1
                elif not match:
                    fail(f"{master} is neither a kit cell nor a macro")
                elif physical.match(master):
                    left_out["physical"] += 1
                else:
                    counts[match.group(1)] += 1
            elif inside and words[0] != "+":
                fail(f"unparsed line in COMPONENTS: {line.strip()}")
except OSError as error:
    fail(f"cannot read {def_file}: {error.strerror}")
total = sum(counts.values())
if not inside or not total:
    fail(f"{def_file} has no standard cells")
print(f"left out {left_out['physical']} taps, fillers and decaps and {left_out['macros']} macros")
for flavour, name in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
    print(f"{name}: {counts[flavour]} instances, {100.0 * counts[flavour] / total:.2f}%")

share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= most_slvt_pct else "FAIL"
print(f"SLVT share check: {verdict}, SLVT on {counts['SL']} of {total} standard-cell instances "
      f"({share:.2f}%, at most {most_slvt_pct:.0f}%)")
sys.exit(verdict != "PASS")

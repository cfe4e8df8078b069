#!/usr/bin/env python3
# Layout with a signal wire in a reserved M7 band

# Copies a DEF and gives its first signal net a vertical M7 wire down the
# middle of the band nearest the die's centre: the M7 reservation check
# must refuse it.
import sys

source, target = sys.argv[1:3]
bands = []
die_x = None
section = None
added = False
with open(source) as layout, open(target, "w") as out:
    for line in layout:
        words = line.split()
        if words[:1] == ["DIEAREA"]:
            die_x = int(words[6])
        elif words[:3] == ["-", "LAYER", "M7"]:
            bands.append((int(words[5]) + int(words[9])) // 2)
        elif words[:1] == ["NETS"]:
            section = "NETS"
        elif section == "NETS" and not added and words[-1:] == [";"]:
            if not bands or die_x is None:
                sys.exit(f"no M7 blockage or die area in {source}")
            x = min(bands, key=lambda middle: abs(middle - die_x // 2))
            line = line.rstrip()[:-1] + f"+ ROUTED M7 ( {x} 20000 ) ( {x} 40000 ) ;\n"
            added = True
        out.write(line)
if not added:
    sys.exit(f"no net in {source}")
print(f"wrote {target} with an M7 wire at x {x / 1000:.3f} um, 20 to 40 um")

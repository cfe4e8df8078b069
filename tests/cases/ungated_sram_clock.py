#!/usr/bin/env python3
# Bad input for the SRAM clock edge check: one SRAM clock pin clocked in
# every cycle, as without its gate
#
# Copies the workload's activity and gives the first clock pin whose enable
# never rose the activity of core_clk, or, if every enable rose, the first
# clock pin at all.

import re
import sys

if len(sys.argv) != 3:
    print("usage: ungated_sram_clock.py ACTIVITY_TCL OUT_TCL")
    sys.exit(2)
source, target = sys.argv[1], sys.argv[2]
line_form = re.compile(r'^set "::so::activity\((?P<name>[^"]+)\)" \{(?P<values>[^}]*)\}$')
pin_form = re.compile(r"\.u_macro\.(clk|rclk|wclk)$")
enable_of = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

lines = open(source).read().splitlines()
values = {}
for line in lines:
    found = line_form.match(line)
    if found:
        values[found["name"]] = found["values"]
pins = [name for name in values if pin_form.search(name)]
if "core_clk" not in values or not pins:
    print("ungated_sram_clock.py: no core_clk or no SRAM clock pin in the activity")
    sys.exit(1)
idle = [pin for pin in pins
        if values.get(pin.rsplit(".", 1)[0] + "." + enable_of[pin.rsplit(".", 1)[1]]) == "0 0"]
chosen = (idle or pins)[0]
with open(target, "w") as out:
    for line in lines:
        found = line_form.match(line)
        if found and found["name"] == chosen:
            line = f'set "::so::activity({chosen})" {{{values["core_clk"]}}}'
        out.write(line + "\n")
print(f"{chosen} now has the activity of core_clk")

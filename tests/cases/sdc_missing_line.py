#!/usr/bin/env python3
# Hand-off constraints with one output budget left out

# Copies the hand-off constraints of every mode and corner and drops, from
# each functional one, the statement that sets the 600 ps output budget of
# the request and tag ports. Those ports are then unconstrained for setup, so
# the hand-off constraints check must refuse the copy.
import re
import shutil
import sys

source_dir, target_dir = sys.argv[1:3]
corners = ("SS_aged", "FF")
for mode in ("func", "shift"):
    for corner in corners:
        shutil.copy(f"{source_dir}/{mode}_{corner}.sdc", f"{target_dir}/{mode}_{corner}.sdc")

statement = re.compile(r"^set_output_delay 600\.0+ [^\n]*-max(?:[^\n]*\\\n)*[^\n]*\n", re.MULTILINE)
for corner in corners:
    with open(f"{source_dir}/func_{corner}.sdc") as constraints:
        text = constraints.read()
    shortened, dropped = statement.subn("", text, count=1)
    if dropped != 1:
        sys.exit(f"no 600 ps output budget in {source_dir}/func_{corner}.sdc")
    with open(f"{target_dir}/func_{corner}.sdc", "w") as out:
        out.write(shortened)
    print(f"wrote {target_dir}/func_{corner}.sdc without its 600 ps output budget, "
          f"{text.count(chr(10)) - shortened.count(chr(10))} lines shorter")

#!/usr/bin/env python3
# Hand-off constraints with one output budget left out

# Copies the hand-off constraints of every mode and drops, from the
# functional one, the statement that sets the 600 ps output budget of the
# request and tag ports. Those ports are then unconstrained for setup, so the
# hand-off constraints check must refuse the copy.
import re
import shutil
import sys

source_dir, target_dir = sys.argv[1:3]
for mode in ("func", "shift"):
    shutil.copy(f"{source_dir}/{mode}.sdc", f"{target_dir}/{mode}.sdc")

with open(f"{source_dir}/func.sdc") as constraints:
    text = constraints.read()
statement = re.compile(r"^set_output_delay 600\.0+ [^\n]*-max(?:[^\n]*\\\n)*[^\n]*\n", re.MULTILINE)
shortened, dropped = statement.subn("", text, count=1)
if dropped != 1:
    sys.exit(f"no 600 ps output budget in {source_dir}/func.sdc")
with open(f"{target_dir}/func.sdc", "w") as out:
    out.write(shortened)
print(f"wrote {target_dir}/func.sdc without its 600 ps output budget, "
      f"{text.count(chr(10)) - shortened.count(chr(10))} lines shorter")

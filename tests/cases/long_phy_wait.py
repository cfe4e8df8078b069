#!/usr/bin/env python3
# RTL with a longer PHY wait limit

# Copies the RTL into a folder with the sequencer's PHY wait limit a few
# cycles longer than the timing table gives, and writes a design description
# and a sign-off configuration that run only the time-out run of the
# testbench on the copy. The watcher of the wait limit must refuse it. With 0
# extra cycles the description names the committed RTL, which must pass.
import json
import os
import sys

design_file, config_file, target_dir, extra = sys.argv[1:5]
extra = int(extra)
run = "+test=switch_fail"
limit_line = "      wait_limit <= tt_rdata[26:12];\n"

with open(design_file) as source:
    design = json.load(source)
os.makedirs(target_dir, exist_ok=True)

# Copy the RTL and lengthen the limit in the sequencer
if extra > 0:
    copies = []
    changed = 0
    for name in design["files"]:
        target = os.path.join(target_dir, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(name) as source:
            text = source.read()
        if os.path.basename(name) == "dmc_fsw.sv":
            if text.count(limit_line) != 1:
                sys.exit(f"no single load of the PHY wait limit in {name}")
            longer = limit_line.replace("tt_rdata[26:12];", f"tt_rdata[26:12] + 15'd{extra};")
            text = text.replace(limit_line, longer)
            changed += 1
        with open(target, "w") as out:
            out.write(text)
        copies.append(target)
    if changed != 1:
        sys.exit(f"{design_file} names {changed} copies of dmc_fsw.sv, expected one")
    design["files"] = copies

# Keep only the time-out run
plusargs = design["bench"]["plusargs"]
if run not in plusargs:
    sys.exit(f"{design_file} has no bench run {run}")
design["bench"]["plusargs"] = [run]
with open(os.path.join(target_dir, "design.json"), "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

# Point a copy of the sign-off configuration at the new description
with open(config_file) as source:
    config = source.read()
design_line = f'design = "{os.path.basename(design_file)}"\n'
if config.count(design_line) != 1:
    sys.exit(f"no single line {design_line.strip()} in {config_file}")
config = config.replace(design_line, f'design = "{os.path.join(target_dir, "design.json")}"\n')
with open(os.path.join(target_dir, "swale_dmc.toml"), "w") as out:
    out.write(config)

if extra > 0:
    print(f"wrote {target_dir} with the PHY wait limit {extra} cycles longer, bench run {run} only")
else:
    print(f"wrote {target_dir} on the committed RTL, bench run {run} only")

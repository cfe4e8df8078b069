#!/usr/bin/env python3
# RTL whose core reset keeps fsw_clk_req

# Copies the RTL into a folder with the reset of fsw_clk_req taken out of the
# sequencer, and writes a design description and a sign-off configuration
# that run only the switch_fail run of the testbench on the copy. The checks
# of a switch that the clock controller never answers must refuse it.
import json
import os
import sys

design_file, config_file, target_dir = sys.argv[1:4]
run = "+test=switch_fail"
reset_line = "      fsw_clk_req  <= 1'b0;\n"

with open(design_file) as source:
    design = json.load(source)
os.makedirs(target_dir, exist_ok=True)

# Copy the RTL and drop the reset of fsw_clk_req
copies = []
changed = 0
for name in design["files"]:
    target = os.path.join(target_dir, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(name) as source:
        text = source.read()
    if os.path.basename(name) == "dmc_fsw.sv":
        if text.count(reset_line) != 1:
            sys.exit(f"no single reset of fsw_clk_req in {name}")
        text = text.replace(reset_line, "")
        changed += 1
    with open(target, "w") as out:
        out.write(text)
    copies.append(target)
if changed != 1:
    sys.exit(f"{design_file} names {changed} copies of dmc_fsw.sv, expected one")
design["files"] = copies

# Keep only the switch_fail run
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

print(f"wrote {target_dir} with fsw_clk_req kept through a core reset, bench run {run} only")

# GDS of swale_dmc

import os
import re
import sys

import pya

TOP = "swale_dmc"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
FLAVOURS = ["L", "SL", "R"]
MACROS = os.environ["MACROS"].split()

# The kit has no layout for its SRAMs, which stay empty in the GDS.
MAY_BE_EMPTY = re.compile(r"fake(ram|regfile).*")

# Read the DEF with every LEF named by an absolute path
# The technology file names its LEF relative to the DEF's folder, so a DEF
# read from any other folder would lose its signal vias, with only a warning.
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
lef_files += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
print(f"reading {def_file}")
layout.read(def_file, options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"no cell {TOP} in {def_file}")

# Empty every cell but the top and the vias, then read the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in FLAVOURS:
    cell_gds = os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    print(f"reading {cell_gds}")
    layout.read(cell_gds)

# Keep the top's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(TOP).copy_tree(top)

# Check that every cell has a layout and hangs under the top
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if MAY_BE_EMPTY.match(cell.name):
            print(f"note: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed under {TOP}")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without layout or parent; no GDS written")

merged.write(gds_file)
print(f"wrote {gds_file} with {merged.cells()} cells")

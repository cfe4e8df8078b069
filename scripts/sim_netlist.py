#!/usr/bin/env python3
# Netlist and file list for gate-level simulation

import glob
import os
import re
import sys

if len(sys.argv) not in (4, 5):
    print("usage: sim_netlist.py NETLIST TESTBENCH OUT_DIR [CHAINS]")
    sys.exit(2)
netlist, testbench, out_dir = sys.argv[1:4]
chains = sys.argv[4] if len(sys.argv) == 5 else None


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


os.makedirs(out_dir, exist_ok=True)
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
cell_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
cell_models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
cell_models.append(os.path.join(cell_dir, "empty.v"))
macro_models = sorted(glob.glob("rtl/models/*.v"))
if len(cell_models) != 6 or not all(os.path.exists(path) for path in cell_models):
    fail(f"the kit's cell models are not all in {cell_dir}")
if not macro_models:
    fail("no SRAM models in rtl/models")

# Map every cell to the RVT model
# The kit ships behavioural models of its RVT cells only. LVT and SLVT
# cells have the same functions, so they are simulated as RVT.
print(f"reading {netlist}")
try:
    with open(netlist) as source:
        text = source.read()
except OSError as error:
    fail(f"cannot read {netlist}: {error.strerror}")
if not re.search(r"^module swale_dmc\b", text, re.M):
    fail(f"{netlist} has no module swale_dmc")
text, renamed = re.subn(r"\b(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", text)
mapped = os.path.join(out_dir, "netlist.v")
with open(mapped, "w") as target:
    target.write(text)
print(f"wrote {mapped} with {renamed} LVT and SLVT cells mapped to RVT models")

# List the sources
file_list = os.path.join(out_dir, "files.f")
with open(file_list, "w") as target:
    for path in cell_models:
        target.write(f"-v {path}\n")
    for path in macro_models + [mapped, testbench]:
        target.write(os.path.abspath(path) + "\n")
print(f"wrote {file_list}")

# Write the chain lengths, one a line in chain order
if chains:
    lengths = {}
    try:
        with open(chains) as source:
            lines = [line for line in source.read().splitlines() if line.strip()]
    except OSError as error:
        fail(f"cannot read {chains}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit() \
                or fields[1] not in ("core_clk", "ring_clk"):
            fail(f"unparsed line in {chains}: {line}")
        lengths[int(fields[0])] = (int(fields[2]), fields[1])
    if sorted(lengths) != list(range(32)):
        fail(f"{chains} lists chains {sorted(lengths)}, not 0 to 31")
    with open(os.path.join(out_dir, "chains.mem"), "w") as target:
        for index in range(32):
            target.write(f"{lengths[index][0]:x}\n")
    clocks = {}
    for length, clock in lengths.values():
        clocks[clock] = clocks.get(clock, 0) + 1
    print("read 32 chains: " + ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items())))

#!/usr/bin/env python3
# Workload throughput by address pattern and queue depth

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

DEPTH_LINE = "  parameter int QUEUE_DEPTH = {}\n"
TOP_FILE = "rtl/swale_dmc.sv"
LINE_PATTERN = re.compile(
    r"^THROUGHPUT pattern (\S+) depth (\d+) bus_util_pct ([\d.]+) acts_per_col ([\d.]+) "
    r"row_hit_pct (-?[\d.]+) latency_mean_cycles ([\d.]+) latency_max_cycles (\d+)$")


def fail(message):
    print(f"throughput report: FAIL, {message}", flush=True)
    sys.exit(1)


# Write a copy of the top with another default depth, beside the build
def top_copy(target_dir, built_depth, depth):
    with open(TOP_FILE) as source:
        text = source.read()
    old = DEPTH_LINE.format(built_depth)
    if text.count(old) != 1:
        fail(f"no single line '{old.strip()}' in {TOP_FILE}")
    path = os.path.join(target_dir, "swale_dmc.sv")
    with open(path, "w") as out:
        out.write(text.replace(old, DEPTH_LINE.format(depth)))
    return path


# Build the testbench in Verilator on the RTL of one depth
def build(design, models, work_dir, depth, built_depth, jobs):
    os.makedirs(work_dir, exist_ok=True)
    files = list(design["files"])
    if depth != built_depth:
        files[files.index(TOP_FILE)] = top_copy(work_dir, built_depth, depth)
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench["timescale"], "--top-module", bench["top"], "-Mdir",
               os.path.join(work_dir, "obj")] + models + files + bench["files"]
    log = os.path.join(work_dir, "build.log")
    print(f"building the testbench at depth {depth} into {work_dir}", flush=True)
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the testbench did not build at depth {depth}, see {log}")
    return os.path.join(work_dir, "obj", "V" + bench["top"])


# Run the workload with one pattern and return its throughput line
def run(binary, work_dir, pattern, depth, period_ns, seconds):
    log = os.path.join(work_dir, f"workload_{pattern}.log")
    command = [binary, "+test=workload", f"+pattern={pattern}", f"+period_ns={period_ns}"]
    print(f"running {' '.join(command[1:])} at depth {depth}", flush=True)
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        fail(f"{pattern} at depth {depth} ran out of its {seconds} s, see {log}")
    with open(log) as source:
        lines = [line.rstrip("\n") for line in source]

    # Skip the simulator's closing report, whose lines begin with a dash
    lines = [line for line in lines if not line.startswith("- ")]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        fail(f"{pattern} at depth {depth} did not pass (exit {status}), see {log}")
    found = [LINE_PATTERN.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        fail(f"{pattern} at depth {depth} printed {len(found)} throughput lines, see {log}")
    match = found[0]
    if match.group(1) != pattern or int(match.group(2)) != depth:
        fail(f"{pattern} at depth {depth} reported pattern {match.group(1)} at depth {match.group(2)}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("config")
    parser.add_argument("out_dir")
    parser.add_argument("--depths", type=int, nargs="+", default=[24, 32])
    parser.add_argument("--patterns", nargs="+", default=["rotating", "scattered"])
    parser.add_argument("--built-depth", type=int, default=24)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seconds", type=int, default=120)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    period_ns = design["clocks"][0]["period_ns"]

    # Take the macros' simulation models from the sign-off configuration
    with open(args.config, "rb") as source:
        config = tomllib.load(source)
    models = {macro["name"]: macro["model"] for macro in config.get("macro", [])}
    missing = [name for name in design["macros"] if name not in models]
    if missing:
        fail(f"no simulation model for {', '.join(missing)} in {args.config}")
    models = [path for name in design["macros"] for path in models[name]]

    # Add the kit's cell models as a library, for the clock gate cell that the RTL instantiates
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    cell_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    cells = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not cells:
        fail(f"no cell models in {cell_dir}")
    models = [option for path in cells for option in ("-v", path)] + models

    # Build and run every case before printing the table
    rows = []
    for depth in args.depths:
        work_dir = os.path.join(args.out_dir, f"depth{depth}")
        binary = build(design, models, work_dir, depth, args.built_depth, args.jobs)
        for pattern in args.patterns:
            rows.append(run(binary, work_dir, pattern, depth, period_ns, args.seconds))

    # Print one line per case
    header = ("pattern", "depth", "bus util %", "ACT/column", "row hit %", "mean latency", "max latency")
    print("{:<10} {:>5} {:>10} {:>10} {:>9} {:>12} {:>11}".format(*header))
    for match in rows:
        print("{:<10} {:>5} {:>10} {:>10} {:>9} {:>12} {:>11}".format(*match.groups()))
    print(f"throughput report: PASS, {len(rows)} cases, latency in core_clk cycles from acceptance to tag",
          flush=True)


if __name__ == "__main__":
    main()

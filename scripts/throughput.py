#!/usr/bin/env python3
# Workload throughput by address pattern, queue depth and refresh interval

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
REFI_LINE = "  int    refi_ps    = {};\n"
BENCH_FILE = "tb/swale_dmc_tb.sv"
UTIL_MISS = re.compile(r"^MISS [\d.]+ ns: bus utilization [\d.]+% is below 85%$")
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


# Write a copy of the testbench with another tREFIpb for its set points,
# beside the build
def bench_copy(target_dir, bench_refi_ns, refi_ns):
    with open(BENCH_FILE) as source:
        text = source.read()
    old = REFI_LINE.format(bench_refi_ns * 1000)
    if text.count(old) != 1:
        fail(f"no single line '{old.strip()}' in {BENCH_FILE}")
    path = os.path.join(target_dir, "swale_dmc_tb.sv")
    with open(path, "w") as out:
        out.write(text.replace(old, REFI_LINE.format(refi_ns * 1000)))
    return path


# Build the testbench in Verilator on the RTL of one depth, with one refresh interval
def build(design, models, work_dir, depth, built_depth, refi_ns, bench_refi_ns, jobs):
    os.makedirs(work_dir, exist_ok=True)
    files = list(design["files"])
    if depth != built_depth:
        files[files.index(TOP_FILE)] = top_copy(work_dir, built_depth, depth)
    bench = design["bench"]
    bench_files = list(bench["files"])
    if refi_ns != bench_refi_ns:
        bench_files[bench_files.index(BENCH_FILE)] = bench_copy(work_dir, bench_refi_ns, refi_ns)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench["timescale"], "--top-module", bench["top"], "-Mdir",
               os.path.join(work_dir, "obj")] + models + files + bench_files
    log = os.path.join(work_dir, "build.log")
    print(f"building the testbench at depth {depth}, tREFIpb {refi_ns} ns into {work_dir}", flush=True)
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the testbench did not build at depth {depth}, tREFIpb {refi_ns} ns, see {log}")
    return os.path.join(work_dir, "obj", "V" + bench["top"])


# Run the workload with one pattern and return its throughput line and
# whether the run's only miss was the 85% bus utilization
def run(binary, work_dir, pattern, depth, refi_ns, bench_refi_ns, period_ns, seconds):
    case = f"{pattern} at depth {depth}, tREFIpb {refi_ns} ns"
    log = os.path.join(work_dir, f"workload_{pattern}.log")
    command = [binary, "+test=workload", f"+pattern={pattern}", f"+period_ns={period_ns}"]
    print(f"running {' '.join(command[1:])} at depth {depth}, tREFIpb {refi_ns} ns", flush=True)
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        fail(f"{case} ran out of its {seconds} s, see {log}")
    with open(log) as source:
        lines = [line.rstrip("\n") for line in source]

    # Skip the simulator's closing report, whose lines begin with a dash. At
    # an interval other than the bench's own, a run may fail by the 85% alone,
    # and then only by that one miss.
    lines = [line for line in lines if not line.startswith("- ")]
    passed = status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    misses = [line for line in lines if line.startswith("MISS")]
    below = (refi_ns != bench_refi_ns and "BENCH FAIL" in lines and "1 misses" in lines and len(misses) == 1
             and UTIL_MISS.match(misses[0]) is not None)
    if not passed and not below:
        fail(f"{case} did not pass (exit {status}), see {log}")
    found = [LINE_PATTERN.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        fail(f"{pattern} at depth {depth} printed {len(found)} throughput lines, see {log}")
    match = found[0]
    if match.group(1) != pattern or int(match.group(2)) != depth:
        fail(f"{case} reported pattern {match.group(1)} at depth {match.group(2)}")
    if below and float(match.group(3)) >= 85.0:
        fail(f"{case} missed the 85% but reported {match.group(3)}%, see {log}")
    return (refi_ns,) + match.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("config")
    parser.add_argument("out_dir")
    parser.add_argument("--depths", type=int, nargs="+", default=[24, 32])
    parser.add_argument("--patterns", nargs="+", default=["rotating", "scattered"])
    parser.add_argument("--built-depth", type=int, default=24)
    parser.add_argument("--refi-ns", type=int, nargs="+", default=[488])
    parser.add_argument("--bench-refi-ns", type=int, default=488)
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
    for refi_ns in args.refi_ns:
        for depth in args.depths:
            work_dir = os.path.join(args.out_dir, f"refi{refi_ns}_depth{depth}")
            binary = build(design, models, work_dir, depth, args.built_depth, refi_ns, args.bench_refi_ns, args.jobs)
            for pattern in args.patterns:
                rows.append(run(binary, work_dir, pattern, depth, refi_ns, args.bench_refi_ns, period_ns,
                                args.seconds))

    # Print one line per case
    header = ("tREFIpb ns", "pattern", "depth", "bus util %", "ACT/column", "row hit %", "mean latency",
              "max latency")
    line = "{:>10} {:<10} {:>5} {:>10} {:>10} {:>9} {:>12} {:>11}"
    print(line.format(*header))
    for row in rows:
        print(line.format(*row))
    print(f"throughput report: PASS, {len(rows)} cases, latency in core_clk cycles from acceptance to tag",
          flush=True)


if __name__ == "__main__":
    main()

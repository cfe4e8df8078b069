#!/usr/bin/env python3
# Timing models against flat timing, edge by edge

import math
import os
import re
import sys

NOTED_PS = 5.0
DERATED_TOLERANCE_PS = 2.0
GROUPS = ("req_", "tag_", "dfi_", "phy_", "ring_", "fsw_", "scan_", "other")
CLOCKS = ("core_clk", "ring_clk")

if len(sys.argv) < 3:
    print("usage: compare_models.py CHECK_DIR CORNER...")
    sys.exit(2)
check_dir = sys.argv[1]
corners = sys.argv[2:]
failures = []


def read_figures(path):
    figures = {}
    latency = {}
    if not os.path.exists(path):
        failures.append(f"no figures in {path}")
        return figures, latency
    with open(path) as listing:
        for line in listing:
            if line.startswith("# "):
                match = re.match(r"# (\w+) latency (without derates )?(.*)", line)
                if match:
                    latency[(match.group(1), bool(match.group(2)))] = match.group(3)
                continue
            fields = line.split()
            if len(fields) != 3:
                failures.append(f"unparsed line in {path}: {line.strip()}")
                continue
            value = math.inf if fields[2].upper() == "INF" else float(fields[2])
            figures[(fields[0], fields[1])] = value
    return figures, latency


# The rise-to-rise minimum and maximum latency of a clock's report
def latency_range(text, where):
    match = re.search(r"rise -> rise \|.*?\| *(-?[0-9.]+) +(-?[0-9.]+) latency \|", text)
    if not match:
        failures.append(f"no clock latency in {where}")
        return None
    return float(match.group(1)), float(match.group(2))


def group_of(port):
    for group in GROUPS:
        if port.startswith(group):
            return group
    return "other"


# Setup and hold at an input follow from its slack at zero input delay and
# uncertainty, and clock to output from the arrival at the port. Every figure
# is kept for the rising and the falling edge of the port on its own.
def measures(figures, periods):
    found = {}
    for (port, name), value in figures.items():
        if port in CLOCKS:
            continue
        clock = "ring_clk" if re.match(r"ring_|scan_(in|out)\[31\]", port) else "core_clk"
        match = re.fullmatch(r"(setup_slack|hold_slack|arrival_max|arrival_min)_(rise|fall)", name)
        if not match:
            failures.append(f"unknown figure {name} at {port}")
            continue
        kind, edge = match.groups()
        if math.isinf(abs(value)):
            value = None
        elif kind == "setup_slack":
            value = periods[clock] - value
        elif kind == "hold_slack":
            value = -value
        check = {"setup_slack": "setup", "hold_slack": "hold", "arrival_max": "clock to output, max",
                 "arrival_min": "clock to output, min"}[kind]
        found[(port, check, edge)] = value
    return found


rows = []
edges = []
insertion = []
noted = []
for corner in corners:
    flat, flat_latency = read_figures(f"{check_dir}/flat_{corner}.txt")
    model, model_latency = read_figures(f"{check_dir}/model_{corner}.txt")
    derated, _ = read_figures(f"{check_dir}/derated_{corner}.txt")
    periods = {clock: flat.get((clock, "period"), math.nan) for clock in CLOCKS}
    flat_measures = measures(flat, periods)
    model_measures = measures(model, periods)
    derated_measures = measures(derated, periods)
    if not flat_measures or set(flat_measures) != set(model_measures) or set(flat_measures) != set(derated_measures):
        failures.append(f"{corner}: the flat and model sessions timed different ports")
        continue

    # Worst value and largest difference of each group and figure, edge by edge
    summary = {}
    for (port, check, edge), flat_value in sorted(flat_measures.items()):
        model_value = model_measures[(port, check, edge)]
        derated_value = derated_measures[(port, check, edge)]
        entry = summary.setdefault((group_of(port), check), {
            "flat": None, "model": None, "derated": None, "gap": 0.0, "port": "", "derated_gap": 0.0,
            "derated_port": "", "ports": set(), "no_arc": [], "no_path": []})
        entry["ports"].add(port)
        edges.append((corner, port, check, edge, model_value, derated_value, flat_value))
        if flat_value is None and model_value is None:
            continue
        if model_value is None:
            entry["no_arc"].append(f"{port} {edge}")
            # A hold arc is missing wherever the block has a hold false path
            if check != "hold":
                failures.append(f"{corner}: no model arc for {check} at {port}, {edge} edge")
            pick = min if check == "clock to output, min" else max
            entry["flat"] = flat_value if entry["flat"] is None else pick(entry["flat"], flat_value)
            continue
        if flat_value is None:
            entry["no_path"].append(f"{port} {edge}")
            failures.append(f"{corner}: a model arc for {check} at {port}, {edge} edge, has no flat path")
            continue
        if abs(derated_value - flat_value) > DERATED_TOLERANCE_PS:
            failures.append(f"{corner}: {check} at {port}, {edge} edge, is {derated_value:.2f} ps in the derated "
                            f"model and {flat_value:.2f} ps flat")
        pick = min if check == "clock to output, min" else max
        for name, value in (("flat", flat_value), ("model", model_value), ("derated", derated_value)):
            entry[name] = value if entry[name] is None else pick(entry[name], value)
        if abs(model_value - flat_value) > abs(entry["gap"]):
            entry["gap"], entry["port"] = model_value - flat_value, f"{port} {edge}"
        if abs(derated_value - flat_value) > abs(entry["derated_gap"]):
            entry["derated_gap"], entry["derated_port"] = derated_value - flat_value, f"{port} {edge}"
    for (group, check), entry in sorted(summary.items(), key=lambda item: GROUPS.index(item[0][0])):
        rows.append((corner, group, check, entry))
        if abs(entry["gap"]) > NOTED_PS or abs(entry["derated_gap"]) > NOTED_PS or entry["no_arc"] or entry["no_path"]:
            noted.append(f"{corner} {group} {check}")

    # Insertion delay of each clock
    for clock in CLOCKS:
        model_range = latency_range(model_latency.get((clock, False), ""), f"the model {clock} report at {corner}")
        flat_range = latency_range(flat_latency.get((clock, False), ""), f"the flat {clock} report at {corner}")
        bare_range = latency_range(flat_latency.get((clock, True), ""), f"the flat {clock} report at {corner}")
        if model_range and flat_range and bare_range:
            for index, side in enumerate(("min", "max")):
                insertion.append((corner, clock, side, model_range[index], flat_range[index], bare_range[index]))
                if abs(model_range[index] - flat_range[index]) > NOTED_PS:
                    noted.append(f"{corner} {clock} insertion delay, {side}")


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


# Print both tables and the verdict
print("Worst figure of each port group in ps: the model as written, the model with the block's derates on its "
      "delay arcs, and flat timing; each difference is the largest of a port's edges, model less flat, "
      "and the edge named is that of the derated difference")
print(f"{'corner':8} {'group':6} {'figure':22} {'ports':>5} {'model':>7} {'derated':>7} {'flat':>7} "
      f"{'diff':>6} {'derated diff':>12}  at")
for corner, group, check, entry in rows:
    extra = ""
    if entry["no_arc"]:
        extra += f"; no model arc at {' '.join(entry['no_arc'])}"
    if entry["no_path"]:
        extra += f"; no flat path at {' '.join(entry['no_path'])}"
    print(f"{corner:8} {group:6} {check:22} {len(entry['ports']):5d} {show(entry['model']):>7} "
          f"{show(entry['derated']):>7} {show(entry['flat']):>7} {entry['gap']:+6.1f} {entry['derated_gap']:+12.1f}  "
          f"{entry['derated_port'] or '-'}{extra}")
print()
print("Clock insertion delay in ps, at the register clock pins: the model's clock tree path, and the flat latency "
      "with and without the block's derates")
print(f"{'corner':8} {'clock':8} {'side':4} {'model':>7} {'flat':>7} {'diff':>6} {'flat, no derate':>15} {'diff':>6}")
for corner, clock, side, model_value, flat_value, bare_value in insertion:
    print(f"{corner:8} {clock:8} {side:4} {model_value:7.1f} {flat_value:7.1f} {model_value - flat_value:+6.1f} "
          f"{bare_value:15.1f} {model_value - bare_value:+6.1f}")

# Write every edge of every port
with open(f"{check_dir}/edges.txt", "w") as listing:
    listing.write(f"{'corner':8} {'port':24} {'figure':22} {'edge':4} {'model':>8} {'derated':>8} {'flat':>8} "
                  f"{'derated diff':>12}\n")
    for corner, port, check, edge, model_value, derated_value, flat_value in edges:
        gap = "-" if derated_value is None or flat_value is None else f"{derated_value - flat_value:+.2f}"
        listing.write(f"{corner:8} {port:24} {check:22} {edge:4} {show(model_value, 2):>8} {show(derated_value, 2):>8} "
                      f"{show(flat_value, 2):>8} {gap:>12}\n")
print(f"every edge of every port: {len(edges)} rows in {check_dir}/edges.txt")

for failure in failures[:40]:
    print(f"FAIL: {failure}")
if failures:
    print(f"model comparison: FAIL, {len(failures)} faults")
    sys.exit(1)
print(f"model comparison: PASS, {len(rows) + len(insertion)} rows at {' '.join(corners)}, every edge of the "
      f"derated models within {DERATED_TOLERANCE_PS:.0f} ps of flat timing; {len(noted)} rows with a difference "
      f"over {NOTED_PS:.0f} ps or a missing hold arc")

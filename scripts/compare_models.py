#!/usr/bin/env python3
# Timing models against flat timing, by port group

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
# uncertainty, and clock to output from the arrival at the port
def measures(figures, periods):
    found = {}
    for (port, name), value in figures.items():
        if port in CLOCKS:
            continue
        clock = "ring_clk" if re.match(r"ring_|scan_(in|out)\[31\]", port) else "core_clk"
        if name == "setup_slack":
            found[(port, "setup")] = periods[clock] - value if not math.isinf(value) else None
        elif name == "hold_slack":
            found[(port, "hold")] = -value if not math.isinf(value) else None
        elif name.startswith("arrival_max"):
            key = (port, "clock to output, max")
            if not math.isinf(abs(value)):
                found[key] = max(found.get(key) or -math.inf, value)
            else:
                found.setdefault(key, None)
        elif name.startswith("arrival_min"):
            key = (port, "clock to output, min")
            if not math.isinf(abs(value)):
                found[key] = min(found.get(key) or math.inf, value)
            else:
                found.setdefault(key, None)
    return found


rows = []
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

    # Worst value and largest difference of each group and figure
    summary = {}
    for (port, check), flat_value in flat_measures.items():
        model_value = model_measures[(port, check)]
        derated_value = derated_measures[(port, check)]
        entry = summary.setdefault((group_of(port), check), {
            "flat": None, "model": None, "derated": None, "gap": 0.0, "port": "", "derated_gap": 0.0,
            "derated_port": "", "ports": 0, "no_arc": [], "no_path": []})
        entry["ports"] += 1
        if flat_value is None and model_value is None:
            continue
        if model_value is None:
            entry["no_arc"].append(port)
            # A hold arc is missing wherever the block has a hold false path
            if check != "hold":
                failures.append(f"{corner}: no model arc for {check} at {port}")
            pick = min if check == "clock to output, min" else max
            entry["flat"] = flat_value if entry["flat"] is None else pick(entry["flat"], flat_value)
            continue
        if flat_value is None:
            entry["no_path"].append(port)
            failures.append(f"{corner}: a model arc for {check} at {port} has no flat path")
            continue
        if abs(derated_value - flat_value) > DERATED_TOLERANCE_PS:
            failures.append(f"{corner}: {check} at {port} is {derated_value:.1f} ps in the derated model "
                            f"and {flat_value:.1f} ps flat")
        pick = min if check == "clock to output, min" else max
        for name, value in (("flat", flat_value), ("model", model_value), ("derated", derated_value)):
            entry[name] = value if entry[name] is None else pick(entry[name], value)
        if abs(model_value - flat_value) > abs(entry["gap"]):
            entry["gap"], entry["port"] = model_value - flat_value, port
        if abs(derated_value - flat_value) > abs(entry["derated_gap"]):
            entry["derated_gap"], entry["derated_port"] = derated_value - flat_value, port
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


def show(value):
    return "-" if value is None else f"{value:.1f}"


# Print both tables and the verdict
print("Worst figure of each port group in ps: the model as written, the model with the block's derates on its "
      "delay arcs, and flat timing; each difference is the largest of a port, model less flat")
print(f"{'corner':8} {'group':6} {'figure':22} {'ports':>5} {'model':>7} {'derated':>7} {'flat':>7} "
      f"{'diff':>6} {'derated diff':>12}  at")
for corner, group, check, entry in rows:
    extra = ""
    if entry["no_arc"]:
        extra += f"; no model arc at {' '.join(entry['no_arc'])}"
    if entry["no_path"]:
        extra += f"; no flat path at {' '.join(entry['no_path'])}"
    print(f"{corner:8} {group:6} {check:22} {entry['ports']:5d} {show(entry['model']):>7} "
          f"{show(entry['derated']):>7} {show(entry['flat']):>7} {entry['gap']:+6.1f} {entry['derated_gap']:+12.1f}  "
          f"{entry['port'] or '-'}{extra}")
print()
print("Clock insertion delay in ps, at the register clock pins: the model's clock tree path, and the flat latency "
      "with and without the block's derates")
print(f"{'corner':8} {'clock':8} {'side':4} {'model':>7} {'flat':>7} {'diff':>6} {'flat, no derate':>15} {'diff':>6}")
for corner, clock, side, model_value, flat_value, bare_value in insertion:
    print(f"{corner:8} {clock:8} {side:4} {model_value:7.1f} {flat_value:7.1f} {model_value - flat_value:+6.1f} "
          f"{bare_value:15.1f} {model_value - bare_value:+6.1f}")

for failure in failures[:20]:
    print(f"FAIL: {failure}")
if failures:
    print(f"model comparison: FAIL, {len(failures)} faults")
    sys.exit(1)
print(f"model comparison: PASS, {len(rows) + len(insertion)} rows at {' '.join(corners)}, every arc of the "
      f"derated models within {DERATED_TOLERANCE_PS:.0f} ps of flat timing; {len(noted)} rows with a difference "
      f"over {NOTED_PS:.0f} ps or a missing hold arc")

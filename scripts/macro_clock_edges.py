#!/usr/bin/env python3
# Edges at the SRAM clock pins in the workload
#
# Reads the switching activity that the sign-off run took from the workload
# on the final netlist (one Tcl line a pin: toggles per second and the share
# of time high) and the workload log's count of core_clk cycles. Each SRAM
# clock pin is gated by its own access enable, so it must see one rising edge
# in each cycle in which that enable is high, and none in another cycle. A
# pin whose enable never rose sees no edge at all.

import re
import sys

clock_pins = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
clock_port = "core_clk"
# Edges and enabled cycles may differ by the cycle that the window cuts
slack_cycles = 2

line_form = re.compile(r'^set "::so::activity\((?P<name>[^"]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
cycles_form = re.compile(rf"^SIGNOFF clock {clock_port} (?P<period>\S+) (?P<cycles>\d+)$")


def fail(text):
    print(f"FAIL: {text}")
    print(f"SRAM clock edge check: FAIL, {text}")
    sys.exit(1)


if len(sys.argv) != 4:
    print("usage: macro_clock_edges.py ACTIVITY_TCL WORKLOAD_LOG PINS")
    sys.exit(2)
activity_file, log_file, expected_pins = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Activity of every pin
activity = {}
try:
    with open(activity_file) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line:
                continue
            # The file ends with the loop that applies the values
            if line.startswith("foreach "):
                break
            found = line_form.match(line)
            if not found:
                fail(f"{activity_file}:{number} is not an activity line: {line[:80]}")
            name = found["name"].replace("\\[", "[").replace("\\]", "]")
            try:
                activity[name] = (float(found["rate"]), float(found["duty"]))
            except ValueError:
                fail(f"{activity_file}:{number} has no numbers: {line[:80]}")
except OSError as error:
    fail(f"cannot read {activity_file}: {error}")
if not activity:
    fail(f"{activity_file} holds no activity")

# Cycles of the workload
cycles = None
try:
    with open(log_file) as lines:
        for line in lines:
            found = cycles_form.match(line.strip())
            if found:
                cycles = int(found["cycles"])
                period_s = float(found["period"]) * 1e-9
except OSError as error:
    fail(f"cannot read {log_file}: {error}")
if not cycles:
    fail(f"{log_file} gives no cycle count of {clock_port}")
if clock_port not in activity:
    fail(f"no activity on {clock_port}")
seconds = cycles * period_s

# Compare each clock pin with its enable
pins = sorted(name for name in activity
              if name.rsplit(".", 1)[-1] in clock_pins and ".u_macro." in name + ".")
if len(pins) != expected_pins:
    fail(f"{len(pins)} SRAM clock pins in the activity, {expected_pins} expected")
print(f"{cycles} cycles of {clock_port} in the workload")
print(f"{'clock pin':<50} {'enabled':>8} {'edges':>8}")
misses = 0
idle = 0
for pin in pins:
    instance, port = pin.rsplit(".", 1)
    enable = f"{instance}.{clock_pins[port]}"
    if enable not in activity:
        fail(f"no activity on {enable}")
    enabled = activity[enable][1] * cycles
    edges = activity[pin][0] * seconds / 2
    state = "ok"
    if activity[enable][0] == 0 and activity[enable][1] == 0:
        idle += 1
        if edges != 0:
            state = "MISS: idle, yet clocked"
    elif abs(edges - enabled) > slack_cycles:
        state = "MISS: edges differ from enabled cycles"
    if state != "ok":
        misses += 1
    print(f"{pin:<50} {enabled:8.0f} {edges:8.0f}  {state}")

print(f"{len(pins)} SRAM clock pins, {idle} with an enable that never rose, {misses} missed")
if misses:
    fail(f"{misses} of {len(pins)} SRAM clock pins see edges outside their enabled cycles")
print("SRAM clock edge check: PASS")

#!/usr/bin/env python3
# Hand-off constraints against the project's own, by slack

import json
import math
import os
import re
import sys

DESIGN_TOLERANCE_PS = 1.0
PORT_TOLERANCE_PS = 25.0
SIGNOFF_TOLERANCE_PS = 10.0

if len(sys.argv) != 2:
    print("usage: compare_slack.py CHECK_DIR")
    sys.exit(2)
check_dir = sys.argv[1]
failures = []


def read_slacks(path):
    slacks = {}
    if not os.path.exists(path):
        failures.append(f"no slack list {path}")
        return slacks
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 3:
                failures.append(f"unparsed line in {path}: {line.strip()}")
                continue
            value = fields[2]
            slacks[(fields[0], fields[1])] = math.inf if value.upper() == "INF" else float(value)
    if ("design", "setup") not in slacks or ("design", "hold") not in slacks:
        failures.append(f"no worst slack in {path}")
    return slacks


def show(value):
    return "unconstrained" if math.isinf(value) else f"{value:+.1f} ps"


# Sign-off's figures, where the report of a run of its slack check is given
# Sign-off extracts the wires afresh, so its figures differ from those on the
# views' SPEF by more than the reference pin does.
signoff_report = os.environ.get("SIGNOFF_REPORT", "")
signoff_figures = {}
if signoff_report:
    try:
        with open(signoff_report) as report:
            signoff_figures = json.load(report).get("figures", {})
    except (OSError, ValueError) as error:
        failures.append(f"no sign-off figures in {signoff_report}: {error}")


def signoff_slack(mode, corner, check, slack):
    if not signoff_report:
        return "not given"
    figure = signoff_figures.get(f"{check}_slack_{mode}_{corner}_ns")
    if figure is None:
        failures.append(f"no {check} slack of {mode} at {corner} in {signoff_report}")
        return "missing"
    difference = slack - figure * 1000
    if abs(difference) > SIGNOFF_TOLERANCE_PS:
        failures.append(f"{mode} {corner} worst {check} slack is {difference:+.1f} ps from sign-off's")
    return f"{figure * 1000:+.1f}"


# Read every session log, which must hold no warning
runs = sorted({re.sub(r"^(handoff|project)_", "", name[:-4]) for name in os.listdir(check_dir)
               if name.endswith(".txt")})
if not runs:
    failures.append(f"no slack lists in {check_dir}")
for run in runs:
    log = f"{check_dir}/handoff_{run}.log"
    if not os.path.exists(log):
        failures.append(f"no session log {log}")
        continue
    with open(log) as session:
        for line in session:
            if re.search(r"\b(warning|error)\b", line, re.IGNORECASE):
                failures.append(f"{os.path.basename(log)}: {line.strip()}")

# Compare worst slack and every port's slack, mode by mode and corner by corner
print(f"{'mode':6} {'corner':8} {'check':6} {'hand-off':>9} {'project':>9} {'diff':>6} {'sign-off':>9}  "
      f"{'largest port difference':30}")
ports_compared = 0
for run in runs:
    mode, corner = run.split("_", 1)
    handoff = read_slacks(f"{check_dir}/handoff_{run}.txt")
    project = read_slacks(f"{check_dir}/project_{run}.txt")
    for check in ("setup", "hold"):
        if ("design", check) not in handoff or ("design", check) not in project:
            continue
        difference = handoff[("design", check)] - project[("design", check)]
        if abs(difference) > DESIGN_TOLERANCE_PS:
            failures.append(f"{mode} {corner} worst {check} slack differs by {difference:+.1f} ps")
        largest = (0.0, "none")
        for key, value in project.items():
            if key[0] == "design" or key[1] != check:
                continue
            ports_compared += 1
            other = handoff.get(key)
            if other is None:
                failures.append(f"{mode} {corner}: port {key[0]} missing from the hand-off session")
                continue
            gap = 0.0 if value == other else abs(other - value)
            if gap > PORT_TOLERANCE_PS:
                failures.append(f"{mode} {corner} {check} at {key[0]}: hand-off {show(other)}, "
                                f"project {show(value)}")
            if gap > largest[0]:
                largest = (gap, key[0])
        signoff = signoff_slack(mode, corner, check, handoff[("design", check)])
        print(f"{mode:6} {corner:8} {check:6} {handoff[('design', check)]:+9.1f} "
              f"{project[('design', check)]:+9.1f} {difference:+6.1f} {signoff:>9}  "
              f"{largest[0]:.1f} ps at {largest[1]}")

# Give the verdict
for failure in failures[:20]:
    print(f"FAIL: {failure}")
if failures:
    print(f"hand-off constraints check: FAIL, {len(failures)} faults")
    sys.exit(1)
against_signoff = f", worst slack within {SIGNOFF_TOLERANCE_PS:.0f} ps of sign-off's" if signoff_report else \
    ", sign-off's figures not given"
print(f"hand-off constraints check: PASS, {len(runs)} sessions without a warning, worst slack within "
      f"{DESIGN_TOLERANCE_PS:.1f} ps and {ports_compared} port slacks within {PORT_TOLERANCE_PS:.0f} ps of the "
      f"project's constraints{against_signoff}")

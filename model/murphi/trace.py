#!/usr/bin/env python3
"""Counterexample summary from a rumur log"""

import re
import sys


def short(value):
    value = re.sub(r"^rank_t_", "", value)
    value = re.sub(r"^bank_t_", "", value)
    value = re.sub(r"^row_t_", "", value)
    return value


def command_text(kind, rank, bank, row, write):
    if kind == "CAS":
        return "%s rk%s B%s R%s" % ("WR" if write == "true" else "RD", rank, bank, row)
    if kind == "PRE":
        return "PRE rk%s B%s" % (rank, bank)
    return "%s rk%s B%s R%s" % (kind, rank, bank, row)


def read_trace(path):
    steps = []
    state = {}
    message = ""
    rule = None
    in_trace = False
    with open(path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("The following is the error trace"):
            in_trace = True
            continue
        if not in_trace:
            continue
        if line.startswith("End of the error trace"):
            break
        stripped = line.strip()
        if not message and stripped and not line.startswith(("Startstate", "Rule")) and ":" not in stripped[:1]:
            if rule is None and not state:
                message = stripped
                continue
        if line.startswith("Startstate"):
            rule = "start"
            continue
        if line.startswith("Rule "):
            rule = line[len("Rule "):].replace(" fired.", "")
            continue
        if line.startswith("----------"):
            if rule is not None:
                steps.append((rule, dict(state)))
            continue
        match = re.match(r"^([\w\[\]\.]+):(.*)$", stripped)
        if match and rule is not None:
            state[match.group(1)] = short(match.group(2))
    return message, steps


def picker_table(steps):
    print("cycle  offered         accepted  leaves            granted")
    previous = steps[0][1]
    last = len(steps) - 2
    for cycle, (rule, state) in enumerate(steps[1:]):
        offered = "-"
        params = dict(re.findall(r"(\w): (\w+)", rule))
        if "b" in params:
            offered = "%s rk%s B%s R%s" % ("WR" if params["w"] == "true" else "RD", short(params["k"]),
                                           short(params["b"]), short(params["r"]))
        accepted = "yes" if offered != "-" and previous.get("req_ready") == "true" else ""
        leaves = "-"
        if previous.get("act2") == "true":
            leaves = "ACT-2 rk%s B%s" % (previous.get("act2_rank"), previous.get("act2_bank"))
        elif previous.get("command.valid") == "true":
            leaves = command_text(previous.get("command.kind", "")[2:], previous.get("command.rank"),
                                  previous.get("command.bank"), previous.get("command.row"),
                                  previous.get("command.write"))
            leaves = leaves.replace("ACT ", "ACT-1 ")
        granted = "-"
        if cycle == last:
            granted = "(check fails)"
        elif state.get("command.valid") == "true":
            granted = command_text(state.get("command.kind", "")[2:], state.get("command.rank"),
                                   state.get("command.bank"), state.get("command.row"),
                                   state.get("command.write"))
        print("%5d  %-14s  %-8s  %-16s  %s" % (cycle, offered, accepted, leaves, granted))
        previous = state


def main():
    message, steps = read_trace(sys.argv[1])
    if not steps:
        print("no counterexample in %s" % sys.argv[1])
        return 1
    print(message)
    if "command.valid" in steps[0][1]:
        picker_table(steps)
    else:
        for number, (rule, _) in enumerate(steps[1:], 1):
            print("%3d  %s" % (number, rule))
    return 0


if __name__ == "__main__":
    sys.exit(main())

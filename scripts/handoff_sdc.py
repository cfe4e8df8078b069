#!/usr/bin/env python3
# Hand-off constraints from the written ones

import fnmatch
import re
import sys
import textwrap

if len(sys.argv) < 5:
    print("usage: handoff_sdc.py REASONS WORK_DIR OUT_DIR MODE_CORNER...")
    sys.exit(2)
reasons_file, work_dir, out_dir = sys.argv[1:4]
modes = sys.argv[4:]

ARGUMENT_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                    "-rise_through", "-fall_through", "-clock", "-reference_pin", "-comment"}
CLOCK_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock"}
PORT_DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
ENVIRONMENT_COMMANDS = {"set_driving_cell", "set_load"}
RULE_COMMANDS = {"set_max_transition", "set_max_capacitance", "set_max_fanout"}
DERATE_COMMANDS = {"set_timing_derate"}
REASONED_COMMANDS = {"set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
                     "set_multicycle_path", "set_disable_timing", "set_clock_groups"}


def fail(text):
    print(f"hand-off constraints: FAIL, {text}")
    sys.exit(1)


def split_tokens(text):
    tokens = []
    current = ""
    depth = 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                tokens.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        fail(f"unbalanced brackets in: {text}")
    if current:
        tokens.append(current)
    return tokens


def names_of(token):
    if token.startswith("["):
        found = re.findall(r"\{([^{}]*)\}", token)
        if not found:
            fail(f"no names in {token}")
        return [name for group in found for name in group.split()]
    try:
        return [f"{float(token):g}"]
    except ValueError:
        return [token]


# Signature of a constraint: command, flags, names by option, positional names
def signature(tokens, key_form):
    command = tokens[0]
    flags = set()
    options = {}
    positional = []
    option = None
    for token in tokens[1:]:
        if token.startswith("-") and not re.fullmatch(r"-[0-9.]+", token):
            option = token if token in ARGUMENT_OPTIONS else None
            if option is None:
                flags.add(token)
            else:
                options.setdefault(option, [])
            continue
        if option is not None:
            options[option].extend(names_of(token))
            if not key_form:
                option = None
        else:
            positional.extend(names_of(token))
    return command, flags, options, positional


def covers(patterns, names):
    if not names or not patterns:
        return not names and not patterns
    return all(any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) for name in names) and \
        all(any(fnmatch.fnmatchcase(name, pattern) for name in names) for pattern in patterns)


def matches(key, statement):
    if key[0] != statement[0] or key[1] != statement[1] or set(key[2]) != set(statement[2]):
        return False
    if not all(covers(key[2][option], statement[2][option]) for option in key[2]):
        return False
    return covers(key[3], statement[3])


# Read the reasons table
entries = []
with open(reasons_file) as table:
    blocks = re.split(r"\n\s*\n", "\n".join(line for line in table.read().splitlines()
                                               if not line.startswith("#")))
for block in blocks:
    lines = [line.strip() for line in block.strip().splitlines()]
    if not lines:
        continue
    if len(lines) < 2:
        fail(f"entry without a reason in {reasons_file}: {lines[0]}")
    tokens = lines[0].split()
    if tokens[0] not in REASONED_COMMANDS:
        fail(f"{reasons_file} names {tokens[0]}, which needs no reason")
    entries.append({"key": lines[0], "signature": signature(tokens, True), "reason": " ".join(lines[1:]), "used": 0})
print(f"read {len(entries)} reasons from {reasons_file}")


def read_statements(path):
    statements = []
    pending = ""
    with open(path) as written:
        for line in written:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            statements.append(" ".join((pending + line).split()))
            pending = ""
    if pending:
        fail(f"{path} ends inside a continued line")
    return statements


# Shorten a list of single ports, and break a long line before each option
def tidy(statement):
    def ports(match):
        return "[get_ports {" + " ".join(re.findall(r"\[get_ports \{([^{}]*)\}\]", match.group(0))) + "}]"
    statement = re.sub(r"\[list (\[get_ports \{[^{}]*\}\] ?)+\]", ports, statement)
    if len(statement) > 100:
        statement = re.sub(r" (-from|-to|-through) ", r" \\\n    \1 ", statement)
    return statement


def comment(text):
    return "\n".join("# " + line for line in textwrap.wrap(text, 76)) + "\n"


def port_list(names, indent):
    lines = textwrap.wrap(" ".join(names), 100 - indent, break_long_words=False, break_on_hyphens=False)
    return (" \\\n" + " " * indent).join(lines)


# Merge port statements that differ only in their port
def merged(statements):
    groups = {}
    for statement in statements:
        match = re.fullmatch(r"(.*) \[get_ports \{([^{}]*)\}\]", statement)
        if not match:
            fail(f"no single port at the end of: {statement}")
        groups.setdefault(match.group(1), []).extend(match.group(2).split())
    return [f"{prefix} [get_ports {{{port_list(names, 4)}}}]" for prefix, names in groups.items()]


for name in modes:
    mode, corner = name.split("_", 1)
    source = f"constraints/{mode}.sdc"
    with open(source) as first:
        title = first.readline().strip()
    if not title.startswith("# Swale-DMC constraints, "):
        fail(f"{source} has no title line")
    means = {}
    with open(f"{work_dir}/{name}_arrivals.txt") as arrivals:
        for line in arrivals:
            clock, corner, mean = line.split()
            means.setdefault(clock, []).append(f"{corner} {mean} ps")

    sections = {name: [] for name in ("design", "clocks", "case", "environment", "rules", "derates",
                                      "delays", "exceptions")}
    seen = set()
    for statement in read_statements(f"{work_dir}/{name}_written.sdc"):
        if statement in seen:
            continue
        seen.add(statement)
        command = statement.split()[0]
        if command == "current_design":
            sections["design"].append(statement)
        elif command in CLOCK_COMMANDS:
            sections["clocks"].append(statement)
        elif command in PORT_DELAY_COMMANDS:
            sections["delays"].append(statement)
        elif command in ENVIRONMENT_COMMANDS:
            # Drop the library of the driving cell, which names one corner's
            # library once several are loaded, so that any corner can read it.
            sections["environment"].append(re.sub(r" -library \S+", "", statement))
        elif command in RULE_COMMANDS:
            sections["rules"].append(statement)
        elif command in DERATE_COMMANDS:
            sections["derates"].append(statement)
        elif command in REASONED_COMMANDS:
            found = [entry for entry in entries if matches(entry["signature"], signature(split_tokens(statement), False))]
            if len(found) != 1:
                fail(f"{len(found)} reasons in {reasons_file} match the {name} constraint: {statement}")
            found[0]["used"] += 1
            sections["case" if command == "set_case_analysis" else "exceptions"].append((statement, found[0]["reason"]))
        else:
            fail(f"no section for {command} in the {mode} constraints: {statement}")
    if len(sections["design"]) != 1 or not sections["clocks"] or not sections["delays"]:
        fail(f"the written {name} constraints lack the design, its clocks or its port delays")

    # Sort port delays by clock and reference pin
    budgets = {}
    for statement in sections["delays"]:
        tokens = split_tokens(statement)
        clock = names_of(tokens[tokens.index("-clock") + 1])[0]
        reference = names_of(tokens[tokens.index("-reference_pin") + 1])[0] if "-reference_pin" in tokens else None
        budgets.setdefault((clock, reference), []).append(statement)

    path = f"{out_dir}/{name}.sdc"
    with open(path, "w") as out:
        out.write(title.replace("Swale-DMC constraints", "Swale-DMC hand-off constraints") + f", {corner}\n")
        out.write(comment(f"Generated by make views from {source}, applied to the routed block and written out "
                          f"by the timer in flow/handoff_sdc.tcl, with the reasons of {reasons_file} added by "
                          "scripts/handoff_sdc.py. It reads alone, in ps and fF. Edit those sources, not this file."))
        out.write(f"\n{sections['design'][0]}\n")
        out.write("\n# Clocks\n" + "".join(line + "\n" for line in sections["clocks"]))
        out.write("\n# Mode pins\n")
        for statement, reason in sections["case"]:
            out.write(comment(reason) + statement + "\n")
        out.write("\n# Drivers and loads\n" + "".join(line + "\n" for line in merged(sections["environment"])))
        out.write("\n# Transition limits\n" + "".join(line + "\n" for line in sections["rules"]))
        out.write("\n# On-chip variation\n" + "".join(line + "\n" for line in sections["derates"]))
        for (clock, reference), statements in budgets.items():
            out.write(f"\n# Port budgets of {clock}\n")
            if reference:
                out.write(comment(f"These delays count from the {clock} arrival at {reference}, the register clock "
                                  f"pin nearest the clock's mean arrival at {corner}, as sign-off picks it there (mean "
                                  f"arrival: "
                                  f"{', '.join(means.get(clock, ['not listed']))})."))
            else:
                out.write(comment(f"These delays count from the {clock} edge at its port."))
            out.write("".join(line + "\n" for line in merged(statements)))
        out.write("\n# Path exceptions\n")
        for statement, reason in sections["exceptions"]:
            out.write(comment(reason) + tidy(statement) + "\n")
    print(f"wrote {path}: {len(seen)} constraints, {len(sections['case'])} case settings and "
          f"{len(sections['exceptions'])} exceptions with their reasons")

unused = [entry["key"] for entry in entries if not entry["used"]]
if unused:
    fail(f"{len(unused)} reasons match no constraint of {' '.join(modes)}: {'; '.join(unused)}")
print(f"hand-off constraints: PASS, {len(modes)} files of modes and corners, every case setting and exception has its reason")

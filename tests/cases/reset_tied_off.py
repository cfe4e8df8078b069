#!/usr/bin/env python3
# Netlist with the reset of fsw_ack tied off

# Copies a netlist and ties every input of the fsw_ack register's logic cone
# that reads the sequencer's unit reset to the value it has out of reset, so
# the register no longer resets: the four-state reset check must refuse it.
import re
import sys

source, target = sys.argv[1:3]
register = r"\u_fsw.fsw_ack$"
reset_register = r"\core_rst_unit[4]$"
outputs = {"Y", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

text = open(source).read()
instances = {}
driver = {}
loads = {}
for match in re.finditer(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body))
    instances[name] = (cell, pins, match.start(3), match.end(3))
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = name
        else:
            loads.setdefault(net, []).append(name)


def find(prefix):
    found = [name for name in instances if name.startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"expected one register named {prefix}* in {source}, found {len(found)}")
    return found[0]


# Follow the reset through buffers and inverters
# The register holds the active-high reset, so its QN is 1 out of reset.
idle = {instances[find(reset_register)][1]["QN"]: 1}
queue = list(idle)
while queue:
    net = queue.pop()
    for name in loads.get(net, []):
        cell, pins = instances[name][:2]
        if pins.get("A") == net and re.match(r"(BUF|INV|HB|CKINV)", cell) and "Y" in pins:
            value = idle[net] ^ cell.startswith(("INV", "CKINV"))
            if pins["Y"] not in idle:
                idle[pins["Y"]] = value
                queue.append(pins["Y"])

# Walk back from the register's D through its logic cone
ties = {}
seen = set()
queue = [(instances[find(register)][1]["D"], 0)]
while queue:
    net, depth = queue.pop()
    name = driver.get(net)
    if name is None or net in seen or depth > 8:
        continue
    seen.add(net)
    cell, pins, start, end = instances[name]
    if cell.startswith(("SDFH", "ICG", "fake")):
        continue
    for pin, input_net in pins.items():
        if pin in outputs:
            continue
        if input_net in idle:
            ties.setdefault(name, {})[pin] = idle[input_net]
        else:
            queue.append((input_net, depth + 1))
if not ties:
    sys.exit(f"no input of the cone of {register} reads the reset in {source}")

# Rewrite the tied pins, from the end of the text backwards
for name in sorted(ties, key=lambda name: -instances[name][2]):
    cell, pins, start, end = instances[name]
    body = text[start:end]
    for pin, value in ties[name].items():
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b{value})", body)
    text = text[:start] + body + text[end:]
with open(target, "w") as out:
    out.write(text)
tied = ", ".join(f"{name}.{pin}" for name in ties for pin in ties[name])
print(f"wrote {target} with the reset of {register} tied off at {tied}")

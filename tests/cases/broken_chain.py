#!/usr/bin/env python3
# Netlist with scan chain 5 cut short

# Copies a netlist and reconnects the scan input of the last flop of chain 5
# to the net that feeds its first flop, so the chain skips all its other
# flops: the scan shift check must refuse it.
import re
import sys

source, chains, target = sys.argv[1:4]
chain = "5"

ends = None
for line in open(chains):
    fields = line.split()
    if fields and fields[0] == chain:
        ends = [name.replace("\\", "") for name in fields[3:5]]
if not ends:
    sys.exit(f"no chain {chain} in {chains}")

text = open(source).read()


def instance(name):
    match = re.search(r"^ \w+ " + re.escape("\\" + name) + r" +\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"no instance {name} in {source}")
    return match


first, last = (instance(name) for name in ends)
scan_net = re.search(r"\.SI\(([^()]*?)\s*\)", first.group(1)).group(1)
body = re.sub(r"\.SI\([^()]*\)", f".SI({scan_net} )", last.group(1))
text = text[:last.start(1)] + body + text[last.end(1):]
with open(target, "w") as out:
    out.write(text)
print(f"wrote {target} with the scan input of {ends[1]} on {scan_net}, the net into {ends[0]}")

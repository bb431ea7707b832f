#!/usr/bin/env python3
"""Deliberate test bug: shortens scan chain 3 by two flops in a copy of a scan netlist.

A flop of chain 3 takes the SI of the flop two stages before it, so the chain is two flops
shorter than its list. Used by the self-test and by the release run's fault list.

    short_scan_chain.py NETLIST CHAIN_LIST DAMAGED_NETLIST
"""
import re
import sys

netlist, chain_list, damaged = sys.argv[1:]
rows = [line.split() for line in open(chain_list).read().splitlines()[1:]]
chain = [row for row in rows if row[0] == "3"]
start = next(index for index in range(100, len(chain) - 2)
             if all(row[3].startswith("SDFH") and row[4] == chain[index][4] for row in chain[index:index + 3]))
text = open(netlist).read()


def instance(name):
    name = name.replace("\\", "")
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"instance {name} not found")
    return match


first, last = instance(chain[start][2]), instance(chain[start + 2][2])
source = re.search(r"\.SI\(([^()]*)\)", first.group(1)).group(1)
body = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({source})", last.group(1))
open(damaged, "w").write(text[:last.start(1)] + body + text[last.end(1):])
print(f"short_scan_chain: {chain[start + 2][2]} now shifts from the SI of {chain[start][2]}")

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_scan_input.py : ties one scan input of a netlist low
# ----------------------------------------------------------------------------
"""usage: tie_scan_input.py NETLIST CHAIN_FILE CHAIN POSITION

Ties the SI pin of the flip-flop at POSITION (from 0 at scan_in) on CHAIN to
1'b0 and rewrites NETLIST in place.
"""
import re
import sys
from pathlib import Path


def fail(message):
    print(f"tie_scan_input: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    print(__doc__)
    sys.exit(2)
netlist = Path(sys.argv[1])
chain_file = Path(sys.argv[2])
chain = int(sys.argv[3])
position = int(sys.argv[4])

# Chain order
flops = []
current = None
for line in chain_file.read_text().splitlines():
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain":
        current = int(fields[1])
    elif current == chain:
        flops.append(fields[0].replace("\\", ""))
if position >= len(flops):
    fail(f"chain {chain} has {len(flops)} flip-flops, none at {position}")
flop = flops[position]

# Scan input of that flip-flop
text = netlist.read_text()
pattern = re.compile(r"(\\?" + re.escape(flop) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
found = pattern.search(text)
if not found:
    fail(f"no SI pin of {flop} in {netlist}")
netlist.write_text(text[:found.start()] + found.group(1) + "1'b0" + found.group(3) + text[found.end():])
print(f"tie_scan_input: {flop} SI was {found.group(2)}, now 1'b0")

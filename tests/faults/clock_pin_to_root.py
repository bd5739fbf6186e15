#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_pin_to_root.py : moves one flip-flop onto the clock pin net
# ----------------------------------------------------------------------------
"""usage: clock_pin_to_root.py DEF CLOCK_PORT

Takes the first flip-flop clock pin off a net of the tree and connects it to
the net of CLOCK_PORT, bypassing every tree cell, and rewrites DEF in place.
The wiring is left as it was.
"""
import re
import sys
from pathlib import Path


def fail(message):
    print(f"clock_pin_to_root: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    print(__doc__)
    sys.exit(2)
def_path = Path(sys.argv[1])
port = sys.argv[2]

lines = def_path.read_text().splitlines(keepends=True)
masters = {}
for line in lines:
    component = re.match(r"\s*-\s+(\S+)\s+(\w+)\s+\+", line)
    if component:
        masters[component.group(1)] = component.group(2)
start = next((index for index, line in enumerate(lines) if re.match(r"\s*NETS\s+\d+", line)), None)
if start is None:
    fail(f"{def_path} has no NETS section")

# Net statements
root = None
moved = None
index = start + 1
while index < len(lines) and not re.match(r"\s*END\s+NETS", lines[index]):
    head = re.match(r"\s*-\s+(\S+)", lines[index])
    if head and head.group(1) == port and f"( PIN {port} )" in lines[index]:
        root = index
    elif head and head.group(1).startswith("clknet_") and moved is None:
        for sink in re.finditer(r"\( (\S+) CLK \)", lines[index]):
            if masters.get(sink.group(1), "").startswith(("SDF", "DFF")):
                moved = sink.group(0)
                lines[index] = lines[index].replace(" " + moved, "", 1)
                break
    index += 1
if root is None:
    fail(f"no net of port {port} in {def_path}")
if moved is None:
    fail(f"no flip-flop clock pin on a clknet_ net in {def_path}")

lines[root] = lines[root].replace(f"( PIN {port} )", f"( PIN {port} ) {moved}", 1)
def_path.write_text("".join(lines))
print(f"clock_pin_to_root: {moved} moved to net {port}")

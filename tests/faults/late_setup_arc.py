#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# late_setup_arc.py : adds time to the setup arcs of one view pin
# ----------------------------------------------------------------------------
"""usage: late_setup_arc.py LIBERTY PIN PICOSECONDS

Adds PICOSECONDS to every value of the setup_rising arcs of PIN and rewrites
LIBERTY in place. The view is taken to be in picoseconds.
"""
import re
import sys
from pathlib import Path


def fail(message):
    print(f"late_setup_arc: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    print(__doc__)
    sys.exit(2)
liberty = Path(sys.argv[1])
pin = sys.argv[2]
added = float(sys.argv[3])

text = liberty.read_text()
if not re.search(r'time_unit\s*:\s*"1ps"', text):
    fail(f"{liberty} is not in picoseconds")
start = text.find(f'pin("{pin}")')
if start < 0:
    fail(f"no pin {pin} in {liberty}")
end = text.find("\n    pin(", start + 1)
end = len(text) if end < 0 else end


def shift_values(group):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + added:.2f}", group.group(2))
    return group.group(1) + values + group.group(3)


def shift_arc(arc):
    return re.sub(r"(values\()(.*?)(\);)", shift_values, arc.group(0), flags=re.S)


body, arcs = re.subn(r"timing\(\) \{[^{}]*timing_type : setup_rising;.*?\n      \}", shift_arc, text[start:end], flags=re.S)
if arcs == 0:
    fail(f"{pin} has no setup_rising arc")
liberty.write_text(text[:start] + body + text[end:])
print(f"late_setup_arc: {arcs} setup arcs of {pin} moved by {added:+.1f} ps")

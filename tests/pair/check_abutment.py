#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abutment.py : LLR pins of the abstract match across the column
# ----------------------------------------------------------------------------
"""usage: check_abutment.py BLOCK_LEF"""
import re
import sys
from pathlib import Path

MACRO = "itria_ce"
LLR_BITS = 265


def fail(message):
    print(f"abutment check: FAIL: {message}")
    print("abutment check: 0 passed, 1 failed")
    sys.exit(1)


def read_macro(path):
    """Die size and {pin: [(layer, x0, y0, x1, y1)]} of the macro."""
    text = Path(path).read_text()
    found = re.search(rf"^MACRO\s+{MACRO}\s*$(.*?)^END\s+{MACRO}\s*$", text, re.M | re.S)
    if not found:
        fail(f"{path}: no MACRO {MACRO}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: {MACRO} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = shapes
    return float(size.group(1)), float(size.group(2)), pins


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    width, height, pins = read_macro(sys.argv[1])

    outputs = sorted(name for name in pins if name.startswith("llr_out_"))
    inputs = sorted(name for name in pins if name.startswith("llr_in_"))
    if len(outputs) != LLR_BITS or len(inputs) != LLR_BITS:
        fail(f"{len(inputs)} llr_in and {len(outputs)} llr_out pins, {LLR_BITS} expected of each")

    failures = []
    failed = 0
    for south in outputs:
        north = "llr_in_" + south[len("llr_out_"):]
        faults = []
        if north not in pins:
            faults.append(f"{south} has no partner {north}")
        elif len(pins[south]) != 1 or len(pins[north]) != 1:
            faults.append(f"{south} or {north} has other than one shape")
        else:
            south_layer, south_x0, south_y0, south_x1, _ = pins[south][0]
            north_layer, north_x0, _, north_x1, north_y1 = pins[north][0]
            if south_y0 != 0.0:
                faults.append(f"{south} is not on the south edge (y {south_y0})")
            if north_y1 != height:
                faults.append(f"{north} is not on the north edge (y {north_y1}, die {height})")
            if south_layer != north_layer:
                faults.append(f"{south} is on {south_layer}, {north} on {north_layer}")
            if (south_x0, south_x1) != (north_x0, north_x1):
                faults.append(f"{south} spans x {south_x0} to {south_x1}, {north} {north_x0} to {north_x1}")
        failures += faults
        failed += 1 if faults else 0

    for failure in failures:
        print(f"abutment check: FAIL: {failure}")
    layers = sorted({pins[name][0][0] for name in outputs + inputs if pins[name]})
    print(f"abutment check: {len(outputs)} LLR pin pairs on {', '.join(layers)}, die {width} x {height} um")
    print(f"abutment check: {len(outputs) - failed} passed, {failed} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_arrival.py : port register clock arrival, two layouts
# ----------------------------------------------------------------------------
"""usage: compare_arrival.py BASE.txt NEW.txt TOLERANCE_PS

BASE and NEW are reports of port_arrival.tcl at one corner.
"""
import re
import sys

HEADER = re.compile(r"^# clock arrival at port registers, corner (\w+), ps$")
ROW = re.compile(r"^(\w+)\s+(\w+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")
FIGURES = ("min", "mean", "max")


def read_report(path, failures):
    """Returns the corner and {(interface, clock): (registers, min, mean, max)}."""
    corner = None
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"{path}: {error.strerror}")
        return None, rows
    for number, line in enumerate(lines, 1):
        found = HEADER.match(line)
        if found:
            corner = found.group(1)
            continue
        if line.startswith("#"):
            continue
        found = ROW.match(line.strip())
        if not found:
            failures.append(f"{path}:{number}: unparsed line: {line!r}")
            continue
        key = (found.group(1), found.group(2))
        if key in rows:
            failures.append(f"{path}:{number}: {' '.join(key)} is given twice")
            continue
        rows[key] = (int(found.group(3)),) + tuple(float(found.group(index)) for index in (4, 5, 6))
    if corner is None:
        failures.append(f"{path}: no corner header")
    if not rows:
        failures.append(f"{path}: no interfaces")
    return corner, rows


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        sys.exit(2)
    base_path, new_path = sys.argv[1], sys.argv[2]
    tolerance = float(sys.argv[3])

    failures = []
    base_corner, base = read_report(base_path, failures)
    new_corner, new = read_report(new_path, failures)
    if base_corner and new_corner and base_corner != new_corner:
        failures.append(f"corners differ: {base_corner} in {base_path}, {new_corner} in {new_path}")

    print(f"clock arrival, corner {new_corner or base_corner}, ps (new less base in brackets)")
    print(f"{'interface':<10} {'clock':<5} {'registers':>11} "
          + " ".join(f"{figure:>18}" for figure in FIGURES))
    notes = []
    for key in list(base) + [key for key in new if key not in base]:
        label = " ".join(key)
        if key not in new:
            failures.append(f"{label}: missing in {new_path}")
            continue
        if key not in base:
            failures.append(f"{label}: missing in {base_path}")
            continue
        columns = []
        for index, figure in enumerate(FIGURES, 1):
            difference = new[key][index] - base[key][index]
            columns.append(f"{new[key][index]:9.2f} ({difference:+6.2f})")
            if abs(difference) > tolerance:
                failures.append(f"{label}: {figure} arrival {new[key][index]:.2f} ps against "
                                f"{base[key][index]:.2f} ps, {difference:+.2f} ps is over {tolerance:g} ps")
        if new[key][0] != base[key][0]:
            notes.append(f"{label}: {new[key][0]} registers against {base[key][0]}")
        print(f"{key[0]:<10} {key[1]:<5} {new[key][0]:5d}/{base[key][0]:<5d} " + " ".join(columns))

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"compare_arrival: {len(failures)} failures")
        sys.exit(1)
    print(f"compare_arrival: {len(base)} interface clocks within {tolerance:g} ps")


main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py : failing endpoints grouped by start and end register
# ----------------------------------------------------------------------------
"""Usage: path_classes.py PATHS.tsv [ROWS]

PATHS.tsv is the report of report_classes.tcl. Each endpoint is put in a
class by its start and end register, with bit and generate indices folded,
and the units that its path crosses. Prints count, worst slack and total
negative slack of each class, worst first."""

import re
import sys


def fold(name):
    name = re.sub(r"\$_[A-Z0-9_]+_(/[A-Z]+)?$", "", name)
    name = re.sub(r"/[A-Z0-9]+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit(instance):
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "top"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    rows = int(sys.argv[2]) if len(sys.argv) == 3 else 60
    classes = {}
    count = 0
    with open(sys.argv[1]) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"path classes: FAIL: line {number} has {len(fields)} fields")
            slack = float(fields[0])
            start, end = fold(fields[1]), fold(fields[2])
            units = []
            for instance in fields[3].split():
                name = unit(instance)
                if not units or units[-1] != name:
                    units.append(name)
            key = (start, end, ">".join(units))
            entry = classes.setdefault(key, [0, slack, 0.0])
            entry[0] += 1
            entry[1] = min(entry[1], slack)
            entry[2] += min(slack, 0.0)
            count += 1
    print(f"{count} endpoints in {len(classes)} classes")
    print(f"{'count':>6} {'worst':>8} {'tns':>9}  start -> end (units)")
    for key, (number, worst, total) in sorted(classes.items(), key=lambda item: item[1][1])[:rows]:
        print(f"{number:6d} {worst:8.1f} {total:9.1f}  {key[0]} -> {key[1]} ({key[2]})")


if __name__ == "__main__":
    main()

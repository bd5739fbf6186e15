#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py : instance power by unit, class and clock
# ----------------------------------------------------------------------------
"""usage: power_table.py INSTANCES NETLIST OUTPUT [REPORT]

INSTANCES is the instance table of the sign-off power check
(power/instances.tsv), NETLIST the routed netlist that it was run on, and
OUTPUT the file to write, a reStructuredText table (.rst) or CSV (.csv).
REPORT, the run's report.json, is optional. When it is given, the column
sums of the table must equal its internal, switching and leakage figures.
"""

import csv
import json
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal_w", "switching_w", "leakage_w"]

CLASSES = ["memories", "flip-flops", "clock gates", "clock tree buffers", "hold buffers",
           "combinational cells", "fill, tap and decap"]
UNITS = ["u_ingest", "u_edet", "u_solver", "u_ostage", "u_seq", "u_llr",
         "pilot buffers", "coefficient table", "top"]
UNIT_OF_INSTANCE = {
    "u_ingest": "u_ingest",
    "u_edet": "u_edet",
    "u_solver": "u_solver",
    "u_ostage": "u_ostage",
    "u_seq": "u_seq",
    "u_llr": "u_llr",
    "u_pilot_ram": "pilot buffers",
    "u_coef_ram": "coefficient table",
}
CLOCKS = ["gated", "clk tree", "pclk tree"]

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN", "rd_out"}
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
MEMORY_CELL = re.compile(r"^fakeram")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload)")
HOLD_NAME = re.compile(r"^hold")
# cells that pass a clock on unchanged or inverted
CLOCK_PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB\dx)")

RELATIVE_TOLERANCE = 1e-5
ABSOLUTE_TOLERANCE_W = 1e-12


def fail(message):
    print(f"power table: FAIL: {message}")
    sys.exit(1)


def close(a, b, scale):
    return abs(a - b) <= RELATIVE_TOLERANCE * abs(scale) + ABSOLUTE_TOLERANCE_W


if len(sys.argv) not in (4, 5):
    print(__doc__)
    sys.exit(2)
table_path, netlist_path, output_path = sys.argv[1:4]
report_path = sys.argv[4] if len(sys.argv) == 5 else None
if not output_path.endswith((".rst", ".csv")):
    fail(f"{output_path}: the output must end in .rst or .csv")

# ============================================================================
# Instance table
# ============================================================================

power = {}
cell_of = {}
try:
    with open(table_path, newline="") as table_file:
        reader = csv.reader(table_file, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{table_path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{table_path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{table_path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = {column: float(fields[index[column]]) for column in PARTS + ["total_w"]}
            except ValueError:
                fail(f"{table_path}:{number}: unreadable figure in {fields}")
            if any(value != value or value < 0 for value in values.values()):
                fail(f"{table_path}:{number}: negative or NaN figure in {fields}")
            parts_sum = sum(values[column] for column in PARTS)
            if not close(parts_sum, values["total_w"], values["total_w"]):
                fail(f"{table_path}:{number}: total {values['total_w']} W is not the sum of its parts, {parts_sum} W")
            name = fields[index["instance"]]
            if name in power:
                fail(f"{table_path}:{number}: {name} is listed twice")
            power[name] = values
            cell_of[name] = fields[index["cell"]]
except OSError as error:
    fail(f"cannot read {table_path}: {error}")
if not power:
    fail(f"{table_path} lists no instance")

table_sums = {column: sum(values[column] for values in power.values()) for column in PARTS + ["total_w"]}
if not close(sum(table_sums[column] for column in PARTS), table_sums["total_w"], table_sums["total_w"]):
    fail("the total column does not add up to the sum of the parts")

reported_mw = None
if report_path:
    try:
        figures = json.load(open(report_path))["figures"]
        for column in PARTS:
            reported_w = figures[column.replace("_w", "_power_mw")] / 1000.0
            if not close(reported_w, table_sums[column], table_sums[column]):
                fail(f"{column} sums to {table_sums[column] * 1000:.4f} mW, the report gives {reported_w * 1000:.4f} mW")
        reported_mw = float(figures["power_mw"])
        workload_ns = float(figures["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot take the power figures from {report_path}: {error!r}")

# ============================================================================
# Routed netlist
# ============================================================================

try:
    text = open(netlist_path).read()
except OSError as error:
    fail(f"cannot read {netlist_path}: {error}")
text = re.sub(r"//[^\n]*", "", text)

instance_cell = {}
instance_pins = {}
aliases = {}
for statement in text.split(";"):
    statement = " ".join(statement.split())
    if statement.startswith("endmodule"):
        statement = statement[len("endmodule"):].strip()
    if not statement:
        continue
    keyword = statement.split()[0]
    if keyword in ("module", "input", "output", "inout", "wire"):
        continue
    if keyword == "assign":
        match = re.fullmatch(r"assign (\S+) ?= ?(\S+)", statement)
        if not match:
            fail(f"{netlist_path}: unread statement '{statement[:80]}'")
        aliases[match.group(1)] = match.group(2)
        continue
    match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
    if not match:
        fail(f"{netlist_path}: unread statement '{statement[:80]}'")
    cell, name, body = match.groups()
    name = name.lstrip("\\")
    pins = []
    for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
        for net in expression.strip().strip("{}").split(","):
            net = net.strip()
            if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                pins.append((pin, net.lstrip("\\")))
    instance_cell[name] = cell
    instance_pins[name] = pins
if not instance_cell:
    fail(f"no cells in {netlist_path}")

# Every cell with a netlist view in both files, with the same master
for name, cell in cell_of.items():
    if PHYSICAL_CELL.match(cell):
        continue
    if name not in instance_cell:
        fail(f"{name} ({cell}) of the table is not in {netlist_path}")
    if instance_cell[name] != cell:
        fail(f"{name} is {cell} in the table and {instance_cell[name]} in the netlist")
for name, cell in instance_cell.items():
    if name not in power:
        fail(f"{name} ({cell}) of the netlist is not in the table")

drivers = {}
sinks = defaultdict(list)
for name, pins in instance_pins.items():
    for pin, net in pins:
        if pin in OUTPUT_PINS:
            if net in drivers:
                fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
            drivers[net] = (name, pin)
        else:
            sinks[net].append((name, pin))

# ============================================================================
# Class of each instance
# ============================================================================

def class_of(name):
    cell = cell_of[name]
    if PHYSICAL_CELL.match(cell):
        return "fill, tap and decap"
    if MEMORY_CELL.match(cell):
        return "memories"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if REGISTER_CELL.match(cell):
        return "flip-flops"
    if CLOCK_TREE_NAME.match(name):
        return "clock tree buffers"
    if HOLD_NAME.match(name):
        return "hold buffers"
    return "combinational cells"


classes = {name: class_of(name) for name in power}

# ============================================================================
# Unit of each instance
# ============================================================================

# A cell under a unit's instance belongs to it. Registers, gates and
# memories outside any unit belong to the top. Buffers and logic that the
# tools added take the unit that receives more than half of their load
# pins, followed through other added cells, and else the top.
unit = {}
for name in power:
    if "." in name:
        first = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
        unit[name] = UNIT_OF_INSTANCE.get(first, "top")
    elif classes[name] in ("flip-flops", "clock gates", "memories", "fill, tap and decap"):
        unit[name] = "top"

attribution = defaultdict(int)


def resolve(start):
    # depth-first over the load cells, without recursion
    stack = [start]
    visiting = set()
    while stack:
        name = stack[-1]
        if name in unit:
            stack.pop()
            continue
        waiting = []
        for pin, net in instance_pins[name]:
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in sinks.get(net, []):
                if load not in unit and load not in visiting:
                    waiting.append(load)
        if waiting and name not in visiting:
            visiting.add(name)
            stack.extend(waiting)
            continue
        votes = defaultdict(int)
        loads = 0
        for pin, net in instance_pins[name]:
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in sinks.get(net, []):
                loads += 1
                if load in unit:
                    votes[unit[load]] += 1
        best = max(votes, key=votes.get) if votes else None
        if best is not None and 2 * votes[best] > loads:
            unit[name] = best
            attribution["whole load in one unit" if votes[best] == loads else "most of the load in one unit"] += 1
        else:
            unit[name] = "top"
            attribution["load shared or none, so top"] += 1
        visiting.discard(name)
        stack.pop()


for name in instance_cell:
    if name not in unit:
        resolve(name)
attribution["by instance name"] = sum(1 for name in power if "." in name)

# ============================================================================
# Clock of each flip-flop
# ============================================================================

def clock_of(name):
    net = dict(instance_pins[name]).get("CLK")
    if net is None:
        fail(f"flip-flop {name} has no CLK pin")
    for _ in range(64):
        net = aliases.get(net, net)
        if net == "clk":
            return "clk tree"
        if net == "pclk":
            return "pclk tree"
        if net not in drivers:
            fail(f"the clock of {name} stops at net {net}, which has no driver")
        driver, pin = drivers[net]
        driver_cell = instance_cell[driver]
        if CLOCK_GATE_CELL.match(driver_cell):
            return "gated"
        if not CLOCK_PASS_CELL.match(driver_cell):
            fail(f"the clock of {name} comes from {driver} ({driver_cell}), neither a gate, buffer nor port")
        net = dict(instance_pins[driver]).get("A")
    fail(f"the clock of {name} passes more than 64 buffers")


clock = {name: clock_of(name) for name in power if classes[name] == "flip-flops"}

# ============================================================================
# Sums
# ============================================================================

def zero():
    return {"cells": 0, **{column: 0.0 for column in PARTS + ["total_w"]}}


def add(entry, name):
    entry["cells"] += 1
    for column in PARTS + ["total_w"]:
        entry[column] += power[name][column]


by_class = {name: zero() for name in CLASSES}
by_unit = {name: {class_name: zero() for class_name in CLASSES + ["all"]} for name in UNITS}
by_clock = {name: {clock_name: zero() for clock_name in CLOCKS} for name in UNITS}
for name in power:
    add(by_class[classes[name]], name)
    add(by_unit[unit[name]][classes[name]], name)
    add(by_unit[unit[name]]["all"], name)
    if name in clock:
        add(by_clock[unit[name]][clock[name]], name)

total_w = table_sums["total_w"]
class_sum = sum(entry["total_w"] for entry in by_class.values())
unit_sum = sum(entry["all"]["total_w"] for entry in by_unit.values())
if not close(class_sum, total_w, total_w) or not close(unit_sum, total_w, total_w):
    fail(f"classes give {class_sum * 1000:.4f} mW and units {unit_sum * 1000:.4f} mW, the table {total_w * 1000:.4f} mW")
if sum(entry["cells"] for entry in by_class.values()) != len(power):
    fail("a cell was left out of the classes")

# ============================================================================
# Tables
# ============================================================================

def milliwatts(value):
    return f"{value * 1000:.2f}"


class_rows = [[name, str(by_class[name]["cells"])] + [milliwatts(by_class[name][column]) for column in PARTS + ["total_w"]]
              for name in CLASSES]
class_rows.append(["total", str(len(power))] + [milliwatts(table_sums[column]) for column in PARTS + ["total_w"]])

unit_rows = [[name] + [milliwatts(by_unit[name][class_name]["total_w"]) for class_name in CLASSES[:-1] + ["all"]]
             for name in UNITS]
unit_rows.append(["total"] + [milliwatts(by_class[class_name]["total_w"]) for class_name in CLASSES[:-1]]
                 + [milliwatts(total_w)])

clock_rows = []
for name in UNITS:
    row = [name]
    for clock_name in CLOCKS:
        row += [str(by_clock[name][clock_name]["cells"]), milliwatts(by_clock[name][clock_name]["total_w"])]
    clock_rows.append(row)
row = ["total"]
for clock_name in CLOCKS:
    row += [str(sum(by_clock[name][clock_name]["cells"] for name in UNITS)),
            milliwatts(sum(by_clock[name][clock_name]["total_w"] for name in UNITS))]
clock_rows.append(row)

tables = [
    ("Instance power by class, in mW.",
     ["class", "cells", "internal", "switching", "leakage", "total"], class_rows),
    ("Instance power by unit and class, in mW.",
     ["unit", "memories", "flip-flops", "clock gates", "clock tree", "hold", "logic", "total"], unit_rows),
    ("Flip-flops by unit and clock source, as count and mW.",
     ["unit", "gated", "gated mW", "clk tree", "clk tree mW", "pclk tree", "pclk tree mW"], clock_rows),
]


def grid(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.rjust(width) if column else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


rst_lines = []
for title, header, rows in tables:
    rst_lines += [title, ""] + grid(header, rows) + [""]
print("\n".join(rst_lines))
print("Unit of each netlist cell:")
for reason in ["by instance name", "whole load in one unit", "most of the load in one unit", "load shared or none, so top"]:
    print(f"  {reason:32} {attribution[reason]:7d}")
print(f"power table: {len(power)} instances, {total_w * 1000:.2f} mW")
if reported_mw is not None:
    print(f"power table: the run reports {reported_mw:.2f} mW over {workload_ns:.1f} ns")

try:
    with open(output_path, "w", newline="") as output:
        if output_path.endswith(".rst"):
            output.write("\n".join(rst_lines))
        else:
            writer = csv.writer(output)
            writer.writerow(["table", "group", "part", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])

            def write(table, group, part, entry):
                writer.writerow([table, group, part, entry["cells"]]
                                + [f"{entry[column] * 1000:.4f}" for column in PARTS + ["total_w"]])

            for name in CLASSES:
                write("class", name, "all", by_class[name])
            for name in UNITS:
                for class_name in CLASSES + ["all"]:
                    write("unit", name, class_name, by_unit[name][class_name])
            for name in UNITS:
                for clock_name in CLOCKS:
                    write("flip-flop clock", name, clock_name, by_clock[name][clock_name])
except OSError as error:
    fail(f"cannot write {output_path}: {error}")

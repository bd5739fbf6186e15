#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_origin.py : cell count and area by origin
# ----------------------------------------------------------------------------
"""usage: area_origin.py NETLIST DEF SYNTH --lef LEF... [--label NAME]
                      [--against NETLIST DEF SYNTH] [--against-label NAME]
                      [--halo-x UM] [--halo-y UM] [--tsv FILE]

NETLIST is the final netlist of a release, DEF its final DEF and SYNTH the
synthesis netlist that its layout started from. The LEF files give the sizes
of the standard cells and macros. Every instance is given an origin from its
name and master, in the way flow/report_cells.tcl does, and hold cells are
classed by the path they delay with the rules of flow/hold_classes.py, with
port paths split into input and output. The script prints one row per
origin with the count and the area in um2, and the floorplan areas and
utilisation below them. --tsv writes the same table as tab-separated values.

Synthesis cells are counted at their synthesized master, except flip-flops
and latches, which are counted at their placed master so that the scan swap
stays in the synthesis row. A synthesis cell whose master changed in the
layout is counted again in the row of resized cells, whose area is the
placed area minus the synthesized area. The totals leave that count out.

Taps, fill and decap are taken from the DEF when the netlist has none.
Taps are part of the cell area, and fill and decap are listed but are not.
The macro area with halos is the union of the macros grown by the halo
(MACRO_ROWS_HALO_X and _Y of the flow, 1.08 um unless given) and clipped
to the core. The row area is the core area less that union.

With --against, a second release is printed beside the first, with the
difference (first less second). Any input that cannot be read in full
stops the script with exit status 1, as does a table that misses the
standard-cell area of the DEF by more than 0.1%.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_classes  # noqa: E402

HOLD_CLASSES = ["input port path", "output port path", "scan shift hop", "memory path", "functional path"]

ROWS = (["synthesis", "resized by repair", "setup and slew repair", "port buffer",
         "scan enable tree", "clock gate", "clock tree"]
        + [f"hold, {kind}" for kind in HOLD_CLASSES]
        + ["spare", "spare tie", "tie", "tap"])
PHYSICAL_ROWS = ["fill", "decap"]

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL")
REPAIR = re.compile(r"^(rebuffer|split|remap|wire|max_cap|max_length|max_slew|gain|load_slew)\d*")
DBU_PER_UM = 1000


class InputError(Exception):
    pass


def fail(message):
    sys.exit(f"area origin: FAIL: {message}")


def open_file(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return open(path)


def plain_name(name):
    """Instance name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        return name[1:].rstrip()
    return name


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def micro(value):
    """A LEF length in um as an integer number of database units."""
    return int(round(float(value) * DBU_PER_UM))


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open_file(path) as handle:
            macro = None
            site = None
            properties = False
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if properties or words[0] == "PROPERTYDEFINITIONS":
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO" and macro is None:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None}
                elif words[0] == "SITE" and macro is None and site is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    if macro is not None and masters[macro]["size"] is None:
                        raise InputError(f"{path}:{number}: macro {macro} has no SIZE")
                    macro = site = None
                elif words[0] == "CLASS" and macro is not None and masters[macro]["class"] is None:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and (macro or site):
                    match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    if not match:
                        raise InputError(f"{path}:{number}: SIZE not understood: {line.strip()}")
                    size = (micro(match.group(1)), micro(match.group(2)))
                    if macro:
                        masters[macro]["size"] = size
                    else:
                        sites[site] = size
            if macro is not None:
                raise InputError(f"{path}: macro {macro} has no END")
    return masters, sites


# ============================================================================
# Structural Verilog
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class Statement:
    """Tokens of one statement, read from the front."""

    def __init__(self, tokens, path, text):
        self.tokens = tokens
        self.index = 0
        self.path = path
        self.text = text

    def error(self, reason):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, position) + 1
        words = " ".join(token[1] for token in self.tokens[:12])
        raise InputError(f"{self.path}:{line}: statement not parsed ({reason}): {words} ...")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)

    def take(self, kind=None, text=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] not in kind) or (text and token[1] != text):
            self.error(f"expected {text or '/'.join(kind)}")
        self.index += 1
        return token[1]

    def done(self):
        if self.index != len(self.tokens):
            self.error("unexpected text")

    def reference(self):
        self.take(("name", "escaped"))
        if self.peek()[1] == "[":
            self.take(text="[")
            self.take(("number",))
            if self.peek()[1] == ":":
                self.take(text=":")
                self.take(("number",))
            self.take(text="]")

    def expression(self):
        kind, text, _ = self.peek()
        if text == "{":
            self.take(text="{")
            self.expression()
            while self.peek()[1] == ",":
                self.take(text=",")
                self.expression()
            self.take(text="}")
        elif kind == "number":
            self.take(("number",))
        else:
            self.reference()


def read_verilog(path):
    """Instance name (unescaped) to master, for a flat structural netlist."""
    with open_file(path) as handle:
        text = handle.read()
    tokens = []
    statements = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group(), match.start()))
        if kind == "symbol" and match.group() == ";" or kind == "name" and match.group() == "endmodule":
            statements.append(Statement(tokens, path, text))
            tokens = []
    if tokens:
        Statement(tokens, path, text).error("no closing semicolon")

    modules = 0
    instances = {}
    for statement in statements:
        kind, word, _ = statement.peek()
        if word == "module":
            modules += 1
            statement.take(text="module")
            statement.take(("name", "escaped"))
            if statement.peek()[1] == "(":
                statement.take(text="(")
                statement.reference()
                while statement.peek()[1] == ",":
                    statement.take(text=",")
                    statement.reference()
                statement.take(text=")")
            statement.take(text=";")
        elif word == "endmodule":
            statement.take(text="endmodule")
        elif word in DECLARATIONS:
            statement.take(text=word)
            if statement.peek()[1] == "[":
                statement.take(text="[")
                statement.take(("number",))
                statement.take(text=":")
                statement.take(("number",))
                statement.take(text="]")
            statement.take(("name", "escaped"))
            while statement.peek()[1] == ",":
                statement.take(text=",")
                statement.take(("name", "escaped"))
            statement.take(text=";")
        elif word == "assign":
            statement.take(text="assign")
            statement.expression()
            statement.take(text="=")
            statement.expression()
            statement.take(text=";")
        elif kind == "name":
            master = statement.take(("name",))
            name = plain_name(statement.take(("name", "escaped")))
            statement.take(text="(")
            if statement.peek()[1] == ".":
                while True:
                    statement.take(text=".")
                    statement.take(("name",))
                    statement.take(text="(")
                    if statement.peek()[1] != ")":
                        statement.expression()
                    statement.take(text=")")
                    if statement.peek()[1] != ",":
                        break
                    statement.take(text=",")
            statement.take(text=")")
            statement.take(text=";")
            if name in instances:
                statement.error(f"instance {name} declared twice")
            instances[name] = master
        else:
            statement.error("unknown statement")
        statement.done()
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist of one module is expected")
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# ============================================================================
# DEF
# ============================================================================

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*?)\s*;$", re.S)
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "PROPERTY",
                      "HALO", "ROUTEHALO", "MASKSHIFT"}
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;")


def read_def(path):
    layout = {"units": None, "rows": [], "components": {}, "status": {}}
    declared = None
    with open_file(path) as handle:
        section = None
        pending = ""
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(text.split()[3])
                elif text.startswith("ROW "):
                    match = ROW.fullmatch(text)
                    if not match:
                        raise InputError(f"{path}:{number}: ROW not parsed: {text}")
                    layout["rows"].append(match.groups())
                elif text.startswith("COMPONENTS "):
                    declared = int(text.split()[1])
                    section = "components"
                continue
            if text == "END COMPONENTS":
                break
            if not text:
                continue
            pending = f"{pending} {text}" if pending else text
            if not pending.endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if not match:
                raise InputError(f"{path}:{number}: component not parsed: {pending}")
            name, master, rest = def_name(match.group(1)), match.group(2), match.group(3)
            status, place = "UNPLACED", None
            for part in filter(None, (piece.strip() for piece in rest.split("+"))):
                words = part.split()
                if words[0] in ("PLACED", "FIXED", "COVER"):
                    found = re.fullmatch(r"\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", part)
                    if not found:
                        raise InputError(f"{path}:{number}: placement not parsed: {pending}")
                    status = words[0]
                    place = (int(found.group(1)), int(found.group(2)), found.group(3))
                elif words[0] == "UNPLACED":
                    status = "UNPLACED"
                elif words[0] not in COMPONENT_KEYWORDS:
                    raise InputError(f"{path}:{number}: component attribute not parsed: {pending}")
            if name in layout["components"]:
                raise InputError(f"{path}:{number}: component {name} listed twice")
            layout["components"][name] = (master, status, place)
            layout["status"][status] = layout["status"].get(status, 0) + 1
            pending = ""
        else:
            raise InputError(f"{path}: no complete COMPONENTS section")
    if layout["units"] != DBU_PER_UM:
        raise InputError(f"{path}: {layout['units']} database units per um, {DBU_PER_UM} expected")
    if declared != len(layout["components"]):
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(layout['components'])} read")
    if not layout["rows"]:
        raise InputError(f"{path}: no ROW statements before COMPONENTS")
    return layout


# ============================================================================
# Hold cells by class
# ============================================================================

def hold_class_by_cell(path):
    """Class of each hold cell, from the chain walk of flow/hold_classes.py."""
    inputs, outputs, drivers, loads, cells = hold_classes.read_netlist(path)
    port_bus = hold_classes.port_bus
    output_names = {port_bus(name) for name in outputs}
    input_names = {port_bus(name) for name in inputs}
    hold = {name for name in cells if re.fullmatch(r"hold\d+", name)}
    output_net = {}
    input_net = {}
    for net, (name, pin) in drivers.items():
        output_net[name] = net
    for net, pins in loads.items():
        for name, pin in pins:
            input_net.setdefault(name, net)

    counts = {"scan shift hop": 0, "memory path": 0, "port path": 0, "functional path": 0}
    classes = {}
    for name in hold:
        upstream = input_net.get(name)
        if upstream in drivers and drivers[upstream][0] in hold:
            continue

        # down the chain to its loads
        length = 0
        members = []
        sinks = []
        frontier = [name]
        while frontier:
            current = frontier.pop()
            length += 1
            if current in hold:
                members.append(current)
            net = output_net.get(current)
            if net is None:
                continue
            if port_bus(net) in output_names or net in outputs:
                sinks.append(("port", "out"))
            for load, pin in loads.get(net, []):
                if load in hold or (cells.get(load, "").startswith("BUF") and pin == "A"
                                    and port_bus(output_net.get(load, "")) in output_names):
                    frontier.append(load)
                else:
                    sinks.append((load, pin))

        # up through buffers to a register, a gate or a port
        net = upstream
        for hop in range(8):
            source = drivers.get(net)
            if source is None or not cells.get(source[0], "").startswith(("BUF", "HB")):
                break
            net = input_net.get(source[0])
        from_port = source is None and net is not None and (net in inputs or port_bus(net) in input_names)

        # on through logic to registers, macros and ports
        reached = []
        seen = set()
        frontier = list(sinks)
        while frontier and len(seen) < 64:
            load, pin = frontier.pop()
            if (load, pin) in seen:
                continue
            seen.add((load, pin))
            cell = cells.get(load, "")
            if load == "port" or cell.startswith(hold_classes.MACROS) or pin in ("D", "SI", "SE", "ENA") \
                    or cell.startswith(("DFF", "SDF", "ICG")):
                reached.append((load, pin))
                continue
            net = output_net.get(load)
            if port_bus(net or "") in output_names:
                reached.append(("port", "out"))
            for next_load, next_pin in loads.get(net, []):
                frontier.append((next_load, next_pin))
        sinks = reached or sinks

        if any(pin == "SI" for load, pin in sinks):
            kind = "scan shift hop"
        elif any(cells.get(load, "").startswith(hold_classes.MACROS) for load, pin in sinks):
            kind = "memory path"
        elif from_port:
            kind = "input port path"
        elif any(load == "port" for load, pin in sinks):
            kind = "output port path"
        else:
            kind = "functional path"
        counts["port path" if kind.endswith("port path") else kind] += length
        for member in members:
            classes[plain_name(member)] = kind

    # The walk must give the counts of flow/hold_classes.py itself
    total, chains, reference = hold_classes.classify(path)
    if reference != counts or total != len(hold):
        raise InputError(f"{path}: hold classes {counts} differ from flow/hold_classes.py {reference}")
    return classes


# ============================================================================
# Origin of each instance
# ============================================================================

def origin_of(name, master, synthesized):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if re.match(r"spare_.*_tie_", name):
        return "spare tie"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("TIE"):
        return "tie"
    if re.match(r"(clkbuf|clkload)", name):
        return "clock tree"
    if re.fullmatch(r"hold\d+", name):
        return "hold"
    if REPAIR.match(name):
        return "setup and slew repair"
    if re.fullmatch(r"(input|output)\d+", name) or name.startswith("port_buffer"):
        return "port buffer"
    if name.startswith("scan_en_buffer_"):
        return "scan enable tree"
    if master.startswith("ICG"):
        return "clock gate"
    if name in synthesized:
        return "synthesis"
    return None


def rectangle_union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def measure(netlist_path, def_path, synth_path, masters, sites, halo):
    netlist = read_verilog(netlist_path)
    synthesized = read_verilog(synth_path)
    layout = read_def(def_path)
    components = layout["components"]

    def area_of(master, where):
        if master not in masters:
            raise InputError(f"{where}: master {master} is in no LEF given")
        width, height = masters[master]["size"]
        return width * height

    def is_block(master):
        return (masters.get(master, {}).get("class") or "").startswith("BLOCK")

    # netlist against DEF
    for name, master in netlist.items():
        area_of(master, netlist_path)
        if name not in components:
            raise InputError(f"{def_path}: instance {name} of the netlist is not a component")
        if components[name][0] != master:
            raise InputError(f"{def_path}: {name} is {components[name][0]}, the netlist has {master}")
        if components[name][1] == "UNPLACED":
            raise InputError(f"{def_path}: {name} is not placed")
    for master in set(synthesized.values()):
        area_of(master, synth_path)

    holds = hold_class_by_cell(netlist_path)
    rows = {row: [0, 0] for row in ROWS + PHYSICAL_ROWS}
    sources = {"tap": set(), "fill": set(), "decap": set()}
    removed = [0, 0]
    macros = []

    def add(row, area, count=1):
        rows[row][0] += count
        rows[row][1] += area

    for name, master in netlist.items():
        area = area_of(master, netlist_path)
        if is_block(master):
            macros.append(name)
            continue
        origin = origin_of(name, master, synthesized)
        if origin is None:
            raise InputError(f"{netlist_path}: instance {name} ({master}) has no origin")
        if origin == "hold":
            if name not in holds:
                raise InputError(f"{netlist_path}: hold cell {name} is in no class")
            origin = f"hold, {holds[name]}"
        if origin in sources:
            sources[origin].add("netlist")
        if origin != "synthesis":
            add(origin, area)
            continue
        before = area_of(synthesized[name], synth_path)
        if master == synthesized[name] or master.startswith(SEQUENTIAL):
            add("synthesis", area)
        else:
            add("synthesis", before)
            add("resized by repair", area - before)
    for name, master in synthesized.items():
        if name not in netlist and not is_block(master):
            removed[0] += 1
            removed[1] += area_of(master, synth_path)

    # physical cells that only the DEF holds
    for name, (master, status, place) in components.items():
        if name in netlist:
            continue
        origin = origin_of(name, master, ())
        if origin not in ("tap", "fill", "decap"):
            raise InputError(f"{def_path}: component {name} ({master}) is not in the netlist")
        sources[origin].add("DEF")
        add(origin, area_of(master, def_path))

    # floorplan
    site_width, site_height = sites.get(layout["rows"][0][0], (None, None))
    if site_width is None:
        raise InputError(f"{def_path}: site {layout['rows'][0][0]} is in no LEF given")
    row_boxes = []
    site_area = 0
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        x, y, across, up = int(x), int(y), int(across), int(up)
        step_x = int(step_x or site_width)
        step_y = int(step_y or site_height)
        site_area += across * up * site_width * site_height
        row_boxes.append((x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macro_area = 0
    halo_boxes = []
    for name in macros:
        master, status, (x, y, orient) = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_area += width * height
        box = (x - halo[0], y - halo[1], x + width + halo[0], y + height + halo[1])
        halo_boxes.append((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])))
    halo_area = rectangle_union_area(halo_boxes)

    cells = [sum(rows[row][0] for row in ROWS if row != "resized by repair"),
             sum(rows[row][1] for row in ROWS)]
    physical = [sum(rows[row][index] for row in PHYSICAL_ROWS) for index in (0, 1)]
    def_area = sum(area_of(master, def_path) for master, status, place in components.values()
                   if not is_block(master))
    def_count = sum(1 for master, status, place in components.values() if not is_block(master))

    return {
        "rows": rows, "cells": cells, "physical": physical, "removed": removed,
        "core": core_area, "macros": [len(macros), macro_area], "halo": halo_area,
        "row_area": core_area - halo_area, "sites": site_area, "def": [def_count, def_area],
        "sources": sources, "status": layout["status"],
    }


# ============================================================================
# Report
# ============================================================================

def um2(area):
    return area / (DBU_PER_UM * DBU_PER_UM)


def table(result):
    """Lines of (item, unit, count, value) for one release."""
    lines = []
    for row in ROWS:
        count, area = result["rows"][row]
        lines.append((row, "um2", count, um2(area)))
    lines.append(("cells", "um2", result["cells"][0], um2(result["cells"][1])))
    for row in PHYSICAL_ROWS:
        count, area = result["rows"][row]
        lines.append((f"{row} (not in cells)", "um2", count, um2(area)))
    lines.append(("all standard cells", "um2", result["cells"][0] + result["physical"][0],
                  um2(result["cells"][1] + result["physical"][1])))
    lines.append(("DEF standard cells", "um2", result["def"][0], um2(result["def"][1])))
    lines.append(("synthesis cells removed", "um2", result["removed"][0], um2(result["removed"][1])))
    lines.append(("core", "um2", None, um2(result["core"])))
    lines.append(("macros", "um2", result["macros"][0], um2(result["macros"][1])))
    lines.append(("macros with halos", "um2", result["macros"][0], um2(result["halo"])))
    lines.append(("rows (core less macros with halos)", "um2", None, um2(result["row_area"])))
    lines.append(("row sites in the DEF", "um2", None, um2(result["sites"])))
    lines.append(("cells over rows", "%", None, 100.0 * result["cells"][1] / result["row_area"]))
    lines.append(("cells and macros over core", "%", None,
                  100.0 * (result["cells"][1] + result["macros"][1]) / result["core"]))
    return lines


def cross_check(label, result):
    table_area = result["cells"][1] + result["physical"][1]
    table_count = result["cells"][0] + result["physical"][0]
    error = abs(table_area - result["def"][1]) / result["def"][1]
    print(f"{label}: table {um2(table_area):.3f} um2 in {table_count} cells, DEF components "
          f"{um2(result['def'][1]):.3f} um2 in {result['def'][0]}, difference {100.0 * error:.4f}%")
    if error > 0.001 or table_count != result["def"][0]:
        fail(f"{label}: the table does not add up to the standard-cell area of the DEF")


def number(value, digits):
    if value is None:
        return "-"
    return f"{value:.{digits}f}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[0].replace("usage: ", ""))
    parser.add_argument("netlist")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("synth")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label")
    parser.add_argument("--against", nargs=3, metavar=("NETLIST", "DEF", "SYNTH"))
    parser.add_argument("--against-label")
    parser.add_argument("--halo-x", type=float, default=1.08)
    parser.add_argument("--halo-y", type=float, default=1.08)
    parser.add_argument("--tsv")
    arguments = parser.parse_args()

    releases = [(arguments.label, (arguments.netlist, arguments.def_file, arguments.synth))]
    if arguments.against:
        releases.append((arguments.against_label, tuple(arguments.against)))
    halo = (micro(arguments.halo_x), micro(arguments.halo_y))

    results = []
    try:
        masters, sites = read_lef(arguments.lef)
        for label, paths in releases:
            label = label or os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(paths[0]))))
            results.append((label, measure(*paths, masters, sites, halo)))
    except InputError as error:
        fail(error)

    # rows side by side
    tables = [table(result) for label, result in results]
    header = ["item", "unit"]
    for label, result in results:
        header += [f"{label} count", f"{label} value"]
    if len(results) == 2:
        header += ["difference count", "difference value"]
    lines = []
    for index, (item, unit, count, value) in enumerate(tables[0]):
        fields = [item, unit]
        for other in tables:
            fields += [other[index][2], other[index][3]]
        if len(results) == 2:
            second = tables[1][index]
            fields += [None if count is None else count - second[2], value - second[3]]
        lines.append(fields)

    widths = [max(len(header[0]), *(len(line[0]) for line in lines)), 4] + [12] * (len(header) - 2)
    print("  ".join(f"{text:<{widths[0]}}" if index == 0 else f"{text:>{widths[index]}}"
                    for index, text in enumerate(header)))
    for line in lines:
        digits = 2 if line[1] == "%" else 3
        cells = [line[0], line[1]] + [number(field, digits) for field in line[2:]]
        print("  ".join(f"{text:<{widths[0]}}" if index == 0 else f"{text:>{widths[index]}}"
                        for index, text in enumerate(cells)))

    # notes
    for label, result in results:
        found = ", ".join(f"{origin} from the {' and '.join(sorted(where))}" if where else f"no {origin}"
                          for origin, where in result["sources"].items())
        status = ", ".join(f"{count} {status}" for status, count in sorted(result["status"].items()))
        print(f"{label}: {found}. Fill and decap are not counted in the cell area. Placement: {status}.")
    for label, result in results:
        cross_check(label, result)

    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for line in lines:
                digits = 2 if line[1] == "%" else 3
                handle.write("\t".join([line[0], line[1]] + [number(field, digits) if field is not None else ""
                                                             for field in line[2:]]) + "\n")
        print(f"area origin: wrote {arguments.tsv}")


if __name__ == "__main__":
    main()

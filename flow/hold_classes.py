#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py : hold buffers of a netlist by the path they delay
# ----------------------------------------------------------------------------
"""Usage: hold_classes.py NETLIST [NETLIST ...]

Each chain of hold buffers (instances named hold<N>) is followed down to the
pins it feeds and up to the pin that drives it. The chain is counted as a
scan shift hop when it reaches a scan input (SI), as a memory path when it
reaches a macro pin through logic, as a port path when an input port drives it or it feeds
an output port, and as a functional path otherwise."""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BUS_PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*\{([^}]*)\}\s*\)")
MACRO_OUTPUT_PINS = {"rd_out"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACROS = ("fakeram",)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    inputs, outputs = set(), set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            (inputs if kind == "input" else outputs).add(name.strip())
    drivers, loads, cells = {}, {}, {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        cells[name] = cell
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        # Macro buses are written as concatenations, one net a bit
        for pin, nets in BUS_PIN.findall(pins):
            for net in (part.strip() for part in nets.split(",")):
                if not net or net.startswith(("1'b", "0'b")):
                    continue
                if pin in MACRO_OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return inputs, outputs, drivers, loads, cells


def port_bus(net):
    return re.sub(r"\[\d+\]$", "", net)


def classify(path):
    inputs, outputs, drivers, loads, cells = read_netlist(path)
    outputs_by_net = {}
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
    chains = 0
    for name in hold:
        upstream = input_net.get(name)
        if upstream in drivers and drivers[upstream][0] in hold:
            continue
        chains += 1
        length = 0
        sinks = []
        frontier = [name]
        while frontier:
            current = frontier.pop()
            length += 1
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
        # on through logic to the registers, macros and ports it reaches
        reached = []
        seen = set()
        frontier = list(sinks)
        while frontier and len(seen) < 64:
            load, pin = frontier.pop()
            if (load, pin) in seen:
                continue
            seen.add((load, pin))
            cell = cells.get(load, "")
            if load == "port" or cell.startswith(MACROS) or pin in ("D", "SI", "SE", "ENA") \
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
        elif any(cells.get(load, "").startswith(MACROS) for load, pin in sinks):
            kind = "memory path"
        elif from_port or any(load == "port" for load, pin in sinks):
            kind = "port path"
        else:
            kind = "functional path"
        counts[kind] += length
    return len(hold), chains, counts


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        total, chains, counts = classify(path)
        if total == 0:
            print(f"hold classes: {path}: no hold buffers")
            continue
        if sum(counts.values()) != total:
            sys.exit(f"hold classes: FAIL: {path}: {sum(counts.values())} of {total} hold buffers classed")
        print(f"{path}: {total} hold buffers in {chains} chains")
        for kind, count in counts.items():
            print(f"  {kind:16s} {count:6d}  {100.0 * count / total:5.1f}%")


if __name__ == "__main__":
    main()

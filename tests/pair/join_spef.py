#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# join_spef.py : one SPEF for itria_pair from the block's SPEF
# ----------------------------------------------------------------------------
"""usage: join_spef.py PAIR_VERILOG BLOCK_SPEF OUTPUT_SPEF"""
import re
import sys
from pathlib import Path

INSTANCES = ("u_north", "u_south")
SOUTH_NODE_OFFSET = 1000000
JOIN_NODE = 2000000


def fail(message):
    print(f"join_spef: FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Pair netlist
# ============================================================================

def read_pair(path):
    """Ports of the pair {name: (direction, width)} and, for each instance,
    its connections {block port: pair net}, both bit by bit."""
    text = re.sub(r"//.*", "", Path(path).read_text())
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", text):
        bits = range(int(lsb), int(msb) + 1) if msb else [None]
        for bit in bits:
            ports[name if bit is None else f"{name}[{bit}]"] = "I" if direction == "input" else "O"
    widths = {}
    for msb, lsb, name in re.findall(r"\bwire\s+\[(\d+):(\d+)\]\s+(\w+)", text):
        widths[name] = (int(lsb), int(msb))
    for name in {re.sub(r"\[\d+\]$", "", port) for port in ports}:
        bits = [int(m.group(1)) for port in ports if (m := re.fullmatch(re.escape(name) + r"\[(\d+)\]", port))]
        if bits:
            widths[name] = (min(bits), max(bits))

    connections = {}
    for instance in INSTANCES:
        found = re.search(r"\bitria_ce\s+" + instance + r"\s*\((.*?)\);", text, re.S)
        if not found:
            fail(f"{path}: no instance {instance}")
        pins = {}
        for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", found.group(1)):
            if net in widths:
                low, high = widths[net]
                for bit in range(low, high + 1):
                    pins[f"{port}[{bit}]"] = f"{net}[{bit}]"
            else:
                pins[port] = net
        connections[instance] = pins
    return ports, connections


# ============================================================================
# Block SPEF
# ============================================================================

def read_block(path):
    """Header lines, name map, ports and the D_NET sections of the block."""
    header, names, ports, nets = [], {}, {}, []
    section = "header"
    current = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                current = [line]
                nets.append(current)
                continue
            if section == "header":
                header.append(line)
            elif section == "names" and line.startswith("*"):
                index, name = line.split(maxsplit=1)
                names[index] = name
            elif section == "ports" and line.strip():
                name, direction = line.split()[:2]
                ports[name] = direction
            elif section == "nets" and current is not None:
                current.append(line)
    if not names or not ports or not nets:
        fail(f"{path}: no name map, ports or nets")
    return header, names, ports, nets


# ============================================================================
# Renaming
# ============================================================================

class Renamer:
    """Maps the block's node names into the pair for one instance."""

    def __init__(self, instance, offset, port_of_net, connections, pair_ports, top_index):
        self.instance = instance
        self.offset = offset
        self.port_of_net = port_of_net
        self.port_nets = connections
        self.pair_ports = pair_ports
        self.top_index = top_index
        self.node_offset = SOUTH_NODE_OFFSET if instance == "u_south" else 0

    def net(self, reference):
        port = self.port_of_net.get(reference)
        return None if port is None else self.port_nets[port]

    def node(self, token):
        if ":" in token:
            head, tail = token.rsplit(":", 1)
            pair_net = self.net(head) if head.startswith("*") else None
            if pair_net is not None:
                return f"{self.top_index[pair_net]}:{int(tail) + self.node_offset}"
            if head.startswith("*"):
                return f"*{int(head[1:]) + self.offset}:{tail}"
            return f"{self.instance}/{head}:{tail}"
        pair_net = self.port_nets.get(token)
        if pair_net is not None:
            return self.join_node(pair_net)
        fail(f"{self.instance}: node {token} is neither a pin, a net node nor a port")

    def join_node(self, pair_net):
        return pair_net if pair_net in self.pair_ports else f"{self.top_index[pair_net]}:{JOIN_NODE}"


# A net that crosses an instance pin is joined into the pair's net at that
# pin, so that the wire on each side and the abutted link form one RC network.
# A SPEF read for each instance (read_spef -path) leaves such nets without
# part of their wire, 7 ps on the link and up to 47 ps at the scan outputs.
def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    pair_verilog, block_spef, output_spef = sys.argv[1:]

    pair_ports, connections = read_pair(pair_verilog)
    header, names, block_ports, nets = read_block(block_spef)

    for instance, pins in connections.items():
        missing = sorted(set(block_ports) - set(pins))
        if missing:
            fail(f"{instance}: block ports without a pair net, first {missing[0]}")

    # A net is a port net by its *P entry; its name may differ from the port's
    port_of_net = {}
    for section in nets:
        for line in section:
            if line.startswith("*P "):
                port_of_net[section[0].split()[1]] = line.split()[1]
    if sorted(port_of_net.values()) != sorted(block_ports):
        fail("the port nets of the block SPEF do not match its ports")

    # Name map: the block's indices shifted for each instance, then pair nets
    highest = max(int(index[1:]) for index in names)
    offsets = {"u_north": 0, "u_south": highest}
    pair_nets = sorted({net for pins in connections.values() for net in pins.values()})
    top_index = {net: f"*{2 * highest + 1 + number}" for number, net in enumerate(pair_nets)}

    renamers = {}
    for instance in INSTANCES:
        renamers[instance] = Renamer(instance, offsets[instance], port_of_net, connections[instance],
                                     pair_ports, top_index)

    # Nets: the block's own ones are written at once, port nets are gathered
    joined = {net: {"cap": 0.0, "conn": [], "cap_lines": [], "res_lines": []} for net in pair_nets}
    with open(output_spef, "w") as out:
        for line in header:
            out.write(re.sub(r'^\*DESIGN\s+".*"', '*DESIGN "itria_pair"', line) + "\n")
        out.write("*NAME_MAP\n")
        for instance in INSTANCES:
            for index, name in names.items():
                if index in port_of_net:
                    continue
                out.write(f"*{int(index[1:]) + offsets[instance]} {instance}/{name}\n")
        for net, index in top_index.items():
            out.write(f"{index} {net}\n")
        out.write("\n*PORTS\n")
        for port, direction in pair_ports.items():
            out.write(f"{port} {direction}\n")
        out.write("\n")

        for instance in INSTANCES:
            renamer = renamers[instance]
            for section in nets:
                fields = section[0].split()
                pair_net = renamer.net(fields[1])
                body = section[1:]
                if pair_net is None:
                    out.write(f"*D_NET *{int(fields[1][1:]) + offsets[instance]} {fields[2]}\n")
                    write_body(out, body, renamer, None)
                else:
                    record = joined[pair_net]
                    record["cap"] += float(fields[2])
                    write_body(None, body, renamer, record)

        for net in pair_nets:
            record = joined[net]
            if not record["conn"] and not record["cap_lines"]:
                continue
            out.write(f"*D_NET {top_index[net]} {record['cap']:.6g}\n*CONN\n")
            if net in pair_ports:
                out.write(f"*P {net} {pair_ports[net]}\n")
            out.writelines(line + "\n" for line in record["conn"])
            out.write("*CAP\n")
            for number, line in enumerate(record["cap_lines"], 1):
                out.write(f"{number} {line}\n")
            out.write("*RES\n")
            for number, line in enumerate(record["res_lines"], 1):
                out.write(f"{number} {line}\n")
            out.write("*END\n\n")

    print(f"join_spef: {len(pair_nets)} pair nets joined, {len(nets)} nets in each instance")


def write_body(out, body, renamer, record):
    """Writes one D_NET body, or adds it to a joined pair net."""
    part = None
    number = 0
    for line in body:
        if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
            part = line
            number = 0
            if out is not None:
                out.write(line + "\n")
            continue
        if line.startswith("*END"):
            if out is not None:
                out.write("*END\n\n")
            break
        if not line.strip():
            continue
        fields = line.split()
        if part == "*CONN":
            if fields[0] == "*P":
                continue
            fields[1] = renamer.node(fields[1])
            text = " ".join(fields)
            if out is not None:
                out.write(text + "\n")
            else:
                record["conn"].append(text)
        elif part in ("*CAP", "*RES"):
            number += 1
            nodes = [renamer.node(token) for token in fields[1:-1]]
            text = " ".join(nodes + [fields[-1]])
            if out is not None:
                out.write(f"{number} {text}\n")
            else:
                record["cap_lines" if part == "*CAP" else "res_lines"].append(text)


if __name__ == "__main__":
    main()

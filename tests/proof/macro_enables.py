#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_enables.py : memory clock enables as ports for the proof
# ----------------------------------------------------------------------------
"""usage: macro_enables.py golden|candidate TOP NETLIST OUTPUT MACRO_CELL..

Writes a copy of the flat NETLIST in which the clock enable of every
instance of a MACRO_CELL is an output port of TOP named after the instance
(u_coef_ram.u_macro gives u_coef_ram_u_macro_clock_enable).

golden: the macro clock must be a clock port, and the port carries the
macro's ce_in.

candidate: the macro clock must come from a clock gate of the library (pins
CLK, ENA, SE, GCLK). The gate is removed, the macro takes the gate's clock
input, and the port carries ENA | SE.
"""
import re
import sys
from pathlib import Path

GATE_PINS = ("CLK", "ENA", "SE", "GCLK")


def fail(message):
    print(f"macro_enables: {message}")
    sys.exit(1)


def pin_net(body, pin):
    """The net text on PIN of one instance body, or None."""
    found = re.search(rf"\.{pin}\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)
    return found.group(1) if found else None


def uses(body, net):
    """Places where NET appears, declarations left out."""
    net = net.strip()
    if net.startswith("\\"):
        pattern = re.escape(net) + r"(?=\s)"
    else:
        pattern = r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])"
    lines = [line for line in body.splitlines() if not re.match(r"\s*wire\b", line)]
    return len(re.findall(pattern, "\n".join(lines) + "\n"))


def alias_source(body, net):
    """Follows plain assigns of one net to another back to their source."""
    aliases = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(\\\S+\s|[\w$]+)\s*=\s*(\\\S+\s|[\w$]+)\s*;", body, re.M))
    seen = set()
    net = net.strip()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


if len(sys.argv) < 6 or sys.argv[1] not in ("golden", "candidate"):
    print(__doc__)
    sys.exit(2)
role, top, source, output = sys.argv[1:5]
macro_cells = sys.argv[5:]
text = Path(source).read_text()

# Top module
header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
if not header:
    fail(f"{source}: no module {top}")
module_end = text.find("\nendmodule", header.end())
if module_end < 0:
    fail(f"{source}: module {top} has no end")
body = text[header.end():module_end]

# Macro and gate instances
instance = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
macros = []
gates = {}
for found in instance.finditer(body):
    cell, name, pins = found.group(1), found.group(2).strip(), found.group(3)
    if cell in macro_cells:
        macros.append((found, name))
    elif all(pin_net(pins, pin) for pin in GATE_PINS) and not re.search(r"\.(?!(?:CLK|ENA|SE|GCLK)\b)\w+\s*\(", pins):
        gates[pin_net(pins, "GCLK").strip()] = (found, name)
if not macros:
    fail(f"{source}: no instance of {', '.join(macro_cells)} in {top}")

ports = []
assigns = []
removed = []
edits = []
for found, name in macros:
    pins = found.group(3)
    clock = pin_net(pins, "clk")
    if clock is None or pin_net(pins, "ce_in") is None:
        fail(f"{name}: no clk or ce_in pin")
    port = re.sub(r"\W", "_", name.lstrip("\\")) + "_clock_enable"
    ports.append(port)

    if role == "golden":
        if alias_source(body, clock) not in ("clk", "\\clk"):
            fail(f"{name}: clk is driven by {clock}, not by the clock port")
        assigns.append(f"  assign {port} = {pin_net(pins, 'ce_in')} ;")
        continue

    if clock.strip() not in gates:
        fail(f"{name}: clk ({clock}) comes from no clock gate")
    gate, gate_name = gates[clock.strip()]
    gate_pins = gate.group(3)
    if alias_source(body, pin_net(gate_pins, "CLK")) not in ("clk", "\\clk"):
        fail(f"{gate_name}: CLK is driven by {pin_net(gate_pins, 'CLK')}, not by the clock port")
    if uses(body, clock) != 2:
        fail(f"{gate_name}: GCLK drives more than the macro")

    # Escaped names end at white space, so each net written back is
    # followed by a blank.
    assigns.append(f"  assign {port} = {pin_net(gate_pins, 'ENA')} | {pin_net(gate_pins, 'SE')} ;")
    removed.append((gate.start(), gate.end()))
    new_pins = re.sub(r"(\.clk\s*\()\s*.*?\s*(\)\s*(?:,|$))",
                      lambda match: match.group(1) + pin_net(gate_pins, "CLK") + " " + match.group(2),
                      pins, count=1, flags=re.S)
    edits.append((found.start(3), found.end(3), new_pins))

# Rewritten body, last edit first
for start, end, replacement in sorted(edits + [(start, end, "") for start, end in removed], reverse=True):
    body = body[:start] + replacement + body[end:]

declarations = "".join(f"  output {port};\n  wire {port};\n" for port in ports)
port_list = header.group(1).rstrip() + ", " + ", ".join(ports)
result = (text[:header.start(1)] + port_list + ");\n" + declarations
          + body.lstrip("\n") + "\n" + "\n".join(assigns) + text[module_end:])
Path(output).write_text(result)
print(f"macro_enables: {role} {top}: {len(ports)} memory clock enables as ports"
      + (f", {len(removed)} gates removed" if removed else ""))

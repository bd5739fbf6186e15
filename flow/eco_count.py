#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_count.py : spares and taps of an edit list, by cluster
# ----------------------------------------------------------------------------
"""usage: eco_count.py BASE_NETLIST BASE_DEF EDITS

Prints, for each spare cluster that the edits take, its centre, the spares
used against those placed, and every net of the base netlist that the
cluster taps with the distance of that net's driver from the centre.
"""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}


def fail(message):
    print(f"eco count: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    print(__doc__)
    sys.exit(2)
netlist_path, def_path, edits_path = sys.argv[1:]

# ============================================================================
# Base netlist: driver of each net
# ============================================================================

text = open(netlist_path).read()
drivers = {}
masters = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    masters[name] = master
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        if pin in OUTPUT_PINS:
            drivers[net.strip()] = name
if not drivers:
    fail(f"no cells in {netlist_path}")

# ============================================================================
# Base layout: places
# ============================================================================

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
    name, master, x, y = match.groups()
    places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
if not places:
    fail(f"no placed cells in {def_path}")

# ============================================================================
# Edits
# ============================================================================

new_nets = set()
rewired = []
used = defaultdict(set)
taps = defaultdict(set)
for number, line in enumerate(open(edits_path), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "net":
        new_nets.add(words[1])
    elif words[0] == "connect":
        instance = words[1].replace("\\", "")
        net = words[3]
        cluster = re.match(r"spare_(\d+)_", instance)
        if cluster is None:
            cluster_key = "base"
            rewired.append(f"{instance}/{words[2]} ({masters.get(instance, '?')}) to {net}")
        else:
            cluster_key = cluster.group(1)
            used[cluster_key].add(instance)
        if net not in new_nets and not re.match(r"spare_\d+_tie_net", net):
            taps[cluster_key].add(net)
    elif words[0] != "disconnect":
        fail(f"{edits_path}:{number}: unknown edit '{words[0]}'")

# ============================================================================
# Report
# ============================================================================

spares_by_cluster = defaultdict(list)
for name in places:
    match = re.match(r"spare_(\d+)_(\w+?)_\d+$", name)
    if match and match.group(2) != "tie":
        spares_by_cluster[match.group(1)].append(name)

total = 0
for cluster in sorted(used):
    members = spares_by_cluster[cluster]
    if not members:
        fail(f"no spare cluster {cluster} in {def_path}")
    centre_x = sum(places[name][0] for name in members) / len(members)
    centre_y = sum(places[name][1] for name in members) / len(members)
    kinds = defaultdict(int)
    for name in used[cluster]:
        kinds[re.match(r"spare_\d+_(\w+?)_\d+$", name).group(1)] += 1
    total += len(used[cluster])
    kind_text = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"cluster {cluster} at ({centre_x:.1f}, {centre_y:.1f}) um: {len(used[cluster])} of {len(members)} spares ({kind_text})")
    for net in sorted(taps[cluster]):
        driver = drivers.get(net)
        if driver is None or driver not in places:
            fail(f"tap {net} has no placed driver in the base layout")
        x, y = places[driver]
        distance = abs(x - centre_x) + abs(y - centre_y)
        print(f"  tap {net:<24} {driver:<44} {distance:6.1f} um")
print(f"spares used: {total} in {len(used)} clusters")
for item in rewired:
    print(f"base cell pin moved: {item}")

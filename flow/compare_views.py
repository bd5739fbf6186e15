#!/usr/bin/env python3
# ============================================================================
# compare_views.py: arcs that moved between two Liberty views
# ============================================================================
import re
import sys

TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|"
                   r"rise_constraint|fall_constraint)\(")
PORT_GROUPS = [("llr_", "llr_in_*, llr_out_*"), ("pil_", "pil_*"), ("est_", "est_*"),
               ("apb_", "apb_*"), ("scan_", "scan_*"), ("rst_n", "rst_n, presetn"),
               ("presetn", "rst_n, presetn"), ("clk", "clk, pclk"), ("pclk", "clk, pclk")]


def fail(message):
    print(f"compare_views: {message}")
    sys.exit(1)


def read_view(path):
    arcs = {}
    pin = related = kind = None
    condition = ""
    values = None
    with open(path) as view:
        for number, line in enumerate(view, 1):
            found = re.match(r'^\s*pin\("?([^")]+)"?\)', line)
            if found:
                pin = found.group(1)
                arcs[(pin, "capacitance", "", "")] = None
                continue
            found = re.match(r"^\s*capacitance : ([-0-9.e]+);", line)
            if found and pin:
                arcs[(pin, "capacitance", "", "")] = [float(found.group(1))]
                continue
            # The early and late groups of an arc differ by the early one's
            # sdf_cond alone, and a clock tree path group has no related pin.
            if re.match(r"^\s*timing\(\)", line):
                related = ""
                condition = ""
                continue
            found = re.match(r'^\s*sdf_cond : "([^"]*)";', line)
            if found:
                condition = f"sdf_cond {found.group(1)}"
                continue
            found = re.match(r'^\s*related_pin : "([^"]+)";', line)
            if found:
                related = found.group(1)
                continue
            found = re.match(r"^\s*timing_type : (\w+);", line)
            if found:
                kind = found.group(1)
                continue
            found = TABLE.match(line)
            if found:
                if pin is None or related is None or kind is None:
                    fail(f"{path}:{number}: table outside a timing group")
                table = found.group(1)
                continue
            if "values(" in line:
                values = []
            if values is not None:
                values += [float(item) for item in re.findall(r"-?[0-9][0-9.e+-]*", line.split("values(")[-1])]
                if line.rstrip().endswith(");"):
                    arcs[(pin, f"{related} {kind}".strip(), table, condition)] = values
                    values = None
    if not arcs:
        fail(f"{path}: no pins read")
    return arcs


def port_group(pin):
    for prefix, group in PORT_GROUPS:
        if pin.startswith(prefix):
            return group
    return "other"


def main():
    if len(sys.argv) != 4:
        fail("usage: compare_views.py BASE.lib NEW.lib THRESHOLD_PS")
    base = read_view(sys.argv[1])
    new = read_view(sys.argv[2])
    threshold = float(sys.argv[3])

    only_base = sorted(set(base) - set(new))
    only_new = sorted(set(new) - set(base))
    worst = {}
    moved = []
    for key in sorted(set(base) & set(new)):
        if base[key] is None or new[key] is None or len(base[key]) != len(new[key]):
            fail(f"{' '.join(key).strip()}: tables differ in shape")
        change = max(abs(a - b) for a, b in zip(base[key], new[key]))
        group = (port_group(key[0]), "capacitance" if key[1] == "capacitance" else "timing")
        if change > worst.get(group, (-1.0, None))[0]:
            worst[group] = (change, key)
        if key[1] != "capacitance" and change > threshold:
            moved.append((change, key))

    print(f"arcs compared: {len(set(base) & set(new))}, only in base: {len(only_base)}, "
          f"only in new: {len(only_new)}")
    for key in only_base + only_new:
        print(f"  {'removed' if key in only_base else 'added'}: {' '.join(key).strip()}")
    print("largest change by port group (ps or fF):")
    for group in sorted(worst):
        change, key = worst[group]
        print(f"  {group[0]:<20} {group[1]:<12} {change:8.3f}  {' '.join(key).strip()}")
    print(f"timing arcs that moved by more than {threshold} ps: {len(moved)}")
    for change, key in sorted(moved, reverse=True):
        print(f"  {change:8.3f}  {' '.join(key).strip()}")
    if moved or only_base or only_new:
        fail(f"{len(moved)} arcs moved by more than {threshold} ps, {len(only_base) + len(only_new)} are in one view only")


main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# units_picture.py : floorplan picture with cells coloured by unit
# ----------------------------------------------------------------------------
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# ============================================================================
# Units
# ============================================================================

# Name prefixes after the backslashes are removed, first match wins. The read
# registers of the pilot buffers and the coefficient table belong to the
# solver's pipeline, and the top-level reset flops to the sequencer.
UNIT_PREFIXES = [
    ("u_solver.g_slot[0].", "slot0"),
    ("u_solver.g_slot[1].", "slot1"),
    ("u_solver.g_slot[2].", "slot2"),
    ("u_solver.g_slot[3].", "slot3"),
    ("u_solver.g_slot[4].", "slot4"),
    ("u_solver.", "solver"),
    ("u_pilot_ram[", "solver"),
    ("u_coef_ram.", "solver"),
    ("u_ingest.", "ingest"),
    ("u_edet.", "edet"),
    ("u_ostage.", "ostage"),
    ("u_llr.", "llr"),
    ("u_seq.", "seq"),
    ("u_rst_sync.", "seq"),
    ("rst_held", "seq"),
]

# Cells added by the layout steps and the spares, drawn in one neutral colour
CLOCK_NAMES = re.compile(r"clkbuf_|clkload|scan_en_buffer_|spare_")
BUFFER_NAMES = re.compile(r"(hold|rebuffer|input|output|load_slew|port_buffer|split|wire)\d+$")

# Cells that synthesis or the repair named by number, placed by their nets
TRACED_NAMES = re.compile(r"_\d+_(_\d+)?$|remap\d+$")

# Physical cells, not drawn
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Pins that join units without carrying their data
IGNORED_PINS = {"SI", "SE", "CLK", "clk", "GCLK"}

COLOURS = {
    "ingest":  0x1f77b4,
    "edet":    0x17becf,
    "slot0":   0xd62728,
    "slot1":   0xff7f0e,
    "slot2":   0xe2bd00,
    "slot3":   0x2ca02c,
    "slot4":   0x9467bd,
    "solver":  0x8c564b,
    "ostage":  0xe377c2,
    "llr":     0x393b79,
    "seq":     0xa8a81a,
    "neutral": 0xa6a6a6,
}

LEGEND = [
    [("ingest", "Ingest"),
     ("edet", "Energy detector"),
     ("solver", "Solver rings, control"),
     ("ostage", "Output stage"),
     ("llr", "LLR stages"),
     ("seq", "Sequencer, APB")],
    [("slot0", "Solver slot 0"),
     ("slot1", "Solver slot 1"),
     ("slot2", "Solver slot 2"),
     ("slot3", "Solver slot 3"),
     ("slot4", "Solver slot 4"),
     ("neutral", "Tree, buffers, spares")],
]

MACRO_LABELS = [
    (re.compile(r"u_pilot_ram\[(\d)\]"), "pilot\n{}"),
    (re.compile(r"u_est_ram\[(\d)\]"), "est\n{}"),
    (re.compile(r"u_coef_ram"), "coef"),
]

# ============================================================================
# LEF and DEF reading
# ============================================================================


def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs


def statements(handle, end):
    text = []
    for line in handle:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    cells = {}
    nets = []
    units = 1000.0
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [number / units for number in numbers]
            elif line.startswith("COMPONENTS"):
                for text in statements(handle, "END COMPONENTS"):
                    words = text.split()
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    name = words[1].replace("\\", "")
                    cells[name] = (words[2], int(place.group(1)) / units,
                                   int(place.group(2)) / units, place.group(3))
            elif line.startswith("NETS"):
                for text in statements(handle, "END NETS"):
                    head = text.split(" + ")[0]
                    pins = re.findall(r"\( (\S+) (\S+) \)", head)
                    nets.append([(cell.replace("\\", ""), pin) for cell, pin in pins])
    return cells, nets, die

# ============================================================================
# Unit of each cell
# ============================================================================


def unit_by_name(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def spread(seeds, edges, open_cells):
    # Breadth first from every named cell at once. A cell takes the unit that
    # reaches it first, and the most frequent one where several arrive in the
    # same step.
    owner = {}
    frontier = dict(seeds)
    while frontier:
        arriving = collections.defaultdict(collections.Counter)
        for cell, unit in frontier.items():
            for neighbour in edges.get(cell, ()):
                if neighbour in open_cells and neighbour not in owner:
                    arriving[neighbour][unit] += 1
        frontier = {}
        for cell, votes in arriving.items():
            best = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
            owner[cell] = best
            frontier[cell] = best
    return owner


def assign_units(cells, nets, outputs):
    kinds = {}
    for name, (master, _, _, _) in cells.items():
        if PHYSICAL_MASTERS.match(master):
            continue
        unit = unit_by_name(name)
        if unit:
            kinds[name] = unit
        elif CLOCK_NAMES.match(name):
            kinds[name] = "clock"
        elif BUFFER_NAMES.match(name):
            kinds[name] = "buffer"
        elif TRACED_NAMES.match(name):
            kinds[name] = "traced"
        else:
            kinds[name] = "other"

    # Data edges, driver to sink, without scan, clock and port connections
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for connections in nets:
        drivers = []
        sinks = []
        for cell, pin in connections:
            if cell == "PIN" or cell not in kinds or pin in IGNORED_PINS:
                continue
            if pin in outputs[cells[cell][0]]:
                drivers.append(cell)
            else:
                sinks.append(cell)
        for driver in drivers:
            for sink in sinks:
                fanout[driver].add(sink)
                fanin[sink].add(driver)

    # Logic takes the unit of the registers it feeds, else of those feeding it
    seeds = {name: kind for name, kind in kinds.items() if kind in COLOURS}
    passable = {name for name, kind in kinds.items() if kind in ("traced", "buffer")}
    forward = spread(seeds, fanin, passable)
    backward = spread(seeds, fanout, passable)

    colour_of = {}
    counts = collections.Counter()
    for name, kind in kinds.items():
        if kind in COLOURS:
            colour_of[name] = kind
            counts["by name"] += 1
        elif kind in ("clock", "buffer"):
            colour_of[name] = "neutral"
            counts["neutral"] += 1
        elif name in forward:
            colour_of[name] = forward[name]
            counts["by its loads"] += 1
        elif name in backward:
            colour_of[name] = backward[name]
            counts["by its drivers"] += 1
        else:
            counts["unassigned"] += 1
    return colour_of, counts

# ============================================================================
# Drawing
# ============================================================================


def cell_box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def text_region(layout, text, height, x, y, vertical=False):
    generator = db.TextGenerator.default_generator()
    region = db.Region()
    lines = text.split("\n")
    pitch = height * 1.3
    for index, line in enumerate(lines):
        shape = generator.text(line, layout.dbu, height)
        box = shape.bbox()
        offset = (len(lines) - 1) / 2 - index

        # Centre each line on (x, y)
        shift = db.Trans(-box.center().x, int(-box.center().y + offset * pitch / layout.dbu))
        shape.transform(shift)
        if vertical:
            shape.transform(db.Trans(db.Trans.R90))
        shape.transform(db.Trans(int(x / layout.dbu), int(y / layout.dbu)))
        region += shape
    return region


def draw(cells, sizes, colour_of, die, picture, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    die_box = db.DBox(die[0], die[1], die[2], die[3])

    order = list(COLOURS) + ["macro", "ink", "core"]
    layer = {key: layout.layer(index + 1, 0) for index, key in enumerate(order)}

    top.shapes(layer["core"]).insert(die_box)
    for name, (master, x, y, orient) in cells.items():
        if name in colour_of:
            top.shapes(layer[colour_of[name]]).insert(cell_box(sizes, master, x, y, orient))

    # Macros, outlined and labelled
    for name, (master, x, y, orient) in cells.items():
        if not master.startswith("fakeram"):
            continue
        box = cell_box(sizes, master, x, y, orient)
        top.shapes(layer["macro"]).insert(box)
        for pattern, label in MACRO_LABELS:
            match = pattern.search(name)
            if match:
                text = label.format(*match.groups())
                vertical = box.width() < 10
                top.shapes(layer["ink"]).insert(
                    text_region(layout, text, 5.0, box.center().x, box.center().y, vertical))
                break

    # Legend below the die, in two columns
    text_height = 4.6
    row = 6.6
    swatch = 4.4
    legend_top = die_box.bottom - 4
    left = die_box.left
    for entries in LEGEND:
        text_right = left
        for index, (key, label) in enumerate(entries):
            middle = legend_top - row * index - row / 2
            top.shapes(layer[key]).insert(db.DBox(left, middle - swatch / 2, left + swatch, middle + swatch / 2))
            region = text_region(layout, label, text_height, 0, middle)
            region.move(int((left + swatch + 1.6) / layout.dbu) - region.bbox().left, 0)
            top.shapes(layer["ink"]).insert(region)
            text_right = max(text_right, region.bbox().right * layout.dbu)
        left = text_right + 4

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # The last layer in the list is drawn on top
    styles = [("core", 0xffffff, 0x404040, 2)]
    styles += [(key, COLOURS[key], COLOURS[key], 0) for key in COLOURS]
    styles += [("macro", 0xffffff, 0x000000, 2), ("ink", 0x000000, 0x000000, 0)]
    for key, fill, frame, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{order.index(key) + 1}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    frame = top.dbbox().enlarged(2, 2)
    height_px = round(width_px * frame.height() / frame.width())
    view.save_image_with_options(picture, width_px, height_px, 0, 1, 0, frame, False)


def add_png_text(picture, entries):
    with open(picture, "rb") as handle:
        data = handle.read()

    # tEXt chunks go straight after the 33 bytes of signature and header
    chunks = b""
    for keyword, text in entries:
        body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body
        chunks += struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(picture, "wb") as handle:
        handle.write(data[:33] + chunks + data[33:])

# ============================================================================
# Main
# ============================================================================


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: units_picture.py ROUTED.def PICTURE.png WIDTH LEF...")
    def_path, picture, width_px = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes, outputs = read_lef(sys.argv[4:])
    cells, nets, die = read_def(def_path)
    missing = sorted({master for master, _, _, _ in cells.values()} - set(sizes))
    if missing:
        sys.exit(f"units_picture: no LEF for {', '.join(missing)}")

    colour_of, counts = assign_units(cells, nets, outputs)
    draw(cells, sizes, colour_of, die, picture, width_px)

    units = collections.Counter(colour_of.values())
    cells_line = ", ".join(f"{key} {units[key]}" for key in COLOURS)
    sources_line = ", ".join(f"{counts[key]} {key}" for key in
                             ("by name", "by its loads", "by its drivers", "neutral", "unassigned"))
    add_png_text(picture, [("Software", "flow/units_picture.py (make units-picture)"),
                           ("Source", def_path.split("/")[-1]),
                           ("Comment", f"standard cells by unit: {sources_line}")])
    print(f"units picture: {cells_line}")
    print(f"units picture: {sources_line}")


if __name__ == "__main__":
    main()

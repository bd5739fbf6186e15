#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py : spare cells and nets of an ECO, close up
# ----------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units_picture import add_png_text, cell_box, read_def, read_lef, text_region  # noqa: E402

# Drawn in this order, the last on top
COLOURS = {
    "frame": 0xffffff,
    "cell":  0xd8d8d8,
    "spare": 0xf4c6c6,
    "wire":  0x505050,
    "base":  0x1f77b4,
    "used":  0xd62728,
    "ink":   0x000000,
}

WIRE_WIDTH = 0.08

# ============================================================================
# Edits
# ============================================================================


def read_edits(path):
    nets, pins = set(), []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                nets.add(words[1])
            elif words[0] == "connect" and len(words) == 4:
                pins.append((words[1].replace("\\", ""), words[3]))
                nets.add(words[3])
            elif words[0] == "disconnect" and len(words) == 3:
                pins.append((words[1].replace("\\", ""), None))
            else:
                sys.exit(f"eco_picture: {path}: cannot read '{line.strip()}'")
    if not pins:
        sys.exit(f"eco_picture: {path}: no edits")
    return nets, pins


# Segments of the named nets, from the ROUTED and NEW statements of NETS
def read_routes(path, wanted, units):
    segments = []
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(text)
            text = []
            name = statement.split()[1].replace("\\", "")
            if name not in wanted:
                continue
            for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else int(x) / units
                    y = last[1] if y == "*" else int(y) / units
                    if last is not None and (x, y) != last:
                        segments.append((last, (x, y)))
                    last = (x, y)
    return segments


# ============================================================================
# Picture
# ============================================================================


def draw(cells, sizes, used, base, segments, window, picture, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    order = list(COLOURS)
    layer = {key: layout.layer(index + 1, 0) for index, key in enumerate(order)}

    top.shapes(layer["frame"]).insert(window)
    for name, (master, x, y, orient) in cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        box = cell_box(sizes, master, x, y, orient)
        if not box.overlaps(window):
            continue
        if name in used:
            key = "used"
        elif name in base:
            key = "base"
        elif name.startswith("spare_"):
            key = "spare"
        else:
            key = "cell"
        # Edited cells are drawn a little larger, to show beside their wires
        if key in ("used", "base"):
            box = box.enlarged(0.3, 0.3)
        top.shapes(layer[key]).insert(box & window)

    for (x1, y1), (x2, y2) in segments:
        wire = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(WIRE_WIDTH / 2, WIRE_WIDTH / 2)
        if wire.overlaps(window):
            top.shapes(layer["wire"]).insert(wire & window)

    for name in sorted(used):
        match = re.match(r"spare_(\d+)_flop_0$", name)
        if match:
            box = cell_box(sizes, *cells[name])
            top.shapes(layer["ink"]).insert(text_region(layout, "PEAK", 2.0, box.center().x, box.top + 2.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key in order:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{order.index(key) + 1}/0@1"
        properties.fill_color = COLOURS[key]
        properties.frame_color = 0x404040 if key == "frame" else COLOURS[key]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    frame = window.enlarged(1, 1)
    height_px = round(width_px * frame.height() / frame.width())
    view.save_image_with_options(picture, width_px, height_px, 0, 1, 0, frame, False)


# ============================================================================
# Main
# ============================================================================


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: eco_picture.py ROUTED.def EDITS PICTURE.png WIDTH LEF...")
    def_path, edits_path, picture, width_px = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    sizes, _ = read_lef(sys.argv[5:])
    cells, _, _ = read_def(def_path)
    with open(def_path) as handle:
        units = next(float(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS"))

    nets, pins = read_edits(edits_path)
    missing = sorted({cell for cell, _ in pins} - set(cells))
    if missing:
        sys.exit(f"eco_picture: not in {def_path}: {', '.join(missing)}")
    used = {cell for cell, _ in pins if cell.startswith("spare_")}
    base = {cell for cell, _ in pins if not cell.startswith("spare_")}
    segments = read_routes(def_path, nets, units)
    if not segments:
        sys.exit(f"eco_picture: no routes found for the nets of {edits_path}")

    window = db.DBox()
    for name in used | base:
        window += cell_box(sizes, *cells[name])
    for (x1, y1), (x2, y2) in segments:
        window += db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    window = window.enlarged(3, 3)

    draw(cells, sizes, used, base, segments, window, picture, width_px)
    add_png_text(picture, [("Software", "flow/eco_picture.py (make eco-picture-1.1)"),
                           ("Source", def_path.split("/")[-1]),
                           ("Comment", f"{len(used)} spare cells, {len(base)} base cells, "
                                       f"{len(nets)} nets, {len(segments)} wire segments")])
    print(f"eco picture: {len(used)} spare cells, {len(base)} base cells, {len(nets)} nets, "
          f"{len(segments)} wire segments, window {window.width():.1f} x {window.height():.1f} um")


if __name__ == "__main__":
    main()

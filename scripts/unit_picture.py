#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_picture.py : layout picture with cells coloured by unit
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from layout_reader import read_def, read_lefs

# =============================================================================
# Units and colours
# =============================================================================
LANE_COLOURS = ["#08519c", "#2171b5", "#4292c6", "#6baed6",
                "#006d2c", "#238b45", "#41ab5d", "#74c476"]

UNITS = [
    ("u_sweep",                      ["u_sweep."],                       "#e31a1c"),
    ("u_abort_vector",               ["u_abort_vector."],                "#fb9a99"),
    ("u_service",                    ["u_service."],                     "#ff7f00"),
    ("u_dispatch",                   ["u_dispatch."],                    "#6a3d9a"),
    ("u_fence",                      ["u_fence."],                       "#b15928"),
    ("u_orderer",                    ["u_orderer."],                     "#cab2d6"),
    ("u_host_port0, u_host_port1",   ["u_host_port0.", "u_host_port1."], "#ffd92f"),
    ("u_ev_fetch, _flash, _xfer",    ["u_ev_"],                          "#e7298a"),
    ("u_cpl_ingress",                ["u_cpl_ingress."],                 "#1b9e77"),
    ("u_cfg_regs, u_clock_reset",    ["u_cfg_regs.", "u_clock_reset."],  "#252525"),
]
BUFFER_COLOUR = "#bdbdbd"

LANE = re.compile(r"g_lane\\?\[(\d+)\\?\]\.")

# The flat netlist names only registers, clock gates and macros by unit. Its
# other cells, and those that timing repair remapped, are named by number.
UNNAMED = re.compile(r"_\d+_|remap\d+")

# Nets with more cells than this (clocks, resets, scan enable) join units that
# have nothing else in common, so the units do not spread over them.
SPREAD_FANOUT = 40

# Layer numbers of the drawing
BUFFERS, MACROS, SHELVES, KEEPOUT, PINS, DIE, TEXT, BACKDROP = range(100, 108)
LANES = 200

# Sizes in microns
MARGIN = 5.0
PIN_TICK = 3.0
TEXT_HEIGHT = 4.2
ROW_PITCH = 6.5
SWATCH = 4.0


# =============================================================================
# Units of the cells
# =============================================================================
def named_unit(name):
    """Layer of a cell whose name begins with its unit, else None."""
    match = LANE.match(name)
    if match:
        return LANES + int(match.group(1))
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(tuple(prefixes)):
            return index
    return None


def spread_units(design, cells, units):
    """Gives each cell without a unit the unit that most of its neighbours have,
    nearest neighbours first, through the nets of at most SPREAD_FANOUT cells."""
    nets_of = defaultdict(list)
    members = {}
    for net, connections in design.nets.items():
        joined = [inst for inst, _ in connections if inst in cells]
        if 1 < len(joined) <= SPREAD_FANOUT:
            members[net] = joined
            for inst in joined:
                nets_of[inst].append(net)

    labels = dict(units)
    frontier = list(units)
    while frontier:
        found = {}
        for inst in frontier:
            for net in nets_of[inst]:
                for neighbour in members[net]:
                    if neighbour in labels or neighbour in found:
                        continue
                    votes = Counter(labels[other] for other_net in nets_of[neighbour]
                                    for other in members[other_net] if other in labels)
                    found[neighbour] = votes.most_common(1)[0][0]
        labels.update(found)
        frontier = list(found)
    return labels


def placed_box(master, x, y, orient):
    width, height = round(master.width * 1000), round(master.height * 1000)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# =============================================================================
# Texts
# =============================================================================
def text_width(text, height):
    return 0.8 * height * 1000 * len(text)


def add_text(cell, layer, text, x, y, height, centred=False):
    """A text in the view's sans-serif stroke font, returning an estimate of
    its extent, since only the view knows the font."""
    label = db.Text(text, db.Trans(round(x), round(y)))
    label.size = round(height * 1000)
    label.font = 2
    label.halign = db.Text.HAlignCenter if centred else db.Text.HAlignLeft
    label.valign = db.Text.VAlignCenter
    cell.shapes(layer).insert(label)
    width = text_width(text, height)
    left = x - width / 2 if centred else x
    return db.Box(round(left), round(y - label.size / 2), round(left + width), round(y + label.size / 2))


def add_label(cell, layers, text, x, y, height):
    """A text centred on x, y, over a white backdrop."""
    box = add_text(cell, layers[TEXT], text, x, y, height, centred=True)
    cell.shapes(layers[BACKDROP]).insert(box.enlarged(800, 700))


def bounds(boxes):
    total = db.Box()
    for box in boxes:
        total += box
    return total


# =============================================================================
# Picture
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Draws the layout with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    try:
        masters = read_lefs([args.lef_dir])
        design = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    lanes = [LANES + lane for lane in range(len(LANE_COLOURS))]
    numbers = list(range(len(UNITS))) + lanes + [BUFFERS, MACROS, SHELVES, KEEPOUT, PINS, DIE, TEXT, BACKDROP]
    layers = {number: layout.layer(number, 0) for number in numbers}

    # Cells and macros
    cells = {}
    macros = []
    for name, (master_name, status, x, y, orient) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            print(f"unit_picture: no LEF for {master_name} of {name}", file=sys.stderr)
            return 1
        if status == "UNPLACED" or "SPACER" in master.kind or "WELLTAP" in master.kind:
            continue
        box = placed_box(master, x, y, orient)
        if master.kind.startswith("BLOCK"):
            macros.append(box)
            top.shapes(layers[MACROS]).insert(box)
        else:
            cells[name] = box
    if not cells or not macros:
        print(f"unit_picture: {args.def_file} has {len(cells)} placed cells and {len(macros)} macros",
              file=sys.stderr)
        return 1

    units = {name: layer for name in cells if (layer := named_unit(name)) is not None}
    labels = spread_units(design, cells, units)
    spread = 0
    buffers = 0
    for name, box in cells.items():
        layer = labels.get(name) if name in units or UNNAMED.fullmatch(name) else None
        if layer is None:
            layer = BUFFERS
            buffers += 1
        elif name not in units:
            spread += 1
        top.shapes(layers[layer]).insert(box)

    # Die, shelves and keep-out
    die = db.Box(*design.die)
    corners = [db.Point(die.left, die.bottom), db.Point(die.left, die.top), db.Point(die.right, die.top),
               db.Point(die.right, die.bottom), db.Point(die.left, die.bottom)]
    top.shapes(layers[DIE]).insert(db.Path(corners, 300))
    shelves = [db.Box(*box) for _, boxes in sorted(design.regions.items()) for box in boxes]
    for box in shelves:
        top.shapes(layers[SHELVES]).insert(box)
    # The keep-out is the blockage on the metal layers.
    keepouts = sorted({tuple(box) for kind, box in design.blockages if kind not in (None, "PLACEMENT")})
    for box in keepouts:
        top.shapes(layers[KEEPOUT]).insert(db.Box(*box))

    # Pins as ticks out of the die edge. The supply pins are straps inside the
    # die and are left out.
    tick = round(PIN_TICK * 1000)
    pins = 0
    for net, place in design.pins.values():
        if place is None:
            continue
        x, y = place
        if x <= die.left + 1000:
            mark = db.Box(die.left - tick, y - 100, die.left, y + 100)
        elif x >= die.right - 1000:
            mark = db.Box(die.right, y - 100, die.right + tick, y + 100)
        elif y <= die.bottom + 1000:
            mark = db.Box(x - 100, die.bottom - tick, x + 100, die.bottom)
        elif y >= die.top - 1000:
            mark = db.Box(x - 100, die.top, x + 100, die.top + tick)
        else:
            continue
        top.shapes(layers[PINS]).insert(mark)
        pins += 1

    # Floorplan labels. The hub is the area above the shelves, between the
    # west end of the SRAM row and the keep-out.
    row = bounds(macros)
    add_label(top, layers, "SRAM row", row.center().x, row.center().y, TEXT_HEIGHT)
    band = bounds(shelves) if shelves else db.Box(row.left, row.top, row.right, row.top)
    if shelves:
        west = band.left - text_width("shelves", TEXT_HEIGHT) / 2 - 2000
        add_label(top, layers, "shelves", west, band.center().y, TEXT_HEIGHT)
    hub_east = min(box[0] for box in keepouts) if keepouts else die.right
    if keepouts:
        keepout = db.Box(*keepouts[0])
        add_label(top, layers, "keep-out", keepout.center().x, keepout.center().y, TEXT_HEIGHT)
    add_label(top, layers, "hub", (row.left + hub_east) // 2, (band.top + die.top) // 2, TEXT_HEIGHT * 1.5)

    # Legend in three columns below the die
    entries = [("g_lane[0] to g_lane[7]", lanes)]
    entries += [(label, [index]) for index, (label, _, _) in enumerate(UNITS)]
    entries += [("buffers of the flow", [BUFFERS]), ("SRAM macro", [MACROS]), ("shelf", [SHELVES]),
                ("keep-out", [KEEPOUT]), ("pins", [PINS])]
    rows = (len(entries) + 2) // 3
    column_width = (die.width() + 2 * MARGIN * 1000) / 3
    swatch = round(SWATCH * 1000)
    for index, (label, swatch_layers) in enumerate(entries):
        x = round(die.left - MARGIN * 1000 + (index // rows) * column_width)
        y = round(die.bottom - (PIN_TICK + 2 + ROW_PITCH * (index % rows + 1)) * 1000)
        width = swatch if len(swatch_layers) == 1 else swatch // 2
        for step, layer in enumerate(swatch_layers):
            top.shapes(layers[layer]).insert(db.Box(x + step * width, y, x + (step + 1) * width, y + swatch))
        # The view marks a text's origin with a dot, which the swatch's edge hides.
        add_text(top, layers[TEXT], label, x + len(swatch_layers) * width, y + swatch // 2, TEXT_HEIGHT * 0.85)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(number, fill, frame=None, dither=0, width=1, line_style=None):
        properties = lay.LayerProperties()
        properties.source = f"{number}/0"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int((frame or fill).lstrip("#"), 16)
        properties.dither_pattern = dither
        properties.width = width
        if line_style is not None:
            properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)

    # Each layer is drawn over those listed before it.
    show(BUFFERS, BUFFER_COLOUR)
    for lane, colour in zip(lanes, LANE_COLOURS):
        show(lane, colour)
    for index, (_, _, colour) in enumerate(UNITS):
        show(index, colour)
    show(MACROS, "#f4f4f4", "#000000", width=1)
    show(SHELVES, "#000000", dither=1, width=2, line_style=2)
    show(KEEPOUT, "#505050", "#000000", dither=5, width=2)
    show(DIE, "#000000")
    show(PINS, "#a50f15")
    show(BACKDROP, "#ffffff")
    show(TEXT, "#000000")

    frame = top.bbox().enlarged(round(MARGIN * 500), round(MARGIN * 500))
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)

    print(f"unit_picture: {len(units)} cells named by unit, {spread} by their nets, {buffers} buffers "
          f"of the flow, {len(macros)} macros, {len(shelves)} shelves, {len(keepouts)} keep-out, {pins} pins")
    print(f"unit_picture: {args.width} x {height} px to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""ECO strip picture"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from layout_picture import macro_sizes, read_def, save_picture

WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOKEN_RE = re.compile(r"[();]|[^\s();]+")
FONT = db.TextGenerator.default_generator()


def net_routes(text, names, units):
    """Wire segments, vias and patches of the named nets, in um"""
    start = re.search(r"^NETS\s+\d+\s*;", text, re.MULTILINE)
    if not start:
        return {}
    body = text[start.end():text.index("END NETS", start.end())]
    routes = {}
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-" or words[1] not in names:
            continue
        segments, vias, patches = [], [], []
        tokens = TOKEN_RE.findall(statement)
        wiring = False
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "+":
                wiring = index < len(tokens) and tokens[index] in WIRE_STARTS
                if wiring:
                    index += 2
                    last = None
            elif not wiring or token in ORIENTS or token == "TAPER":
                continue
            elif token == "NEW":
                index += 1
                last = None
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif token == "RECT":
                left, bottom, right, top = (float(value) / units for value in tokens[index + 1:index + 5])
                patches.append(db.DBox(last.x + left, last.y + bottom, last.x + right, last.y + top))
                index += 6
            elif token in ("(", "VIRTUAL"):
                if token == "VIRTUAL":
                    index += 1
                x, y = tokens[index:index + 2]
                point = db.DPoint(last.x if x == "*" else float(x) / units,
                                  last.y if y == "*" else float(y) / units)
                if last is not None and token == "(":
                    segments.append((last, point))
                last = point
                index = tokens.index(")", index) + 1
            else:
                vias.append(last)
        routes[words[1]] = (segments, vias, patches)
    return routes


def text_region(label, x, y, height):
    """Text polygons with the lower left of the first letter at (x, y)"""
    region = FONT.text(label, 0.001, height / 0.8)
    return region.moved(int(round(x * 1000)), int(round(y * 1000)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("used_file", help="names of the taken spares, space separated")
    parser.add_argument("nets_file", help="names of the rerouted nets as the DEF writes them, one a line")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--window", type=float, nargs=4, default=[150.0, 0.0, 2550.0, 350.0],
                        metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--panels", type=int, default=2, help="the window is cut into this many panels, west on top")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    # Read the lists of the fix
    with open(args.used_file) as handle:
        used = handle.read().split()
    with open(args.nets_file) as handle:
        nets = handle.read().split()
    print(f"picture: {len(used)} taken spares in {args.used_file}, {len(nets)} nets in {args.nets_file}")
    if not used or not nets:
        print("picture: FAIL, no taken spare or no rerouted net listed")
        return 1

    # Read the placement and the routes of the listed nets
    print(f"picture: reading {args.def_file}")
    sizes = macro_sizes(args.lef)
    _, components = read_def(args.def_file)
    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN\s+(\S+)", text, re.MULTILINE).group(1)
    routes = net_routes(text, set(nets), units)

    # Check that every listed name is in the DEF
    placed = {}
    for name, master, x, y, orient in components:
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed[name] = (master, db.DBox(x, y, x + width, y + height))
    clusters = {}
    failed = False
    for name in used:
        match = re.fullmatch(r"spare_(\d+)_(\S+)", name)
        if name not in placed:
            print(f"picture: FAIL, taken spare {name} is not placed in {args.def_file}")
            failed = True
        elif not match:
            print(f"picture: FAIL, {name} is not named spare_<cluster>_<part>")
            failed = True
        else:
            clusters.setdefault(int(match.group(1)), []).append(name)
    for name in nets:
        if name not in routes:
            print(f"picture: FAIL, rerouted net {name} is not in the NETS of {args.def_file}")
            failed = True
        elif not routes[name][0] and not routes[name][1]:
            print(f"picture: FAIL, rerouted net {name} has no wires in {args.def_file}")
            failed = True
    if failed:
        return 1
    print(f"picture: {len(clusters)} clusters taken from: {' '.join(str(number) for number in sorted(clusters))}")

    # Cut the window into panels, west on top
    x0, y0, x1, y1 = args.window
    span = (x1 - x0) / args.panels
    panel_height = y1 - y0
    scale = args.width / span
    gap = 40.0 / scale
    header = 90.0 / scale
    windows = []
    for number in range(args.panels):
        window = db.DBox(x0 + number * span, y0, x0 + (number + 1) * span, y1)
        base = (args.panels - 1 - number) * (panel_height + gap)
        windows.append((window, db.DTrans(-window.left, base - window.bottom)))
    canvas = db.DBox(0, 0, span, args.panels * (panel_height + gap) + header)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    names = ("cells", "macros", "spares", "wires", "vias", "frames", "labels", "text")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names, start=1)}

    def draw(layer, box):
        for window, shift in windows:
            clipped = box & window
            if not clipped.empty():
                top.shapes(layers[layer]).insert(shift * clipped)

    # Draw the placement faint
    for name, (master, box) in placed.items():
        if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            draw("macros" if box.area() > 400.0 else "cells", box)

    # Draw the taken spares at least 12 pixels square
    outside = []
    half = 6.0 / scale
    for name in used:
        box = placed[name][1]
        if not box.inside(db.DBox(*args.window)):
            outside.append(name)
        draw("spares", box.enlarged(max(0.0, half - box.width() / 2), max(0.0, half - box.height() / 2)))
    if outside:
        print(f"picture: FAIL, taken spares outside the window: {' '.join(outside)}")
        return 1

    # Draw the wires 3 pixels wide and the vias 5 pixels square
    half = 1.5 / scale
    for name in nets:
        segments, vias, patches = routes[name]
        for start, end in segments:
            draw("wires", db.DBox(start, end).enlarged(half, half))
        for box in patches:
            draw("wires", box)
        for point in vias:
            draw("vias", db.DBox(point, point).enlarged(2.5 / scale, 2.5 / scale))
    wire_count = sum(len(routes[name][0]) for name in nets)
    via_count = sum(len(routes[name][1]) for name in nets)
    print(f"picture: {wire_count} wire segments and {via_count} vias drawn")

    # Label each cluster in a row along the top of its panel, with a leader
    # line down to its spares, because labels next to the spares hide wires
    size = 16.0 / scale
    for number, members in sorted(clusters.items()):
        box = db.DBox()
        for name in members:
            box += placed[name][1]
        label = f"spare_{number}: " + " ".join(name.split("_", 2)[2] for name in members)
        for window, shift in windows:
            if window.contains(box.center()):
                spares = shift * box
                corner = db.DPoint(min(spares.left, span - len(label) * size * 0.75),
                                   shift.disp.y + window.top - 1.5 * size)
                top.shapes(layers["labels"]).insert(text_region(label, corner.x, corner.y, size))
                leader = db.DBox(spares.left, spares.top, spares.left, corner.y - 0.4 * size)
                top.shapes(layers["labels"]).insert(leader.enlarged(0.5 / scale, 0))

    # Frame and name the panels
    for window, shift in windows:
        frame = shift * window
        top.shapes(layers["frames"]).insert(frame)
        label = f"x {window.left:.0f} to {window.right:.0f} um, y {window.bottom:.0f} to {window.top:.0f} um"
        top.shapes(layers["text"]).insert(text_region(label, 0, frame.top + 0.25 * gap, 0.5 * gap))

    # Write the title and legend over the panels
    line = canvas.top - 0.3 * header
    title = f"{design} metal-only fix on spare cells: the south strip after the fix"
    top.shapes(layers["text"]).insert(text_region(title, 0, line, 0.25 * header))
    line -= 0.45 * header
    swatch = 0.2 * header
    left = 0.0
    for layer, legend in (("spares", f"taken spares ({len(used)}), labelled spare_<cluster>: <parts>"),
                          ("wires", f"rerouted nets ({len(nets)}), vias as squares"),
                          ("cells", "other cells"), ("macros", "macros")):
        top.shapes(layers[layer]).insert(db.DBox(left, line, left + swatch, line + swatch))
        top.shapes(layers["text"]).insert(text_region(legend, left + 1.5 * swatch, line, swatch))
        left += 1.5 * swatch + (len(legend) + 4) * swatch * 0.75

    # Render on white, fix over the placement
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for name, fill, frame, dither in (("cells", 0xdddddd, 0xdddddd, 0), ("macros", 0xf2e8c8, 0xc8b27a, 0),
                                      ("frames", 0x000000, 0x404040, 1), ("wires", 0x1f5fbf, 0x1f5fbf, 0),
                                      ("vias", 0x0b2a66, 0x0b2a66, 0), ("spares", 0xd62728, 0x8b0000, 0),
                                      ("labels", 0x8b0000, 0x8b0000, 0), ("text", 0x202020, 0x202020, 0)):
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{layout.get_info(layers[name]).layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    save_picture(view, canvas, args.width, args.png_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())

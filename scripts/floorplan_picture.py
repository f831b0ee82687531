#!/usr/bin/env python3
"""Top floorplan picture"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from layout_picture import macro_sizes, read_def, save_picture

POINT_RE = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)")


def layer_wires(path, layer):
    """Segments of the regular nets on one layer, in um"""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^NETS\s+\d+\s*;", text, re.MULTILINE)
    if not start:
        return []
    body = text[start.end():text.index("END NETS", start.end())]
    segments = []
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", body)[1:]:
        words = statement.split(None, 1)
        if not words or words[0] != layer or len(words) < 2:
            continue
        points = []
        for x, y in POINT_RE.findall(words[1].split(";")[0].split("\n- ")[0]):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else float(x) / units,
                           last[1] if y == "*" else float(y) / units))
        segments.extend(zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("slice_def")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slice", default="pua_slice")
    parser.add_argument("--lane-layer", default="TopMetal1")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Read both levels
    sizes = macro_sizes(args.lef)
    print(f"picture: reading {args.top_def} and {args.slice_def}")
    die, components = read_def(args.top_def)
    _, slice_components = read_def(args.slice_def)
    if args.slice not in sizes:
        print(f"picture: FAIL, no LEF size for {args.slice}")
        return 1
    slice_width, slice_height = sizes[args.slice]
    banks = [(x, y, *sizes[master]) for _, master, x, y, _ in slice_components
             if master in sizes and sizes[master][0] * sizes[master][1] > 400.0]
    lanes = layer_wires(args.top_def, args.lane_layer)
    print(f"picture: {len(components)} top instances, {len(banks)} macros a slice, "
          f"{len(lanes)} {args.lane_layer} wire segments")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ("cells", "slices", "macros", "lanes", "outline"), start=1)}

    # Draw the top's cells, slices and header SRAMs
    slices = 0
    for name, master, x, y, orient in components:
        if master == args.slice:
            slices += 1
            top.shapes(layers["slices"]).insert(db.DBox(x, y, x + slice_width, y + slice_height))
            mirrored = orient in ("MY", "FN")
            for bank_x, bank_y, width, height in banks:
                left = x + slice_width - bank_x - width if mirrored else x + bank_x
                top.shapes(layers["macros"]).insert(db.DBox(left, y + bank_y, left + width, y + bank_y + height))
            continue
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        target = "macros" if width * height > 400.0 else "cells"
        top.shapes(layers[target]).insert(db.DBox(x, y, x + width, y + height))
    if slices == 0:
        print(f"picture: FAIL, no instance of {args.slice} in {args.top_def}")
        return 1

    # Draw the lanes a little wider than drawn, so that they show
    half = max((die[2] - die[0]) / args.width * 0.6, 0.8)
    for (x0, y0), (x1, y1) in lanes:
        if x0 == x1 and y0 != y1:
            top.shapes(layers["lanes"]).insert(db.DBox(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif y0 == y1 and x0 != x1:
            top.shapes(layers["lanes"]).insert(db.DBox(min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    edge = (die[2] - die[0]) * 0.002
    for box in ((die[0], die[1], die[2], die[1] + edge), (die[0], die[3] - edge, die[2], die[3]),
                (die[0], die[1], die[0] + edge, die[3]), (die[2] - edge, die[1], die[2], die[3])):
        top.shapes(layers["outline"]).insert(db.DBox(*box))

    # Render on white, lanes over the slices
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for name, fill, frame in (("slices", 0xe4e4e4, 0x606060), ("macros", 0xd9b44a, 0x7a5c00),
                              ("cells", 0x6a8caf, 0x6a8caf), ("lanes", 0xb04060, 0xb04060),
                              ("outline", 0x000000, 0x000000)):
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{layout.get_info(layers[name]).layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    save_picture(view, db.DBox(*die), args.width, args.png_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())

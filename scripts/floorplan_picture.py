#!/usr/bin/env python3
"""Top floorplan picture"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from layout_picture import macro_sizes, read_def, save_picture

# DEF orientations and their LEF names
ORIENTS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
ORIENTS.update({"R0": ORIENTS["N"], "R90": ORIENTS["W"], "R180": ORIENTS["S"], "R270": ORIENTS["E"],
                "MY": ORIENTS["FN"], "MX": ORIENTS["FS"], "MXR90": ORIENTS["FW"], "MYR90": ORIENTS["FE"]})
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
TOKEN_RE = re.compile(r"[();]|[^\s();]+")


def placement(orient, x, y, width, height):
    """Cell to parent transformation; the DEF point is the lower left of the placed box"""
    turn = ORIENTS[orient]
    corner = (turn * db.DBox(0, 0, width, height)).p1
    return db.DTrans(x - corner.x, y - corner.y) * turn


def via_layers(text, lef_files):
    """Routing layers on either side of each via, by via name and by cut layer"""
    vias = {}
    cuts = {}
    start = re.search(r"^VIAS\s+\d+\s*;", text, re.MULTILINE)
    if start:
        body = text[start.end():text.index("END VIAS", start.end())]
        for name, bottom, cut, top in re.findall(
                r"-\s+(\S+)[^;]*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body):
            vias[name] = (bottom, top)
            cuts[cut] = (bottom, top)
    for path in lef_files:
        with open(path) as lef:
            for name, body in re.findall(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", lef.read(),
                                         re.MULTILINE | re.DOTALL | re.IGNORECASE):
                layers = re.findall(r"\bLAYER\s+(\S+)\s*;", body, re.IGNORECASE)
                if len(layers) == 3:
                    vias[name] = (layers[0], layers[2])
    return vias, cuts


def layer_wires(path, layer, lef_files):
    """Segments of the regular nets on one layer, in um"""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^NETS\s+\d+\s*;", text, re.MULTILINE)
    if not start:
        return []
    vias, cuts = via_layers(text, lef_files)
    body = text[start.end():text.index("END NETS", start.end())]

    # Follow each path; a via moves it to the via's other layer. The tech
    # LEF is not read, so a via missing from the DEF's VIAS is matched to a
    # cut layer there by its name prefix (Via4_YX, TopVia1EWNS).
    prefixes = sorted(cuts, key=len, reverse=True)
    segments = []
    unknown = set()
    for net in body.split(";"):
        tokens = TOKEN_RE.findall(net)
        current = last = None
        wiring = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "+" or (token == "NEW" and wiring):
                wiring = token == "NEW" or tokens[index] in WIRE_STARTS
                if wiring:
                    index += token == "+"
                    current = tokens[index]
                    last = None
                    index += 1
            elif not wiring:
                continue
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif token == "RECT":
                index += 6
            elif token in ("(", "VIRTUAL"):
                index += token == "VIRTUAL"
                x, y = tokens[index:index + 2]
                previous = last or (0.0, 0.0)
                point = (previous[0] if x == "*" else float(x) / units,
                         previous[1] if y == "*" else float(y) / units)
                if last and token == "(" and current == layer:
                    segments.append((last, point))
                last = point
                index = tokens.index(")", index) + 1
            elif token != "TAPER" and token not in ORIENTS:
                if token not in vias:
                    vias[token] = next((cuts[cut] for cut in prefixes if token.startswith(cut)), None)
                pair = vias[token]
                if pair is None:
                    unknown.add(token)
                    current = None
                elif current in pair:
                    current = pair[1] if current == pair[0] else pair[0]
    if unknown:
        print(f"picture: no layers for vias {sorted(unknown)[:3]}, their paths are left out")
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
    banks = [placement(orient, x, y, *sizes[master]) * db.DBox(0, 0, *sizes[master])
             for _, master, x, y, orient in slice_components
             if master in sizes and sizes[master][0] * sizes[master][1] > 400.0]
    lanes = layer_wires(args.top_def, args.lane_layer, args.lef)
    print(f"picture: {len(components)} top instances, {len(banks)} macros a slice, "
          f"{len(lanes)} {args.lane_layer} wire segments")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ("cells", "slices", "macros", "lanes", "outline"), start=1)}

    # Draw the top's cells, slices and header SRAMs
    slice_boxes = []
    for name, master, x, y, orient in components:
        if master == args.slice:
            to_top = placement(orient, x, y, slice_width, slice_height)
            slice_boxes.append(to_top * db.DBox(0, 0, slice_width, slice_height))
            top.shapes(layers["slices"]).insert(slice_boxes[-1])
            for bank in banks:
                top.shapes(layers["macros"]).insert(to_top * bank)
            continue
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        target = "macros" if width * height > 400.0 else "cells"
        top.shapes(layers[target]).insert(placement(orient, x, y, width, height) * db.DBox(0, 0, width, height))
    if not slice_boxes:
        print(f"picture: FAIL, no instance of {args.slice} in {args.top_def}")
        return 1
    if not banks:
        print(f"picture: FAIL, no macro in {args.slice_def}")
        return 1

    # Draw the lanes a little wider than drawn, so that they show
    half = max((die[2] - die[0]) / args.width * 0.6, 0.8)
    drawn = 0
    over_slices = 0
    for (x0, y0), (x1, y1) in lanes:
        vertical = x0 == x1
        if vertical == (y0 == y1):
            continue
        line = db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        top.shapes(layers["lanes"]).insert(line.enlarged(half, 0) if vertical else line.enlarged(0, half))
        drawn += 1
        for box in slice_boxes:
            overlap = line & box
            if not overlap.empty() and max(overlap.width(), overlap.height()) > 0:
                over_slices += 1
                break
    print(f"picture: drew {drawn} {args.lane_layer} segments, {over_slices} of them over the slices")
    if over_slices == 0:
        print(f"picture: FAIL, no {args.lane_layer} lane segment over a slice in {args.top_def}")
        return 1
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

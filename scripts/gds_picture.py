#!/usr/bin/env python3
"""Routed layout picture"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from layout_picture import save_picture

# Drawing layers of the kit, bottom up, with their colours
LAYERS = (
    ("Metal2", "10/0", 0xc0c0c0),
    ("Metal3", "30/0", 0x6a8caf),
    ("Metal4", "50/0", 0x5aa05a),
    ("Metal5", "67/0", 0xc07040),
    ("TopMetal1", "126/0", 0xb04060),
    ("TopMetal2", "134/0", 0x8060c0),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--top-layer", default="TopMetal2",
                        help="highest routing layer drawn, to keep supply straps off the picture")
    args = parser.parse_args()
    names = [name for name, _, _ in LAYERS]
    if args.top_layer not in names:
        print(f"picture: unknown layer {args.top_layer}")
        return 1
    layers = LAYERS[:names.index(args.top_layer) + 1]

    # Read the layout
    print(f"picture: reading {args.gds_file}")
    layout = db.Layout()
    layout.read(args.gds_file)
    top = layout.top_cell()
    box = top.dbbox()
    print(f"picture: top cell {top.name}, {box.width():.1f} x {box.height():.1f} um")

    # Show the routing layers only, the upper ones on top
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for name, source, colour in layers:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    save_picture(view, box, args.width, args.png_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())

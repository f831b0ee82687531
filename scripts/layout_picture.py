#!/usr/bin/env python3
"""Layout picture"""
import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [float(value) / units for value in numbers.groups()]
    body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in pattern.finditer(body):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    return die, components


def save_picture(view, box, width, png_file):
    """Zoom to the box with a 1% border and write the PNG"""
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    height = int(width * box.height() / max(box.width(), 1e-9))
    print(f"picture: writing {png_file} ({width} x {height})")
    view.save_image(png_file, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", help="draw the instances of this name pattern in red, over the rest")
    parser.add_argument("--cluster-frame", type=float, metavar="UM",
                        help="frame each cluster of marked instances (their names up to the last underscore), "
                             "at least this wide")
    args = parser.parse_args()

    # Read the instance places and the cell sizes
    print(f"picture: reading {args.def_file}")
    sizes = macro_sizes(args.lef)
    die, components = read_def(args.def_file)
    print(f"picture: {len(components)} placed instances, {len(sizes)} cell sizes")

    # Draw every instance but fillers and decaps as a box, macros apart from standard cells
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    cells = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    outline = layout.layer(3, 0)
    marked = layout.layer(4, 0)
    frames = layout.layer(5, 0)
    missing = set()
    marks = 0
    clusters = {}
    for name, master, x, y, orient in components:
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        target = macros if width * height > 400.0 else cells
        top.shapes(target).insert(box)

        # Draw marked cells at least 6 um square, so that they show
        if args.mark and fnmatch.fnmatchcase(name, args.mark):
            marks += 1
            top.shapes(marked).insert(box.enlarged(max(0.0, 3.0 - box.width() / 2), max(0.0, 3.0 - box.height() / 2)))
            cluster = name.rsplit("_", 1)[0]
            clusters[cluster] = clusters.get(cluster, db.DBox()) + box
    if missing:
        print(f"picture: no size for {len(missing)} cells, e.g. {sorted(missing)[:3]}")
    if args.mark:
        print(f"picture: {marks} instances marked by {args.mark}")
        if not marks:
            print(f"picture: FAIL, no instance matches {args.mark}")
            return 1

    # Frame the clusters, so that they show at full-die scale
    if args.cluster_frame:
        half = args.cluster_frame / 2
        for box in clusters.values():
            top.shapes(frames).insert(box.enlarged(max(0.0, half - box.width() / 2), max(0.0, half - box.height() / 2)))
        print(f"picture: {len(clusters)} clusters framed")
    edge = (die[2] - die[0]) * 0.002
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[1] + edge))
    top.shapes(outline).insert(db.DBox(die[0], die[3] - edge, die[2], die[3]))
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[0] + edge, die[3]))
    top.shapes(outline).insert(db.DBox(die[2] - edge, die[1], die[2], die[3]))

    # Render on white
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for source, fill, frame, dither in (("1/0", 0x6a8caf, 0x6a8caf, 0),
                                        ("2/0", 0xd9b44a, 0x7a5c00, 0),
                                        ("3/0", 0x000000, 0x000000, 0),
                                        ("4/0", 0xd62728, 0x8b0000, 0),
                                        ("5/0", 0xd62728, 0xc00000, 1)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 3 if source == "5/0" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    save_picture(view, db.DBox(die[0], die[1], die[2], die[3]), args.width, args.png_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())

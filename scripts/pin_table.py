#!/usr/bin/env python3
"""Pin table from an abstract LEF"""

import argparse
import re
import sys


def read_pins(path):
    pins = []
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin["shapes"].append((layer, x1, y1, x2, y2))
            elif pin and words[0] == "END" and words[1:] == [pin["name"]]:
                pins.append(pin)
                pin = None
    return macro, pins


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the signal pins and place each at the centre of its first shape
    macro, pins = read_pins(args.lef)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        sys.exit(f"pin_table: FAIL no signal pins in {args.lef}")
    rows = []
    for pin in signals:
        if not pin["shapes"]:
            sys.exit(f"pin_table: FAIL pin {pin['name']} has no shape")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        rows.append((pin["name"], pin["direction"], layer, (x1 + x2) / 2, (y1 + y2) / 2))
    rows.sort(key=lambda row: (row[3], row[4]))
    south = [row for row in rows if row[4] < 2.0]
    print(f"pin_table: {len(rows)} signal pins of {macro}, {len(south)} on the south edge")

    # Group consecutive pins of one bus
    groups = []
    for name, direction, layer, x, y in rows:
        base, bit = bus_key(name)
        last = groups[-1] if groups else None
        if last and bit is not None and last["base"] == base and last["layer"] == layer and abs(bit - last["bits"][-1]) == 1:
            last["bits"].append(bit)
            last["xs"].append(x)
        else:
            groups.append({"base": base, "bits": [bit], "direction": direction, "layer": layer, "xs": [x], "y": y})

    # Write the tables
    out = []
    out.append(f".. Written by scripts/pin_table.py from the abstract LEF of {macro} (make pin-table). Do not edit.")
    out.append("")
    out.append(f"The tables below list the {len(rows)} signal pins of ``{macro}`` from west to east, as its")
    out.append("hand-off LEF places them. Positions are pin centres in um from the block's lower left corner.")
    out.append("")
    header = ("Pins", "Direction", "Layer", "First x", "Last x", "Pitch", "y")
    body = []
    for group in groups:
        bits = group["bits"]
        if bits[0] is None:
            label = f"``{group['base']}``"
        else:
            label = f"``{group['base']}[{bits[0]}]`` to ``[{bits[-1]}]``"
        xs = group["xs"]
        pitch = f"{(xs[-1] - xs[0]) / (len(xs) - 1):.2f}" if len(xs) > 1 else ""
        body.append((label, group["direction"], group["layer"], f"{xs[0]:.2f}", f"{xs[-1]:.2f}" if len(xs) > 1 else "",
                     pitch, f"{group['y']:.2f}"))
    out.extend(simple_table(header, body))
    out.append("")
    out.append("Every pin:")
    out.append("")
    out.extend(simple_table(("Pin", "Direction", "Layer", "x", "y"),
                            [(f"``{name}``", direction, layer, f"{x:.2f}", f"{y:.2f}") for name, direction, layer, x, y in rows]))
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"pin_table: {len(groups)} groups written to {args.output}")


def simple_table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


if __name__ == "__main__":
    main()

# Antenna case of one inverter
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("library")
parser.add_argument("output")
parser.add_argument("--diode", action="store_true")
args = parser.parse_args()

# Copy the cells from the kit
library = db.Layout()
library.read(args.library)
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_case")
cells = {}
for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
    cells[name] = layout.create_cell(name)
    cells[name].copy_tree(library.cell(name))
metal1 = layout.layer(8, 0)

# Hang a plate of about 230 um2 of Metal1 on the input A
# The inverter's gate area is 0.2418 um2, so the ratio is about 920.
top.insert(db.DCellInstArray(cells["sg13g2_inv_1"].cell_index(), db.DTrans(0, 0)))
top.shapes(metal1).insert(db.DBox(-20, 1.52, 0.625, 1.85))
top.shapes(metal1).insert(db.DBox(-20, -10, -10, 12))

# Join a diode to the plate
if args.diode:
    top.insert(db.DCellInstArray(cells["sg13g2_antennanp"].cell_index(), db.DTrans(-30.0, 0)))
    top.shapes(metal1).insert(db.DBox(-29.62, 1.52, -20, 1.85))

layout.write(args.output)
print(f"antenna case: {args.output}, diode {'joined' if args.diode else 'left out'}")

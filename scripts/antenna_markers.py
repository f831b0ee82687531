# Strict antenna markers
import argparse
import sys

# Load the geometry types that the report's values use
import klayout.db
import klayout.rdb as rdb

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def layers_below(category):
    """Return the per-layer ratios that a cumulative rule adds up, or None."""
    rule, _, layer = category.strip("'").partition("_")
    if rule in ("Ant.b", "Ant.e") and layer in METAL_NAMES:
        return METALS[:METAL_NAMES.index(layer) + 1], "metal"
    if rule in ("Ant.d", "Ant.f") and layer in VIA_NAMES:
        return VIAS[:VIA_NAMES.index(layer) + 1], "via"
    return None, None


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--metal-limit", type=float, default=220.0)
parser.add_argument("--via-limit", type=float, default=22.0)
args = parser.parse_args()

# Read the report
database = rdb.ReportDatabase()
database.load(args.report)
print(f"strict antenna: reading {args.report}")

# Take the worst cumulative ratio of every marked gate
worst = {}
other = {}
for item in database.each_item():
    category = database.category_by_id(item.category_id()).name().strip("'")
    layers, kind = layers_below(category)
    gate = None
    ratios = {}
    for value in item.each_value():
        if value.is_polygon():
            gate = str(value.polygon())
        elif value.is_float():
            ratios[database.tag_name(value.tag_id)] = value.float()
    if layers is None:
        other[category] = other.get(category, 0) + 1
        continue
    ratio = sum(ratios.get(f"{layer}_ratio", 0.0) for layer in layers)
    key = (kind, item.cell_id(), gate)
    if ratio > worst.get(key, (0.0, ""))[0]:
        worst[key] = (ratio, category)

# Judge the metal and via ratios against their allowances
limits = {"metal": args.metal_limit, "via": args.via_limit}
failed = 0
for kind in ("metal", "via"):
    gates = [entry for key, entry in worst.items() if key[0] == kind]
    over = [entry for entry in gates if entry[0] > limits[kind]]
    top = max(gates, default=(0.0, "none"))
    print(f"strict antenna: {kind}, {len(gates)} gates marked, {len(over)} over {limits[kind]:g}, "
          f"worst {top[0]:.1f} ({top[1]})")
    failed += len(over)

# Count the rules that have no ratio to judge
for category, count in sorted(other.items()):
    print(f"strict antenna: {count} markers of {category}")
    failed += count

if failed:
    print(f"strict antenna: FAIL, {failed} gates or markers over the allowance")
    sys.exit(1)
print("strict antenna: PASS")

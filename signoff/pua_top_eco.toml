# Sikasso-PUA top level, release 1.2: the metal-only fix on the release 1.1 spares
# The fix changes the top's function on the metal and via layers alone (an idle
# drain cycle after each taken last beat, and ID 0x5A02). It reads the same
# slice views, macros, crossings, power sources and allows as the base top.
include = ["signoff/pua_top.limits.toml", "signoff/pua_top.common.toml"]
design = "designs/pua_top_eco.json"

[vars]
base = "build/pua_top/results/ihp-sg13g2/pua_top/base"
top = "build/pua_top/results/ihp-sg13g2/pua_top/eco"

[files]
synth = "build/pua_top_eco/results/ihp-sg13g2/pua_top/base/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Hold the fix to the signed-off release 1.1 top: only spares are rewired,
# and only the wires of the nets whose pins change are routed again
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The fix changes the pins of 33 nets (the stage's record, eco_fix_nets.txt):
# only those may be rerouted, so that a moved neighbour fails
[[goal]]
figure = "nets_rerouted"
max = 33

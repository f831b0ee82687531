# Sikasso-PUA slice timing ECO sign-off
include = ["signoff/pua_slice.limits.toml", "signoff/pua_slice.common.toml"]

[files]
synth = "build/pua_slice/results/ihp-sg13g2/pua_slice/base/1_2_yosys.v"
odb = "build/pua_slice/results/ihp-sg13g2/pua_slice/eco/6_final.odb"
gds = "build/pua_slice/results/ihp-sg13g2/pua_slice/eco/6_final.gds"

# Hold the ECO to the routed base slice
# Placement is left out, because legalization moves the resized gates.
[frozen]
start = "build/pua_slice/results/ihp-sg13g2/pua_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "a timing ECO changes only sizes and buffers, on the slice's own pins and outline"

# Sikasso-PUA top level sign-off
include = ["signoff/pua_top.limits.toml", "signoff/pua_top.common.toml"]
design = "designs/pua_top.json"

[vars]
top = "build/pua_top/results/ihp-sg13g2/pua_top/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Sikasso-PUA slice partition sign-off
include = ["signoff/pua_slice.limits.toml", "signoff/pua_slice.common.toml"]

[files]
synth = "build/pua_slice/results/ihp-sg13g2/pua_slice/base/1_2_yosys.v"
odb = "build/pua_slice/results/ihp-sg13g2/pua_slice/base/6_final.odb"
gds = "build/pua_slice/results/ihp-sg13g2/pua_slice/base/6_final.gds"

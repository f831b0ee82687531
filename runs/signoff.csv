name,figure,value
pua_slice,cell_area_um2,442432
pua_slice,core_area_um2,1.36686e+06
pua_slice,die_area_um2,1.41762e+06
pua_slice,hold_slack_ns,-0.035478
pua_slice,period_ns,8.333
pua_slice,power_mw,54.8568
pua_slice,setup_slack_ns,-3.12736
pua_slice,synth_cells,17554

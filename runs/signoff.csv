name,figure,value
pua_slice,bench_intake_sectors_per_kcycle,4000
pua_slice,bench_workload_end_ns,36929
pua_slice,bench_workload_start_ns,3593
pua_slice,cell_area_um2,454340
pua_slice,core_area_um2,1.36686e+06
pua_slice,die_area_um2,1.41762e+06
pua_slice,excepted_endpoints,7418
pua_slice,exceptions,6
pua_slice,hold_slack_ns,0.037028
pua_slice,max_delays_ns,8
pua_slice,period_ns,8.333
pua_slice,power_mw,55.6657
pua_slice,setup_slack_ns,-0.94714
pua_slice,synth_cells,17554
pua_slice,timed_endpoints,23765
pua_slice,wire_length_um,2.16121e+06
pua_slice_eco,bench_intake_sectors_per_kcycle,4000
pua_slice_eco,bench_workload_end_ns,36929
pua_slice_eco,bench_workload_start_ns,3593
pua_slice_eco,cell_area_um2,446524
pua_slice_eco,core_area_um2,1.36686e+06
pua_slice_eco,die_area_um2,1.41762e+06
pua_slice_eco,excepted_endpoints,7420
pua_slice_eco,exceptions,6
pua_slice_eco,hold_slack_ns,0.046554
pua_slice_eco,max_delays_ns,8
pua_slice_eco,period_ns,8.333
pua_slice_eco,power_mw,58.0325
pua_slice_eco,setup_slack_ns,0.191043
pua_slice_eco,synth_cells,17554
pua_slice_eco,timed_endpoints,23766
pua_slice_eco,wire_length_um,2.09534e+06
pua_top,bench_intake_sectors_per_kcycle,4000
pua_top,bench_workload_end_ns,36929
pua_top,bench_workload_start_ns,3593
pua_top,cell_area_um2,735841
pua_top,core_area_um2,8.35325e+06
pua_top,die_area_um2,8.48557e+06
pua_top,excepted_endpoints,14202
pua_top,exceptions,12
pua_top,hold_slack_ns,0.050304
pua_top,max_delays_ns,8
pua_top,multicycles,3
pua_top,period_ns,8.333
pua_top,power_mw,294.474
pua_top,setup_slack_ns,0.245577
pua_top,synth_cells,18462
pua_top,timed_endpoints,42955
pua_top,wire_length_um,2.86838e+06
pua_top_eco,bench_intake_sectors_per_kcycle,4000
pua_top_eco,bench_workload_end_ns,36929
pua_top_eco,bench_workload_start_ns,3593
pua_top_eco,cell_area_um2,743068
pua_top_eco,core_area_um2,8.35325e+06
pua_top_eco,die_area_um2,8.48557e+06
pua_top_eco,excepted_endpoints,14198
pua_top_eco,exceptions,12
pua_top_eco,hold_slack_ns,0.050451
pua_top_eco,max_delays_ns,8
pua_top_eco,multicycles,3
pua_top_eco,period_ns,8.333
pua_top_eco,power_mw,286.001
pua_top_eco,setup_slack_ns,0.211625
pua_top_eco,synth_cells,18462
pua_top_eco,timed_endpoints,42953
pua_top_eco,wire_length_um,2.91498e+06

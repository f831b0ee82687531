# Placement timing of the top at the slow corner

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set results build/pua_top/results/ihp-sg13g2/pua_top/base
set slice_views build/pua_slice/results/ihp-sg13g2/pua_slice/base
if {[info exists env(TOP_SLICE_VIEWS)]} {
  set slice_views $env(TOP_SLICE_VIEWS)
}
set report build/pua_top/reports/placement_timing.txt

# Read the slow corner and the placed database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $slice_views/pua_slice_slow.lib
read_db $results/3_place.odb
source $platform/setRC.tcl

# Time the functional mode on estimated wires
read_sdc constraints/pua_top_func.sdc
estimate_parasitics -placement

# Summarize and list the worst paths
report_worst_slack -max
report_tns
report_worst_slack -min
puts "top_timing: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold violations"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts "top_timing: worst paths in $report"

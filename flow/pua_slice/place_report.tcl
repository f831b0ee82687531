# Placed slice timing and congestion

# Read the slow corner and the placed slice
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
source $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Count the placed cells and their area
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
puts "report: $cells placed cells, [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of banks"
puts "report: utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% of a [format %.0f $core_area] um2 core"

# Report setup and hold at the slow corner
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -path_group core_clk -group_path_count 10 -format end
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap slew} -digits 3

# Write the placement for the layout picture
write_def $::env(REPORT_DEF)

# Route globally once to see the congestion
source $::env(REPORT_ROUTING)
if {[info exists ::env(REPORT_GRT_ITERATIONS)]} {
  set iterations $::env(REPORT_GRT_ITERATIONS)
} else {
  set iterations 100
}
global_route -allow_congestion -verbose -congestion_iterations $iterations -congestion_report_file $::env(REPORT_CONGESTION)

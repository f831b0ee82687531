# Constraint check on the synthesized top

set mode $env(TOP_MODE)
set results build/pua_top/results/ihp-sg13g2/pua_top/base
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set slice_views build/pua_slice/results/ihp-sg13g2/pua_slice/base
if {[info exists env(TOP_SLICE_VIEWS)]} {
  set slice_views $env(TOP_SLICE_VIEWS)
}
set slice_lib $slice_views/pua_slice_slow.lib
if {[file exists $slice_lib]} {
  read_liberty $slice_lib
} else {
  puts "top_sdc: no slice Liberty yet, so the slices are black boxes"
}

# Read the netlist and the mode's constraints
read_verilog $results/1_2_yosys.v
link_design pua_top
if {$mode eq "flow"} {
  read_sdc constraints/pua_top.sdc
} else {
  read_sdc constraints/pua_top_$mode.sdc
}
puts "top_sdc: $mode mode, [llength [all_clocks]] clocks, [llength [all_registers]] registers"

# Report missing constraints
# The netlist is not placed yet, so its slack means nothing here.
check_setup -verbose
report_clock_properties

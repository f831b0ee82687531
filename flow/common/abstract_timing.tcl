# Block timing view

# Read the libraries of one corner
# Each corner gets a session of its own. With several corners loaded, every
# view would get the slow corner's clock-to-output and hide hold misses at
# the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Read the flow's constraints without driving cells
# Once the block has its tree, the views carry its insertion delay.
set sdc_mode abstract
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
source $::env(ABSTRACT_SDC)

# Extract the routed block, or estimate the wires of a placed one
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_RCX_RULES)]} {
  extract_parasitics -ext_model_file $::env(ABSTRACT_RCX_RULES)
  puts "abstract: parasitics extracted from the routed block"
} else {
  estimate_parasitics -placement
  puts "abstract: parasitics estimated from the placement"
}
puts "abstract: clock tree [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Write the view
# The model must not carry the clock's source latency, which the top adds.
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_LIB)
puts "abstract: $corner view written to $::env(ABSTRACT_LIB)"

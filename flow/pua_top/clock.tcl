# Top clock tree follow-up

# Give the trunks to the slice clock ports double width and spacing
# The trunks are the nets from each slice's core_clk pin back through the
# tree's buffers to the port. Their layers are Metal4 and Metal5, which
# the routing setup gives every clock net.
source [file join [file dirname [info script]] trunks.tcl]
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set trunks [trunk_nets]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunks] trunk nets on the double-width rule"

# Read the constraints again against the built tree
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Repair setup and hold on the propagated clock
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

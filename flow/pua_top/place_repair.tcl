# Placement timing repair of the top

# Repair setup before the clock tree
# Each drain lane's ready input reaches all 130 output registers through the
# lane's advance logic, and the default flow sizes that tree only after the
# clock tree. Hold waits for the propagated clock.
repair_timing -setup -repair_tns 100

# Put back any strip buffer that repair resized
# The strip buffers are firm, so a larger one overlaps its neighbour and
# legalization fails (DPL-0033).
source [file join [file dirname [info script]] lane_wires.tcl]
lane_wires::restore [ord::get_db_block]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

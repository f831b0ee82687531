# Slice clock tree follow-up

# Read the constraints again against the built tree
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# Repair setup and hold on the propagated clock
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Placement timing repair of the top

# Repair setup before the clock tree
# Each drain lane's ready input reaches all 130 output registers through the
# lane's advance logic, and the default flow sizes that tree only after the
# clock tree. Hold waits for the propagated clock.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

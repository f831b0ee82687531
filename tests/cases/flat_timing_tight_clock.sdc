# Functional mode with no room for a core path

source [file join [file dirname [info script]] .. .. constraints pua_top_func.sdc]

# Take the whole core period as setup uncertainty
# No register path then fits in the 8.333 ns of core_clk, so flat timing
# must fail on setup at both corners.
set_clock_uncertainty -setup 8.333 [get_clocks core_clk]

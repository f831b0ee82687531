# Slice output loads for the timing ECO on the routed slice
# The base flow loads every output with the median north lane, 234 fF
# (pua_slice.sdc), and left 72 outputs on sg13g2_buf_1. At the top, the
# longest lanes, up to 788 fF over the south slices (run top_lane_buffers),
# then put 65 lane-buffer inputs over the slew limit, worst 5.41 ns (run
# top_layer_rc). The ECO (flow/common/route_eco.tcl) reads this file after
# the flow's constraints, so that repair sizes every output driver for the
# longest lane; any of the four slices may drive one.
set_load 0.8 [all_outputs]

# Routing layers of the top

# Keep clock nets on Metal4 and Metal5
# The trunks to the slice clock ports must use these layers, and the leaf
# nets follow them there.
# Signals end at TopMetal1, for detailed routing too. With TopMetal1 as its
# top layer, global routing counts 115,702 TopMetal1 resources, against
# 419,694 with TopMetal2 in the range. The north lanes, which fill the
# TopMetal1 columns, are drawn and held before global routing
# (lane_wires.tcl), so no routed net needs that capacity.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# Derate the crowded lower layers
# Metal2 carries the cell pins and Metal3 the row-to-row hops in the strip.
# TopMetal1 keeps its full capacity, because the power columns already
# remove their tracks.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Keep the top's wires off Metal5 over the slices
# The slice's own Metal5 lies there. A Metal5 obstruction, in the slice
# abstract or added at the top, also takes TopMetal1 capacity over the slice
# from the global router. A full region adjustment closes Metal5 alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  set_global_routing_region_adjustment $area -layer Metal5 -adjustment 1.0
}

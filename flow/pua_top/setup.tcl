# Routing layers of the top

# Keep clock nets on Metal4 and Metal5
# The trunks to the slice clock ports must use these layers, and the leaf
# nets follow them there.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# Derate the crowded lower layers
# Metal2 carries the cell pins and Metal3 the row-to-row hops in the strip.
# TopMetal1 keeps its full capacity, because the power columns already
# remove their tracks.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

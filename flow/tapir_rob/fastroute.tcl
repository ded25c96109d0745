# Top routing layers

# The floorplan step sets these, and the database keeps them for the
# placer's congestion estimate and for the global router. Top signals use
# M2 to M7 and the clock M4 to M7. The placer's estimate keeps a quarter of
# every layer, and global_route.tcl sets the global route's own adjustments.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

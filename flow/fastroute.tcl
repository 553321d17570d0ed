# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

# Clock nets take the two upper signal layers, at a quarter of the
# resistance of Metal2 and under half of Metal3, so that the trunk crosses
# the block within the insertion delay.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Crowding Metal2 slows the detailed router most, so Metal2 and Metal3 keep
# the largest reserves. At the tree of 5d51a10 this moved a sixth of the
# Metal2 and Metal3 demand up to Metal4 and Metal5 for 3.5% more wire, with
# no overflow (runs route1 and route2).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global routing layers and capacity
# The tracks lie on the cells' grid (tracks.tcl), so the lower layers need less derating than the platform's.
# TopMetal1's tracks already leave out the supply straps, and its wires are wide and few, so it is not derated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.0

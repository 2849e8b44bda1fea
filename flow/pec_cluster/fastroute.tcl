# Global routing layers and capacity
# The tracks lie on the cells' grid (tracks.tcl), so the lower layers need less derating than the platform's.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

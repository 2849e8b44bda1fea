# Global routing layers and capacity
# The tracks lie on the cells' grid (tracks.tcl), so the lower layers need less derating than the platform's.
# TopMetal1 is not derated: the global router already counts its tracks at its line-to-via pitch (3.21 um
# against 2.28), close to its width and spacing (3.28 um).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.0

# Global routing layers and capacity
# Metal5 carries the grid alone. Metal2 gives up most of its capacity to pin access under the Metal1 rails,
# while Metal3 and Metal4 keep most of theirs, since no layer above takes their load.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# Global routing layers
# The north strip's east-west wires have Metal3 and Metal5 alone, so these keep
# most of their tracks: with the partition's 0.3 and 0.1 the strip overflowed
# by 19,000 tracks around the merge. Metal2 keeps a little back for pin access.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global routing layers
# The router plans a little less on Metal2 and Metal3 than their tracks offer,
# which leaves room for pin access. Metal4 is left whole and Metal2 nearly so:
# the configuration bus of the west channels runs down beside the north-east
# bank from the pin cluster and turns west at the bank's corner, where both
# vertical layers overflowed with more taken off.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global routing layers and capacity

# Pin access crowds M2, where the first detailed-routing pass finds most of its violations.
# Less of M2 for global routes sends the long horizontal segments to M4, which is a fifth used.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

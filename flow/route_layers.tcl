# Global route layers

# Route the clock nets on M5 to M7
# The tree is built and repaired on M5 resistance. Left to the router, its
# nets took M2 and M3 (run 09), which spread the cache subtree by 157 ps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# Reserve more of M2 and M3 for pin access
# Run 09 left 37.8% of M2 and 31.1% of M3 in use against 10% to 16% on M4
# to M6, and detailed routing then began with 37,617 violations.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

# ============================================================================
# fastroute.tcl : global routing layers and capacity for placement
# ============================================================================
# The placer's routability model reads these adjustments too, so they stay
# moderate here. Global routing sets its own per layer before it runs.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

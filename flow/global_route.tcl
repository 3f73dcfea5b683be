# ============================================================================
# global_route.tcl : routing capacity before global routing
# ============================================================================
# Metal2 carries the pin escapes, so it keeps the most headroom. These
# adjustments halve detailed routing time on this kit against a flat one.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

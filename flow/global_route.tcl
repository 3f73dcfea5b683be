# ============================================================================
# global_route.tcl : routing capacity before global routing
# ============================================================================
# Metal2 carries the pin escapes, so it keeps the most headroom. These
# adjustments halve detailed routing time on this kit against a flat one.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Antenna repair margin
# ----------------------------------------------------------------------------
# The stock global routing step calls repair_antennas without a margin, and
# route-01's detailed routes then broke the ratio on 22 nets, each round of
# which cost another detailed routing. The command is wrapped once so that
# the stock call gets the margin.
if {![llength [info procs ::repair_antennas_stock]]} {
    rename ::repair_antennas ::repair_antennas_stock
    proc ::repair_antennas {args} {
        ::repair_antennas_stock -ratio_margin $::env(ANTENNA_RATIO_MARGIN) {*}$args
    }
}

# ============================================================================
# global_route.tcl : routing capacity before global routing
# ============================================================================
# Metal2 carries the pin escapes, so it keeps the most headroom. The
# horizontal layers keep less: with 0.50 on Metal3 and 0.15 on Metal5 the
# mouth of the channel between correlation-store banks 0 and 1 (x 700 to
# 784 um, y 900 to 1300 um) overflowed with either clock tree (run grt-14).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# ----------------------------------------------------------------------------
# Clock nets at default width and spacing
# ----------------------------------------------------------------------------
# The tree builder gives its upper nets a double-spaced rule, which took
# horizontal tracks at the same mouth (run grt-14).
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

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

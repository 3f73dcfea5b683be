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

# ----------------------------------------------------------------------------
# Gated branches balanced again on the global route
# ----------------------------------------------------------------------------
# The tree step balances the gated branches on placement parasitics, which
# take a wire as running straight. Round a bank it does not: on release
# 1.1's layout the accumulator's even branch read early there and got a
# delay buffer, and on the global route it came 0.58 ns after the registers'
# mean (slow corner), the latest branch of the block. Once the stock step has
# routed the design globally, the branches are therefore balanced again on
# the global route's parasitics (clock_branch_balance: a late gate moves up
# the tree, an early one gets delay buffers) and the changed nets are routed
# again, for up to three rounds, until no gate changes; the stock repairs
# follow. The global route command is wrapped once for this, as
# repair_antennas is above. Routing the design here instead, ahead of the
# stock route, left the parasitics' estimate in a state on which the stock
# repair_design stopped (EST-0104).
source $::env(FLOW_DIR)/flow/clock_split.tcl

proc clock_register_figures {label} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    puts [format "Register clock arrivals of clk, %s (slow, global route): %d pins, %.3f to %.3f ns, mean %.3f, spread %.3f" \
        $label $count [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

proc clock_balance_global_route {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    clock_register_figures "before the balance"
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    for {set round 1} {$round <= 3} {incr round} {
        global_route -start_incremental
        set changed [clock_branch_balance sg13g2_buf_16 $::env(CLOCK_FANOUT_LIMIT)]
        detailed_placement
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_balance_$round.rpt
        estimate_parasitics -global_routing
        clock_register_figures "after balance round $round"
        if {$changed == 0} {
            break
        }
    }
}

set ::clock_balanced 0
if {![llength [info procs ::global_route_stock]]} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        ::global_route_stock {*}$args
        if {!$::clock_balanced && "-start_incremental" ni $args && "-end_incremental" ni $args} {
            set ::clock_balanced 1
            clock_balance_global_route
        }
    }
}

# ============================================================================
# clock_balance.tcl : gated branches balanced again on a global route
# ============================================================================
# The tree step balances the gated branches on placement parasitics, which
# take a wire as running straight. Round a bank it does not, so this
# session, run after the tree step on its database, routes the design
# globally with the global-route stage's layer adjustments and holds the
# gated branches in the free registers' window at the slow and the fast
# corner on the global route's parasitics (clock_branch_window: a late gate
# moves up the tree, an early one gets delay buffers), routing the changed
# nets again, for up to four rounds. A round's moves are judged on the
# arrivals before them and can overshoot, so the tree step's database is
# written again only after a round that narrows the spread. The
# global-route stage then routes and repairs it afresh. In that stage's own
# session, any such edit made after its global route left the stock
# repair_design stopped with EST-0104 (inconsistent parasitics state), so
# the balance has a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/flow/global_route.tcl
source $::env(FLOW_DIR)/flow/clock_split.tcl

# Spread of the register clock arrivals at each corner, summed, each as a
# fraction of that corner's mean arrival
proc clock_register_figures {label} {
    set scenes [clock_window_scenes]
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins [get_full_name $pin]
        }
    }
    set score 0.0
    foreach scene $scenes {
        set arrivals {}
        foreach name $pins {
            lappend arrivals [clock_scene_arrival $name $scene]
        }
        set arrivals [lsort -real $arrivals]
        set count [llength $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
        set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
        puts [format "Register clock arrivals of clk, %s (%s, global route): %d pins, %.3f to %.3f ns, mean %.3f, spread %.3f" \
            $label $scene $count [lindex $arrivals 0] [lindex $arrivals end] $mean $spread]
        set score [expr {$score + $spread / $mean}]
    }
    return $score
}

set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS)
                      : "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt {*}$route_args
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set best [clock_register_figures "before the balance"]
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb

# Rounds of the window balance. A round can widen the spread that the round
# before narrowed, so the database is written only after a round that
# narrows it, and the best round stands.
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental
    set changed [clock_branch_window sg13g2_buf_16 $::env(CLOCK_FANOUT_LIMIT)]
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance_$round.rpt
    estimate_parasitics -global_routing
    set score [clock_register_figures "after balance round $round"]
    if {$score < $best} {
        set best $score
        check_placement -verbose
        orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
        puts "Round $round kept"
    }
    if {$changed == 0} {
        break
    }
}

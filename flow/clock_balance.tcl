# ============================================================================
# clock_balance.tcl : gated branches balanced again on a global route
# ============================================================================
# The tree step balances the gated branches on placement parasitics, which
# take a wire as running straight. Round a bank it does not: on release
# 1.1's layout the accumulator's even branch read early there and got a
# delay buffer, and on the global route it came 0.58 ns after the registers'
# mean (slow corner), the latest branch of the block. This session, run
# after the tree step on its database, routes the design globally with the
# global-route stage's layer adjustments, balances the branches again on the
# global route's parasitics (clock_branch_balance: a late gate moves up the
# tree, an early one gets delay buffers) and routes the changed nets again,
# for up to three rounds, until no gate changes. It writes the tree step's
# database again; the global-route stage then routes and repairs it afresh.
# In the global-route stage's own session, any such edit made after its
# global route left the stock repair_design stopped with EST-0104
# (inconsistent parasitics state), so the balance has a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/flow/global_route.tcl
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

set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS)
                      : "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt {*}$route_args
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
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance_$round.rpt
    estimate_parasitics -global_routing
    clock_register_figures "after balance round $round"
    if {$changed == 0} {
        break
    }
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb

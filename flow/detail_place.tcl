# ============================================================================
# detail_place.tcl : checks and timing after detailed placement
# ============================================================================
source $::env(FLOW_DIR)/flow/checks.tcl

check_macros "detailed placement"
check_notch "detailed placement"
check_supplies "detailed placement"
check_constrained "detailed placement"

# ----------------------------------------------------------------------------
# Timing with placement parasitics, before and after setup repair
# ----------------------------------------------------------------------------
proc place_figures {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [format "setup at the slow corner: WNS %.3f ns, TNS %.3f ns; hold at the fast corner: WNS %.3f ns" \
        [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
        [expr {[sta::worst_slack_scene $fast min] * 1e9}]]
}

set before [place_figures]
puts "Before repair, $before"

# Setup only: hold is repaired once the tree is built. Pin swaps are left
# out, because the resizer swaps a gate's inputs without regard to the fanout
# trees' dont_touch nets: on the placement with the spare cells it swapped an
# o21ai's A1, on a tree net, with A2 and stopped (ODB-0372).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set after [place_figures]
puts "After repair, $after"

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report "Before repair, $before"
puts $report "After repair, $after"
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    >> $::env(REPORTS_DIR)/3_place_timing.rpt

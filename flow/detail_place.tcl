# ============================================================================
# detail_place.tcl : checks and timing after detailed placement
# ============================================================================
source $::env(FLOW_DIR)/flow/checks.tcl

check_macros "detailed placement"
check_notch "detailed placement"
check_supplies "detailed placement"
check_constrained "detailed placement"

# ----------------------------------------------------------------------------
# Timing with placement parasitics
# ----------------------------------------------------------------------------
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set figures [format "Setup at the slow corner: WNS %.3f ns, TNS %.3f ns\nHold at the fast corner: WNS %.3f ns" \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}]]
puts $figures

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report $figures
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    >> $::env(REPORTS_DIR)/3_place_timing.rpt

# ============================================================================
# constraints_check.tcl : each mode's SDC against the synthesized netlist
# ============================================================================
# Run once per mode (CHECK_MODE func, shift or flow). A name that matches
# nothing, or any unconstrained timing, stops the flow.

set mode    $::env(CHECK_MODE)
set results $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/$::env(FLOW_VARIANT)
set sdc     $::env(FLOW_DIR)/constraints/$mode.sdc

read_db $results/1_synth.odb
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings

if {$failed} {
    utl::error FLW 940 "$mode.sdc does not read: $message"
}
if {[regexp {\[(WARNING|ERROR) STA-} $warnings]} {
    utl::error FLW 941 "$mode.sdc names objects that match nothing (warnings above)"
}

source $::env(FLOW_DIR)/flow/checks.tcl
check_constrained "synthesis, $mode mode"

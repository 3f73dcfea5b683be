# ============================================================================
# flow.sdc : implementation constraints with the test controls free
# ============================================================================
# The flow optimizes every mode at once against the functional clocks. Leaving
# scan_en and test_mode free keeps the scan paths timed, so that they get hold
# repair; sign-off holds each mode by case analysis instead.

source $::env(FLOW_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both controls hold one value through every mode that sign-off times (case
# analysis in func.sdc and shift.sdc), so their port budget there is never
# used. Here they are timed from the clock edge itself, so that their fanout
# trees stay buffered and the scan and reset-bypass paths keep hold repair,
# without the flow spending setup repair on the 4.3 ns budget.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$main -max 0.0 $test_controls
set_input_delay {*}$main -min 0.0 $test_controls

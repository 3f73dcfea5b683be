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

set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$main -max 4.3 $test_controls
set_input_delay {*}$main -min 0.0 $test_controls

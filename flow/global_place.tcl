# ============================================================================
# global_place.tcl : checks after global placement
# ============================================================================
# Cells are not legal yet, so port buffers may still straddle the notch's
# edges; the notch is checked after detailed placement.
source $::env(FLOW_DIR)/flow/checks.tcl

check_macros "global placement"
check_constrained "global placement"

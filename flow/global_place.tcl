# ============================================================================
# global_place.tcl : fanout trees and checks after global placement
# ============================================================================
source $::env(FLOW_DIR)/flow/fanout_tree.tcl

# Cells are not legal yet, so port buffers may still straddle the notch's
# edges; the notch is checked after detailed placement.
source $::env(FLOW_DIR)/flow/checks.tcl

check_macros "global placement"
check_constrained "global placement"

# ============================================================================
# post_pdn.tcl : grid checks after the power grid is built
# ============================================================================
source $::env(FLOW_DIR)/flow/checks.tcl

check_supplies "power grid" -floorplanning
check_notch "power grid"

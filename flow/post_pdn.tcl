# ============================================================================
# post_pdn.tcl : spare cells and grid checks after the power grid
# ============================================================================
source $::env(FLOW_DIR)/flow/spares.tcl
source $::env(FLOW_DIR)/flow/checks.tcl

check_supplies "power grid" -floorplanning
check_notch "power grid"
check_constrained "spare cells"

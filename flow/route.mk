# ============================================================================
# route.mk : clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The stock metrics reports take minutes a stage at this size; each stage
# writes its own timing report instead
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Cells are kept off the notch edge and the chains are stitched again by
# placement before the tree is built
export PRE_CTS_TCL         = $(FLOW_DIR)/flow/pre_cts.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# route-01 was down to three violations after six iterations and spent the
# other 58 on one short, so the router stops at twelve and the DRC count is
# judged at sign-off
export DETAILED_ROUTE_END_ITERATION = 12

# Each antenna round after detailed routing routes again, so the global
# router's repair works with a margin instead (flow/global_route.tcl)
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export ANTENNA_RATIO_MARGIN         = 20

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/flow/final.tcl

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
# Finishing
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/flow/final.tcl

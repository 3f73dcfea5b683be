# ============================================================================
# post_cts.tcl : tree nets split at the banks, port budgets, timing repair
# ============================================================================
# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again here and
# timing repair follows (the flow's own repair after the tree is skipped).
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Tree nets that a bank stands in, tree buffers over the fanout limit, clock
# gates far from their branch and tree nets that spread over 400 um
source $::env(FLOW_DIR)/flow/clock_split.tcl
clock_split
clock_fanout $::env(CTS_CLUSTER_SIZE)
clock_gate_buffer 100 sg13g2_buf_16
clock_spread 400 $::env(CTS_CLUSTER_SIZE)
estimate_parasitics -placement

# One root for the register tree and the gate and bank tree, then the gated
# branches balanced to the registers' mean
clock_common_root clk
estimate_parasitics -placement
clock_branch_balance sg13g2_buf_16 $::env(CTS_CLUSTER_SIZE)
estimate_parasitics -placement

# The banks clocked 0.4 ns ahead of the registers' mean, for their read paths
# and their inputs' hold
clock_bank_lead 0.4
estimate_parasitics -placement

# A tree buffer at the clock port drives the wire to the tree's root. It
# moves every sink alike, so the balance and the banks' lead stand.
source $::env(FLOW_DIR)/flow/clock_root.tcl
clock_port_root clk sg13g2_buf_16
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/flow/checks.tcl
check_supplies "clock tree"
check_constrained "clock tree"

# ============================================================================
# fourstate_gates_no_reset.sed : ring node answer flop loses its reset
# ============================================================================
# Applied by tests/fourstate/run.sh to a scratch copy of the final netlist.
# The flop's reset pin is tied high, so the answer flag stays unknown after
# reset and drives ring_out_valid unknown, and the check must fail.

/sg13g2_sdfrbpq_[0-9]+ \\u_ring_node\.answering\$/,/;/s/\.RESET_B\([^)]*\)/.RESET_B(1'b1)/

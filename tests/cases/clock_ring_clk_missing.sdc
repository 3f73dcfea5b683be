# ============================================================================
# clock_ring_clk_missing.sdc : functional clocks without ring_clk
# ============================================================================
# The clock report must fail on this SDC, because its ring_clk section
# cannot be written.

create_clock -name clk -period 8.68 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

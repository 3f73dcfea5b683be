# ============================================================================
# views_sdc_missing_port.sdc : view SDC naming a port the block lacks
# ============================================================================
# Read on views_sdc_block.v. The band-1 receive group names rx1_ul_tvalid,
# which that netlist lacks, and the tool only warns about it. Every other
# port and register is constrained, so the SDC check must fail on that
# warning alone.

create_clock -name clk      -period  8.68 [get_ports clk]
create_clock -name ring_clk -period 50.00 [get_ports ring_clk]

set_input_delay  3.9  -clock clk      [get_ports {rx1_dl_tvalid rx1_ul_tvalid}]
set_output_delay 4.3  -clock clk      [get_ports out1_dl_tvalid]
set_input_delay  20.0 -clock ring_clk [get_ports ring_in_valid]
set_output_delay 20.0 -clock ring_clk [get_ports ring_out_valid]

# ============================================================================
# views_sdc_sources_file.sdc : view SDC that sources a file of the machine
# ============================================================================
# Sources the port-budget procedures from their install, as the flow's own
# constraints do. The file is sound otherwise. The SDC check must refuse it
# before it is read, for sourcing a file and for naming a path of the
# machine, both on the source line.

create_clock -name clk      -period  8.68 [get_ports clk]
create_clock -name ring_clk -period 50.00 [get_ports ring_clk]

source /opt/signoff/sdc.tcl

set_input_delay  3.9  -clock clk      [get_ports rx1_dl_tvalid]
set_output_delay 4.3  -clock clk      [get_ports out1_dl_tvalid]
set_input_delay  20.0 -clock ring_clk [get_ports ring_in_valid]
set_output_delay 20.0 -clock ring_clk [get_ports ring_out_valid]

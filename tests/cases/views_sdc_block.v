// ============================================================================
// views_sdc_block.v : two-flop netlist for the view SDC cases
// ============================================================================
// Written by hand. One flop on each clock, between a port of each direction,
// so that a sound SDC leaves nothing unconstrained.

module grodno_pimc (clk,
    ring_clk,
    rx1_dl_tvalid,
    out1_dl_tvalid,
    ring_in_valid,
    ring_out_valid);
  input clk;
  input ring_clk;
  input rx1_dl_tvalid;
  output out1_dl_tvalid;
  input ring_in_valid;
  output ring_out_valid;

  wire reset_high;

  sg13g2_tiehi reset_tie (.L_HI(reset_high));
  sg13g2_dfrbpq_1 main_flop (.CLK(clk),
    .D(rx1_dl_tvalid),
    .RESET_B(reset_high),
    .Q(out1_dl_tvalid));
  sg13g2_dfrbpq_1 ring_flop (.CLK(ring_clk),
    .D(ring_in_valid),
    .RESET_B(reset_high),
    .Q(ring_out_valid));
endmodule

// ============================================================================
// pg_netlist_unknown_cell.v : netlist with supplies, one cell outside the kit
// ============================================================================
// Written by hand in the form of the views' netlist with supplies. The
// check must fail on sg13g2_buf_32, which the kit does not have.

module grodno_pimc (clk,
    out1_dl_tvalid,
    VSS,
    VDD);
 input clk;
 output out1_dl_tvalid;
 inout VSS;
 inout VDD;

 wire clock_buffered;

 sg13g2_buf_1 u_sound (.VDD(VDD),
    .VSS(VSS),
    .A(clk),
    .X(clock_buffered));
 sg13g2_buf_32 u_outside (.VDD(VDD),
    .VSS(VSS),
    .A(clock_buffered),
    .X(out1_dl_tvalid));
endmodule

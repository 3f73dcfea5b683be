// ============================================================================
// pg_netlist_unpowered.v : netlist with supplies, three cells misconnected
// ============================================================================
// Written by hand in the form of the views' netlist with supplies. The
// check must fail with exactly four faults: u_no_power without VDD, both
// supplies of u_swapped on the wrong rail, and u_bank without VDDARRAY!.

module grodno_pimc (clk,
    out1_dl_tvalid,
    VSS,
    VDD);
 input clk;
 output out1_dl_tvalid;
 inout VSS;
 inout VDD;

 wire clock_buffered;
 wire clock_inverted;
 wire [63:0] bank_data;

 sg13g2_buf_1 u_sound (.VDD(VDD),
    .VSS(VSS),
    .A(clk),
    .X(clock_buffered));
 sg13g2_inv_1 u_no_power (.VSS(VSS),
    .A(clock_buffered),
    .Y(clock_inverted));
 sg13g2_buf_1 u_swapped (.VDD(VSS),
    .VSS(VDD),
    .A(clock_inverted),
    .X(out1_dl_tvalid));
 RM_IHPSG13_1P_512x64_c2_bm_bist u_bank (.\VSS! (VSS),
    .\VDD! (VDD),
    .A_CLK(clk),
    .A_DOUT(bank_data));
 sg13g2_fill_2 FILLER_0_0 (.VDD(VDD),
    .VSS(VSS));
endmodule

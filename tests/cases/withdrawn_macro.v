// ============================================================================
// withdrawn_macro.v : netlist that still uses the withdrawn macro
// ============================================================================

module history_bank (
    input  wire        clk,
    input  wire [9:0]  address,
    output wire [63:0] read_data
);

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
        .A_CLK  (clk),
        .A_ADDR (address),
        .A_DOUT (read_data)
    );

endmodule

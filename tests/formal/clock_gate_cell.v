// ============================================================================
// clock_gate_cell.v : function of the kit's clock gate for proofs
// ============================================================================

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule

// ============================================================================
// gp_nco.sv : uplink intermodulation NCO phase accumulator
// ============================================================================

module gp_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        advance,
    input  logic [23:0] frequency,
    output logic [9:0]  phase_index
);

    // The register holds the phase of the next frame: it advances at edge 0,
    // and the lock loads phi[1] = F because phi[0] is zero. The frequency
    // register sits across the die and is taken a cycle late.
    logic [23:0] phase;
    logic [23:0] frequency_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase          <= 24'd0;
            frequency_held <= 24'd0;
        end else begin
            frequency_held <= frequency;
            if (start) begin
                phase <= frequency_held;
            end else if (advance) begin
                phase <= phase + frequency_held;
            end
        end
    end

    assign phase_index = phase[23:14];

endmodule

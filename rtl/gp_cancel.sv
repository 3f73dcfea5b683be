// ============================================================================
// gp_cancel.sv : subtract, round and saturate for one path
// ============================================================================

module gp_cancel
    import gp_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     first_edge,
    input  logic                     start,
    input  logic                     sample_valid,
    input  logic [31:0]              sample,
    input  logic [1:0][ACC_BITS-1:0] iso_estimate,
    input  logic [1:0][PIM_BITS-1:0] pim_estimate,
    output logic                     out_valid,
    output logic [31:0]              out_data,
    output logic [31:0]              result
);

    // ------------------------------------------------------------------------
    // Subtract
    // ------------------------------------------------------------------------
    // (r << 11) + 2^10 - E at the capture of slot 0, so that the next stage
    // only shifts and saturates. The estimate registers hold values of the
    // previous lock at the lock itself, so the output of the lock cycle is the
    // receive sample itself. That choice is made in the next stage, from a
    // register, so that the lock decision reaches no wide select here.

    logic                            subtract_clk;
    logic [1:0][DIFF_BITS-1:0]       difference;
    logic [1:0][DIFF_BITS-1:0]       next_difference;
    logic [31:0]                     sample_held;
    logic                            start_held;

    for (genvar part = 0; part < 2; part++) begin : g_part
        logic signed [DIFF_BITS-1:0] scaled;
        logic signed [DIFF_BITS-1:0] iso_term;
        logic signed [DIFF_BITS-1:0] pim_term;

        assign scaled   = DIFF_BITS'(signed'({sample[16*part +: 16], 11'd1024}));
        assign iso_term = DIFF_BITS'(signed'(iso_estimate[part]));
        assign pim_term = DIFF_BITS'(signed'(pim_estimate[part]));

        assign next_difference[part] = subtract2(scaled, iso_term, pim_term);
    end

    gp_clock_gate u_subtract_gate (
        .clk         (clk),
        .enable      (first_edge),
        .test_enable (scan_en),
        .gated_clk   (subtract_clk)
    );

    always_ff @(posedge subtract_clk) begin
        difference  <= next_difference;
        sample_held <= sample;
        start_held  <= start;
    end

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------

    logic subtracted;
    logic subtracted_valid;
    logic result_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subtracted       <= 1'b0;
            subtracted_valid <= 1'b0;
            out_valid        <= 1'b0;
        end else begin
            subtracted       <= first_edge;
            subtracted_valid <= first_edge && sample_valid;
            out_valid        <= subtracted_valid;
        end
    end

    gp_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (subtracted),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (start_held) begin
            result <= sample_held;
        end else begin
            result <= {saturate11(signed'(difference[1])), saturate11(signed'(difference[0]))};
        end
    end

    assign out_data = out_valid ? result : 32'd0;

endmodule

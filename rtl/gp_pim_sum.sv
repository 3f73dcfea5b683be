// ============================================================================
// gp_pim_sum.sv : PIM estimate from two lane accumulators
// ============================================================================

module gp_pim_sum
    import gp_pkg::*;
(
    input  logic                     clk,
    input  logic                     scan_en,
    input  logic [14:0]              at_edge,
    input  logic [1:0][ACC_BITS-1:0] first_sum,
    input  logic [1:0][ACC_BITS-1:0] first_carry,
    input  logic [1:0][ACC_BITS-1:0] second_sum,
    input  logic [1:0][ACC_BITS-1:0] second_carry,
    output logic [1:0][PIM_BITS-1:0] estimate
);

    // The carry-save rows only add up modulo 2^ACC_BITS, so the sum is
    // resolved at that width before it is narrowed. The uplink PIM sum stays
    // below 2^31, so the top bit carries nothing.
    logic                      estimate_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][ACC_BITS-1:0]  total;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar part = 0; part < 2; part++) begin : g_part
        logic [2*ACC_BITS-1:0] rows;

        assign rows        = compress(first_sum[part], first_carry[part], second_sum[part],
                                      second_carry[part], 1'b0);
        assign total[part] = rows[ACC_BITS-1:0] + rows[2*ACC_BITS-1:ACC_BITS];
    end

    gp_clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (at_edge[ESTIMATE_EDGE]),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
    );

    always_ff @(posedge estimate_clk) begin
        estimate[0] <= total[0][PIM_BITS-1:0];
        estimate[1] <= total[1][PIM_BITS-1:0];
    end

endmodule

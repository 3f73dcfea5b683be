// ============================================================================
// solver_reset.sv : RLS solver's real lane against its mutant
// ============================================================================

module solver_reset (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              abort,
    input  logic              load,
    input  logic [11:0][23:0] load_weights,
    input  logic              start,
    input  logic [6:0]        update_limit,
    input  logic [63:0]       memory_data
);

    logic main_rst_n;

    gp_reset_sync u_main_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (main_rst_n)
    );

    // ------------------------------------------------------------------------
    // Solver, its real lane's inputs and result brought out as ports
    // ------------------------------------------------------------------------

    logic [11:0]        coefficient_held;
    logic [1:0][3:0]    shift_pipe;
    logic [2:0]         clear_pipe;
    logic signed [47:0] residual_real;
    logic signed [47:0] real_result;
    logic               residual_turn;

    /* verilator lint_off PINCONNECTEMPTY */
    gp_rls_solver u_solver (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .scan_en          (1'b0),
        .abort            (abort),
        .load             (load),
        .load_weights     (load_weights),
        .start            (start),
        .update_limit     (update_limit),
        .memory_read      (),
        .memory_address   (),
        .memory_data      (memory_data),
        .weights          (),
        .update_count     (),
        .coefficient_held (coefficient_held),
        .shift_pipe       (shift_pipe),
        .clear_pipe       (clear_pipe),
        .residual_real    (residual_real),
        .real_result      (real_result),
        .residual_turn    (residual_turn)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Mutant lane on the same inputs
    // ------------------------------------------------------------------------

    logic signed [47:0] mutant_result;

    gp_rls_lane_mutant u_mutant_lane (
        .clk                (clk),
        .rst_n              (main_rst_n),
        .first_term         (memory_data[31:0]),
        .second_term        (memory_data[63:32]),
        .first_coefficient  (coefficient_held[11:9]),
        .second_coefficient (coefficient_held[8:6]),
        .shift              (shift_pipe[1]),
        .clear              (clear_pipe[2]),
        .residual           (residual_real),
        .result             (mutant_result)
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------
    // The lane's result reaches nothing but the residual ring, which loads
    // only while residual_turn is high. If the mutant lane gives the same
    // result whenever that is so, a solver with the mutant lane keeps the
    // same state and outputs as the original. Every flop starts at zero, as
    // in the sign-off command's proofs.

    always_comb begin
        if (residual_turn) begin
            assert (mutant_result == real_result);
        end
    end

endmodule

// ============================================================================
// weight_gate.sv : MAC lane 2 against its mutant, shared schedule
// ============================================================================

module weight_gate
    import gp_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       enable_in,
    input  logic [7:0]                 seen_in,
    input  logic                       write_valid_in,
    input  logic [2:0]                 write_canceller_in,
    input  logic [3:0]                 write_tap_in,
    input  logic [23:0]                write_value_in,
    input  logic                       update_valid_in,
    input  logic [2:0]                 update_canceller_in,
    input  logic [REGRESSOR-1:0][23:0] update_weights_in,
    input  logic [31:0]                iso_sample_in,
    input  logic [31:0]                basis_value_in,
    input  logic [31:0]                basis_next_in
);

    localparam int SLOT = 8;

    // ------------------------------------------------------------------------
    // Inputs from flops on clk, as every source of the lane is in the block
    // ------------------------------------------------------------------------

    logic                       enable;
    logic [7:0]                 seen;
    logic                       write_valid;
    logic [2:0]                 write_canceller;
    logic [3:0]                 write_tap;
    logic [23:0]                write_value;
    logic                       update_valid;
    logic [2:0]                 update_canceller;
    logic [REGRESSOR-1:0][23:0] update_weights;
    logic [31:0]                iso_sample;
    logic [31:0]                basis_value;
    logic [31:0]                basis_next;

    always_ff @(posedge clk) begin
        enable           <= enable_in;
        seen             <= seen_in;
        write_valid      <= write_valid_in;
        write_canceller  <= write_canceller_in;
        write_tap        <= write_tap_in;
        write_value      <= write_value_in;
        update_valid     <= update_valid_in;
        update_canceller <= update_canceller_in;
        update_weights   <= update_weights_in;
        iso_sample       <= iso_sample_in;
        basis_value      <= basis_value_in;
        basis_next       <= basis_next_in;
    end

    // ------------------------------------------------------------------------
    // Reset, frame counter and weight control, as in the block
    // ------------------------------------------------------------------------

    logic                       main_rst_n;
    logic [14:0]                at_edge;
    logic [14:0]                at_edge_next;
    logic                       start;
    logic                       locked;
    logic [REGRESSOR-1:0][23:0] weight_bus;
    logic [23:0]                ring_value;
    logic                       update_load;
    logic                       ring_load_early;
    logic                       ring_load_late;
    logic [2:0]                 ring_canceller;
    logic [3:0]                 ring_tap;

    gp_reset_sync u_main_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (main_rst_n)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    gp_frame u_frame (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .enable       (enable),
        .seen         (seen),
        .at_edge      (at_edge),
        .at_edge_next (at_edge_next),
        .first_slot   (),
        .start        (start),
        .first_edge   (),
        .locked       (locked),
        .frame_index  (),
        .frame_start  (),
        .flush        (),
        .relock_event ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    gp_weight_control u_weight_control (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .at_edge          (at_edge),
        .locked           (locked),
        .start            (start),
        .write_valid      (write_valid),
        .write_canceller  (write_canceller),
        .write_tap        (write_tap),
        .write_value      (write_value),
        .update_valid     (update_valid),
        .update_canceller (update_canceller),
        .update_weights   (update_weights),
        .weight_bus       (weight_bus),
        .ring_value       (ring_value),
        .update_load      (update_load),
        .ring_load_early  (ring_load_early),
        .ring_load_late   (ring_load_late),
        .ring_canceller   (ring_canceller),
        .ring_tap         (ring_tap)
    );

    // ------------------------------------------------------------------------
    // Original and mutant on the same inputs
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [1:0][ACC_BITS-1:0]     iso_estimate;
        logic [1:0][ACC_BITS-1:0]     pim_sum;
        logic [1:0][ACC_BITS-1:0]     pim_carry;
        logic [ISO_TAPS-1:0][31:0]    iso_line;
        logic [1:0][31:0]             pim_line;
        logic [FRAME_SLOTS-1:0][23:0] weight;
    } lane_outputs_t;

    lane_outputs_t original;
    lane_outputs_t mutant;
    logic [23:0]   original_issue_weight;
    logic [23:0]   mutant_issue_weight;

    gp_mac_lane_original u_original (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .scan_en          (1'b0),
        .at_edge_next     (at_edge_next),
        .start            (start),
        .iso_sample       (iso_sample),
        .basis_value      (basis_value),
        .basis_next       (basis_next),
        .weight_bus       (weight_bus),
        .ring_value       (ring_value),
        .update_load      (update_load),
        .update_canceller (update_canceller),
        .ring_load_early  (ring_load_early),
        .ring_load_late   (ring_load_late),
        .ring_canceller   (ring_canceller),
        .ring_tap         (ring_tap),
        .iso_estimate     (original.iso_estimate),
        .pim_sum          (original.pim_sum),
        .pim_carry        (original.pim_carry),
        .iso_line         (original.iso_line),
        .pim_line         (original.pim_line),
        .weight           (original.weight),
        .issue_weight     (original_issue_weight)
    );

    gp_mac_lane_mutant u_mutant (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .scan_en          (1'b0),
        .at_edge_next     (at_edge_next),
        .start            (start),
        .iso_sample       (iso_sample),
        .basis_value      (basis_value),
        .basis_next       (basis_next),
        .weight_bus       (weight_bus),
        .ring_value       (ring_value),
        .update_load      (update_load),
        .update_canceller (update_canceller),
        .ring_load_early  (ring_load_early),
        .ring_load_late   (ring_load_late),
        .ring_canceller   (ring_canceller),
        .ring_tap         (ring_tap),
        .iso_estimate     (mutant.iso_estimate),
        .pim_sum          (mutant.pim_sum),
        .pim_carry        (mutant.pim_carry),
        .iso_line         (mutant.iso_line),
        .pim_line         (mutant.pim_line),
        .weight           (mutant.weight),
        .issue_weight     (mutant_issue_weight)
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------
    // Every flop starts at zero, as in the sign-off command's proofs. The
    // weight reaches the products only as issue_weight, which the pipeline
    // registers take at a clk edge, so the two must agree at every edge; the
    // multipliers and accumulators behind them are the same logic on the
    // same inputs in both and are left out. The mutant's weight may change
    // half a cycle early, so a register on clk that reads it must see either
    // the value that the original shows before the edge or the one it shows
    // after. The readers in the block (the ring read-back and the RLS
    // starting weights) are reset with the main domain, and so are the
    // registers that stand for them here.
    // The tap lines and the other weights must match at all times.

    logic [23:0] original_issued;
    logic [23:0] mutant_issued;
    logic [23:0] original_before;
    logic [23:0] mutant_before;

    always_ff @(posedge clk) begin
        original_issued <= original_issue_weight;
        mutant_issued   <= mutant_issue_weight;
    end

    always_ff @(posedge clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            original_before <= '0;
            mutant_before   <= '0;
        end else begin
            original_before <= original.weight[SLOT];
            mutant_before   <= mutant.weight[SLOT];
        end
    end

    always_comb begin
        assert (mutant_issued == original_issued);
        assert (mutant_before == original_before || mutant_before == original.weight[SLOT]);
        assert (mutant.iso_line == original.iso_line);
        assert (mutant.pim_line == original.pim_line);
        for (int slot = 0; slot < FRAME_SLOTS; slot++) begin
            if (slot != SLOT) begin
                assert (mutant.weight[slot] == original.weight[slot]);
            end
        end
    end

endmodule

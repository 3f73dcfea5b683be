// ============================================================================
// frame_reset.sv : frame counter against its mutant, shared inputs
// ============================================================================

module frame_reset (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [7:0]        tvalid,
    input  logic              access_valid,
    input  logic              access_write,
    input  logic [7:0]        access_address,
    input  logic [31:0]       access_write_data,
    input  logic [7:0]        phase_error_event,
    input  logic [7:0]        gap_event,
    input  logic              relock_event,
    input  logic [31:0]       frame_index,
    input  logic [3:0][31:0]  power,
    input  logic [31:0]       rls_status,
    input  logic [23:0]       weight_read_value,
    input  logic              regs_locked,
    input  logic              axis_locked,
    input  logic              axis_first_slot,
    input  logic              axis_last_slot,
    input  logic              axis_relock_event
);

    // ------------------------------------------------------------------------
    // Sources of the frame counter's inputs, as in the block
    // ------------------------------------------------------------------------

    logic       main_rst_n;
    logic       enable;
    logic [7:0] input_enable;
    logic [7:0] seen;

    gp_reset_sync u_main_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (main_rst_n)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    gp_regs u_regs (
        .clk                    (clk),
        .rst_n                  (main_rst_n),
        .access_valid           (access_valid),
        .access_write           (access_write),
        .access_address         (access_address),
        .access_write_data      (access_write_data),
        .access_done            (),
        .access_status          (),
        .access_read_data       (),
        .enable                 (enable),
        .input_enable           (input_enable),
        .adapt_enable           (),
        .delay_iso              (),
        .delay_pim              (),
        .pim_select             (),
        .nco_frequency          (),
        .rls_decimation         (),
        .rls_snapshots          (),
        .rls_subwindows         (),
        .rls_update_limit       (),
        .phase_error_event      (phase_error_event),
        .gap_event              (gap_event),
        .relock_event           (relock_event),
        .locked                 (regs_locked),
        .frame_index            (frame_index),
        .power                  (power),
        .rls_status             (rls_status),
        .weight_write_valid     (),
        .weight_write_canceller (),
        .weight_write_tap       (),
        .weight_write_value     (),
        .weight_read_canceller  (),
        .weight_read_tap        (),
        .weight_read_value      (weight_read_value)
    );

    for (genvar index = 0; index < 8; index++) begin : g_input
        gp_axis_in u_axis_in (
            .clk               (clk),
            .rst_n             (main_rst_n),
            .tvalid            (tvalid[index]),
            .tdata             (32'd0),
            .enabled           (input_enable[index]),
            .locked            (axis_locked),
            .first_slot        (axis_first_slot),
            .last_slot         (axis_last_slot),
            .relock_event      (axis_relock_event),
            .seen              (seen[index]),
            .accepted          (),
            .sample            (),
            .phase_error_event (),
            .gap_event         ()
        );
    end
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Original and mutant on the same inputs
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [14:0] at_edge;
        logic [14:0] at_edge_next;
        logic        first_slot;
        logic        start;
        logic        first_edge;
        logic        locked;
        logic [31:0] frame_index;
        logic        frame_start;
        logic        flush;
        logic        relock_event;
    } frame_outputs_t;

    frame_outputs_t original;
    frame_outputs_t mutant;

    gp_frame u_original (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .enable       (enable),
        .seen         (seen),
        .at_edge      (original.at_edge),
        .at_edge_next (original.at_edge_next),
        .first_slot   (original.first_slot),
        .start        (original.start),
        .first_edge   (original.first_edge),
        .locked       (original.locked),
        .frame_index  (original.frame_index),
        .frame_start  (original.frame_start),
        .flush        (original.flush),
        .relock_event (original.relock_event)
    );

    gp_frame_mutant u_mutant (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .enable       (enable),
        .seen         (seen),
        .at_edge      (mutant.at_edge),
        .at_edge_next (mutant.at_edge_next),
        .first_slot   (mutant.first_slot),
        .start        (mutant.start),
        .first_edge   (mutant.first_edge),
        .locked       (mutant.locked),
        .frame_index  (mutant.frame_index),
        .frame_start  (mutant.frame_start),
        .flush        (mutant.flush),
        .relock_event (mutant.relock_event)
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------
    // The block is held in reset from power-up through the first clock edge,
    // and every flop starts free, the mutant's own as well

    logic powered = 1'b0;

    always_ff @(posedge clk) begin
        powered <= 1'b1;
    end

    always_comb begin
        if (!powered) begin
            assume (!rst_n);
        end
        assert (mutant == original);
    end

endmodule

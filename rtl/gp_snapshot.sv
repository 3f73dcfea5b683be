// ============================================================================
// gp_snapshot.sv : RLS snapshot vectors and weight read-back
// ============================================================================

module gp_snapshot
    import gp_pkg::*;
(
    input  logic                                        clk,
    input  logic                                        rst_n,
    input  logic [14:0]                                 at_edge,
    input  logic [31:0]                                 frame_index,
    input  logic [2:0]                                  snapshot_canceller,
    input  logic [2:0]                                  weight_read_canceller,
    input  logic [3:0]                                  weight_read_tap,
    input  logic [NUM_LANES-1:0][ISO_TAPS-1:0][31:0]    iso_line,
    input  logic [NUM_LANES-1:0][1:0][31:0]             pim_line,
    input  logic [NUM_LANES-1:0][31:0]                  basis,
    input  logic [NUM_LANES-1:0][FRAME_SLOTS-1:0][23:0] weight,
    input  logic [3:0][31:0]                            receive_sample,
    input  logic [1:0][1:0][ACC_BITS-1:0]               uplink_iso_estimate,
    input  logic [1:0][1:0][PIM_BITS-1:0]               pim_estimate,
    input  logic [31:0]                                 desired,
    output logic [31:0]                                 desired_sample,
    output logic [1:0][ACC_BITS-1:0]                    desired_iso,
    output logic [1:0][PIM_BITS-1:0]                    desired_pim,
    output logic                                        snapshot_valid,
    output logic [31:0]                                 snapshot_frame,
    output logic [REGRESSOR-1:0][31:0]                  snapshot_regressor,
    output logic [31:0]                                 snapshot_desired,
    output logic [REGRESSOR-1:0][23:0]                  current_weights,
    output logic [23:0]                                 weight_read_value
);

    // ------------------------------------------------------------------------
    // Canceller of the turn
    // ------------------------------------------------------------------------
    // The RLS engine sits across the die. Its canceller is taken into a
    // register here, one-hot, so that every select below starts from a local
    // flop. The canceller changes only at a turn start, and the engine loads
    // its starting weights from the second cycle after it.

    logic [5:0] canceller_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            canceller_select <= 6'd0;
        end else begin
            for (int canceller = 0; canceller < 6; canceller++) begin
                canceller_select[canceller] <= snapshot_canceller == 3'(canceller);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Desired signal
    // ------------------------------------------------------------------------
    // d = r - (E - A_c): the path's receive sample less the estimates of the
    // other canceller on the path, which only an uplink has. The selects are
    // one-hot registers of their own, apart from the wide ones above, because
    // the subtract of the desired signal follows them in the same cycle.

    logic [3:0] sample_select;
    logic [1:0] pim_select;
    logic [1:0] iso_select;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_select <= 4'd0;
            pim_select    <= 2'd0;
            iso_select    <= 2'd0;
        end else begin
            sample_select <= {snapshot_canceller == 3'd3 || snapshot_canceller == 3'd5, snapshot_canceller == 3'd2,
                              snapshot_canceller == 3'd1 || snapshot_canceller == 3'd4, snapshot_canceller == 3'd0};
            pim_select    <= {snapshot_canceller == 3'd3, snapshot_canceller == 3'd1};
            iso_select    <= {snapshot_canceller == 3'd5, snapshot_canceller == 3'd4};
        end
    end

    always_comb begin
        desired_sample = 32'd0;
        desired_iso    = '0;
        desired_pim    = '0;
        for (int path = 0; path < 4; path++) begin
            desired_sample = desired_sample | (receive_sample[path] & {32{sample_select[path]}});
        end
        for (int uplink = 0; uplink < 2; uplink++) begin
            desired_pim = desired_pim | (pim_estimate[uplink] & {2 * PIM_BITS{pim_select[uplink]}});
            desired_iso = desired_iso | (uplink_iso_estimate[uplink] & {2 * ACC_BITS{iso_select[uplink]}});
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot
    // ------------------------------------------------------------------------
    // Between edges 2 and 5 of frame f the cancel stage holds d[f] and every
    // tap line still holds the regressor of frame f

    assign snapshot_valid   = at_edge[SNAPSHOT_EDGE];
    assign snapshot_frame   = frame_index;
    assign snapshot_desired = desired;

    logic [5:0][REGRESSOR-1:0][23:0] canceller_weight;
    logic [5:0][REGRESSOR-1:0][31:0] canceller_regressor;

    for (genvar canceller = 0; canceller < 6; canceller++) begin : g_canceller
        for (genvar tap = 0; tap < REGRESSOR; tap++) begin : g_tap
            localparam int LANE = weight_lane(canceller, tap);

            if (LANE < 0) begin : g_unmapped
                assign canceller_weight[canceller][tap]    = 24'd0;
                assign canceller_regressor[canceller][tap] = 32'd0;
            end else begin : g_mapped
                assign canceller_weight[canceller][tap] = weight[LANE][weight_slot(canceller, tap)];

                if (canceller < 4) begin : g_iso
                    assign canceller_regressor[canceller][tap] = iso_line[canceller][tap];
                end else if (tap % PIM_DEPTH == 0) begin : g_head
                    assign canceller_regressor[canceller][tap] = basis[LANE];
                end else begin : g_line
                    assign canceller_regressor[canceller][tap] = pim_line[LANE][tap % PIM_DEPTH - 1];
                end
            end
        end
    end

    always_comb begin
        snapshot_regressor = '0;
        current_weights    = '0;
        for (int canceller = 0; canceller < 6; canceller++) begin
            snapshot_regressor = snapshot_regressor | (canceller_regressor[canceller] & {REGRESSOR * 32{canceller_select[canceller]}});
            current_weights    = current_weights | (canceller_weight[canceller] & {REGRESSOR * 24{canceller_select[canceller]}});
        end
    end

    // ------------------------------------------------------------------------
    // Weight read-back
    // ------------------------------------------------------------------------

    logic [6*REGRESSOR-1:0][23:0] weight_table;
    logic [6:0]                   read_index;

    assign weight_table = canceller_weight;
    assign read_index   = 7'(weight_read_canceller) * 7'(REGRESSOR) + 7'(weight_read_tap);

    // The answer is registered here and crosses back to the register file
    // in the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_read_value <= 24'd0;
        end else if (weight_read_canceller < 3'd6 && weight_read_tap < 4'(REGRESSOR)) begin
            weight_read_value <= weight_table[read_index];
        end else begin
            weight_read_value <= 24'd0;
        end
    end

endmodule

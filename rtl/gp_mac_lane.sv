// ============================================================================
// gp_mac_lane.sv : complex multiply-accumulate lane with tap lines
// ============================================================================

module gp_mac_lane
    import gp_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic [14:0]                  at_edge_next,
    input  logic                         start,
    input  logic [31:0]                  iso_sample,
    input  logic [31:0]                  basis_value,
    // Only the lane whose basis loads at the last issue edge reads it
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]                  basis_next,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [REGRESSOR-1:0][23:0]   weight_bus,
    input  logic [23:0]                  ring_value,
    input  logic                         update_load,
    input  logic [2:0]                   update_canceller,
    input  logic                         ring_load_early,
    input  logic                         ring_load_late,
    input  logic [2:0]                   ring_canceller,
    input  logic [3:0]                   ring_tap,
    output logic [1:0][ACC_BITS-1:0]     iso_estimate,
    output logic [1:0][ACC_BITS-1:0]     pim_sum,
    output logic [1:0][ACC_BITS-1:0]     pim_carry,
    output logic [ISO_TAPS-1:0][31:0]    iso_line,
    output logic [1:0][31:0]             pim_line,
    output logic [FRAME_SLOTS-1:0][23:0] weight
);

    localparam int PIM_EDGE     = basis_edge(LANE);
    localparam int RESTART_ISO  = (issue_edge(0) + 2) % FRAME_SLOTS;
    localparam int RESTART_PIM  = (issue_edge(ISO_TAPS) + 2) % FRAME_SLOTS;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------
    // A copy of the frame counter's one-hot edge register, kept here so that
    // the wide selects below start from local flops

    logic [14:0] at_edge;

    // Synthesis would merge the identical copies of the other units
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            at_edge <= '0;
        end else begin
            at_edge <= at_edge_next;
        end
    end

    // ------------------------------------------------------------------------
    // Tap lines
    // ------------------------------------------------------------------------
    // The isolation line takes the delayed sample of its path at ISO_EDGE and
    // the PIM line takes the basis output as it is replaced. Entries that
    // have not been filled since the lock read as zero through the counts.

    logic                iso_clk;
    logic                pim_clk;
    logic [3:0]          iso_count;
    logic [1:0]          pim_count;

    gp_clock_gate u_iso_gate (
        .clk         (clk),
        .enable      (at_edge[ISO_EDGE]),
        .test_enable (scan_en),
        .gated_clk   (iso_clk)
    );

    gp_clock_gate u_pim_gate (
        .clk         (clk),
        .enable      (at_edge[PIM_EDGE]),
        .test_enable (scan_en),
        .gated_clk   (pim_clk)
    );

    always_ff @(posedge iso_clk) begin
        iso_line <= {iso_line[ISO_TAPS-2:0], iso_sample};
    end

    always_ff @(posedge pim_clk) begin
        pim_line <= {pim_line[0], basis_value};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iso_count <= 4'd0;
            pim_count <= 2'd0;
        end else if (start) begin
            iso_count <= 4'd0;
            pim_count <= 2'd0;
        end else begin
            if (at_edge[ISO_EDGE] && iso_count != 4'(ISO_TAPS)) begin
                iso_count <= iso_count + 4'd1;
            end
            if (at_edge[PIM_EDGE] && pim_count != 2'(PIM_DEPTH)) begin
                pim_count <= pim_count + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Weights
    // ------------------------------------------------------------------------
    // Each slot holds the weight of one tap. An RLS update loads at the
    // weight edge; a ring write loads one edge earlier, or one edge later in
    // the slot issued at the weight edge itself, so every estimate sees one
    // set of weights. That late slot takes the ring value from its own bus,
    // because a relock at the weight edge can complete a ring write while
    // the update of another canceller holds the shared bus.

    logic [FRAME_SLOTS-1:0] weight_enable;
    logic [FRAME_SLOTS-1:0] weight_clk;

    for (genvar slot = 0; slot < FRAME_SLOTS; slot++) begin : g_weight
        localparam int CANCELLER = slot_canceller(LANE, slot);
        localparam int TAP       = slot_tap(LANE, slot);
        localparam bit LATE      = issue_edge(slot) == WEIGHT_EDGE;

        logic        ring_load;
        logic        update_here;
        logic [23:0] load_value;

        assign ring_load   = LATE ? ring_load_late : ring_load_early;
        assign update_here = update_load && update_canceller == 3'(CANCELLER);

        assign weight_enable[slot] = update_here
                                  || (ring_load && ring_canceller == 3'(CANCELLER) && ring_tap == 4'(TAP));

        if (LATE) begin : g_late
            assign load_value = update_here ? weight_bus[TAP] : ring_value;
        end else begin : g_early
            assign load_value = weight_bus[TAP];
        end

        // The gate is open during reset, so that the reset also reaches these
        // flops in simulation when rst_n is low from time zero
        gp_clock_gate u_weight_gate (
            .clk         (clk),
            .enable      (weight_enable[slot] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (weight_clk[slot])
        );

        logic [23:0] weight_register;

        always_ff @(posedge weight_clk[slot] or negedge rst_n) begin
            if (!rst_n) begin
                weight_register <= 24'd0;
            end else begin
                weight_register <= load_value;
            end
        end

        assign weight[slot] = weight_register;
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic [FRAME_SLOTS-1:0][31:0] slot_data;
    logic [31:0]                  issue_data;
    logic [23:0]                  issue_weight;

    for (genvar slot = 0; slot < FRAME_SLOTS; slot++) begin : g_issue
        localparam int POSITION = slot_position(LANE, slot);

        if (!slot_is_pim(slot)) begin : g_iso
            assign slot_data[slot] = (iso_count > 4'(POSITION)) ? iso_line[POSITION] : 32'd0;
        end else if (POSITION < 0) begin : g_next
            assign slot_data[slot] = basis_next;
        end else if (POSITION == 0) begin : g_head
            assign slot_data[slot] = (pim_count != 2'd0) ? basis_value : 32'd0;
        end else begin : g_line
            assign slot_data[slot] = (pim_count > 2'(POSITION)) ? pim_line[POSITION - 1] : 32'd0;
        end
    end

    always_comb begin
        issue_data   = 32'd0;
        issue_weight = 24'd0;
        for (int slot = 0; slot < FRAME_SLOTS; slot++) begin
            if (at_edge[issue_edge(slot)]) begin
                issue_data   = slot_data[slot];
                issue_weight = weight[slot];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Complex multiply
    // ------------------------------------------------------------------------
    // Three products per tap: k1 = wI (uI + uQ), k2 = uI (wQ - wI),
    // k3 = uQ (wI + wQ); then I = k1 - k3 and Q = k1 + k2. The pre-adds share
    // the issue cycle with the select. The lane that issues the basis value
    // of the current cycle uses four products instead, because the pre-add
    // would follow the basis rounding in one cycle.
    //
    // Each product is registered as two partial products, on the low six
    // bits and on the upper bits of its weight operand, which the
    // accumulator adds in carry-save form. A whole product in one cycle
    // misses the clock at the slow corner once the lanes are placed.

    localparam int SPLIT = 6;

    logic                               pipeline_clk;
    logic [3:0][ACC_BITS-1:0]           rows_i;
    logic [3:0][ACC_BITS-1:0]           rows_q;

    gp_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (|at_edge),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // Partial products of a by the low bits and by the upper bits of a weight
    function automatic logic signed [23:0] low_part(logic signed [16:0] a, logic [SPLIT-1:0] low);
        logic signed [SPLIT:0] factor;
        factor = {1'b0, low};
        return a * factor;
    endfunction

    function automatic logic signed [23:0] high_part(logic signed [16:0] a, logic signed [12-SPLIT:0] high);
        return a * high;
    endfunction

    function automatic logic [ACC_BITS-1:0] row(logic signed [23:0] part, logic high);
        return high ? ACC_BITS'(part) << SPLIT : ACC_BITS'(part);
    endfunction

    if (!lane_takes_next(LANE)) begin : g_three
        logic signed [11:0] weight_i;
        logic signed [12:0] weight_difference;
        logic signed [12:0] weight_total;
        logic signed [15:0] data_i;
        logic signed [15:0] data_q;
        logic signed [16:0] data_total;
        logic signed [23:0] product1_low;
        logic signed [23:0] product1_high;
        logic signed [23:0] product2_low;
        logic signed [23:0] product2_high;
        logic signed [23:0] product3_low;
        logic signed [23:0] product3_high;

        always_ff @(posedge pipeline_clk) begin
            weight_i          <= issue_weight[11:0];
            weight_difference <= 13'(signed'(issue_weight[23:12])) - 13'(signed'(issue_weight[11:0]));
            weight_total      <= 13'(signed'(issue_weight[23:12])) + 13'(signed'(issue_weight[11:0]));
            data_i            <= issue_data[15:0];
            data_q            <= issue_data[31:16];
            data_total        <= 17'(signed'(issue_data[15:0])) + 17'(signed'(issue_data[31:16]));

            product1_low  <= low_part(data_total, weight_i[SPLIT-1:0]);
            product1_high <= high_part(data_total, {weight_i[11], weight_i[11:SPLIT]});
            product2_low  <= low_part(17'(data_i), weight_difference[SPLIT-1:0]);
            product2_high <= high_part(17'(data_i), weight_difference[12:SPLIT]);
            product3_low  <= low_part(17'(data_q), weight_total[SPLIT-1:0]);
            product3_high <= high_part(17'(data_q), weight_total[12:SPLIT]);
        end

        assign rows_i = {~row(product3_high, 1'b1), ~row(product3_low, 1'b0),
                         row(product1_high, 1'b1), row(product1_low, 1'b0)};
        assign rows_q = {row(product2_high, 1'b1), row(product2_low, 1'b0),
                         row(product1_high, 1'b1), row(product1_low, 1'b0)};
    end else begin : g_four
        logic signed [11:0] weight_i;
        logic signed [11:0] weight_q;
        logic signed [15:0] data_i;
        logic signed [15:0] data_q;
        logic signed [23:0] product_ii_low;
        logic signed [23:0] product_ii_high;
        logic signed [23:0] product_qq_low;
        logic signed [23:0] product_qq_high;
        logic signed [23:0] product_iq_low;
        logic signed [23:0] product_iq_high;
        logic signed [23:0] product_qi_low;
        logic signed [23:0] product_qi_high;

        always_ff @(posedge pipeline_clk) begin
            weight_i <= issue_weight[11:0];
            weight_q <= issue_weight[23:12];
            data_i   <= issue_data[15:0];
            data_q   <= issue_data[31:16];

            product_ii_low  <= low_part(17'(data_i), weight_i[SPLIT-1:0]);
            product_ii_high <= high_part(17'(data_i), {weight_i[11], weight_i[11:SPLIT]});
            product_qq_low  <= low_part(17'(data_q), weight_q[SPLIT-1:0]);
            product_qq_high <= high_part(17'(data_q), {weight_q[11], weight_q[11:SPLIT]});
            product_iq_low  <= low_part(17'(data_q), weight_i[SPLIT-1:0]);
            product_iq_high <= high_part(17'(data_q), {weight_i[11], weight_i[11:SPLIT]});
            product_qi_low  <= low_part(17'(data_i), weight_q[SPLIT-1:0]);
            product_qi_high <= high_part(17'(data_i), {weight_q[11], weight_q[11:SPLIT]});
        end

        assign rows_i = {~row(product_qq_high, 1'b1), ~row(product_qq_low, 1'b0),
                         row(product_ii_high, 1'b1), row(product_ii_low, 1'b0)};
        assign rows_q = {row(product_qi_high, 1'b1), row(product_qi_low, 1'b0),
                         row(product_iq_high, 1'b1), row(product_iq_low, 1'b0)};
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------
    // The loop stays in carry-save form. It restarts with the first product
    // of the window and with the first PIM product, and once after the lock
    // with the product issued at edge 2, which drops the issue of the lock
    // cycle itself. The lock decision thus reaches the lane only through
    // registers.

    logic [2:0]          start_delay;
    logic                restart;
    logic [ACC_BITS-1:0] feedback;
    logic [1:0][ACC_BITS-1:0] acc_sum;
    logic [1:0][ACC_BITS-1:0] acc_carry;
    logic [2*ACC_BITS-1:0] next_i;
    logic [2*ACC_BITS-1:0] next_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 3'd0;
        end else begin
            start_delay <= {start_delay[1:0], start};
        end
    end

    assign restart  = at_edge[RESTART_ISO] || at_edge[RESTART_PIM] || start_delay[2];
    assign feedback = {ACC_BITS{!restart}};

    // The two negated rows of I take their +1 as carry-ins
    assign next_i = compress6(acc_sum[0] & feedback, acc_carry[0] & feedback, rows_i, 2'b11);
    assign next_q = compress6(acc_sum[1] & feedback, acc_carry[1] & feedback, rows_q, 2'b00);

    always_ff @(posedge pipeline_clk) begin
        {acc_carry[0], acc_sum[0]} <= next_i;
        {acc_carry[1], acc_sum[1]} <= next_q;
    end

    assign pim_sum   = acc_sum;
    assign pim_carry = acc_carry;

    // ------------------------------------------------------------------------
    // Isolation estimate
    // ------------------------------------------------------------------------

    logic hold_clk;

    gp_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (at_edge[HOLD_EDGE]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        iso_estimate[0] <= acc_sum[0] + acc_carry[0];
        iso_estimate[1] <= acc_sum[1] + acc_carry[1];
    end

endmodule

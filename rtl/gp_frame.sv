// ============================================================================
// gp_frame.sv : frame counter, lock and relock
// ============================================================================

module gp_frame (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic [7:0]  seen,
    output logic [14:0] at_edge,
    output logic [14:0] at_edge_next,
    output logic        first_slot,
    output logic        start,
    output logic        first_edge,
    output logic        locked,
    output logic [31:0] frame_index,
    output logic        frame_start,
    output logic        flush,
    output logic        relock_event
);

    import gp_pkg::*;

    // ------------------------------------------------------------------------
    // Slot counter
    // ------------------------------------------------------------------------
    // edge_count names the edge that ends the current cycle. A sample in the
    // capture registers arrived one slot earlier, so the capture of slot 0 is
    // the cycle that ends with edge 1.
    //
    // at_edge and first_slot are registers, decoded from the next state, so
    // that the units across the die see the schedule straight from flops.
    // The units with wide selects keep their own copy of at_edge, loaded from
    // at_edge_next. Only start depends on the inputs of the cycle: it makes
    // this cycle the capture of slot 0, and it only steers registers. In a
    // relock cycle at_edge still shows the abandoned frame.

    logic       enable_held;
    logic [3:0] edge_count;
    logic [3:0] capture_slot;
    logic       any_seen;
    logic       lock;
    logic       relock;

    logic       armed;
    logic [3:0] armed_slot;

    // CONTROL.enable crosses the die, so it is taken here a cycle late
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_held <= 1'b0;
        end else begin
            enable_held <= enable;
        end
    end

    function automatic logic [3:0] slot_before(logic [3:0] edge_number);
        return (edge_number == 4'd0) ? 4'd14 : edge_number - 4'd1;
    endfunction

    assign any_seen     = |seen;
    assign capture_slot = slot_before(edge_count);

    // Whether this cycle may lock or relock is known a cycle ahead, so the
    // inputs of the cycle pass only an OR and an AND on their way to start
    logic lock_ready;
    logic relock_ready;

    assign lock       = lock_ready && any_seen;
    assign relock     = relock_ready && any_seen;
    assign start      = lock || relock;
    assign first_edge = at_edge[1] || start;

    logic        locked_next;
    logic [3:0]  edge_next;
    logic        running_next;

    always_comb begin
        locked_next = locked;
        edge_next   = edge_count;
        if (!enable_held) begin
            locked_next = 1'b0;
        end else if (start) begin
            locked_next = 1'b1;
            edge_next   = 4'd2;
        end else if (locked) begin
            edge_next = (edge_count == 4'd14) ? 4'd0 : edge_count + 4'd1;
        end
    end

    assign running_next = enable && locked_next;
    assign at_edge_next = running_next ? 15'(1) << edge_next : 15'd0;

    // ------------------------------------------------------------------------
    // Moved frames
    // ------------------------------------------------------------------------
    // A frame is moved when its enabled inputs deliver only outside slot 0 and
    // all in one slot. The next frame is armed with that slot, and its first
    // delivery either relocks (same slot) or disarms.

    logic       slot0_seen;
    logic       moved_seen;
    logic [3:0] moved_slot;
    logic       moved_conflict;
    logic       frame_moved;
    logic [3:0] frame_moved_slot;

    logic       slot0_seen_next;
    logic       moved_seen_next;
    logic [3:0] moved_slot_next;
    logic       moved_conflict_next;
    logic       armed_next;
    logic [3:0] armed_slot_next;

    // Evaluated in the last capture slot, which also counts
    assign frame_moved      = !slot0_seen && (moved_seen || any_seen) && !moved_conflict
                              && !(moved_seen && any_seen && moved_slot != 4'd14);
    assign frame_moved_slot = moved_seen ? moved_slot : 4'd14;

    always_comb begin
        slot0_seen_next     = slot0_seen;
        moved_seen_next     = moved_seen;
        moved_slot_next     = moved_slot;
        moved_conflict_next = moved_conflict;
        armed_next          = armed;
        armed_slot_next     = armed_slot;
        if (!enable_held || start) begin
            slot0_seen_next     = start;
            moved_seen_next     = 1'b0;
            moved_conflict_next = 1'b0;
            armed_next          = 1'b0;
        end else if (locked) begin
            if (at_edge[0]) begin
                armed_next          = frame_moved;
                armed_slot_next     = frame_moved_slot;
                slot0_seen_next     = 1'b0;
                moved_seen_next     = 1'b0;
                moved_conflict_next = 1'b0;
            end else if (any_seen) begin
                armed_next = 1'b0;
                if (capture_slot == 4'd0) begin
                    slot0_seen_next = 1'b1;
                end else if (!moved_seen) begin
                    moved_seen_next = 1'b1;
                    moved_slot_next = capture_slot;
                end else if (capture_slot != moved_slot) begin
                    moved_conflict_next = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // State registers
    // ------------------------------------------------------------------------
    // A sample captured in the next cycle belongs to slot 0 when the next
    // cycle ends edge 1, when the block waits for its lock, or when the next
    // cycle is the armed slot of a relock.

    logic first_slot_next;
    logic lock_ready_next;
    logic relock_ready_next;

    assign lock_ready_next   = enable && !locked_next;
    assign relock_ready_next = running_next && armed_next && slot_before(edge_next) == armed_slot_next;
    assign first_slot_next   = (running_next && edge_next == 4'd1) || lock_ready_next || relock_ready_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked         <= 1'b0;
            edge_count     <= 4'd0;
            at_edge        <= '0;
            first_slot     <= 1'b0;
            lock_ready     <= 1'b0;
            relock_ready   <= 1'b0;
            slot0_seen     <= 1'b0;
            moved_seen     <= 1'b0;
            moved_slot     <= 4'd0;
            moved_conflict <= 1'b0;
            armed          <= 1'b0;
            armed_slot     <= 4'd0;
        end else begin
            locked         <= locked_next;
            edge_count     <= edge_next;
            at_edge        <= at_edge_next;
            first_slot     <= first_slot_next;
            lock_ready     <= lock_ready_next;
            relock_ready   <= relock_ready_next;
            slot0_seen     <= slot0_seen_next;
            moved_seen     <= moved_seen_next;
            moved_slot     <= moved_slot_next;
            moved_conflict <= moved_conflict_next;
            armed          <= armed_next;
            armed_slot     <= armed_slot_next;
        end
    end

    // ------------------------------------------------------------------------
    // Frame index and events
    // ------------------------------------------------------------------------
    // The increment is formed a cycle ahead, since the index changes at most
    // once per frame.

    logic        enable_last;
    logic [31:0] index_following;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_index     <= 32'd0;
            index_following <= 32'd1;
            enable_last     <= 1'b0;
            flush           <= 1'b0;
            relock_event    <= 1'b0;
        end else begin
            if (start) begin
                frame_index <= 32'd0;
            end else if (at_edge[14]) begin
                frame_index <= index_following;
            end
            index_following <= frame_index + 32'd1;
            enable_last     <= enable_held;
            flush           <= start || (enable_last && !enable_held);
            relock_event    <= relock;
        end
    end

    // Weights load at the edge that ends this slot. A relock cycle that ends
    // this edge still counts as the abandoned frame's start; the flush of the
    // next cycle then ends any turn of the RLS engine.
    assign frame_start = at_edge[WEIGHT_EDGE];

endmodule

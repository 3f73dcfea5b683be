// ============================================================================
// gp_frame.sv : frame counter, lock and relock
// ============================================================================

module gp_frame (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic [7:0]  seen,
    output logic [14:0] at_edge,
    output logic        first_slot,
    output logic        start,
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

    logic [3:0] edge_count;
    logic [3:0] capture_slot;
    logic       any_seen;
    logic       lock;
    logic       relock;
    logic       running;

    logic       armed;
    logic [3:0] armed_slot;

    assign any_seen     = |seen;
    assign capture_slot = (edge_count == 4'd0) ? 4'd14 : edge_count - 4'd1;
    assign running      = enable && locked;

    assign lock   = enable && !locked && any_seen;
    assign relock = running && armed && any_seen && capture_slot == armed_slot;
    assign start  = lock || relock;

    // A sample captured now belongs to slot 0. This needs no input valid,
    // so the capture paths see it from registers alone.
    assign first_slot = (running && edge_count == 4'd1) || (enable && !locked)
                     || (running && armed && capture_slot == armed_slot);

    // Only edge 1 depends on the inputs of the cycle: the lock makes this
    // cycle the capture of slot 0. The other edges come from the counter
    // alone; in a relock cycle they still show the abandoned frame, and
    // every consumer that must not act there checks start.
    always_comb begin
        at_edge = '0;
        if (running) begin
            at_edge[edge_count] = 1'b1;
        end
        if (start) begin
            at_edge[1] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked     <= 1'b0;
            edge_count <= 4'd0;
        end else if (!enable) begin
            locked     <= 1'b0;
        end else if (start) begin
            locked     <= 1'b1;
            edge_count <= 4'd2;
        end else if (locked) begin
            edge_count <= (edge_count == 4'd14) ? 4'd0 : edge_count + 4'd1;
        end
    end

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

    // Evaluated in the last capture slot, which also counts
    assign frame_moved      = !slot0_seen && (moved_seen || any_seen) && !moved_conflict
                              && !(moved_seen && any_seen && moved_slot != 4'd14);
    assign frame_moved_slot = moved_seen ? moved_slot : 4'd14;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0_seen     <= 1'b0;
            moved_seen     <= 1'b0;
            moved_slot     <= 4'd0;
            moved_conflict <= 1'b0;
            armed          <= 1'b0;
            armed_slot     <= 4'd0;
        end else if (!enable || start) begin
            slot0_seen     <= start;
            moved_seen     <= 1'b0;
            moved_conflict <= 1'b0;
            armed          <= 1'b0;
        end else if (locked) begin
            if (at_edge[0]) begin
                armed          <= frame_moved;
                armed_slot     <= frame_moved_slot;
                slot0_seen     <= 1'b0;
                moved_seen     <= 1'b0;
                moved_conflict <= 1'b0;
            end else if (any_seen) begin
                armed <= 1'b0;
                if (capture_slot == 4'd0) begin
                    slot0_seen <= 1'b1;
                end else if (!moved_seen) begin
                    moved_seen <= 1'b1;
                    moved_slot <= capture_slot;
                end else if (capture_slot != moved_slot) begin
                    moved_conflict <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame index and events
    // ------------------------------------------------------------------------

    logic enable_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_index  <= 32'd0;
            enable_last  <= 1'b0;
            flush        <= 1'b0;
            relock_event <= 1'b0;
        end else begin
            if (start) begin
                frame_index <= 32'd0;
            end else if (at_edge[14]) begin
                frame_index <= frame_index + 32'd1;
            end
            enable_last  <= enable;
            flush        <= start || (enable_last && !enable);
            relock_event <= relock;
        end
    end

    // Weights load at the edge that ends this slot
    assign frame_start = at_edge[WEIGHT_EDGE] && !start;

endmodule

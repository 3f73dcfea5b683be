// ============================================================================
// gp_rls.sv : sliding-window RLS engine
// ============================================================================

module gp_rls (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              frame_start,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]       frame_index,
    // verilator lint_on UNUSEDSIGNAL
    input  logic              flush,
    input  logic [5:0]        adapt_enable,
    input  logic [7:0]        rls_decimation,
    input  logic [7:0]        rls_snapshots,
    input  logic [3:0]        rls_subwindows,
    input  logic [6:0]        rls_update_limit,
    output logic [2:0]        snapshot_canceller,
    input  logic              snapshot_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]       snapshot_frame,
    input  logic [14:0][31:0] snapshot_regressor,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [31:0]       snapshot_desired,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [14:0][23:0] current_weights,
    // verilator lint_on UNUSEDSIGNAL
    output logic              update_valid,
    output logic [2:0]        update_canceller,
    output logic [14:0][23:0] update_weights,
    output logic [31:0]       rls_status
);

    localparam logic [2:0] NO_CANCELLER   = 3'd7;
    localparam logic [2:0] LAST_CANCELLER = 3'd5;
    localparam logic [7:0] CLEAR_FRAMES   = 8'd64;

    // Frames counted from a solve's close: the update goes out with the
    // frame start of fc + 254 and takes effect two frame starts later, at
    // fc + 256
    localparam logic [8:0] UPDATE_COUNT   = 9'd253;

    // ------------------------------------------------------------------------
    // Turn state
    // ------------------------------------------------------------------------

    logic       active;
    logic [2:0] canceller;
    logic [2:0] previous_canceller;
    logic [7:0] decimation;
    logic [7:0] snapshots;
    logic [3:0] subwindows;
    logic [6:0] update_limit;
    logic [7:0] frames_to_snapshot;
    logic [3:0] target_frame;
    logic       captured;
    logic       decided;

    // The store keeps the running sums P(s) of sub-windows 0 to s, one set
    // per sub-window in slot s mod (K + 1); the window sums are
    // P(s) - P(s - K), exact modulo 2^32 because they fit 32 bits. The words
    // of a set are spread over three banks, rotated by an offset
    //   o(s) = (floor(s / K) + (s mod K == K - 1 ? 2 : 0)) mod 3
    // that differs between P(s - K) and both P(s) and P(s - 1), so a close
    // can read two sets in one cycle.
    logic [6:0] position;
    logic [3:0] slot;
    logic [3:0] previous_slot;
    logic [3:0] subwindow_phase;
    logic [1:0] block;
    logic [1:0] previous_offset;
    logic [3:0] window_count;

    logic       pending;
    logic [8:0] solve_frames;
    logic       issued;
    logic       issue_aged;
    logic [7:0] solves;
    logic [6:0] last_updates;

    // Pass of the snapshot in hand: the set read, the set written and, when
    // a solve starts, the set K back
    logic       pass_source_zero;
    logic [3:0] pass_source_slot;
    logic [1:0] pass_source_offset;
    logic [3:0] pass_target_slot;
    logic [1:0] pass_target_offset;
    logic       pass_copy;
    logic       pass_old_zero;
    logic [3:0] pass_old_slot;
    logic [1:0] pass_old_offset;

    // ------------------------------------------------------------------------
    // Frame events
    // ------------------------------------------------------------------------
    // At a frame start, in this order: the end of a turn (flush, the frame
    // an update takes effect while another canceller is enabled, or a
    // snapshot frame with the canceller's own bit clear), the snapshot of the
    // frame, and the start of a turn.

    logic [5:0] turn_mask;
    logic       own_enabled;
    logic       other_enabled;
    logic       apply_frame;
    logic       update_frame;
    logic       snapshot_due;
    logic       end_at_apply;
    logic       end_at_snapshot;
    logic       turn_end;
    logic       take;
    logic       turn_start;
    logic       capture;
    logic       pass_start;
    logic [5:0] adapt_held;

    // ADAPT_ENABLE is taken a cycle late, into a register beside its logic
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_held <= 6'd0;
        end else begin
            adapt_held <= adapt_enable;
        end
    end

    assign turn_mask     = 6'd1 << canceller;
    assign own_enabled   = |(adapt_held & turn_mask);
    assign other_enabled = |(adapt_held & ~turn_mask);

    assign apply_frame     = frame_start && issued && issue_aged;
    assign update_frame    = frame_start && pending && solve_frames == UPDATE_COUNT;
    assign snapshot_due    = frame_start && active && frames_to_snapshot == 8'd1;
    assign end_at_apply    = apply_frame && other_enabled;
    assign end_at_snapshot = snapshot_due && !own_enabled;
    assign turn_end        = active && (flush || end_at_apply || end_at_snapshot);
    assign take            = snapshot_due && !turn_end;
    assign turn_start      = frame_start && (!active || turn_end) && frame_index[3:0] == 4'd0 && adapt_held != 6'd0;

    // The vectors of snapshot frame f may come before the frame start of f
    // or after it, up to the end of frame f + 1. They are taken once the
    // frame start of f is next or past, and the pass starts when both the
    // vectors and the decision to take them are in. The low frame bits tell
    // them from the vectors of a neighbouring frame.
    assign capture    = snapshot_valid && active && !captured && snapshot_frame[3:0] == target_frame && (decided || frames_to_snapshot == 8'd1) && !turn_end;
    assign pass_start = (captured || capture) && (decided || take);

    // Next canceller in cyclic order after the previous turn's
    logic [2:0] search_base;
    logic [2:0] next_canceller;

    assign search_base = flush ? LAST_CANCELLER : previous_canceller;

    always_comb begin
        logic [3:0] candidate;
        next_canceller = search_base;
        for (int distance = 6; distance >= 1; distance--) begin
            candidate = 4'(search_base) + 4'(distance);
            if (candidate > 4'd5) begin
                candidate = candidate - 4'd6;
            end
            if (adapt_held[candidate[2:0]]) begin
                next_canceller = candidate[2:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot bookkeeping
    // ------------------------------------------------------------------------

    logic       close_now;
    logic       window_full;
    logic       solve_now;
    logic       block_end;
    logic [3:0] slot_next;
    logic [1:0] offset;
    logic [1:0] old_offset;

    assign close_now   = {1'b0, position} == snapshots - 8'd1;
    assign window_full = window_count == subwindows || window_count + 4'd1 == subwindows;
    assign solve_now   = take && close_now && window_full && !pending;
    assign block_end   = subwindow_phase + 4'd1 == subwindows;
    assign slot_next   = slot == subwindows ? 4'd0 : slot + 4'd1;
    assign offset      = !block_end ? block : block == 2'd0 ? 2'd2 : block - 2'd1;
    assign old_offset  = offset == 2'd0 ? 2'd2 : offset - 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active             <= 1'b0;
            canceller          <= NO_CANCELLER;
            previous_canceller <= LAST_CANCELLER;
            decimation         <= 8'd16;
            snapshots          <= 8'd16;
            subwindows         <= 4'd4;
            update_limit       <= 7'd32;
            frames_to_snapshot <= CLEAR_FRAMES;
            target_frame       <= 4'd0;
            captured           <= 1'b0;
            decided            <= 1'b0;
            position           <= 7'd0;
            slot               <= 4'd0;
            previous_slot      <= 4'd0;
            subwindow_phase    <= 4'd0;
            block              <= 2'd0;
            previous_offset    <= 2'd0;
            window_count       <= 4'd0;
        end else if (turn_start) begin
            active             <= 1'b1;
            canceller          <= next_canceller;
            previous_canceller <= next_canceller;
            decimation         <= rls_decimation;
            snapshots          <= rls_snapshots;
            subwindows         <= rls_subwindows;
            update_limit       <= rls_update_limit;
            frames_to_snapshot <= CLEAR_FRAMES;
            target_frame       <= frame_index[3:0];
            captured           <= 1'b0;
            decided            <= 1'b0;
            position           <= 7'd0;
            slot               <= 4'd0;
            subwindow_phase    <= 4'd0;
            block              <= 2'd0;
            window_count       <= 4'd0;
        end else if (turn_end) begin
            active       <= 1'b0;
            canceller    <= NO_CANCELLER;
            captured     <= 1'b0;
            decided      <= 1'b0;
            window_count <= 4'd0;
            if (flush) begin
                previous_canceller <= LAST_CANCELLER;
            end
        end else begin
            if (flush) begin
                previous_canceller <= LAST_CANCELLER;
            end
            if (take) begin
                frames_to_snapshot <= decimation;
                position           <= close_now ? 7'd0 : position + 7'd1;
            end else if (frame_start && active) begin
                frames_to_snapshot <= frames_to_snapshot - 8'd1;
            end
            if (pass_start) begin
                target_frame <= target_frame + decimation[3:0];
                captured     <= 1'b0;
                decided      <= 1'b0;
            end else begin
                captured <= captured || capture;
                decided  <= decided || take;
            end
            if (take && close_now) begin
                slot            <= slot_next;
                previous_slot   <= slot;
                previous_offset <= offset;
                subwindow_phase <= block_end ? 4'd0 : subwindow_phase + 4'd1;
                block           <= !block_end ? block : block == 2'd2 ? 2'd0 : block + 2'd1;
                window_count    <= window_count == subwindows ? window_count : window_count + 4'd1;
            end
        end
    end

    // The first snapshot of sub-window s starts from P(s - 1), the others
    // from P(s) itself. P(-1) is zero, and P(s - K) is only read when a
    // solve starts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_source_zero   <= 1'b0;
            pass_source_slot   <= 4'd0;
            pass_source_offset <= 2'd0;
            pass_target_slot   <= 4'd0;
            pass_target_offset <= 2'd0;
            pass_copy          <= 1'b0;
            pass_old_zero      <= 1'b0;
            pass_old_slot      <= 4'd0;
            pass_old_offset    <= 2'd0;
        end else if (take) begin
            pass_source_zero   <= position == 7'd0 && window_count == 4'd0;
            pass_source_slot   <= position == 7'd0 ? previous_slot : slot;
            pass_source_offset <= position == 7'd0 ? previous_offset : offset;
            pass_target_slot   <= slot;
            pass_target_offset <= offset;
            pass_copy          <= solve_now;
            pass_old_zero      <= !solve_now || window_count != subwindows;
            pass_old_slot      <= slot_next;
            pass_old_offset    <= old_offset;
        end
    end

    // ------------------------------------------------------------------------
    // Solve timing and status
    // ------------------------------------------------------------------------
    // A solve is pending from its close until its update is issued, at the
    // frame start of fc + 254; a close in that frame is decided first and
    // still finds it pending. The issued update then waits two frame starts
    // for fa, where the turn may end. A turn end drops a pending solve, whose
    // update is never given, and forgets an issued one, which the lanes
    // still apply.

    logic       load_weights;
    logic [6:0] solver_updates;

    assign update_valid = update_frame && !turn_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 1'b0;
            solve_frames <= 9'd0;
            issued       <= 1'b0;
            issue_aged   <= 1'b0;
            solves       <= 8'd0;
            last_updates <= 7'd0;
            load_weights <= 1'b0;
        end else begin
            if (turn_start || turn_end) begin
                pending <= 1'b0;
            end else if (solve_now) begin
                pending <= 1'b1;
            end else if (update_frame) begin
                pending <= 1'b0;
            end
            if (solve_now) begin
                solve_frames <= 9'd0;
            end else if (frame_start && pending) begin
                solve_frames <= solve_frames + 9'd1;
            end
            if (turn_start || turn_end || apply_frame) begin
                issued     <= 1'b0;
                issue_aged <= 1'b0;
            end else if (update_valid) begin
                issued     <= 1'b1;
                issue_aged <= 1'b0;
            end else if (frame_start && issued) begin
                issue_aged <= 1'b1;
            end
            if (update_valid) begin
                solves       <= solves + 8'd1;
                last_updates <= solver_updates;
            end
            load_weights <= turn_start;
        end
    end

    assign snapshot_canceller = canceller;
    assign update_canceller   = canceller;
    assign rls_status         = {9'd0, last_updates, solves, window_count, 1'b0, canceller};

    // ------------------------------------------------------------------------
    // Accumulation, solver and store
    // ------------------------------------------------------------------------

    logic [3:0]        store_select;
    logic [3:0]        store_write;
    logic [3:0][8:0]   store_address;
    logic [3:0][63:0]  store_write_data;
    logic [3:0][63:0]  store_read_data;
    logic              copy_write;
    logic [8:0]        copy_address;
    logic [63:0]       copy_data;
    logic              pass_done;
    logic              solver_read;
    logic [8:0]        solver_address;
    logic [11:0][23:0] solver_weights;

    gp_rls_accumulate u_accumulate (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .abort           (turn_end),
        .load            (capture),
        .start           (pass_start),
        .regressor       (snapshot_regressor[11:0]),
        .desired         (snapshot_desired),
        .source_zero     (pass_source_zero),
        .source_slot     (pass_source_slot),
        .source_offset   (pass_source_offset),
        .target_slot     (pass_target_slot),
        .target_offset   (pass_target_offset),
        .copy            (pass_copy),
        .old_zero        (pass_old_zero),
        .old_slot        (pass_old_slot),
        .old_offset      (pass_old_offset),
        .bank_select     (store_select[2:0]),
        .bank_write      (store_write[2:0]),
        .bank_address    (store_address[2:0]),
        .bank_write_data (store_write_data[2:0]),
        .bank_read_data  (store_read_data[2:0]),
        .copy_write      (copy_write),
        .copy_address    (copy_address),
        .copy_data       (copy_data),
        .done            (pass_done)
    );

    gp_rls_solver u_solver (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .abort          (turn_end),
        .load           (load_weights),
        .load_weights   (current_weights[11:0]),
        .start          (pass_done && pass_copy),
        .update_limit   (update_limit),
        .memory_read    (solver_read),
        .memory_address (solver_address),
        .memory_data    (store_read_data[3]),
        .weights        (solver_weights),
        .update_count   (solver_updates)
    );

    // The solver's bank takes the window sums during the pass that starts a
    // solve, while the solver is idle, and is read by the solver otherwise
    assign store_select[3]     = copy_write || solver_read;
    assign store_write[3]      = copy_write;
    assign store_address[3]    = copy_write ? copy_address : solver_address;
    assign store_write_data[3] = copy_data;

    gp_corr_store u_corr_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .select     (store_select),
        .write      (store_write),
        .address    (store_address),
        .write_data (store_write_data),
        .read_data  (store_read_data)
    );

    assign update_weights = {72'd0, solver_weights};

endmodule

// ============================================================================
// gp_rls_solver.sv : dichotomous coordinate descent solver
// ============================================================================

module gp_rls_solver (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              abort,
    input  logic              load,
    input  logic [11:0][23:0] load_weights,
    input  logic              start,
    input  logic [6:0]        update_limit,
    output logic              memory_read,
    output logic [8:0]        memory_address,
    input  logic [63:0]       memory_data,
    output logic [11:0][23:0] weights,
    output logic [6:0]        update_count
);

    localparam logic [3:0] LAST_TAP   = 4'd11;
    localparam logic [3:0] LAST_STEP  = 4'd11;
    localparam logic [3:0] B_COLUMN   = 4'd12;
    localparam logic [2:0] LAST_DIGIT = 3'd5;

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        INIT,
        SETTLE,
        FETCH,
        TEST,
        COLUMN,
        FINISH
    } state_t;

    state_t     state;
    logic [3:0] row;
    logic [3:0] column;
    logic [2:0] digit;
    logic [3:0] tap;
    logic [3:0] step;
    logic       wait_count;
    logic       pass_updated;
    logic [3:0] column_tap;
    logic [1:0] column_real;
    logic [1:0] column_imag;

    // ------------------------------------------------------------------------
    // Weight and residual rings
    // ------------------------------------------------------------------------
    // Entry 0 of each ring belongs to the tap under test. Both rings turn once
    // per test, the tested weight re-entering at the tail with its update.
    // The residual ring also turns once per residual update, so a full pass
    // over the twelve residuals leaves it where it was. The starting weights
    // enter at the tail, one tap per cycle.

    logic [11:0][23:0] weight_ring;
    logic [11:0][95:0] residual_ring;
    logic [23:0]       weight_head;
    logic [23:0]       weight_tail;
    logic [95:0]       residual_tail;
    logic              weight_turn;
    logic              residual_turn;
    logic              weight_clk;
    logic              residual_clk;

    assign weight_head = weight_ring[0];
    assign weights     = weight_ring;

    // The gate is open during reset, so that the reset also reaches these
    // flops in simulation when rst_n is low from time zero
    gp_clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (weight_turn || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    // Reset keeps the update port free of unknowns before the first turn
    always_ff @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_ring <= '0;
        end else begin
            weight_ring <= {weight_tail, weight_ring[11:1]};
        end
    end

    gp_clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (residual_turn),
        .test_enable (scan_en),
        .gated_clk   (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
        residual_ring <= {residual_tail, residual_ring[11:1]};
    end

    // ------------------------------------------------------------------------
    // Coordinate tests
    // ------------------------------------------------------------------------
    // The I and Q parts of a tap are tested in one cycle. An I update changes
    // Im r_n by -delta Im R_nn, which is zero, so the Q test sees the residual
    // that the specification's order gives it. 2|r| > R_nn << e is evaluated
    // as the sign of R_nn << e - 2|r|, with -2|r| = {~v, ~n} + !n for
    // v = r xor n and n the sign of r, the !n entering as a carry.
    //
    // The test closes a loop through the step register within one cycle, so
    // {~v, ~n}, n and the direction of the next ring head are registered a
    // cycle ahead, and the threshold shifter has a copy of the step of its
    // own.

    logic signed [49:0] threshold;
    logic signed [47:0] residual_real;
    logic signed [47:0] residual_imag;
    logic signed [12:0] delta_magnitude;
    logic [3:0]         shift_step;
    logic [95:0]        next_head;
    logic [48:0]        folded_real;
    logic [48:0]        folded_imag;
    logic               negative_real;
    logic               negative_imag;
    logic               real_up;
    logic               imag_up;

    assign threshold       = 50'(signed'(memory_data[31:0])) <<< shift_step;
    assign residual_real   = residual_ring[0][47:0];
    assign residual_imag   = residual_ring[0][95:48];
    assign delta_magnitude = 13'sd1 <<< step;
    assign next_head       = residual_turn ? residual_ring[1] : residual_ring[0];

    function automatic logic [48:0] fold(input logic [47:0] residual);
        return ~{residual ^ {48{residual[47]}}, residual[47]};
    endfunction

    function automatic logic positive(input logic [47:0] residual);
        return !residual[47] && residual != 48'd0;
    endfunction

    always_ff @(posedge clk) begin
        folded_real   <= fold(next_head[47:0]);
        folded_imag   <= fold(next_head[95:48]);
        negative_real <= next_head[47];
        negative_imag <= next_head[95];
        real_up       <= positive(next_head[47:0]);
        imag_up       <= positive(next_head[95:48]);
    end

    function automatic logic exceeds(input logic [48:0] folded, input logic negative, input logic signed [49:0] limit);
        return limit + 50'(signed'(folded)) + signed'(50'(!negative)) < 50'sd0;
    endfunction


    function automatic logic signed [12:0] stepped(input logic signed [11:0] weight, input logic up, input logic signed [12:0] magnitude);
        return up ? 13'(weight) + magnitude : 13'(weight) - magnitude;
    endfunction

    logic signed [12:0] real_next;
    logic signed [12:0] imag_next;
    logic               real_update;
    logic               imag_update;
    logic               any_update;
    logic               one_left;
    logic               two_left;
    logic               real_last;
    logic [6:0]         count_next;
    logic               limit_reached;
    logic               pass_end;
    logic               pass_active;

    assign real_next = stepped(signed'(weight_head[11:0]), real_up, delta_magnitude);
    assign imag_next = stepped(signed'(weight_head[23:12]), imag_up, delta_magnitude);

    // A step that would leave the 12-bit range is skipped, and the Q part is
    // not tested once the I part has made the last update allowed. The
    // remaining count is decoded from registers, beside the comparators.
    assign one_left      = update_count + 7'd1 == update_limit;
    assign two_left      = update_count + 7'd2 == update_limit;
    assign real_update   = state == TEST && exceeds(folded_real, negative_real, threshold) && real_next[12] == real_next[11];
    assign real_last     = real_update && one_left;
    assign imag_update   = state == TEST && !real_last && exceeds(folded_imag, negative_imag, threshold) && imag_next[12] == imag_next[11];
    assign any_update    = real_update || imag_update;
    assign count_next    = update_count + 7'(real_update) + 7'(imag_update);
    assign limit_reached = (real_update && imag_update) ? two_left : any_update && one_left;
    assign pass_end      = state == TEST && tap == LAST_TAP;
    assign pass_active   = pass_updated || any_update;

    // Follows step exactly; synthesis would otherwise merge the two
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_step <= LAST_STEP;
        end else if (!abort) begin
            if (state == IDLE && !load && start) begin
                shift_step <= LAST_STEP;
            end else if (state == TEST && pass_end && !pass_active && step != 4'd0) begin
                shift_step <= step - 4'd1;
            end
        end
    end

    always_comb begin
        weight_tail = state == LOAD ? load_weights[tap] : weight_head;
        if (real_update) begin
            weight_tail[11:0] = real_next[11:0];
        end
        if (imag_update) begin
            weight_tail[23:12] = imag_next[11:0];
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic init_column_end;
    logic finish_turn;

    assign init_column_end = state == INIT && row == LAST_TAP && digit == LAST_DIGIT && column != B_COLUMN;
    assign finish_turn     = state == FINISH && tap != 4'd0;
    assign weight_turn     = state == LOAD || init_column_end || state == TEST || finish_turn;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            row          <= 4'd0;
            column       <= 4'd0;
            digit        <= 3'd0;
            tap          <= 4'd0;
            step         <= LAST_STEP;
            wait_count   <= 1'b0;
            pass_updated <= 1'b0;
            column_tap   <= 4'd0;
            column_real  <= 2'b00;
            column_imag  <= 2'b00;
            update_count <= 7'd0;
        end else if (abort) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (load) begin
                        state <= LOAD;
                        tap   <= 4'd0;
                    end else if (start) begin
                        state        <= INIT;
                        row          <= 4'd0;
                        column       <= 4'd0;
                        digit        <= 3'd0;
                        tap          <= 4'd0;
                        step         <= LAST_STEP;
                        pass_updated <= 1'b0;
                        update_count <= 7'd0;
                    end
                end

                LOAD: begin
                    tap <= tap == LAST_TAP ? 4'd0 : tap + 4'd1;
                    if (tap == LAST_TAP) begin
                        state <= IDLE;
                    end
                end

                // Residuals from the starting weights: one pass per column
                // and radix-4 digit, then the pass that adds b << 11
                INIT: begin
                    row <= row == LAST_TAP ? 4'd0 : row + 4'd1;
                    if (row == LAST_TAP) begin
                        if (column == B_COLUMN) begin
                            state      <= SETTLE;
                            wait_count <= 1'b0;
                        end else if (digit == LAST_DIGIT) begin
                            digit  <= 3'd0;
                            column <= column + 4'd1;
                        end else begin
                            digit <= digit + 3'd1;
                        end
                    end
                end

                // Last residual update reaches the ring, then two diagonal
                // fetches ahead of the test
                SETTLE: begin
                    wait_count <= 1'b1;
                    if (wait_count) begin
                        state      <= FETCH;
                        wait_count <= 1'b0;
                    end
                end

                FETCH: begin
                    wait_count <= 1'b1;
                    if (wait_count) begin
                        state <= TEST;
                    end
                end

                TEST: begin
                    tap          <= tap == LAST_TAP ? 4'd0 : tap + 4'd1;
                    update_count <= count_next;
                    pass_updated <= pass_end ? 1'b0 : pass_active;
                    column_tap   <= tap;
                    column_real  <= {!real_up, real_update};
                    column_imag  <= {!imag_up, imag_update};
                    row          <= 4'd0;
                    if (limit_reached || (pass_end && !pass_active && step == 4'd0)) begin
                        state <= FINISH;
                    end else if (any_update) begin
                        state <= COLUMN;
                    end
                    if (pass_end && !pass_active && step != 4'd0) begin
                        step <= step - 4'd1;
                    end
                end

                // Residual update over the column of the updated tap, from the
                // ring head onward
                COLUMN: begin
                    row <= row + 4'd1;
                    if (row == LAST_TAP) begin
                        state      <= SETTLE;
                        wait_count <= 1'b0;
                    end
                end

                // Turn the weight ring back to tap 0
                FINISH: begin
                    if (tap == 4'd0) begin
                        state <= IDLE;
                    end else begin
                        tap <= tap == LAST_TAP ? 4'd0 : tap + 4'd1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Store reads
    // ------------------------------------------------------------------------
    // The solver's set holds R_ij (i <= j) at {i, j} and b_i at {i, 12}. A
    // diagonal is read two cycles ahead of its test.

    logic [4:0] column_sum;
    logic [3:0] column_row;
    logic [3:0] fetch_tap;
    logic       init_conjugate;
    logic       column_conjugate;
    logic [3:0] init_low;
    logic [3:0] init_high;
    logic [3:0] pair_low;
    logic [3:0] pair_high;

    always_comb begin
        column_sum = 5'(tap) + 5'(row);
        column_row = column_sum > 5'd11 ? 4'(column_sum - 5'd12) : column_sum[3:0];
        if (state == TEST) begin
            fetch_tap = tap > 4'd9 ? tap - 4'd10 : tap + 4'd2;
        end else if (wait_count) begin
            fetch_tap = tap == LAST_TAP ? 4'd0 : tap + 4'd1;
        end else begin
            fetch_tap = tap;
        end
    end

    assign init_conjugate   = column != B_COLUMN && row > column;
    assign init_low         = init_conjugate ? column : row;
    assign init_high        = init_conjugate ? row : column;
    assign column_conjugate = column_row > column_tap;
    assign pair_low         = column_conjugate ? column_tap : column_row;
    assign pair_high        = column_conjugate ? column_row : column_tap;

    assign memory_read = state == INIT || state == COLUMN || state == FETCH || state == TEST;

    always_comb begin
        case (state)
            INIT: memory_address = {1'b0, init_low, init_high};
            COLUMN: memory_address = {1'b0, pair_low, pair_high};
            default: memory_address = {1'b0, fetch_tap, fetch_tap};
        endcase
    end

    // ------------------------------------------------------------------------
    // Residual update coefficients
    // ------------------------------------------------------------------------
    // For r_i -= (dI + j dQ) 2^s R_i, with R_i read as the stored word or its
    // conjugate:
    //   real lane: dI on the stored I, -dQ c on the stored Q
    //   imag lane: dI c on the stored Q, dQ on the stored I
    // where c is -1 for a conjugated word. The b pass uses dI = -1, s = 11.

    function automatic logic signed [2:0] booth_digit(input logic [11:0] value, input logic [2:0] position);
        logic [12:0] extended;
        logic [2:0]  bits;
        extended = {value, 1'b0};
        bits     = extended[2 * position +: 3];
        case (bits)
            3'b001, 3'b010: return 3'sd1;
            3'b011: return 3'sd2;
            3'b100: return -3'sd2;
            3'b101, 3'b110: return -3'sd1;
            default: return 3'sd0;
        endcase
    endfunction

    function automatic logic signed [2:0] unit(input logic [1:0] signed_update);
        return !signed_update[0] ? 3'sd0 : signed_update[1] ? -3'sd1 : 3'sd1;
    endfunction

    logic signed [2:0] digit_real;
    logic signed [2:0] digit_imag;
    logic              conjugate;
    logic [3:0]        issue_shift;
    logic              issue_clear;
    logic              issue_valid;
    logic signed [2:0] issue_real_first;
    logic signed [2:0] issue_real_second;
    logic signed [2:0] issue_imag_first;
    logic signed [2:0] issue_imag_second;

    always_comb begin
        digit_real  = 3'sd0;
        digit_imag  = 3'sd0;
        conjugate   = 1'b0;
        issue_shift = 4'd0;
        issue_clear = 1'b0;
        issue_valid = 1'b0;
        if (state == INIT && column == B_COLUMN) begin
            digit_real  = -3'sd1;
            issue_shift = 4'd11;
            issue_valid = 1'b1;
        end else if (state == INIT) begin
            digit_real  = booth_digit(weight_head[11:0], digit);
            digit_imag  = booth_digit(weight_head[23:12], digit);
            conjugate   = init_conjugate;
            issue_shift = {digit, 1'b0};
            issue_clear = column == 4'd0 && digit == 3'd0;
            issue_valid = 1'b1;
        end else if (state == COLUMN) begin
            digit_real  = unit(column_real);
            digit_imag  = unit(column_imag);
            conjugate   = column_conjugate;
            issue_shift = step;
            issue_valid = 1'b1;
        end
        issue_real_first  = digit_real;
        issue_real_second = conjugate ? digit_imag : -digit_imag;
        issue_imag_first  = conjugate ? -digit_real : digit_real;
        issue_imag_second = digit_imag;
    end

    // A word is read two cycles after its issue; each lane stage takes its
    // controls one cycle ahead, and the ring turns after the third stage
    logic [11:0]      coefficient_held;
    logic [1:0][3:0]  shift_pipe;
    logic [2:0]       clear_pipe;
    logic [3:0]       valid_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_held <= '0;
            shift_pipe       <= '0;
            clear_pipe       <= 3'b000;
            valid_pipe       <= 4'b0000;
        end else begin
            coefficient_held <= {issue_real_first, issue_real_second, issue_imag_first, issue_imag_second};
            shift_pipe       <= {shift_pipe[0], issue_shift};
            clear_pipe       <= {clear_pipe[1:0], issue_clear};
            valid_pipe       <= {valid_pipe[2:0], issue_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic signed [47:0] real_result;
    logic signed [47:0] imag_result;

    gp_rls_lane u_real_lane (
        .clk                (clk),
        .rst_n              (rst_n),
        .first_term         (memory_data[31:0]),
        .second_term        (memory_data[63:32]),
        .first_coefficient  (coefficient_held[11:9]),
        .second_coefficient (coefficient_held[8:6]),
        .shift              (shift_pipe[1]),
        .clear              (clear_pipe[2]),
        .residual           (residual_real),
        .result             (real_result)
    );

    gp_rls_lane u_imag_lane (
        .clk                (clk),
        .rst_n              (rst_n),
        .first_term         (memory_data[63:32]),
        .second_term        (memory_data[31:0]),
        .first_coefficient  (coefficient_held[5:3]),
        .second_coefficient (coefficient_held[2:0]),
        .shift              (shift_pipe[1]),
        .clear              (clear_pipe[2]),
        .residual           (residual_imag),
        .result             (imag_result)
    );

    assign residual_tail = {imag_result, real_result};
    assign residual_turn = valid_pipe[3] || state == TEST;

endmodule

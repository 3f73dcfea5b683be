// ============================================================================
// gp_rls_accumulate.sv : snapshot products and correlation store passes
// ============================================================================

module gp_rls_accumulate (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              abort,
    input  logic              load,
    input  logic              start,
    input  logic [11:0][31:0] regressor,
    input  logic [31:0]       desired,
    input  logic              source_zero,
    input  logic [3:0]        source_slot,
    input  logic [1:0]        source_offset,
    input  logic [3:0]        target_slot,
    input  logic [1:0]        target_offset,
    input  logic              copy,
    input  logic              old_zero,
    input  logic [3:0]        old_slot,
    input  logic [1:0]        old_offset,
    output logic [2:0]        bank_select,
    output logic [2:0]        bank_write,
    output logic [2:0][8:0]   bank_address,
    output logic [2:0][63:0]  bank_write_data,
    input  logic [2:0][63:0]  bank_read_data,
    output logic              copy_write,
    output logic [8:0]        copy_address,
    output logic [63:0]       copy_data,
    output logic              done
);

    localparam logic [6:0] WORDS       = 7'd90;
    localparam logic [6:0] LAST_SLOT   = 7'd92;
    localparam logic [3:0] B_COLUMN    = 4'd12;

    // ------------------------------------------------------------------------
    // Snapshot registers
    // ------------------------------------------------------------------------

    logic [12:0][31:0] operand;
    logic              capture_clk;

    gp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        operand <= {desired, regressor};
    end

    // ------------------------------------------------------------------------
    // Word sequencer
    // ------------------------------------------------------------------------
    // A pass takes two cycles per word of the set, in the order R_ii..R_i11,
    // b_i for each row i. Phase 0 forms the real product and writes the
    // store, phase 1 forms the imaginary product and reads the store, so a
    // bank never sees a read and a write in one cycle. Word w of a set lies
    // in bank (w + offset) mod 3, at address {slot, w div 3}.

    logic       busy;
    logic       phase;
    logic [6:0] slot;
    logic [3:0] row_tap;
    logic [3:0] column_tap;
    logic [1:0] word_bank;
    logic [4:0] word_row;
    logic       issuing;
    logic       word_end;

    assign issuing  = busy && slot < WORDS;
    assign word_end = busy && phase;
    assign done     = word_end && slot == LAST_SLOT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            phase      <= 1'b0;
            slot       <= 7'd0;
            row_tap    <= 4'd0;
            column_tap <= 4'd0;
            word_bank  <= 2'd0;
            word_row   <= 5'd0;
        end else if (abort) begin
            busy <= 1'b0;
        end else if (start) begin
            busy       <= 1'b1;
            phase      <= 1'b0;
            slot       <= 7'd0;
            row_tap    <= 4'd0;
            column_tap <= 4'd0;
            word_bank  <= 2'd0;
            word_row   <= 5'd0;
        end else if (busy) begin
            phase <= !phase;
            if (done) begin
                busy <= 1'b0;
            end
            if (word_end) begin
                slot <= slot + 7'd1;
            end
            if (word_end && issuing) begin
                if (column_tap == B_COLUMN) begin
                    row_tap    <= row_tap + 4'd1;
                    column_tap <= row_tap + 4'd1;
                end else begin
                    column_tap <= column_tap + 4'd1;
                end
                word_bank <= word_bank == 2'd2 ? 2'd0 : word_bank + 2'd1;
                if (word_bank == 2'd2) begin
                    word_row <= word_row + 5'd1;
                end
            end
        end
    end

    // Word details one, two and three words back, for the store stage and
    // the write
    logic [2:0]      word_valid;
    logic [2:0][1:0] word_bank_held;
    logic [2:0][4:0] word_row_held;
    logic [2:0][3:0] row_tap_held;
    logic [2:0][3:0] column_tap_held;
    logic            word_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 3'b000;
        end else if (abort || start) begin
            word_valid <= 3'b000;
        end else if (word_end) begin
            word_valid <= {word_valid[1:0], issuing};
        end
    end

    // The gate is open during reset, so that the reset also reaches these
    // flops in simulation when rst_n is low from time zero
    gp_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_end || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_bank_held  <= '0;
            word_row_held   <= '0;
            row_tap_held    <= '0;
            column_tap_held <= '0;
        end else begin
            word_bank_held  <= {word_bank_held[1:0], word_bank};
            word_row_held   <= {word_row_held[1:0], word_row};
            row_tap_held    <= {row_tap_held[1:0], row_tap};
            column_tap_held <= {column_tap_held[1:0], column_tap};
        end
    end

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    // Phase 0 forms aI cI + aQ cQ, phase 1 aI cQ - aQ cI, the parts of
    // conj(a) c for a = u_i and c = u_j or d. A row starts on its diagonal,
    // where a = c, so a is held from there for the rest of the row.

    logic [31:0]        column_word;
    logic [31:0]        row_word;
    logic [31:0]        row_held;
    logic               diagonal;
    logic               row_clk;
    logic               product_clk;
    logic signed [15:0] first_left;
    logic signed [15:0] first_right;
    logic signed [15:0] second_left;
    logic signed [16:0] second_right;

    assign column_word = operand[column_tap];
    assign diagonal    = column_tap == row_tap;
    assign row_word    = diagonal ? column_word : row_held;

    gp_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (issuing && diagonal),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row_held <= column_word;
    end

    gp_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        first_left   <= row_word[15:0];
        first_right  <= phase ? column_word[31:16] : column_word[15:0];
        second_left  <= row_word[31:16];
        second_right <= phase ? -17'(signed'(column_word[15:0])) : 17'(signed'(column_word[31:16]));
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    // Each product is formed as two partial products on the low and high
    // bytes of its right operand, summed in the next cycle, to meet the clock
    // at the slow corner. Bits below 2^11 of the sum only decide the
    // rounding, so they are not kept.

    logic signed [24:0] first_low;
    logic signed [23:0] first_high;
    logic signed [24:0] second_low;
    logic signed [24:0] second_high;
    logic signed [21:0] product_sum;

    always_ff @(posedge product_clk) begin
        first_low   <= first_left * signed'({1'b0, first_right[7:0]});
        first_high  <= first_left * signed'(first_right[15:8]);
        second_low  <= second_left * signed'({1'b0, second_right[7:0]});
        second_high <= second_left * signed'(second_right[16:8]);
        product_sum <= 22'((33'(first_low) + 33'(second_low) + (33'(first_high) <<< 8) + (33'(second_high) <<< 8)) >>> 11);
    end

    // ------------------------------------------------------------------------
    // Store arithmetic
    // ------------------------------------------------------------------------
    // One component per cycle: I in phase 1 for the word one back, Q in
    // phase 0 for the word two back. p = rnd(sum, 12), its rounding bit
    // entering as a carry.
    //   P' = P + p            (running sum of the sub-windows)
    //   W  = P' - P(s - K)    (window sum when a solve starts, a cycle later)
    // The bank of each operand is decoded a cycle ahead: the store stage
    // always works on the word that was one back in the previous cycle.

    function automatic logic [1:0] bank_of(input logic [1:0] word_index, input logic [1:0] set_offset);
        logic [2:0] total;
        total = 3'(word_index) + 3'(set_offset);
        return total > 3'd2 ? 2'(total - 3'd3) : total[1:0];
    endfunction

    // Choice of bank and half as six one-hot lines, I halves in the low three
    function automatic logic [5:0] one_hot(input logic [1:0] bank, input logic upper);
        return upper ? 6'b001000 << bank : 6'b000001 << bank;
    endfunction

    function automatic logic [31:0] pick(input logic [5:0][31:0] halves, input logic [5:0] choice);
        logic [31:0] half;
        half = '0;
        for (int line = 0; line < 6; line++) begin
            half = half | (halves[line] & {32{choice[line]}});
        end
        return half;
    endfunction

    logic [5:0]         source_choice;
    logic [5:0]         old_choice;
    logic [5:0][31:0]   read_half;
    logic signed [31:0] source_read;
    logic signed [31:0] old_read;
    logic signed [31:0] rounded;
    logic signed [31:0] new_sum;
    logic signed [31:0] window_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_choice <= 6'b000000;
            old_choice    <= 6'b000000;
        end else begin
            source_choice <= source_zero ? 6'b000000 : one_hot(bank_of(word_bank_held[0], source_offset), phase);
            old_choice    <= old_zero ? 6'b000000 : one_hot(bank_of(word_bank_held[0], old_offset), phase);
        end
    end

    for (genvar bank = 0; bank < 3; bank++) begin : g_half
        assign read_half[bank]     = bank_read_data[bank][31:0];
        assign read_half[bank + 3] = bank_read_data[bank][63:32];
    end

    assign source_read = pick(read_half, source_choice);
    assign old_read    = pick(read_half, old_choice);
    assign rounded     = 32'(signed'(product_sum[21:1]));
    assign new_sum     = source_read + rounded + 32'(product_sum[0]);

    logic signed [31:0] new_held;
    logic signed [31:0] old_held;
    logic               store_clk;

    gp_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
        new_held <= new_sum;
        old_held <= old_read;
    end

    assign window_sum = new_held - old_held;

    logic [31:0] new_low;
    logic [31:0] window_low;
    logic [63:0] new_word;
    logic [63:0] window_word;
    logic        odd_clk;
    logic        even_clk;

    gp_clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (busy && phase),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    gp_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (busy && !phase),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    always_ff @(posedge odd_clk) begin
        new_low     <= new_sum;
        window_word <= {window_sum, window_low};
    end

    always_ff @(posedge even_clk) begin
        new_word   <= {new_sum, new_low};
        window_low <= window_sum;
    end

    // ------------------------------------------------------------------------
    // Bank accesses
    // ------------------------------------------------------------------------
    // Reads in phase 1 for the word being issued, the write in phase 0 for
    // the word three back. With K = 1 and one snapshot per sub-window the set
    // K back is the set read anyway, and one access serves both.

    logic [1:0] source_bank;
    logic [1:0] old_bank;
    logic [1:0] target_bank;
    logic       write_valid;

    assign source_bank = bank_of(word_bank, source_offset);
    assign old_bank    = bank_of(word_bank, old_offset);
    assign target_bank = bank_of(word_bank_held[2], target_offset);
    assign write_valid = busy && !phase && word_valid[2];

    always_comb begin
        for (int bank = 0; bank < 3; bank++) begin
            bank_select[bank]     = 1'b0;
            bank_write[bank]      = !phase;
            bank_address[bank]    = {target_slot, word_row_held[2]};
            bank_write_data[bank] = new_word;
            if (!phase) begin
                bank_select[bank] = write_valid && 2'(bank) == target_bank;
            end else if (2'(bank) == source_bank) begin
                bank_select[bank]  = issuing && !source_zero;
                bank_address[bank] = {source_slot, word_row};
            end else if (2'(bank) == old_bank) begin
                bank_select[bank]  = issuing && !old_zero;
                bank_address[bank] = {old_slot, word_row};
            end
        end
    end

    // Window sums of a solve go to the solver's own bank
    assign copy_write   = write_valid && copy;
    assign copy_address = {1'b0, row_tap_held[2], column_tap_held[2]};
    assign copy_data    = window_word;

endmodule

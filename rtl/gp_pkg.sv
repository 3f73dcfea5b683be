// ============================================================================
// gp_pkg.sv : datapath sizes, frame schedule and lane table
// ============================================================================

package gp_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int NUM_LANES     = 4;
    localparam int FRAME_SLOTS   = 15;
    localparam int ISO_TAPS      = (FRAME_SLOTS * NUM_LANES - 12) / 4;
    localparam int PIM_TAPS      = 6;
    localparam int PIM_DEPTH     = 3;
    localparam int REGRESSOR     = 15;

    // Carry-save accumulator, PIM estimate and subtract widths
    localparam int ACC_BITS      = 33;
    localparam int PIM_BITS      = 32;
    localparam int DIFF_BITS     = 35;

    // ------------------------------------------------------------------------
    // Frame schedule
    // ------------------------------------------------------------------------
    // Edge n is the clock edge at the end of slot n of a frame. The estimate
    // window of every lane opens with the issue at WINDOW_EDGE.

    localparam int WINDOW_EDGE   = 12;
    localparam int ISO_EDGE      = 5;
    localparam int HOLD_EDGE     = 11;
    localparam int WEIGHT_EDGE   = 11;
    localparam int ESTIMATE_EDGE = 14;
    localparam int SNAPSHOT_EDGE = 3;

    // Load edges of the basis outputs, by source: canceller 4 third and fifth
    // order, canceller 5 third and fifth order
    function automatic int basis_edge(int source);
        case (source)
            0:       return 7;
            1:       return 10;
            2:       return 9;
            default: return 11;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Lane table
    // ------------------------------------------------------------------------
    // Lane p carries the isolation taps of path p in slots 0 to ISO_TAPS-1,
    // oldest first, and three PIM taps of one basis source in the last slots.
    // Lanes 0 and 1 serve canceller 4 (third, then fifth order), lanes 2 and 3
    // serve canceller 5. The table is laid out for four lanes.

    function automatic int issue_edge(int slot);
        return (WINDOW_EDGE + slot) % FRAME_SLOTS;
    endfunction

    function automatic int window_slot(int edge_number);
        return (edge_number - WINDOW_EDGE + FRAME_SLOTS) % FRAME_SLOTS;
    endfunction

    function automatic bit slot_is_pim(int slot);
        return slot >= ISO_TAPS;
    endfunction

    function automatic int slot_canceller(int lane, int slot);
        if (slot < ISO_TAPS) begin
            return lane;
        end
        return 4 + lane / 2;
    endfunction

    function automatic int slot_tap(int lane, int slot);
        if (slot < ISO_TAPS) begin
            return ISO_TAPS - 1 - slot;
        end
        return PIM_DEPTH * (lane % 2) + (FRAME_SLOTS - 1 - slot);
    endfunction

    // Age of the tap in frames, counted from the newest entry of its line
    function automatic int slot_delay(int lane, int slot);
        if (slot < ISO_TAPS) begin
            return slot_tap(lane, slot);
        end
        return slot_tap(lane, slot) % PIM_DEPTH;
    endfunction

    // Line position read by the issue of a slot. An issue at or before the
    // load edge of its line still sees the older contents, one place nearer
    // the head. Position -1 is the value being loaded at that very edge.
    function automatic int slot_position(int lane, int slot);
        int load_edge;
        load_edge = slot_is_pim(slot) ? basis_edge(lane) : ISO_EDGE;
        if (slot <= window_slot(load_edge)) begin
            return slot_delay(lane, slot) - 1;
        end
        return slot_delay(lane, slot);
    endfunction

    // A lane that issues a basis value in the cycle it is formed
    function automatic bit lane_takes_next(int lane);
        for (int slot = 0; slot < FRAME_SLOTS; slot++) begin
            if (slot_position(lane, slot) < 0) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Lane and slot holding weight (canceller, tap); -1 when not mapped
    function automatic int weight_lane(int canceller, int tap);
        if (canceller < 4) begin
            return (tap < ISO_TAPS) ? canceller : -1;
        end
        if (canceller < 6 && tap < PIM_TAPS) begin
            return 2 * (canceller - 4) + tap / PIM_DEPTH;
        end
        return -1;
    endfunction

    function automatic int weight_slot(int canceller, int tap);
        if (canceller < 4) begin
            return ISO_TAPS - 1 - tap;
        end
        return FRAME_SLOTS - 1 - tap % PIM_DEPTH;
    endfunction

    // ------------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------------

    // rnd(a + b, 15) or rnd(a - b, 15), then sat16, for the basis products.
    // The operands and the rounding constant meet in one carry-save level
    // so that a single adder follows.
    function automatic logic signed [15:0] round15(
        logic signed [31:0] a,
        logic signed [31:0] b,
        logic               negate
    );
        logic [33:0]        row_a;
        logic [33:0]        row_b;
        logic [33:0]        row_sum;
        logic [33:0]        row_carry;
        logic signed [33:0] total;
        logic signed [18:0] shifted;
        row_a     = 34'(a);
        row_b     = negate ? ~34'(b) : 34'(b);
        row_sum   = row_a ^ row_b ^ 34'd16384;
        row_carry = {(row_a[32:0] & row_b[32:0]) | ((row_a[32:0] | row_b[32:0]) & 33'd16384), negate};
        total     = signed'(row_sum + row_carry);
        shifted   = 19'(total >>> 15);
        if (shifted > 19'sd32767) begin
            return 16'sh7FFF;
        end
        if (shifted < -19'sd32768) begin
            return 16'sh8000;
        end
        return 16'(shifted);
    endfunction

    // a - b - c in one carry-save level and one adder; a must be even
    function automatic logic [DIFF_BITS-1:0] subtract2(
        logic [DIFF_BITS-1:0] a,
        logic [DIFF_BITS-1:0] b,
        logic [DIFF_BITS-1:0] c
    );
        logic [DIFF_BITS-1:0] row_a;
        logic [DIFF_BITS-1:0] row_b;
        logic [DIFF_BITS-1:0] row_c;
        logic [DIFF_BITS-1:0] row_carry;
        row_a     = a | DIFF_BITS'(1);
        row_b     = ~b;
        row_c     = ~c;
        row_carry = {(row_a[DIFF_BITS-2:0] & row_b[DIFF_BITS-2:0]) | (row_a[DIFF_BITS-2:0] & row_c[DIFF_BITS-2:0])
                     | (row_b[DIFF_BITS-2:0] & row_c[DIFF_BITS-2:0]), 1'b1};
        return (row_a ^ row_b ^ row_c) + row_carry;
    endfunction

    // sat16(v >>> 11) for the cancel stage, whose subtract already added the
    // rounding constant 2^10
    function automatic logic signed [15:0] saturate11(logic signed [DIFF_BITS-1:0] value);
        logic signed [DIFF_BITS-12:0] shifted;
        shifted = (DIFF_BITS-11)'(value >>> 11);
        if (shifted > (DIFF_BITS-11)'(32767)) begin
            return 16'sh7FFF;
        end
        if (shifted < -(DIFF_BITS-11)'(32768)) begin
            return 16'sh8000;
        end
        return 16'(shifted);
    endfunction

    // Two carry-save levels: a + b + c + d + carry_in into sum and carry rows
    function automatic logic [2*ACC_BITS-1:0] compress(
        logic [ACC_BITS-1:0] a,
        logic [ACC_BITS-1:0] b,
        logic [ACC_BITS-1:0] c,
        logic [ACC_BITS-1:0] d,
        logic                carry_in
    );
        logic [ACC_BITS-1:0] sum1;
        logic [ACC_BITS-1:0] carry1;
        logic [ACC_BITS-1:0] sum2;
        logic [ACC_BITS-1:0] carry2;
        sum1   = a ^ b ^ c;
        carry1 = ACC_BITS'({(a & b) | (a & c) | (b & c), 1'b0});
        sum2   = sum1 ^ carry1 ^ d;
        carry2 = ACC_BITS'({(sum1 & carry1) | (sum1 & d) | (carry1 & d), carry_in});
        return {carry2, sum2};
    endfunction

    // Three carry-save levels: two accumulator rows, four product rows and
    // two carry-ins into sum and carry rows
    function automatic logic [2*ACC_BITS-1:0] compress6(
        logic [ACC_BITS-1:0]      a,
        logic [ACC_BITS-1:0]      b,
        logic [3:0][ACC_BITS-1:0] rows,
        logic [1:0]               carry_in
    );
        logic [ACC_BITS-1:0] sum1;
        logic [ACC_BITS-1:0] carry1;
        logic [ACC_BITS-1:0] sum2;
        logic [ACC_BITS-1:0] carry2;
        logic [ACC_BITS-1:0] sum3;
        logic [ACC_BITS-1:0] carry3;
        logic [ACC_BITS-1:0] sum4;
        logic [ACC_BITS-1:0] carry4;
        sum1   = a ^ b ^ rows[0];
        carry1 = ACC_BITS'({(a & b) | (a & rows[0]) | (b & rows[0]), carry_in[0]});
        sum2   = rows[1] ^ rows[2] ^ rows[3];
        carry2 = ACC_BITS'({(rows[1] & rows[2]) | (rows[1] & rows[3]) | (rows[2] & rows[3]), carry_in[1]});
        sum3   = sum1 ^ carry1 ^ sum2;
        carry3 = ACC_BITS'({(sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2), 1'b0});
        sum4   = sum3 ^ carry3 ^ carry2;
        carry4 = ACC_BITS'({(sum3 & carry3) | (sum3 & carry2) | (carry3 & carry2), 1'b0});
        return {carry4, sum4};
    endfunction

endpackage

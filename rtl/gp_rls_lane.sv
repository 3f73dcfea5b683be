// ============================================================================
// gp_rls_lane.sv : residual update lane of the RLS solver
// ============================================================================

module gp_rls_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [31:0] first_term,
    input  logic signed [31:0] second_term,
    input  logic signed [2:0]  first_coefficient,
    input  logic signed [2:0]  second_coefficient,
    input  logic [3:0]         shift,
    input  logic               clear,
    input  logic signed [47:0] residual,
    output logic signed [47:0] result
);

    // ------------------------------------------------------------------------
    // Controls
    // ------------------------------------------------------------------------
    // Each control arrives one cycle ahead of the stage that uses it and is
    // registered here, decoded, so that no decoder sits in front of an adder.
    // The coefficients are -2 to 2. The sign of the first nonzero one is taken
    // out of the sum and applied by the residual adder.

    logic       first_double;
    logic       first_used;
    logic       second_double;
    logic       second_used;
    logic       subtract_second;
    logic       flip_sum;
    logic       flip_shift;
    logic [3:0] shift_held;
    logic       clear_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_double    <= 1'b0;
            first_used      <= 1'b0;
            second_double   <= 1'b0;
            second_used     <= 1'b0;
            subtract_second <= 1'b0;
            flip_sum        <= 1'b0;
            flip_shift      <= 1'b0;
            shift_held      <= 4'd0;
            clear_held      <= 1'b0;
        end else begin
            first_double    <= first_coefficient == 3'sd2 || first_coefficient == -3'sd2;
            first_used      <= first_coefficient != 3'sd0;
            second_double   <= second_coefficient == 3'sd2 || second_coefficient == -3'sd2;
            second_used     <= second_coefficient != 3'sd0;
            subtract_second <= second_coefficient[2] != (first_coefficient != 3'sd0 ? first_coefficient[2] : second_coefficient[2]);
            flip_sum        <= first_coefficient != 3'sd0 ? first_coefficient[2] : second_coefficient[2];
            flip_shift      <= flip_sum;
            shift_held      <= shift;
            clear_held      <= clear;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: weighted sum of the two terms
    // ------------------------------------------------------------------------

    logic signed [33:0] first_scaled;
    logic signed [33:0] second_scaled;
    logic signed [34:0] sum;
    logic signed [34:0] sum_held;

    assign first_scaled  = !first_used ? 34'sd0 : first_double ? 34'(first_term) <<< 1 : 34'(first_term);
    assign second_scaled = !second_used ? 34'sd0 : second_double ? 34'(second_term) <<< 1 : 34'(second_term);
    assign sum           = 35'(first_scaled) + (35'(second_scaled) ^ {35{subtract_second}}) + 35'(subtract_second);

    always_ff @(posedge clk) begin
        sum_held <= sum;
    end

    // ------------------------------------------------------------------------
    // Stage 2: scale by 2^shift, with the sign as a complement and carry
    // ------------------------------------------------------------------------

    logic signed [47:0] shifted;
    logic signed [47:0] addend;
    logic               carry;

    assign shifted = 48'(sum_held) <<< shift_held;

    always_ff @(posedge clk) begin
        addend <= flip_shift ? shifted : ~shifted;
        carry  <= !flip_shift;
    end

    // ------------------------------------------------------------------------
    // Stage 3: residual update, with the residual taken as zero when cleared
    // ------------------------------------------------------------------------

    logic signed [47:0] base;

    assign base   = clear_held ? 48'sd0 : residual;
    assign result = base + addend + 48'(carry);

endmodule

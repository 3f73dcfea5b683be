// ============================================================================
// gp_basis.sv : third and fifth order PIM basis with NCO rotation
// ============================================================================

module gp_basis (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [14:0]      at_edge_next,
    input  logic             start,
    input  logic             first_edge,
    input  logic [1:0]       pim_select,
    input  logic [31:0]      band1_early,
    input  logic [31:0]      band2_early,
    input  logic [1:0][31:0] band1_delayed,
    input  logic [1:0][31:0] band2_delayed,
    input  logic [1:0][9:0]  phase_index,
    output logic [3:0][31:0] basis,
    output logic [31:0]      basis_next
);

    import gp_pkg::*;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------
    // Four 16x16 multipliers serve both uplinks. Operands load at edge t,
    // products at t + 1, and the rounded results are formed from the product
    // registers in the following cycle. Canceller 4 starts at edge 1 and
    // canceller 5 at edge 2.
    //
    //   edge  operands for          edge  rounded results
    //   1     c4 square terms       3     c4 square, |xb|^2
    //   2     c5 square terms       4     c5 square, |xb|^2
    //   3     c4 third order        5     c4 third order
    //   4     c5 third order        6     c5 third order
    //   5     c4 third rotation     7     c4 rotated third order (basis 0)
    //   6     c4 and c5 fifth       8     c4 and c5 fifth order
    //   7     c5 third rotation     9     c5 rotated third order (basis 2)
    //   8     c4 fifth rotation     10    c4 rotated fifth order (basis 1)
    //   9     c5 fifth rotation     11    c5 rotated fifth order (basis 3)
    //
    // Products 0 and 1 form the I result (sum A), products 3 and 2 the Q
    // result (sum B). For the fifth order each product stands alone.
    //
    // The one-hot edge register is a copy of the frame counter's, kept here
    // so that the operand selects start from local flops.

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
    // Inputs
    // ------------------------------------------------------------------------

    // PIM_SELECT is copied from across the die, then held for the frame
    logic [1:0]  select_copy;
    logic [1:0]  select_held;
    logic [31:0] squared4;
    logic [31:0] squared5;
    logic [31:0] other4;
    logic [31:0] other5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_copy <= 2'd0;
            select_held <= 2'd0;
        end else begin
            select_copy <= pim_select;
            if (first_edge) begin
                select_held <= select_copy;
            end
        end
    end

    assign squared4 = select_copy[0] ? band2_early      : band1_early;
    assign squared5 = select_held[1] ? band2_delayed[1] : band1_delayed[1];
    assign other4   = select_held[0] ? band1_delayed[0] : band2_delayed[0];
    assign other5   = select_held[1] ? band1_delayed[1] : band2_delayed[1];

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------

    logic              pipeline_clk;
    logic signed [15:0] operand_a [4];
    logic signed [15:0] operand_b [4];
    logic signed [15:0] next_a [4];
    logic signed [15:0] next_b [4];
    logic signed [31:0] product [4];

    gp_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (|at_edge[10:2] || first_edge),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    always_ff @(posedge pipeline_clk) begin
        for (int unit = 0; unit < 4; unit++) begin
            operand_a[unit] <= next_a[unit];
            operand_b[unit] <= next_b[unit];
            product[unit]   <= operand_a[unit] * operand_b[unit];
        end
    end

    // ------------------------------------------------------------------------
    // Rounded results
    // ------------------------------------------------------------------------

    // The selects of the rounding adders have registers of their own, loaded
    // for the next edge, so that no fanout tree lies between them and the
    // product-to-operand path. Synthesis would merge the equal ones.

    logic               pass_a;
    logic               negate_a;
    logic               pass_b;
    logic               subtract_b;
    logic               pass_c;
    logic signed [15:0] sum_a;
    logic signed [15:0] sum_b;
    logic signed [15:0] sum_c;
    logic signed [15:0] sum_d;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_a     <= 1'b0;
            negate_a   <= 1'b0;
            pass_b     <= 1'b0;
            subtract_b <= 1'b0;
            pass_c     <= 1'b0;
        end else begin
            pass_a     <= at_edge_next[8];
            negate_a   <= !at_edge_next[8] && !at_edge_next[5] && !at_edge_next[6];
            pass_b     <= at_edge_next[8];
            subtract_b <= at_edge_next[5] || at_edge_next[6];
            pass_c     <= at_edge_next[8];
        end
    end

    assign sum_a = round15(product[0], pass_a ? 32'sd0 : product[1], negate_a);
    assign sum_b = round15(product[3], pass_b ? 32'sd0 : product[2], subtract_b);
    assign sum_c = round15(product[1], pass_c ? 32'sd0 : product[0], 1'b0);
    assign sum_d = round15(product[2], 32'sd0, 1'b0);

    // ------------------------------------------------------------------------
    // Held results
    // ------------------------------------------------------------------------

    logic signed [15:0] power_held [2];
    logic signed [15:0] third_i [2];
    logic signed [15:0] third_q [2];
    logic signed [15:0] fifth_i;
    logic signed [15:0] fifth_q;
    logic [4:0]         hold_clk;

    // |xb|^2 of c4 and c5 at edges 3 and 4, third order of c4 and c5 at 5
    // and 6, fifth order of c5 at 8
    for (genvar hold = 0; hold < 5; hold++) begin : g_hold
        gp_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (at_edge[hold == 4 ? 8 : 3 + hold]),
            .test_enable (scan_en),
            .gated_clk   (hold_clk[hold])
        );
    end

    for (genvar uplink = 0; uplink < 2; uplink++) begin : g_uplink_hold
        logic signed [15:0] power_register;
        logic signed [15:0] third_i_register;
        logic signed [15:0] third_q_register;

        always_ff @(posedge hold_clk[uplink]) begin
            power_register <= sum_c;
        end

        always_ff @(posedge hold_clk[2 + uplink]) begin
            third_i_register <= sum_a;
            third_q_register <= sum_b;
        end

        assign power_held[uplink] = power_register;
        assign third_i[uplink]    = third_i_register;
        assign third_q[uplink]    = third_q_register;
    end

    always_ff @(posedge hold_clk[4]) begin
        fifth_i <= sum_d;
        fifth_q <= sum_b;
    end

    // ------------------------------------------------------------------------
    // Sine and cosine
    // ------------------------------------------------------------------------
    // One table serves both NCOs. The four values of the next frame are read
    // at edges 9 to 12, after their last use in this frame, from an index
    // registered one edge earlier. The lock loads phase zero (cosine 32767,
    // sine 0) directly.

    logic [9:0]         table_index;
    logic signed [15:0] table_value;
    logic signed [15:0] cosine [2];
    logic signed [15:0] sine [2];
    logic [3:0]         table_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_index <= 10'd0;
        end else begin
            table_index <= ((at_edge[8] || at_edge[9]) ? phase_index[0] : phase_index[1])
                         + ((at_edge[8] || at_edge[10]) ? 10'd256 : 10'd0);
        end
    end

    gp_sine_rom u_sine_rom (
        .index (table_index),
        .value (table_value)
    );

    for (genvar lookup = 0; lookup < 4; lookup++) begin : g_table
        gp_clock_gate u_table_gate (
            .clk         (clk),
            .enable      (at_edge[9 + lookup] || start),
            .test_enable (scan_en),
            .gated_clk   (table_clk[lookup])
        );
    end

    for (genvar uplink = 0; uplink < 2; uplink++) begin : g_table_register
        logic signed [15:0] cosine_register;
        logic signed [15:0] sine_register;

        always_ff @(posedge table_clk[2 * uplink]) begin
            cosine_register <= start ? 16'sd32767 : table_value;
        end

        always_ff @(posedge table_clk[2 * uplink + 1]) begin
            sine_register <= start ? 16'sd0 : table_value;
        end

        assign cosine[uplink] = cosine_register;
        assign sine[uplink]   = sine_register;
    end

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------

    always_comb begin
        for (int unit = 0; unit < 4; unit++) begin
            next_a[unit] = 16'sd0;
            next_b[unit] = 16'sd0;
        end

        if (at_edge[2]) begin
            // xb I^2, xb Q^2 and twice xb I xb Q
            next_a[0] = squared5[15:0];
            next_a[1] = squared5[31:16];
            next_a[2] = next_a[0];
            next_a[3] = next_a[1];
            next_b[0] = next_a[0];
            next_b[1] = next_a[1];
            next_b[2] = next_a[1];
            next_b[3] = next_a[0];
        end else if (at_edge[3] || at_edge[4]) begin
            // square times conj(xo)
            next_a[0] = sum_a;
            next_a[1] = sum_b;
            next_a[2] = sum_a;
            next_a[3] = sum_b;
            next_b[0] = at_edge[3] ? other4[15:0]  : other5[15:0];
            next_b[1] = at_edge[3] ? other4[31:16] : other5[31:16];
            next_b[2] = next_b[1];
            next_b[3] = next_b[0];
        end else if (at_edge[6]) begin
            // third order times |xb|^2, both uplinks
            next_a[0] = third_i[0];
            next_a[1] = third_q[0];
            next_a[2] = sum_a;
            next_a[3] = sum_b;
            next_b[0] = power_held[0];
            next_b[1] = power_held[0];
            next_b[2] = power_held[1];
            next_b[3] = power_held[1];
        end else if (at_edge[5] || at_edge[7] || at_edge[8] || at_edge[9]) begin
            // rotation by c + j s
            if (at_edge[5]) begin
                next_a[0] = sum_a;
                next_a[1] = sum_b;
            end else if (at_edge[7]) begin
                next_a[0] = third_i[1];
                next_a[1] = third_q[1];
            end else if (at_edge[8]) begin
                next_a[0] = sum_a;
                next_a[1] = sum_c;
            end else begin
                next_a[0] = fifth_i;
                next_a[1] = fifth_q;
            end
            next_a[2] = next_a[0];
            next_a[3] = next_a[1];
            next_b[0] = (at_edge[5] || at_edge[8]) ? cosine[0] : cosine[1];
            next_b[1] = (at_edge[5] || at_edge[8]) ? sine[0]   : sine[1];
            next_b[2] = next_b[1];
            next_b[3] = next_b[0];
        end

        // Edge 1 comes last, so that the lock decision meets only the final
        // select in front of the operand registers. In a relock cycle it
        // replaces the abandoned frame's step.
        if (first_edge) begin
            next_a[0] = squared4[15:0];
            next_a[1] = squared4[31:16];
            next_a[2] = next_a[0];
            next_a[3] = next_a[1];
            next_b[0] = next_a[0];
            next_b[1] = next_a[1];
            next_b[2] = next_a[1];
            next_b[3] = next_a[0];
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    // Each output holds its product of frame n from its load edge until the
    // same edge of frame n + 1. The c5 fifth order loads at edge 11, where
    // its lane already issues it, so that lane takes basis_next instead.

    logic [3:0] basis_clk;

    for (genvar source = 0; source < 4; source++) begin : g_output
        gp_clock_gate u_output_gate (
            .clk         (clk),
            .enable      (at_edge[basis_edge(source)]),
            .test_enable (scan_en),
            .gated_clk   (basis_clk[source])
        );

        logic [31:0] basis_register;

        always_ff @(posedge basis_clk[source]) begin
            basis_register <= {sum_b, sum_a};
        end

        assign basis[source] = basis_register;
    end

    assign basis_next = {sum_b, sum_a};

endmodule

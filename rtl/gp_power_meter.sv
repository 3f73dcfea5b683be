// ============================================================================
// gp_power_meter.sv : residual power of the four paths
// ============================================================================

module gp_power_meter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [14:0]      at_edge,
    input  logic             start,
    input  logic [3:0]       out_valid,
    input  logic [3:0][31:0] result,
    output logic [3:0][31:0] power
);

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------
    // The outputs of a frame stand in the cancel stage from edge 2 to the
    // next edge 2. One squarer takes the eight components at edges 4 to 11,
    // path by path, I before Q, and the accumulator takes each square two
    // edges later.

    logic [3:0] frame_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 4'd0;
        end else if (at_edge[3]) begin
            frame_valid <= out_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Squarer
    // ------------------------------------------------------------------------

    function automatic logic [30:0] square(logic [15:0] magnitude);
        logic [31:0] total;
        total = 32'd0;
        for (int i = 0; i < 16; i++) begin
            total = total + (32'(magnitude[i]) << (2 * i));
            for (int j = i + 1; j < 16; j++) begin
                total = total + (32'(magnitude[i] & magnitude[j]) << (i + j + 1));
            end
        end
        return total[30:0];
    endfunction

    logic        square_clk;
    logic [7:0][15:0] components;
    logic [15:0] component;
    logic [15:0] magnitude;
    logic [30:0] squared;

    assign components = result;

    always_comb begin
        component = 16'd0;
        for (int step = 0; step < 8; step++) begin
            if (at_edge[4 + step]) begin
                component = components[step];
            end
        end
    end

    gp_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (|at_edge[12:4]),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always_ff @(posedge square_clk) begin
        magnitude <= component[15] ? 16'(-component) : component;
        squared   <= square(magnitude);
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    // A block restarts when its count is zero, so the lock only clears the
    // counts. POWER takes sum >>> 10 at the 1,024th output of a block.

    logic [1:0]       path;
    logic             second;
    logic             step_due;
    logic             accumulate;
    logic [41:0]      base;
    logic [41:0]      total;
    logic             block_end;
    logic [3:0][9:0]  count;
    logic [3:0][41:0] acc;
    logic [3:0]       acc_clk;
    logic [3:0]       power_clk;

    // The step of the next cycle is decoded one edge ahead
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path     <= 2'd0;
            second   <= 1'b0;
            step_due <= 1'b0;
        end else begin
            step_due <= |at_edge[12:5];
            for (int step = 0; step < 8; step++) begin
                if (at_edge[5 + step]) begin
                    path   <= 2'(step / 2);
                    second <= step % 2 == 1;
                end
            end
        end
    end

    // A relock comes after two frames without an output, so frame_valid is
    // clear around it and no block of the old lock ends there
    assign accumulate = step_due && frame_valid[path];

    assign base      = (!second && count[path] == 10'd0) ? 42'd0 : acc[path];
    assign total     = base + 42'(squared);
    assign block_end = second && count[path] == 10'd1023;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (start) begin
            count <= '0;
        end else if (accumulate && second) begin
            count[path] <= block_end ? 10'd0 : count[path] + 10'd1;
        end
    end

    for (genvar meter = 0; meter < 4; meter++) begin : g_meter
        gp_clock_gate u_acc_gate (
            .clk         (clk),
            .enable      (accumulate && path == 2'(meter)),
            .test_enable (scan_en),
            .gated_clk   (acc_clk[meter])
        );

        logic [41:0] acc_register;
        logic [31:0] power_register;

        always_ff @(posedge acc_clk[meter]) begin
            acc_register <= total;
        end

        assign acc[meter] = acc_register;

        // The gate is open during reset, so that the reset also reaches these
        // flops in simulation when rst_n is low from time zero
        gp_clock_gate u_power_gate (
            .clk         (clk),
            .enable      ((accumulate && block_end && path == 2'(meter)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (power_clk[meter])
        );

        always_ff @(posedge power_clk[meter] or negedge rst_n) begin
            if (!rst_n) begin
                power_register <= 32'd0;
            end else begin
                power_register <= total[41:10];
            end
        end

        assign power[meter] = power_register;
    end

endmodule

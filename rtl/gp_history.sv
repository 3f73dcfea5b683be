// ============================================================================
// gp_history.sv : reference history, prefetch reads and delays
// ============================================================================

module gp_history (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [14:0]      at_edge_next,
    input  logic             start,
    input  logic             first_edge,
    input  logic [3:0][9:0]  delay,
    input  logic [31:0]      downlink_sample,
    input  logic [31:0]      uplink_sample,
    output logic [3:0][31:0] delayed,
    output logic [31:0]      delayed_early
);

    // Reads, in order: downlink isolation, uplink isolation, canceller 4 and
    // canceller 5 (both on the downlink reference)
    localparam logic [3:0] READ_UPPER = 4'b0010;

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
    // Frame address, fill count and delays
    // ------------------------------------------------------------------------
    // frame_address is n mod 1024 from edge 1 of frame n. fill counts the
    // writes since the lock, saturating, so after the write of frame n it is
    // n + 1 and the read for frame n + 1 at delay D is valid when D <= fill.
    // The delay registers sit across the die, so they are copied here first
    // and taken a cycle late.

    logic [9:0]      frame_address;
    logic [9:0]      next_address;
    logic [9:0]      fill;
    logic [3:0][9:0] delay_held;
    logic [3:0][9:0] delay_active;

    assign next_address = start ? 10'd0 : frame_address + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_address <= 10'd0;
            fill          <= 10'd0;
            delay_held    <= '0;
            delay_active  <= '0;
        end else begin
            if (first_edge) begin
                frame_address <= next_address;
            end
            if (start) begin
                fill <= 10'd0;
            end else if (at_edge[2] && fill != 10'd1023) begin
                fill <= fill + 10'd1;
            end
            delay_held <= delay;
            if (start || at_edge[0]) begin
                delay_active <= delay_held;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    logic        write_clk;
    logic [63:0] write_word;

    gp_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (first_edge),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_word <= {uplink_sample, downlink_sample};
    end

    // ------------------------------------------------------------------------
    // Memory access registers
    // ------------------------------------------------------------------------
    // Write at edge 2, prefetch reads for the next frame at edges 3 to 6

    logic       memory_access;
    logic       memory_write;
    logic [9:0] memory_address;
    logic       memory_upper;
    logic [1:0] read_index;
    logic       read_issue;

    always_comb begin
        read_index = 2'd0;
        for (int read = 0; read < 4; read++) begin
            if (at_edge[2 + read]) begin
                read_index = 2'(read);
            end
        end
    end

    assign read_issue = |at_edge[5:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_access  <= 1'b0;
            memory_write   <= 1'b0;
            memory_address <= 10'd0;
            memory_upper   <= 1'b0;
        end else if (first_edge) begin
            memory_access  <= 1'b1;
            memory_write   <= 1'b1;
            memory_address <= next_address;
        end else if (read_issue) begin
            memory_access  <= 1'b1;
            memory_write   <= 1'b0;
            memory_address <= frame_address + 10'd1 - delay_active[read_index];
            memory_upper   <= READ_UPPER[read_index];
        end else begin
            memory_access  <= 1'b0;
        end
    end

    logic [31:0] read_word;

    gp_mem_pair u_mem_pair (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .access     (memory_access),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (write_word),
        .read_upper (memory_upper),
        .read_word  (read_word)
    );

    // ------------------------------------------------------------------------
    // Prefetch registers
    // ------------------------------------------------------------------------
    // Read r lands at edge 5 + r. A read before the reference has enough
    // history is zero. At delay 0 the sample is taken from the write register
    // instead, decided by the delay that selected the read.

    logic [1:0]  load_index;
    logic        load_valid;
    logic [31:0] load_word;
    logic [3:0]  bypass;
    logic [3:0]  prefetch_clk;
    logic [3:0][31:0] prefetch;

    always_comb begin
        load_index = 2'd0;
        for (int read = 0; read < 4; read++) begin
            if (at_edge[5 + read]) begin
                load_index = 2'(read);
            end
        end
    end

    assign load_valid = !start && delay_active[load_index] <= fill;
    assign load_word  = load_valid ? read_word : 32'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass <= 4'd0;
        end else begin
            for (int read = 0; read < 4; read++) begin
                if (start) begin
                    bypass[read] <= delay_held[read] == 10'd0;
                end else if (at_edge[5 + read]) begin
                    bypass[read] <= delay_active[read] == 10'd0;
                end
            end
        end
    end

    for (genvar read = 0; read < 4; read++) begin : g_prefetch
        gp_clock_gate u_prefetch_gate (
            .clk         (clk),
            .enable      (at_edge[5 + read] || start),
            .test_enable (scan_en),
            .gated_clk   (prefetch_clk[read])
        );

        always_ff @(posedge prefetch_clk[read]) begin
            prefetch[read] <= load_word;
        end

        assign delayed[read] = bypass[read] ? (READ_UPPER[read] ? write_word[63:32] : write_word[31:0])
                                            : prefetch[read];
    end

    // Canceller 4 starts its basis at edge 1, before the write register holds
    // the sample of the frame, so its bypass comes from the capture instead
    logic early_bypass;

    assign early_bypass  = start ? delay_held[2] == 10'd0 : bypass[2];
    assign delayed_early = early_bypass ? downlink_sample : (start ? 32'd0 : prefetch[2]);

endmodule

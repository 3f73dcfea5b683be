// ============================================================================
// fourstate_tb.sv : outputs known after reset, four-state
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

    localparam real CLK_PERIOD_NS  = 8.68;
    localparam real RING_PERIOD_NS = 50.0;
    localparam real RING_PHASE_NS  = 3.7;
    localparam int  HOLD_CYCLES    = 50;
    localparam int  OUTPUTS        = 13;

    // ------------------------------------------------------------------------
    // Clocks and idle inputs
    // ------------------------------------------------------------------------

    logic clk      = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n      = 1'b1;
    logic ring_rst_n = 1'b1;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    logic        out1_dl_tvalid;
    logic [31:0] out1_dl_tdata;
    logic        out1_ul_tvalid;
    logic [31:0] out1_ul_tdata;
    logic        out2_dl_tvalid;
    logic [31:0] out2_dl_tdata;
    logic        out2_ul_tvalid;
    logic [31:0] out2_ul_tdata;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic [7:0]  scan_out;

    grodno_pimc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx1_dl_tvalid  (1'b0),
        .rx1_dl_tdata   (32'd0),
        .rx1_ul_tvalid  (1'b0),
        .rx1_ul_tdata   (32'd0),
        .rx2_dl_tvalid  (1'b0),
        .rx2_dl_tdata   (32'd0),
        .rx2_ul_tvalid  (1'b0),
        .rx2_ul_tdata   (32'd0),
        .ref1_dl_tvalid (1'b0),
        .ref1_dl_tdata  (32'd0),
        .ref1_ul_tvalid (1'b0),
        .ref1_ul_tdata  (32'd0),
        .ref2_dl_tvalid (1'b0),
        .ref2_dl_tdata  (32'd0),
        .ref2_ul_tvalid (1'b0),
        .ref2_ul_tdata  (32'd0),
        .out1_dl_tvalid (out1_dl_tvalid),
        .out1_dl_tdata  (out1_dl_tdata),
        .out1_ul_tvalid (out1_ul_tvalid),
        .out1_ul_tdata  (out1_ul_tdata),
        .out2_dl_tvalid (out2_dl_tvalid),
        .out2_dl_tdata  (out2_dl_tdata),
        .out2_ul_tvalid (out2_ul_tvalid),
        .out2_ul_tdata  (out2_ul_tdata),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Outputs under test
    // ------------------------------------------------------------------------

    string names [OUTPUTS] = '{
        "out1_dl_tvalid", "out1_ul_tvalid", "out2_dl_tvalid", "out2_ul_tvalid",
        "ring_out_valid", "scan_out",
        "out1_dl_tdata", "out1_ul_tdata", "out2_dl_tdata", "out2_ul_tdata",
        "ring_out_data",
        "out*_tdata while tvalid is low, non-zero",
        "ring_out_data while ring_out_valid is low, non-zero"
    };
    int widths [OUTPUTS] = '{1, 1, 1, 1, 1, 8, 32, 32, 32, 32, 8, 4, 8};

    function automatic logic [31:0] output_value(int index);
        case (index)
            0:       return 32'(out1_dl_tvalid);
            1:       return 32'(out1_ul_tvalid);
            2:       return 32'(out2_dl_tvalid);
            3:       return 32'(out2_ul_tvalid);
            4:       return 32'(ring_out_valid);
            5:       return 32'(scan_out);
            6:       return out1_dl_tdata;
            7:       return out1_ul_tdata;
            8:       return out2_dl_tdata;
            9:       return out2_ul_tdata;
            10:      return 32'(ring_out_data);
            default: return 32'd0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------------

    bit      checking = 1'b0;
    int      samples  = 0;
    int      misses   [OUTPUTS];
    realtime first    [OUTPUTS];
    string   phase    = "power-up";

    initial begin
        foreach (misses[i]) begin
            misses[i] = 0;
            first[i]  = 0.0;
        end
    end

    function automatic void miss(int index, logic [31:0] value);
        string bits;
        if (misses[index] == 0) begin
            first[index] = $realtime;
            bits = $sformatf("%b", value);
            $display("FAIL %0t (%s): %s = %0d'b%s", $realtime, phase, names[index], widths[index],
                     bits.substr(32 - widths[index], 31));
        end
        misses[index]++;
    endfunction

    // A netlist's scan outputs come from the last flop of each chain, which
    // may hold data without a reset, and carry nothing in functional mode
    bit scan_out_free = 1'b0;

    initial begin
        scan_out_free = $test$plusargs("scan_out_free");
    end

    task automatic sample();
        logic [31:0] value;
        samples++;
        for (int index = 0; index <= 10; index++) begin
            value = output_value(index);
            if (index == 5 && scan_out_free) begin
                continue;
            end
            if ($isunknown(value)) begin
                miss(index, value);
            end
        end

        // A zero data word is also required while its valid bit is low
        if (!$isunknown({out1_dl_tvalid, out1_ul_tvalid, out2_dl_tvalid, out2_ul_tvalid})) begin
            if ((!out1_dl_tvalid && out1_dl_tdata !== 32'd0)
                || (!out1_ul_tvalid && out1_ul_tdata !== 32'd0)
                || (!out2_dl_tvalid && out2_dl_tdata !== 32'd0)
                || (!out2_ul_tvalid && out2_ul_tdata !== 32'd0)) begin
                miss(11, {out1_dl_tvalid, out1_ul_tvalid, out2_dl_tvalid, out2_ul_tvalid});
            end
        end
        if (ring_out_valid === 1'b0 && ring_out_data !== 8'd0) begin
            miss(12, 32'(ring_out_data));
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            sample();
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            sample();
        end
    end

    // ------------------------------------------------------------------------
    // Reset sequence
    // ------------------------------------------------------------------------

    int cycles;
    int clk_edges      = 0;
    int ring_clk_edges = 0;

    always @(posedge clk) begin
        clk_edges++;
    end

    always @(posedge ring_clk) begin
        ring_clk_edges++;
    end

    initial begin
        int      failed;
        realtime ring_release;
        realtime main_release;

        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 2000;
        end

        // Both resets fall before the first clock edge, and the outputs
        // are judged at once, because the reset is asserted asynchronously
        #1.0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #1.0;
        phase    = "reset asserted, before any clock edge";
        checking = 1'b1;
        sample();

        phase = "reset held";
        repeat (HOLD_CYCLES) @(posedge clk);
        #1.3;
        ring_rst_n   = 1'b1;
        ring_release = $realtime;
        repeat (3) @(posedge clk);
        #1.1;
        rst_n        = 1'b1;
        main_release = $realtime;
        $display("Resets released: ring_rst_n at %0.1f ns, rst_n at %0.1f ns", ring_release, main_release);

        phase = "after reset";
        clk_edges      = 0;
        ring_clk_edges = 0;
        repeat (cycles) @(posedge clk);
        @(negedge clk);
        checking = 1'b0;

        // Verdict
        $display("Ran %0d clk and %0d ring_clk cycles after the release, %0d samples from reset assertion",
                 clk_edges, ring_clk_edges, samples);
        if (scan_out_free) begin
            $display("scan_out not judged");
        end
        failed = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (misses[index] != 0) begin
                failed++;
                $display("  %-54s unknown or wrong in %0d samples, first at %0.1f ns", names[index], misses[index], first[index]);
            end
        end
        if (ring_clk_edges < 300) begin
            $display("FOURSTATE ERROR: only %0d ring_clk cycles run, 300 needed", ring_clk_edges);
        end else if (failed != 0) begin
            $display("FOURSTATE FAIL: %0d of %0d output checks failed", failed, OUTPUTS);
        end else begin
            $display("FOURSTATE PASS: every output known, and data zero while invalid, in %0d samples", samples);
        end
        $finish;
    end

endmodule

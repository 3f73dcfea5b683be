// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain of the netlist
// ============================================================================

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARKER = 4;
  localparam int TAIL   = 64;
  localparam int MOST   = 8192;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks run at 25 MHz from the tester. ring_clk may lead or lag clk
  // by +skew_ns, so that a crossing without a lockup latch loses or repeats
  // a bit.
  localparam real HALF_PERIOD_NS = 20.0;

  real  skew_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("skew_ns=%f", skew_ns))
      skew_ns = 0.0;
    if (skew_ns <= -HALF_PERIOD_NS / 2 || skew_ns >= HALF_PERIOD_NS / 2) begin
      $display("FAIL skew of %0.1f ns outside the bench's window", skew_ns);
      $finish;
    end
    ring_clk = 1'b0;
    #(HALF_PERIOD_NS + skew_ns) ring_clk = 1'b1;
    forever #(HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design, functional inputs idle
  // ==========================================================================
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
    .out1_dl_tvalid (),
    .out1_dl_tdata  (),
    .out1_ul_tvalid (),
    .out1_ul_tdata  (),
    .out2_dl_tvalid (),
    .out2_dl_tdata  (),
    .out2_ul_tvalid (),
    .out2_ul_tdata  (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // A marker of three ones and a zero, then 0011 repeated. The pattern has
  // no run of three ones, so the marker's arrival gives the length exactly.
  function automatic logic pattern_bit(int index);
    if (index < MARKER)
      return (index < 3);
    return ((index - MARKER) % 4) >= 2;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  int          expected [CHAINS];
  int          longest;
  int          cycles;
  logic [CHAINS-1:0] seen [MOST];

  initial begin
    string name;
    int    value;
    int    failures;

    if (!$value$plusargs("test_mode=%b", test_mode))
      test_mode = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL no +length%0d given", chain);
        $finish;
      end
      expected[chain] = value;
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    cycles = longest + 16 + MARKER + TAIL;
    if (cycles > MOST) begin
      $display("FAIL chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end

    // Resets inactive, test mode and shift throughout. Nothing is reset
    // first, so every flop starts unknown.
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_en    = 1'b1;
    scan_in    = 8'd0;
    $display("Shift: %0d cycles of 40 ns, ring_clk skew %0.1f ns, test_mode %b",
             cycles, skew_ns, test_mode);

    // Between rising edges of clk: sample scan_out, then present the next bit
    #(HALF_PERIOD_NS / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      scan_in     = {CHAINS{pattern_bit(cycle)}};
      #(2 * HALF_PERIOD_NS);
    end

    // ========================================================================
    // Arrival and contents
    // ========================================================================
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int wrong;
      int checked;

      measured = -1;
      for (int cycle = 0; cycle + MARKER <= cycles && measured < 0; cycle++) begin
        logic match;
        match = 1'b1;
        for (int bit_index = 0; bit_index < MARKER; bit_index++)
          if (seen[cycle + bit_index][chain] !== pattern_bit(bit_index))
            match = 1'b0;
        if (match)
          measured = cycle;
      end

      wrong   = 0;
      checked = 0;
      if (measured >= 0) begin
        for (int cycle = measured; cycle < cycles; cycle++) begin
          checked++;
          if (seen[cycle][chain] !== pattern_bit(cycle - measured))
            wrong++;
        end
      end

      if (measured == expected[chain] && wrong == 0 && checked >= MARKER + TAIL) begin
        $display("PASS chain %0d: %0d bits arrived after %0d cycles, as stitched",
                 chain, checked, measured);
      end else begin
        failures++;
        if (measured < 0)
          $display("FAIL chain %0d: marker never arrived, %0d cycles expected",
                   chain, expected[chain]);
        else
          $display("FAIL chain %0d: marker after %0d cycles, %0d expected; %0d of %0d bits wrong",
                   chain, measured, expected[chain], wrong, checked);
      end
    end

    if (failures)
      $display("Shift run: FAIL, %0d of %0d chains", failures, CHAINS);
    else
      $display("Shift run: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule

// ============================================================================
// grodno_pimc_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module grodno_pimc_tb;

  import gp_model_pkg::*;
  import gp_bench_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS  = 3.7;
  localparam int  CYCLE_MAP      = 16384;

  real         clk_period_ns;
  bit          clk_running;
  bit          clk_phase;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;

  // packed, so that every element follows its port in the same time step
  logic [NUM_INPUTS-1:0]        in_valid;
  logic [NUM_INPUTS-1:0][31:0]  in_data;
  logic [NUM_PATHS-1:0]         out_valid;
  logic [NUM_PATHS-1:0][31:0]   out_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  grodno_pimc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx1_dl_tvalid  (in_valid[0]),
    .rx1_dl_tdata   (in_data[0]),
    .rx1_ul_tvalid  (in_valid[1]),
    .rx1_ul_tdata   (in_data[1]),
    .rx2_dl_tvalid  (in_valid[2]),
    .rx2_dl_tdata   (in_data[2]),
    .rx2_ul_tvalid  (in_valid[3]),
    .rx2_ul_tdata   (in_data[3]),
    .ref1_dl_tvalid (in_valid[4]),
    .ref1_dl_tdata  (in_data[4]),
    .ref1_ul_tvalid (in_valid[5]),
    .ref1_ul_tdata  (in_data[5]),
    .ref2_dl_tvalid (in_valid[6]),
    .ref2_dl_tdata  (in_data[6]),
    .ref2_ul_tvalid (in_valid[7]),
    .ref2_ul_tdata  (in_data[7]),
    .out1_dl_tvalid (out_valid[0]),
    .out1_dl_tdata  (out_data[0]),
    .out1_ul_tvalid (out_valid[1]),
    .out1_ul_tdata  (out_data[1]),
    .out2_dl_tvalid (out_valid[2]),
    .out2_dl_tdata  (out_data[2]),
    .out2_ul_tvalid (out_valid[3]),
    .out2_ul_tdata  (out_data[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.68;
    clk_phase = 1'b0;
    clk       = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk_phase = ~clk_phase;
      clk       = clk_phase && clk_running;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // cycle counts of both clocks; ring_edge_cycle is the clk count at the last ring_clk edge
  longint cycle;
  longint ring_cycle;
  longint ring_edge_cycle;

  initial begin
    cycle           = 0;
    ring_cycle      = 0;
    ring_edge_cycle = 0;
  end

  // time of the last rising edge of clk, for crossing windows
  realtime clk_rise_ns;

  initial
    clk_rise_ns = 0.0;

  always @(posedge clk) begin
    cycle       = cycle + 1;
    clk_rise_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_cycle      = ring_cycle + 1;
    ring_edge_cycle = cycle;
  end

  // Each domain leaves reset on the second edge of its clock after the pin rises.
  bit main_in_reset;
  int reset_events;
  int main_release;
  int main_low_edges;
  bit ring_in_reset;
  int ring_release;
  int ring_low_edges;

  initial begin
    main_in_reset  = 1'b1;
    reset_events   = 0;
    main_release   = 0;
    main_low_edges = 0;
    ring_in_reset  = 1'b1;
    ring_release   = 0;
    ring_low_edges = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      main_in_reset = 1'b1;
      main_release  = 0;
      if (main_low_edges < 1000)
        main_low_edges++;
    end else if (main_in_reset) begin
      main_release++;
      if (main_release == 2)
        main_in_reset = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_reset = 1'b1;
      ring_release  = 0;
      if (ring_low_edges < 1000)
        ring_low_edges++;
    end else if (ring_in_reset) begin
      ring_release++;
      if (ring_release == 2)
        ring_in_reset = 1'b0;
    end
  end

  // ==========================================================================
  // Run control, errors and figures
  // ==========================================================================

  string        test_name;
  longint       watchdog_ns;
  bit           finishing;
  int           ref_latency_worst;
  bit           ref_latency_measured;
  bit           throughput_measured;
  gp_scoreboard board;
  gp_stimulus   stimulus;

  initial begin
    finishing            = 1'b0;
    ref_latency_worst    = 0;
    ref_latency_measured = 1'b0;
    throughput_measured  = 1'b0;
    board                = new();
    stimulus             = board.stimulus;
  end

  function automatic void fail(string message);
    board.fail(message);
  endfunction

  function automatic void note(string message);
    board.note(message);
  endfunction

  task automatic finish_run();
    real msps;
    real lowest;
    int  outputs;
    if (finishing)
      return;
    finishing = 1'b1;
    outputs   = 0;
    for (int p = 0; p < NUM_PATHS; p++)
      outputs += board.output_count[p];
    if (outputs > 0)
      $display("FIGURE rx_latency_cycles %0d", board.rx_latency_worst);
    if (ref_latency_measured)
      $display("FIGURE ref_latency_cycles %0d", ref_latency_worst);
    if (throughput_measured) begin
      lowest = 1.0e9;
      for (int p = 0; p < NUM_PATHS; p++) begin
        msps = 0.0;
        if (board.output_count[p] > 1)
          msps = 1000.0 * real'(board.output_count[p]) /
                 (real'(board.output_last[p] - board.output_first[p] + FRAME_CYCLES) * clk_period_ns);
        if (msps < lowest)
          lowest = msps;
      end
      $display("FIGURE output_msps %.4f", lowest);
    end
    $display("FIGURE cycles %0d", cycle);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", board.errors);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    watchdog_ns = (test_name == "resets") ? 2_500_000 : 1_000_000;
    #1;
    while ($time < watchdog_ns && !board.given_up())
      #(1000.0);
    if (!board.given_up())
      fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Register ring: monitor and master
  // ==========================================================================

  typedef struct {
    bit [7:0] data [7];
    int       count;
    longint   first_cycle;
    longint   first_ring_cycle;
  } ring_frame_t;

  typedef struct {
    longint   ring_cycle;
    bit [7:0] data;
  } ring_byte_t;

  ring_frame_t ring_received [$];
  ring_frame_t ring_collect;
  ring_byte_t  ring_log [$];
  bit          ring_judged;
  bit          ring_abort;
  longint      ring_sent_cycle;
  longint      ring_bytes_out;

  initial begin
    ring_judged        = 1'b0;
    ring_abort         = 1'b0;
    ring_bytes_out     = 0;
    ring_collect.count = 0;
    ring_in_valid      = 1'b0;
    ring_in_data       = '0;
  end

  always @(negedge ring_clk) begin
    if (!ring_judged && ring_low_edges >= 2)
      ring_judged = 1'b1;
    if (ring_judged) begin
      if (!ring_out_valid && ring_out_data != 8'd0)
        fail($sformatf("ring_out_data 0x%02h while ring_out_valid is low", ring_out_data));
      if (!ring_rst_n && ring_out_valid)
        fail("ring_out_valid high during the ring reset");
    end
    if (ring_judged && ring_out_valid) begin
      ring_bytes_out++;
      if (ring_log.size() < 4096)
        ring_log.push_back('{ring_cycle, ring_out_data});
      if (ring_collect.count == 0) begin
        ring_collect.first_cycle      = ring_edge_cycle;
        ring_collect.first_ring_cycle = ring_cycle;
      end
      ring_collect.data[ring_collect.count] = ring_out_data;
      ring_collect.count++;
      if (ring_collect.count == 7) begin
        ring_received.push_back(ring_collect);
        ring_collect.count = 0;
      end
    end else if (ring_collect.count != 0) begin
      ring_received.push_back(ring_collect);
      ring_collect.count = 0;
    end
  end

  // bytes on consecutive ring cycles; request_end is the clk count when the last byte is taken
  // (at_once: the caller is at a falling edge of ring_clk and the first byte goes out now)
  task automatic ring_send(input bit [7:0] bytes [7], input int count, output longint request_end,
                           input bit at_once = 1'b0);
    for (int i = 0; i < count; i++) begin
      if (i != 0 || !at_once)
        @(negedge ring_clk);
      if (i == 0)
        ring_sent_cycle = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    request_end   = ring_edge_cycle;
  endtask

  // any sequence of bytes on consecutive ring cycles
  task automatic ring_send_bytes(input bit [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      if (i == 0)
        ring_sent_cycle = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // one entry per ring cycle from the next falling edge: bit 8 is ring_in_valid
  task automatic ring_send_slots(input bit [8:0] slots [$]);
    foreach (slots[i]) begin
      @(negedge ring_clk);
      if (i == 0)
        ring_sent_cycle = ring_cycle;
      ring_in_valid = slots[i][8];
      ring_in_data  = slots[i][8] ? slots[i][7:0] : 8'h00;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_wait(output ring_frame_t frame_out, output bit received, input int timeout);
    received = 1'b0;
    for (int i = 0; i < timeout && !ring_abort; i++) begin
      if (ring_received.size() != 0) begin
        frame_out = ring_received.pop_front();
        received  = 1'b1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  // ==========================================================================
  // Register access with its checks and bookkeeping
  // ==========================================================================

  function automatic bit [7:0] read_byte(bit [31:0] word, int index);
    return word[8 * index +: 8];
  endfunction

  // one ring access; answered is low when no answer came
  task automatic ring_access_body(input bit [7:0] command, input bit [7:0] address, input bit [31:0] data,
                                  output bit [7:0] answer_status, output bit [31:0] answer_data,
                                  output bit answered, input bit at_once, input bit check);
    bit [7:0]    request [7];
    ring_frame_t answer;
    longint      request_end;
    bit          tracked;
    int          id;
    int          events_before;
    bit          quiet;

    request[0] = NODE_ADDRESS;
    request[1] = command;
    request[2] = address;
    for (int i = 0; i < 4; i++)
      request[3 + i] = read_byte(data, i);

    // A write in traffic opens its window of landing frames when its first byte goes out, so that
    // no frame it may land in has been modelled yet.
    tracked = command == CMD_WRITE && board.model_register(address) && board.timing.locked && !main_in_reset;
    if (tracked)
      id = board.pending_open(address, data, cycle);
    events_before = reset_events;
    quiet         = rst_n && ring_rst_n && !main_in_reset && !ring_in_reset;
    ring_received.delete();
    ring_send(request, 7, request_end, at_once);

    ring_wait(answer, answered, 600);
    answer_status = 8'd0;
    answer_data   = '0;
    if (!answered) begin
      if (tracked)
        board.pending_cut(id);
      return;
    end

    // answer fields; a ring reset may cut an answer short
    if (answer.count != 7) begin
      if (!ring_abort)
        fail($sformatf("ring answer of %0d bytes", answer.count));
      answered = 1'b0;
      if (tracked)
        board.pending_cut(id);
      return;
    end
    answer_status = answer.data[1];
    answer_data   = {answer.data[6], answer.data[5], answer.data[4], answer.data[3]};
    if (answer.data[0] != NODE_ADDRESS || answer.data[2] != address)
      fail($sformatf("ring answer %02h %02h %02h to command 0x%02h at 0x%02h", answer.data[0],
                     answer.data[1], answer.data[2], command, address));
    if (!answer_status[7])
      fail($sformatf("ring answer status 0x%02h without bit 7", answer_status));
    if (command != CMD_READ && answer_data != data)
      fail($sformatf("answer 0x%02h to command 0x%02h carries 0x%08h, sent 0x%08h", answer_status, command,
                     answer_data, data));
    if (command == CMD_READ && answer_status != ST_READ_DONE && answer_data != 0)
      fail($sformatf("read of 0x%02h refused with 0x%02h carries 0x%08h", address, answer_status, answer_data));

    // In normal operation the answer starts eight ring cycles after the edge that takes the last
    // request byte: nine on the ring's wires, where a forwarded byte is two cycles late.
    if (quiet && reset_events == events_before && !main_in_reset &&
        (answer_status == ST_WRITE_DONE || answer_status == ST_READ_DONE) &&
        answer.first_ring_cycle - (ring_sent_cycle + 6) != 9)
      fail($sformatf("answer %0d ring cycles after the request", answer.first_ring_cycle - (ring_sent_cycle + 6)));

    // bookkeeping of the effect
    if (command == CMD_WRITE && answer_status == ST_WRITE_DONE) begin
      board.write_done(address, data, request_end, answer.first_cycle, tracked, id);
    end else if (tracked) begin
      board.pending_refused(id);
    end

    if (command == CMD_READ && answer_status == ST_READ_DONE && check)
      board.check_read(address, answer_data, request_end, answer.first_cycle);
  endtask

  // All accesses run in one process, so that the access code exists once in the compiled bench.
  typedef struct {
    bit [7:0]  command;
    bit [7:0]  address;
    bit [31:0] data;
    bit        at_once;
    bit        check;
  } ring_request_t;

  ring_request_t ring_queue [$];
  event          ring_kick;
  int            ring_issued;
  int            ring_done;
  bit [7:0]      ring_result_status;
  bit [31:0]     ring_result_data;
  bit            ring_result_answered;

  initial begin
    ring_request_t request;
    ring_issued = 0;
    ring_done   = 0;
    forever begin
      while (ring_queue.size() == 0)
        @(ring_kick);
      request = ring_queue.pop_front();
      ring_access_body(request.command, request.address, request.data, ring_result_status, ring_result_data,
                       ring_result_answered, request.at_once, request.check);
      ring_done++;
    end
  end

  task automatic ring_access(input bit [7:0] command, input bit [7:0] address, input bit [31:0] data,
                             output bit [7:0] answer_status, output bit [31:0] answer_data,
                             output bit answered, input bit at_once = 1'b0, input bit check = 1'b1);
    ring_request_t request;
    int            ticket;
    request.command = command;
    request.address = address;
    request.data    = data;
    request.at_once = at_once;
    request.check   = check;
    ring_queue.push_back(request);
    ring_issued++;
    ticket = ring_issued;
    -> ring_kick;

    // A wait on this expression gets a Verilator trigger of its own at every call site, and
    // every one is evaluated in every time step. A change of ring_done is one trigger for all.
    while (ring_done < ticket)
      @(ring_done);
    answer_status = ring_result_status;
    answer_data   = ring_result_data;
    answered      = ring_result_answered;
  endtask

  // expected status: 0x81/0x82, or 0xE2 for unmapped and read-only registers
  function automatic bit [7:0] expected_status(bit [7:0] command, bit [7:0] address);
    reg_kind_e kind;
    kind = register_kind(address);
    if (command != CMD_WRITE && command != CMD_READ)
      return ST_UNKNOWN;
    if (kind == REG_KIND_NONE || (command == CMD_WRITE && kind == REG_KIND_RO))
      return ST_UNMAPPED;
    return (command == CMD_WRITE) ? ST_WRITE_DONE : ST_READ_DONE;
  endfunction

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [7:0]  answer_status;
    bit [31:0] answer_data;
    bit        answered;
    ring_access(CMD_WRITE, address, data, answer_status, answer_data, answered);
    if (!answered)
      fail($sformatf("no answer to the write of 0x%02h", address));
    else if (answer_status != expected_status(CMD_WRITE, address))
      fail($sformatf("write of 0x%02h answered 0x%02h, expected 0x%02h", address, answer_status,
                     expected_status(CMD_WRITE, address)));
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    bit [7:0] answer_status;
    bit       answered;
    ring_access(CMD_READ, address, 32'h0, answer_status, value, answered);
    if (!answered)
      fail($sformatf("no answer to the read of 0x%02h", address));
    else if (answer_status != expected_status(CMD_READ, address))
      fail($sformatf("read of 0x%02h answered 0x%02h, expected 0x%02h", address, answer_status,
                     expected_status(CMD_READ, address)));
  endtask

  task automatic reg_check(input bit [7:0] address);
    bit [31:0] value;
    reg_read(address, value);
  endtask

  // weight word in the ring layout
  function automatic bit [31:0] weight_word(longint re, longint im);
    return {4'd0, 12'(im), 4'd0, 12'(re)};
  endfunction

  task automatic weight_write(int canceller, int tap, longint re, longint im);
    reg_write(8'(int'(REG_WEIGHT0) + 16 * canceller + tap), weight_word(re, im));
  endtask

  // ==========================================================================
  // Streams: one scoreboard call per falling edge of clk
  // ==========================================================================

  initial begin
    in_valid = '0;
    in_data  = '0;
  end

  always @(negedge clk) begin
    bit [NUM_INPUTS-1:0]       next_valid;
    bit [NUM_INPUTS-1:0][31:0] next_data;
    if (!finishing) begin
      board.falling_edge(cycle, main_in_reset, main_low_edges >= 2, out_valid, out_data, next_valid, next_data);
      in_valid = next_valid;
      in_data  = next_data;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // main reset: the model, the shadows and the status restart with the design
  task automatic main_reset_assert();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    reset_events++;
    board.main_reset(cycle);
  endtask

  // main reset in a cycle in which an output's tvalid is high
  task automatic main_reset_on_output();
    do
      @(negedge clk);
    while (out_valid == '0);
    #1;
    rst_n = 1'b0;
    reset_events++;
    board.main_reset(cycle);
  endtask

  // returns in the first cycle after the reset has ended, at the falling edge of clk
  task automatic main_reset_release();
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    while (main_in_reset)
      @(negedge clk);
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    ring_abort = 1'b1;
    reset_events++;
  endtask

  // returns at the falling edge of ring_clk in the first ring cycle after the reset has ended
  task automatic ring_reset_release();
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    while (ring_in_reset)
      @(negedge ring_clk);
    ring_abort = 1'b0;
    ring_received.delete();
    ring_collect.count = 0;
  endtask

  // Both resets are asserted asynchronously, so a domain's outputs must be at their reset values
  // half a nanosecond after its pin falls, well before the next edge of either clock.
  int stream_drops_checked;
  int ring_drops_checked;
  bit stream_valid_seen;
  bit ring_valid_seen;

  initial begin
    stream_drops_checked = 0;
    ring_drops_checked   = 0;
    stream_valid_seen    = 1'b0;
    ring_valid_seen      = 1'b0;
  end

  // valid as sampled at the last falling edge, before a reset that the bench asserts after it
  always @(negedge clk)
    stream_valid_seen = out_valid != '0;

  always @(negedge ring_clk)
    ring_valid_seen = ring_out_valid;

  always @(negedge rst_n) begin
    bit was_valid;
    was_valid = stream_valid_seen;
    #0.5;
    if (board.outputs_judged && !rst_n) begin
      if (was_valid)
        stream_drops_checked++;
      if (out_valid != '0 || out_data != '0)
        fail($sformatf("outputs tvalid 0b%04b, out1_dl 0x%08h half a nanosecond into the main reset",
                       out_valid, out_data[0]));
    end
  end

  always @(negedge ring_rst_n) begin
    bit was_valid;
    was_valid = ring_valid_seen;
    #0.5;
    if (ring_judged && !ring_rst_n) begin
      if (was_valid)
        ring_drops_checked++;
      if (ring_out_valid || ring_out_data != 8'd0)
        fail($sformatf("ring_out_valid %0b, ring_out_data 0x%02h half a nanosecond into the ring reset",
                       ring_out_valid, ring_out_data));
    end
  end

  task automatic reset_both();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    fork
      main_reset_release();
      ring_reset_release();
    join
    board.status.reset(cycle);
    ring_abort = 1'b0;
  endtask

  // ==========================================================================
  // Test tasks
  // ==========================================================================

  task automatic wait_frames(int count);
    repeat (count * FRAME_CYCLES) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // traffic starts with a strobe in the next cycle; stimulus frame 0 locks the block
  task automatic start_traffic();
    @(negedge clk);
    stimulus.restart();
    board.strobe_countdown = 0;
    board.strobe_shift     = 0;
    board.traffic_on       = 1'b1;
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    board.traffic_on = 1'b0;
    wait_frames(1);
  endtask

  task automatic set_enable(bit value);
    reg_write(REG_CONTROL, {31'd0, value});
  endtask

  task automatic write_random_weights(int canceller, longint limit, gp_random random);
    for (int k = 0; k < canceller_taps(canceller); k++)
      weight_write(canceller, k, random.uniform(limit), random.uniform(limit));
  endtask

  // a write in traffic, then its landing frame once the window closes
  task automatic write_and_land(input bit [7:0] address, input bit [31:0] data, output int first,
                                output int last);
    int closed_at;
    reg_write(address, data);
    closed_at = board.current_step() + 6;
    while (board.current_step() < closed_at)
      @(negedge clk);
    first = board.landing_first;
    last  = board.landing_last;
  endtask

  task automatic read_status_registers();
    reg_check(REG_STATUS);
    reg_check(REG_RLS_STATUS);
    reg_check(REG_FRAME_INDEX);
    for (int p = 0; p < NUM_PATHS; p++)
      reg_check(8'(int'(REG_POWER0) + p));
  endtask

  `include "grodno_pimc_tests.svh"

  // ==========================================================================
  // Test selection
  // ==========================================================================

  // the resets run starts with clk stopped
  initial begin
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    clk_running = !$test$plusargs("test=resets");
    #2;
    case (test_name)
      "registers": test_registers();
      "framing":   test_framing();
      "delays":    test_delays();
      "impulse":   test_impulse();
      "pim":       test_pim();
      "converge":  test_converge();
      "adapt":     test_adapt();
      "switch":    test_switch();
      "resets":    test_resets();
      "fullscale": test_fullscale();
      "workload":  test_workload();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    wait_frames(2);
    if (board.pending_any())
      wait_frames(8);
    finish_run();
  end

endmodule

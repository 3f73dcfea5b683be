// ============================================================================
// grodno_pimc_tests.svh : test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Configuration tasks
  // ==========================================================================

  task automatic write_delays(int iso0, int iso1, int iso2, int iso3, int pim4_band1, int pim4_band2,
                              int pim5_band1, int pim5_band2);
    reg_write(REG_DELAY_ISO0,         32'(iso0));
    reg_write(REG_DELAY_ISO0 + 8'd1,  32'(iso1));
    reg_write(REG_DELAY_ISO0 + 8'd2,  32'(iso2));
    reg_write(REG_DELAY_ISO0 + 8'd3,  32'(iso3));
    reg_write(REG_DELAY_PIM0,         32'(pim4_band1));
    reg_write(REG_DELAY_PIM0 + 8'd1,  32'(pim4_band2));
    reg_write(REG_DELAY_PIM0 + 8'd2,  32'(pim5_band1));
    reg_write(REG_DELAY_PIM0 + 8'd3,  32'(pim5_band2));
  endtask

  task automatic write_rls_config(int decimation, int snapshots, int subwindows, int update_limit);
    reg_write(REG_RLS_CONFIG, {1'b0, 7'(update_limit), 4'd0, 4'(subwindows), 8'(snapshots), 8'(decimation)});
  endtask

  // stimulus leakage and the matching canceller weights
  task automatic program_isolation(int path, int delay, bit write_weights);
    for (int k = 0; k < ISO_TAPS; k++)
      if (write_weights && stimulus.leak[path][k] != CPLX_ZERO)
        weight_write(path, k, stimulus.leak[path][k].re, stimulus.leak[path][k].im);
    stimulus.leak_delay[path] = delay;
    reg_write(REG_DELAY_ISO0 + 8'(path), 32'(delay));
  endtask

  function automatic void random_leak(int path, int taps, longint limit, gp_random random);
    for (int k = 0; k < ISO_TAPS; k++)
      stimulus.leak[path][k] = (k < taps) ? random.sample(limit >>> (k / 2)) : CPLX_ZERO;
  endfunction

  // mean output power of each path over a span of frames
  task automatic measure_power(int frames, output longint mean [NUM_PATHS]);
    foreach (board.power_sum_span[p]) begin
      board.power_sum_span[p]   = 0;
      board.power_count_span[p] = 0;
    end
    board.power_span_on = 1'b1;
    wait_frames(frames);
    board.power_span_on = 1'b0;
    foreach (mean[p])
      mean[p] = (board.power_count_span[p] == 0) ? 0 : board.power_sum_span[p] / board.power_count_span[p];
  endtask

  // ==========================================================================
  // Ring frames that meet a busy node
  // ==========================================================================

  function automatic void push_frame(ref bit [8:0] slots [$], input bit [7:0] bytes [7]);
    foreach (bytes[i])
      slots.push_back({1'b1, bytes[i]});
  endfunction

  function automatic void push_idle(ref bit [8:0] slots [$], input int count);
    repeat (count)
      slots.push_back(9'h000);
  endfunction

  function automatic void push_expected(ref ring_byte_t expected [$], input bit [7:0] bytes [7], input longint first);
    foreach (bytes[i])
      expected.push_back('{first + i, bytes[i]});
  endfunction

  function automatic void answer_bytes(output bit [7:0] bytes [7], input bit [7:0] status, input bit [7:0] address,
                                       input bit [31:0] data);
    bytes = '{NODE_ADDRESS, status, address, data[7:0], data[15:8], data[23:16], data[31:24]};
  endfunction

  // value of a register that only ring writes change
  function automatic bit [31:0] held_value(bit [7:0] address);
    return (address == REG_ID) ? ID_VALUE : board.shadow[address];
  endfunction

  // ring_out since the log was cleared, byte for byte and cycle for cycle
  function automatic void ring_log_expect(ring_byte_t expected [$], longint start, int count, string label);
    int limit;
    limit = (count < ring_log.size()) ? count : ring_log.size();
    for (int i = 0; i < limit; i++) begin
      if (i >= expected.size()) begin
        fail($sformatf("%s: extra byte 0x%02h on ring_out in cycle %0d", label, ring_log[i].data,
                       ring_log[i].ring_cycle - start));
        return;
      end
      if (ring_log[i].ring_cycle != expected[i].ring_cycle || ring_log[i].data != expected[i].data) begin
        fail($sformatf("%s: ring_out byte %0d is 0x%02h in cycle %0d, expected 0x%02h in cycle %0d", label, i,
                       ring_log[i].data, ring_log[i].ring_cycle - start, expected[i].data,
                       expected[i].ring_cycle - start));
        return;
      end
    end
    if (limit < expected.size())
      fail($sformatf("%s: %0d bytes on ring_out, expected %0d", label, limit, expected.size()));
  endfunction

  // frames for other nodes without an idle cycle: every byte two cycles later, none lost or taken
  task automatic ring_train_check();
    bit [7:0]   frames [6][7];
    bit [8:0]   slots [$];
    ring_byte_t expected [$];
    longint     start;

    // data bytes that would start a taken frame if the node lost the frame boundaries
    frames = '{'{8'h51, CMD_WRITE, REG_NCO4, NODE_ADDRESS, CMD_WRITE, REG_NCO4, NODE_ADDRESS},
               '{8'h00, CMD_READ, REG_ID, NODE_ADDRESS, CMD_READ, 8'h00, 8'h00},
               '{NODE_ADDRESS, ST_WRITE_DONE, REG_NCO4, NODE_ADDRESS, CMD_WRITE, NODE_ADDRESS, CMD_READ},
               '{8'hFF, CMD_WRITE, NODE_ADDRESS, NODE_ADDRESS, NODE_ADDRESS, NODE_ADDRESS, NODE_ADDRESS},
               '{NODE_ADDRESS, ST_IN_RESET, REG_DELAY_ISO1, 8'h00, 8'h00, 8'h00, 8'h00},
               '{8'h4F, CMD_WRITE, REG_DELAY_ISO1, 8'h3C, 8'h00, 8'h00, NODE_ADDRESS}};
    foreach (frames[f])
      push_frame(slots, frames[f]);
    ring_log.delete();
    ring_send_slots(slots);
    start = ring_sent_cycle;
    foreach (frames[f])
      push_expected(expected, frames[f], start + 2 + 7 * f);
    wait_ring_cycles(30);
    ring_log_expect(expected, start, ring_log.size(), "six frames without an idle cycle");
    ring_received.delete();
    reg_check(REG_NCO4);
    reg_check(REG_DELAY_ISO1);
  endtask

  // A read for this node, then frames for node 0x51 after some idle cycles. The answer must come
  // back whole in its cycles and alone on ring_out until it ends. Bytes that arrive after the
  // answer has ended are not covered by the interface document, so they are only reported, and
  // each must be a byte as sent, two cycles late.
  task automatic ring_answer_meets_frame(bit [7:0] address, int idle, int following, bit strict);
    bit [7:0]   request [7];
    bit [7:0]   answer [7];
    bit [7:0]   other [7];
    bit [8:0]   slots [$];
    ring_byte_t expected [$];
    longint     start;
    int         tail;
    int         later;
    int         first_input;
    string      label;

    label   = $sformatf("read of 0x%02h, %0d idle, %0d frames for node 0x51", address, idle, following);
    request = '{NODE_ADDRESS, CMD_READ, address, 8'h00, 8'h00, 8'h00, 8'h00};
    other   = '{8'h51, CMD_WRITE, address, 8'h11, 8'h22, 8'h33, 8'h44};
    push_frame(slots, request);
    push_idle(slots, idle);
    repeat (following)
      push_frame(slots, other);
    answer_bytes(answer, ST_READ_DONE, address, held_value(address));
    ring_log.delete();
    ring_send_slots(slots);
    start = ring_sent_cycle;
    push_expected(expected, answer, start + 6 + 9);
    wait_ring_cycles(40);

    if (strict) begin
      ring_log_expect(expected, start, ring_log.size(), label);
    end else begin
      tail = 0;
      while (tail < ring_log.size() && ring_log[tail].ring_cycle <= start + 6 + 9 + 6)
        tail++;
      ring_log_expect(expected, start, tail, label);
      first_input = -1;
      later       = 0;
      for (int i = tail; i < ring_log.size(); i++) begin
        int slot;
        slot = int'(ring_log[i].ring_cycle - start) - 2;
        if (slot < 0 || slot >= slots.size() || !slots[slot][8] || slots[slot][7:0] != ring_log[i].data) begin
          fail($sformatf("%s: byte 0x%02h on ring_out in cycle %0d was not sent two cycles earlier", label,
                         ring_log[i].data, ring_log[i].ring_cycle - start));
          break;
        end
        if (first_input < 0)
          first_input = slot;
        later++;
      end
      if (later == 0)
        note($sformatf("%s: answer in cycles 15 to 21, nothing forwarded after it", label));
      else
        note($sformatf("%s: answer in cycles 15 to 21, then %0d bytes forwarded from cycle %0d, byte %0d of a frame for node 0x51",
                       label, later, first_input + 2, (first_input - 7 - idle) % 7));
    end
    ring_received.delete();
    reg_check(address);
  endtask

  // Two requests for this node without waiting for the answer: only the first is executed, and its
  // answer is the only frame on ring_out.
  task automatic ring_second_request(bit [7:0] first_command, bit [7:0] first_address, bit [31:0] first_data,
                                     bit [7:0] second_command, bit [7:0] second_address,
                                     bit [31:0] second_data, int idle);
    bit [7:0]   first [7];
    bit [7:0]   second [7];
    bit [7:0]   answer [7];
    bit [8:0]   slots [$];
    ring_byte_t expected [$];
    longint     start;
    string      label;

    label  = $sformatf("command 0x%02h at 0x%02h, then 0x%02h at 0x%02h after %0d idle cycles", first_command,
                       first_address, second_command, second_address, idle);
    first  = '{NODE_ADDRESS, first_command, first_address, first_data[7:0], first_data[15:8], first_data[23:16],
               first_data[31:24]};
    second = '{NODE_ADDRESS, second_command, second_address, second_data[7:0], second_data[15:8],
               second_data[23:16], second_data[31:24]};
    push_frame(slots, first);
    push_idle(slots, idle);
    push_frame(slots, second);
    if (first_command == CMD_WRITE)
      answer_bytes(answer, ST_WRITE_DONE, first_address, first_data);
    else
      answer_bytes(answer, ST_READ_DONE, first_address, held_value(first_address));
    ring_log.delete();
    ring_send_slots(slots);
    start = ring_sent_cycle;
    push_expected(expected, answer, start + 6 + 9);
    wait_ring_cycles(40);
    ring_log_expect(expected, start, ring_log.size(), label);
    if (first_command == CMD_WRITE)
      board.write_done(first_address, first_data, cycle, cycle, 1'b0, 0);
    ring_received.delete();
    reg_check(first_address);
    reg_check(second_address);
  endtask

  task automatic ring_busy_node_checks();
    ring_train_check();

    // a frame right after a read is dropped whole, and so is one that arrives in the answer
    reg_write(REG_NCO4, 32'h00C3_A55A);
    ring_answer_meets_frame(REG_NCO4, 0, 1, 1'b1);
    ring_answer_meets_frame(REG_ID, 0, 1, 1'b1);
    ring_answer_meets_frame(REG_RLS_CONFIG, 0, 2, 1'b1);
    for (int idle = 0; idle < 7; idle++)
      ring_answer_meets_frame(REG_NCO4, idle, 3, 1'b0);

    // a second request while the first crosses is not executed
    reg_write(REG_NCO5, 32'h0012_3456);
    ring_second_request(CMD_WRITE, REG_NCO5, 32'h5AA5_C33C, CMD_WRITE, REG_NCO4, 32'h0000_0001, 0);
    ring_second_request(CMD_WRITE, REG_NCO5, 32'h00A5_5AC3, CMD_WRITE, REG_NCO5, 32'h00FF_FFFF, 3);
    ring_second_request(CMD_READ, REG_NCO4, 32'h0000_0000, CMD_WRITE, REG_NCO4, 32'h0000_0000, 7);
    ring_second_request(CMD_WRITE, REG_DELAY_ISO1, 32'h0000_02AA, CMD_READ, REG_ID, 32'h0000_0000, 5);
    ring_second_request(CMD_WRITE, REG_NCO4, 32'h003C_C3A5, CMD_WRITE, REG_WEIGHT0, 32'h0ABC_0DEF, 1);
    reg_check(REG_NCO5);
    reg_check(REG_DELAY_ISO1);
  endtask

  // ==========================================================================
  // Register map, ring protocol and sticky status bits
  // ==========================================================================

  task automatic ring_forward_check(input bit [7:0] bytes [7], input int count);
    ring_frame_t echo;
    bit          received;
    longint      request_end;
    ring_received.delete();
    ring_send(bytes, count, request_end);
    ring_wait(echo, received, 40);
    if (!received) begin
      fail($sformatf("frame to node 0x%02h command 0x%02h not forwarded", bytes[0], bytes[1]));
      return;
    end
    if (echo.count != count)
      fail($sformatf("forwarded %0d bytes of %0d", echo.count, count));
    for (int i = 0; i < echo.count && i < count; i++)
      if (echo.data[i] != bytes[i])
        fail($sformatf("forwarded byte %0d is 0x%02h, sent 0x%02h", i, echo.data[i], bytes[i]));
    if (echo.first_ring_cycle - ring_sent_cycle != 2)
      fail($sformatf("frame forwarded after %0d ring cycles", echo.first_ring_cycle - ring_sent_cycle));
    wait_ring_cycles(12);
    if (ring_received.size() != 0)
      fail("bytes after a forwarded frame");
  endtask

  task automatic ring_back_to_back_check();
    bit [7:0]    bytes [$];
    bit [7:0]    forwarded [7];
    ring_frame_t echo;
    bit          received;
    forwarded = '{8'h51, CMD_WRITE, REG_DELAY_ISO1, 8'h77, 8'h00, 8'h00, 8'h00};
    bytes.delete();
    foreach (forwarded[i])
      bytes.push_back(forwarded[i]);
    bytes.push_back(NODE_ADDRESS);
    bytes.push_back(CMD_READ);
    bytes.push_back(REG_ID);
    repeat (4)
      bytes.push_back(8'h00);
    ring_received.delete();
    ring_send_bytes(bytes);
    ring_wait(echo, received, 40);
    if (!received || echo.count != 7 || echo.data != forwarded)
      fail("first of two back-to-back frames not forwarded");
    ring_wait(echo, received, 40);
    if (!received || echo.count != 7 || echo.data[1] != ST_READ_DONE ||
        {echo.data[6], echo.data[5], echo.data[4], echo.data[3]} != ID_VALUE)
      fail("second of two back-to-back frames not answered");
    wait_ring_cycles(12);
    if (ring_received.size() != 0)
      fail("bytes after two back-to-back frames");
  endtask

  task automatic test_registers();
    gp_random    random;
    bit [31:0]   data;
    bit [7:0]    answer_status;
    bit [31:0]   answer_data;
    bit          answered;
    bit [7:0]    frame_bytes [7];
    longint      request_end;
    bit [7:0]    unmapped [$];
    bit [7:0]    read_only [$];
    bit [7:0]    commands [$];
    bit [7:0]    nodes [$];
    bit [31:0]   limits [$];
    bit [7:0]    address;

    random = new(32'h0001_2E65);
    reset_both();

    // reset values
    for (int a = 0; a < 8'h18; a++)
      reg_check(8'(a));
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      reg_check(8'(int'(REG_WEIGHT0) + 16 * c));
      reg_check(8'(int'(REG_WEIGHT0) + 16 * c + canceller_taps(c) - 1));
      reg_check(8'(int'(REG_WEIGHT0) + 16 * c + canceller_taps(c)));
      reg_check(8'(int'(REG_WEIGHT0) + 16 * c + 15));
    end
    unmapped = '{8'h0F, 8'h18, 8'h2A, 8'h3F, 8'hA0, 8'hC3, 8'hFF};
    foreach (unmapped[i])
      reg_check(unmapped[i]);

    // configuration registers with random data; unlisted bits read zero
    for (int a = 1; a < 8'h11; a++) begin
      if (register_kind(8'(a)) != REG_KIND_CONFIG)
        continue;
      repeat (2) begin
        data = random.next();
        if (a == int'(REG_CONTROL))
          data[0] = 1'b0;
        reg_write(8'(a), data);
        reg_check(8'(a));
      end
    end

    // RLS_CONFIG limits
    limits = '{32'h0000_0000, 32'h7F0F_FF0F, 32'h4181_8110, 32'h400C_8010, 32'h0100_0110,
               32'h410D_8111, 32'h3F0B_7F0F, 32'hFFFF_FFFF, 32'h2004_1010};
    foreach (limits[i]) begin
      reg_write(REG_RLS_CONFIG, limits[i]);
      reg_check(REG_RLS_CONFIG);
    end

    // weights: both fields sign-extended, unused bits ignored
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      for (int k = c % 3; k < canceller_taps(c); k += 3) begin
        address = 8'(int'(REG_WEIGHT0) + 16 * c + k);
        reg_write(address, random.next());
        reg_check(address);
      end
    end
    weight_write(0, 1, -2048, 2047);
    reg_check(REG_WEIGHT0 + 8'd1);
    reg_write(REG_WEIGHT0 + 8'd2, 32'hF7FF_0800);
    reg_check(REG_WEIGHT0 + 8'd2);

    // read-only and unmapped registers refuse writes and keep their values
    read_only = '{REG_ID, REG_RLS_STATUS, REG_FRAME_INDEX, REG_POWER0, REG_POWER0 + 8'd3};
    foreach (read_only[i]) begin
      reg_write(read_only[i], random.next());
      reg_check(read_only[i]);
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], random.next());
      reg_check(unmapped[i]);
    end
    reg_write(8'h4C, 32'h0000_0123);
    reg_check(8'h4C);
    reg_write(8'h86, 32'h0000_0123);
    reg_check(8'h86);

    // STATUS: nothing to clear, and the locked bit cannot be written
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS);

    // unknown commands are refused and change nothing
    commands = '{8'h00, 8'h03, 8'h7F, 8'h11, 8'h42};
    foreach (commands[i]) begin
      ring_access(commands[i], REG_DELAY_ISO0, 32'h0000_0155, answer_status, answer_data, answered);
      if (!answered || answer_status != ST_UNKNOWN)
        fail($sformatf("command 0x%02h answered %0d with 0x%02h", commands[i], answered, answer_status));
      reg_check(REG_DELAY_ISO0);
    end

    // frames for other nodes, and answers, are forwarded unchanged
    nodes = '{8'h51, 8'h00, 8'hFF, 8'h4F, 8'hD0};
    foreach (nodes[i]) begin
      frame_bytes = '{nodes[i], CMD_WRITE, REG_DELAY_ISO1, 8'h5A, 8'h01, 8'h00, 8'h00};
      ring_forward_check(frame_bytes, 7);
    end
    frame_bytes = '{NODE_ADDRESS, ST_WRITE_DONE, REG_DELAY_ISO1, 8'h5A, 8'h01, 8'h00, 8'h00};
    ring_forward_check(frame_bytes, 7);
    frame_bytes = '{NODE_ADDRESS, 8'h82, REG_ID, 8'h43, 8'h4D, 8'h50, 8'h47};
    ring_forward_check(frame_bytes, 7);
    frame_bytes = '{8'h33, CMD_READ, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_forward_check(frame_bytes, 3);
    reg_check(REG_DELAY_ISO1);

    // a lone first byte cannot start a taken frame and is forwarded
    frame_bytes = '{NODE_ADDRESS, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_forward_check(frame_bytes, 1);
    frame_bytes = '{8'h6A, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_forward_check(frame_bytes, 1);

    // frames without an idle cycle between them: one forwarded, then one taken
    ring_back_to_back_check();

    // partial frames for this node are discarded
    for (int count = 2; count < 7; count += 2) begin
      frame_bytes = '{NODE_ADDRESS, CMD_WRITE, REG_DELAY_ISO1, 8'h23, 8'h01, 8'h00, 8'h00};
      ring_received.delete();
      ring_send(frame_bytes, count, request_end);
      wait_ring_cycles(30);
      if (ring_received.size() != 0)
        fail($sformatf("partial frame of %0d bytes answered", count));
      reg_check(REG_DELAY_ISO1);
    end

    // frames that meet a busy node: trains, a frame behind a read, a second request
    ring_busy_node_checks();

    // sticky bits: a gap every frame on ref2_ul and one phase error on rx1_ul
    board.present_mask = 8'h7F;
    board.inject_mask[5 * 16 + 7] = 8'h02;
    set_enable(1'b1);
    start_traffic();
    wait_frames(12);
    reg_check(REG_STATUS);
    reg_check(REG_FRAME_INDEX);
    reg_write(REG_STATUS, 32'h0000_0002);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0000_8000);
    wait_frames(2);
    reg_check(REG_STATUS);
    reg_check(REG_RLS_STATUS);
    stop_traffic();
    set_enable(1'b0);
    reg_write(REG_STATUS, 32'h0002_FFFF);
    reg_check(REG_STATUS);
    reg_check(REG_FRAME_INDEX);
    board.present_mask = 8'hFF;
    reg_check(REG_ID);
  endtask

  // ==========================================================================
  // Frame lock, relock, phase and gap errors
  // ==========================================================================

  task automatic configure_random_traffic(gp_random random, bit all_taps);
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      for (int k = 0; k < canceller_taps(c); k++)
        if (all_taps || k % 4 == c % 4 || k == canceller_taps(c) - 1)
          weight_write(c, k, random.uniform(2047) - random.below(2), random.uniform(2047));
    end
    reg_write(REG_NCO4, 32'h0003_1415);
    reg_write(REG_NCO5, 32'h0010_0000);
    reg_write(REG_PIM_SELECT, 32'h2);
  endtask

  task automatic test_framing();
    gp_random  random;
    int        frame;
    bit [7:0]  address;
    bit [31:0] held;

    random = new(32'hF4A3_0001);
    reset_both();
    stimulus.mode = STIM_RANDOM;
    configure_random_traffic(random, 1'b0);
    write_delays(2, 0, 1, 3, 1, 2, 0, 3);

    // tvalid while disabled: no output, no status
    start_traffic();
    wait_frames(8);
    stop_traffic();
    reg_check(REG_STATUS);

    // rx1_dl absent: lock on another input, gap every frame, no output on out1_dl
    board.present_mask = 8'hFE;
    set_enable(1'b1);
    start_traffic();
    wait_frames(30);
    reg_check(REG_STATUS);
    reg_check(REG_FRAME_INDEX);
    reg_write(REG_STATUS, 32'h0002_FFFF);
    reg_check(REG_STATUS);
    board.present_mask = 8'hFF;
    wait_frames(3);
    reg_write(REG_STATUS, 32'h0002_FFFF);
    reg_check(REG_STATUS);

    // stray tvalids and missing samples
    frame = stimulus.frame;
    board.inject_mask[(frame + 3) * 16 + 5]  = 8'h22;
    board.inject_mask[(frame + 6) * 16 + 14] = 8'h01;
    board.inject_mask[(frame + 7) * 16 + 1]  = 8'h80;
    board.inject_mask[(frame + 15) * 16 + 1] = 8'hFF;
    board.inject_mask[(frame + 17) * 16 + 2] = 8'hFF;
    board.drop_mask[frame + 9]               = 8'h40;
    board.drop_mask[frame + 12]              = 8'h04;
    board.drop_mask[frame + 13]              = 8'h15;
    wait_frames(22);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0000_00FF);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0000_FF00);
    reg_check(REG_STATUS);

    // one moved frame and back: errors, no relock
    board.strobe_shift = 4;
    wait_frames(1);
    board.strobe_shift = -4;
    wait_frames(12);
    reg_check(REG_STATUS);
    reg_check(REG_FRAME_INDEX);
    reg_write(REG_STATUS, 32'h0002_FFFF);

    // some inputs late in one frame: not a moved frame
    frame = stimulus.frame + 2;
    board.drop_mask[frame]               = 8'h0F;
    board.inject_mask[frame * 16 + 6]    = 8'h0F;
    wait_frames(12);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0002_FFFF);

    // persistent move: relock at the second moved frame
    board.strobe_shift = 7;
    wait_frames(20);
    reg_check(REG_STATUS);
    reg_check(REG_FRAME_INDEX);
    reg_write(REG_STATUS, 32'h0002_FFFF);
    reg_check(REG_STATUS);

    // moves to two different slots: the second pair relocks
    board.strobe_shift = 3;
    wait_frames(1);
    board.strobe_shift = 2;
    wait_frames(25);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0002_FFFF);

    // disabled inputs: ignored, no status; the disabled reference is zero
    stop_traffic();
    set_enable(1'b0);
    reg_write(REG_INPUT_ENABLE, 32'h0000_00E7);
    reg_write(REG_STATUS, 32'h0002_FFFF);
    set_enable(1'b1);
    start_traffic();
    wait_frames(40);
    reg_check(REG_STATUS);
    reg_check(REG_INPUT_ENABLE);
    stop_traffic();
    set_enable(1'b0);
    reg_write(REG_INPUT_ENABLE, 32'h0000_009A);
    reg_write(REG_STATUS, 32'h0002_FFFF);
    set_enable(1'b1);
    start_traffic();
    wait_frames(30);
    reg_check(REG_STATUS);

    // a tvalid on a disabled input does not lock
    stop_traffic();
    set_enable(1'b0);
    reg_write(REG_INPUT_ENABLE, 32'h0000_00E7);
    set_enable(1'b1);
    board.present_mask = 8'h08;
    start_traffic();
    wait_frames(5);
    reg_check(REG_STATUS);
    @(negedge clk);
    board.present_mask = 8'hFF;
    wait_frames(30);
    reg_check(REG_STATUS);
    reg_check(REG_FRAME_INDEX);
    for (int p = 0; p < NUM_PATHS; p++)
      reg_check(8'(int'(REG_POWER0) + p));

    // delays changed to and from 0 while disabled: frame 0 of the next lock uses the new value
    stop_traffic();
    set_enable(1'b0);
    reg_write(REG_INPUT_ENABLE, 32'h0000_00FF);
    for (int r = 0; r < 8; r++) begin
      address = REG_DELAY_ISO0 + 8'(r);
      held    = board.shadow[address];
      for (int direction = 0; direction < 2; direction++) begin
        reg_write(address, (direction == 1) ? held : (held == 0) ? 32'd2 : 32'd0);
        set_enable(1'b1);
        start_traffic();
        wait_frames(6);
        stop_traffic();
        set_enable(1'b0);
      end
    end
    reg_check(REG_STATUS);

    // PIM delay changes to and from 0 landing around a relock
    set_enable(1'b1);
    start_traffic();
    wait_frames(8);
    for (int offset = 0; offset < 18; offset++) begin
      fork
        reg_write(REG_DELAY_PIM0 + 8'(offset % 4), (offset % 8 < 4) ? 32'd0 : 32'd3);
        begin
          wait_ring_cycles(offset / 2);
          @(negedge clk);
          board.strobe_shift = 5 + offset % 3;
        end
      join
      wait_frames(8);
    end
    reg_check(REG_STATUS);
  endtask

  // ==========================================================================
  // Delays 0, 1, 5 and 1023, and delay changes in traffic
  // ==========================================================================

  task automatic land_and_report(bit [7:0] address, bit [31:0] data);
    int first;
    int last;
    write_and_land(address, data, first, last);
    note($sformatf("register 0x%02h = %0d landed at frame %0d to %0d of window %0d to %0d", address, data,
                   first, last, board.landing_window_first, board.landing_window_last));
  endtask

  task automatic test_delays();
    gp_random  random;
    bit [7:0]  address;
    bit [31:0] held;

    random = new(32'hDE1A_0005);
    reset_both();
    stimulus.mode                = STIM_RANDOM;
    stimulus.reference_amplitude = 32767;
    configure_random_traffic(random, 1'b1);
    write_delays(0, 1, 5, 1023, 2, 1023, 7, 1);
    reg_write(REG_PIM_SELECT, 32'h1);
    set_enable(1'b1);
    start_traffic();

    // the 1023 delay reads zero until its history is full, then data
    for (int i = 0; i < 11; i++) begin
      wait_frames(90);
      reg_check(REG_FRAME_INDEX);
    end
    wait_frames(80);

    // delay changes in traffic take effect at one frame, never mixed
    land_and_report(REG_DELAY_ISO0, 32'd7);
    wait_frames(15);
    land_and_report(REG_DELAY_ISO0 + 8'd3, 32'd3);
    wait_frames(15);
    land_and_report(REG_DELAY_ISO0 + 8'd2, 32'd0);
    wait_frames(15);
    land_and_report(REG_DELAY_PIM0 + 8'd1, 32'd4);
    wait_frames(15);
    land_and_report(REG_DELAY_ISO0 + 8'd1, 32'd1023);
    wait_frames(15);
    land_and_report(REG_DELAY_PIM0 + 8'd2, 32'd0);
    land_and_report(REG_DELAY_PIM0, 32'd0);
    land_and_report(REG_DELAY_PIM0 + 8'd3, 32'd0);
    wait_frames(15);
    land_and_report(REG_DELAY_PIM0 + 8'd2, 32'd2);
    land_and_report(REG_DELAY_PIM0 + 8'd1, 32'd0);
    land_and_report(REG_DELAY_ISO0 + 8'd3, 32'd0);
    wait_frames(15);

    // every history read leaves the bypass once more
    land_and_report(REG_DELAY_PIM0, 32'd3);
    land_and_report(REG_DELAY_PIM0 + 8'd1, 32'd6);
    land_and_report(REG_DELAY_PIM0 + 8'd3, 32'd5);
    land_and_report(REG_DELAY_ISO0 + 8'd3, 32'd2);
    land_and_report(REG_DELAY_ISO0 + 8'd2, 32'd4);
    land_and_report(REG_DELAY_ISO0 + 8'd1, 32'd0);
    land_and_report(REG_DELAY_ISO0, 32'd0);
    wait_frames(15);
    land_and_report(REG_DELAY_ISO0 + 8'd1, 32'd3);
    land_and_report(REG_DELAY_ISO0, 32'd1);
    wait_frames(15);
    land_and_report(REG_NCO4, 32'h00FE_0001);
    wait_frames(15);

    // every delay register to and from 0, the request started at each slot of the frame in turn
    // so that some change lands right at a frame boundary
    for (int r = 0; r < 8; r++) begin
      address = REG_DELAY_ISO0 + 8'(r);
      held    = board.shadow[address];
      for (int target = 0; target < FRAME_CYCLES; target += (r < 4) ? 3 : 1) begin
        for (int direction = 0; direction < 2; direction++) begin
          while (board.timing.slot != target)
            @(negedge ring_clk);
          if (direction == 0)
            reg_write(address, (held == 0) ? 32'(1 + target % 3) : 32'd0);
          else
            reg_write(address, held);
        end
      end
    end
    wait_frames(4);
    for (int c = 0; c < NUM_CANCELLERS; c++)
      reg_check(8'(int'(REG_WEIGHT0) + 16 * c + c));
  endtask

  // ==========================================================================
  // Reference latency by impulse
  // ==========================================================================

  // first non-zero output of a path from 15 D to 15 D + 60 cycles after the impulse
  function automatic void impulse_latency(int path, int impulse_frame, int delay, string label);
    longint start;
    int     beyond;
    bit     found;
    if (!board.strobe_cycle.exists(impulse_frame)) begin
      fail($sformatf("%s: no strobe at frame %0d", label, impulse_frame));
      return;
    end
    start = board.strobe_cycle[impulse_frame];
    found = 1'b0;
    foreach (board.nonzero_cycle[path][i]) begin
      if (!found && board.nonzero_cycle[path][i] >= start + 15 * delay && board.nonzero_cycle[path][i] <= start + 15 * delay + 60) begin
        beyond = int'(board.nonzero_cycle[path][i] - start) - 15 * delay;
        found  = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("%s: no response to the impulse of frame %0d", label, impulse_frame));
      return;
    end
    if (beyond > ref_latency_worst)
      ref_latency_worst = beyond;
    ref_latency_measured = 1'b1;
    note($sformatf("%s, D = %0d: %0d cycles beyond 15 D", label, delay, beyond));
  endfunction

  task automatic test_impulse();
    int iso_delay [NUM_PATHS];
    int pim_delay [2];

    reset_both();
    stimulus.mode = STIM_IMPULSE;
    iso_delay     = '{0, 1, 5, 1023};
    pim_delay     = '{3, 9};
    for (int c = 0; c < NUM_CANCELLERS; c++)
      weight_write(c, 0, 1024, 0);
    write_delays(iso_delay[0], iso_delay[1], iso_delay[2], iso_delay[3], pim_delay[0], pim_delay[0],
                 pim_delay[1], pim_delay[1]);

    // uplink references at frames 4, 44, 84; downlink references (and PIM) at 24, 64, 104
    for (int n = 0; n < 3; n++) begin
      stimulus.impulse_mask[4 + 40 * n]  = 4'b1010;
      stimulus.impulse_mask[24 + 40 * n] = 4'b0101;
    end
    board.capture_nonzero = 1'b1;
    set_enable(1'b1);
    start_traffic();
    wait_frames(130);
    reg_check(REG_POWER0);
    wait_frames(1000);

    for (int n = 0; n < 3; n++) begin
      impulse_latency(0, 24 + 40 * n, iso_delay[0], "ref1_dl to out1_dl");
      impulse_latency(1, 4 + 40 * n,  iso_delay[1], "ref1_ul to out1_ul");
      impulse_latency(2, 24 + 40 * n, iso_delay[2], "ref2_dl to out2_dl");
      impulse_latency(3, 4 + 40 * n,  iso_delay[3], "ref2_ul to out2_ul");
      impulse_latency(1, 24 + 40 * n, pim_delay[0], "PIM canceller 4 to out1_ul");
      impulse_latency(3, 24 + 40 * n, pim_delay[1], "PIM canceller 5 to out2_ul");
    end
  endtask

  // ==========================================================================
  // PIM with unequal band delays and NCO offsets
  // ==========================================================================

  task automatic test_pim();
    gp_random random;
    longint   opening [NUM_PATHS];
    longint   closing [NUM_PATHS];
    longint   bound;

    random = new(32'h0019_3DB3);
    reset_both();
    stimulus.mode                = STIM_CHANNEL;
    stimulus.reference_amplitude = 24000;
    stimulus.noise_amplitude     = 8;

    // isolation leakage, cancelled by programmed weights
    for (int p = 0; p < NUM_PATHS; p++) begin
      random_leak(p, 3, 400, random);
      program_isolation(p, p + 1, 1'b1);
    end

    // PIM of each uplink from its own pair of downlink delays
    stimulus.pim_delay[0]        = '{10, 30};
    stimulus.pim_delay[1]        = '{25, 4};
    stimulus.pim_square_band2[0] = 1'b0;
    stimulus.pim_square_band2[1] = 1'b1;
    stimulus.pim_step[0]         = 24'h01_2345;
    stimulus.pim_step[1]         = 24'hFE_DCBA;
    stimulus.pim_leak[0]         = '{cplx(700, -300), cplx(-150, 90), cplx(40, 0),
                                     cplx(300, 200), cplx(0, 0), cplx(-60, 20)};
    stimulus.pim_leak[1]         = '{cplx(-500, 450), cplx(120, -80), cplx(0, 35),
                                     cplx(-250, -100), cplx(70, 0), cplx(0, 0)};
    reg_write(REG_DELAY_PIM0,        32'd10);
    reg_write(REG_DELAY_PIM0 + 8'd1, 32'd30);
    reg_write(REG_DELAY_PIM0 + 8'd2, 32'd25);
    reg_write(REG_DELAY_PIM0 + 8'd3, 32'd4);
    reg_write(REG_PIM_SELECT, 32'h2);
    reg_write(REG_NCO4, 32'h0001_2345);
    reg_write(REG_NCO5, 32'h00FE_DCBA);
    for (int k = 0; k < PIM_TAPS; k++)
      weight_write(5, k, stimulus.pim_leak[1][k].re, stimulus.pim_leak[1][k].im);

    // canceller 4 adapts from zero weights
    write_rls_config(16, 7, 4, 64);
    reg_write(REG_ADAPT_ENABLE, 32'h10);
    set_enable(1'b1);
    start_traffic();
    wait_frames(100);
    measure_power(140, opening);
    for (int i = 0; i < 9; i++) begin
      wait_frames(100);
      reg_check(REG_RLS_STATUS);
    end
    measure_power(128, closing);
    // programmed canceller: noise floor; adapting one: 20 dB down after its first solves
    bound = 4 * 2 * 8 * 8 / 3 + 64;
    note($sformatf("PIM residual power: uplink 1 %0d before adaptation, %0d after; uplink 2 %0d (bound %0d)",
                   opening[1], closing[1], closing[3], bound));
    if (closing[1] * 100 > opening[1])
      fail($sformatf("uplink 1 residual %0d after adaptation, not 20 dB below %0d", closing[1], opening[1]));
    if (closing[3] > bound || opening[3] > bound)
      fail($sformatf("uplink 2 residual %0d with the PIM weights programmed, bound %0d", closing[3], bound));
    for (int p = 0; p < NUM_PATHS; p++)
      reg_check(8'(int'(REG_POWER0) + p));
    reg_check(REG_POWER0 + 8'd3);

    // NCO, selection and delay changes in traffic
    land_and_report(REG_NCO5, 32'h0000_4000);
    wait_frames(10);
    land_and_report(REG_PIM_SELECT, 32'h1);
    wait_frames(10);
    land_and_report(REG_DELAY_PIM0 + 8'd2, 32'd3);
    wait_frames(10);
  endtask

  // ==========================================================================
  // Convergence from zero weights to a known leakage
  // ==========================================================================

  task automatic test_converge();
    longint opening [NUM_PATHS];
    longint closing [NUM_PATHS];
    longint bound;
    bit [31:0] power;

    reset_both();
    stimulus.mode                = STIM_CHANNEL;
    stimulus.reference_amplitude = 8192;
    stimulus.noise_amplitude     = 16;
    stimulus.leak[0][0]          = cplx(512, -256);
    stimulus.leak[0][1]          = cplx(-128, 64);
    stimulus.leak[0][2]          = cplx(32, 0);
    stimulus.leak[0][3]          = cplx(0, -16);
    program_isolation(0, 3, 1'b0);
    write_rls_config(16, 7, 4, 64);
    reg_write(REG_ADAPT_ENABLE, 32'h01);
    set_enable(1'b1);
    start_traffic();
    wait_frames(80);
    measure_power(200, opening);
    for (int i = 0; i < 14; i++) begin
      wait_frames(90);
      reg_check(REG_RLS_STATUS);
      reg_check(REG_WEIGHT0 + 8'(i % 4));
    end
    measure_power(256, closing);
    wait_frames(2080 - stimulus.frame);
    reg_read(REG_POWER0, power);

    // residual: four times the noise power (uniform, 2 x 16^2 / 3), which leaves room for the
    // least-squares fit of twelve taps to 28 noisy snapshots, plus rounding
    bound = 4 * 2 * 16 * 16 / 3 + 64;
    note($sformatf("path 0 residual power: %0d before adaptation, %0d after, POWER0 %0d (bound %0d)",
                   opening[0], closing[0], power, bound));
    if (closing[0] > bound || closing[0] * 1000 > opening[0])
      fail($sformatf("path 0 residual %0d after adaptation, bound %0d", closing[0], bound));
    if (longint'(power) > bound)
      fail($sformatf("POWER0 %0d above the bound %0d", power, bound));
    for (int k = 0; k < 4; k++)
      reg_check(REG_WEIGHT0 + 8'(k));
  endtask

  // ==========================================================================
  // Adaptation across updates, and ring weight writes that meet them
  // ==========================================================================

  // Frames in which a turn that starts at f0 issues its updates, with only its own canceller enabled.
  // Sub-window s closes at f0 + 64 + ((s + 1) S - 1) N_dec. A close with s + 1 >= K starts a solve
  // unless one is pending, and a solve is pending from its close through its issue frame, the close
  // + 254, so a close in the issue frame itself starts none. A turn that ends at the snapshot of
  // frame e issues nothing from e on, so last = e - 1 for it.
  function automatic void rls_issue_frames(input int f0, input int decimation, input int snapshots,
                                           input int subwindows, input int last, ref int issues [$]);
    int close;
    int issue;
    issues.delete();
    issue = -1;
    for (int s = 0; ; s++) begin
      close = f0 + 64 + ((s + 1) * snapshots - 1) * decimation;
      if (close > last)
        break;
      if (s + 1 >= subwindows && close > issue) begin
        issue = close + 254;
        if (issue <= last)
          issues.push_back(issue);
      end
    end
  endfunction

  function automatic int rls_updates_by(int issues [$], int frame);
    int count;
    count = 0;
    foreach (issues[i])
      if (issues[i] <= frame)
        count++;
    return count;
  endfunction

  // RLS_STATUS's update count, read at the given frame of the lock, against the rule; the count runs
  // on from earlier turns since the main reset
  task automatic rls_count_check(int issues [$], int frame, bit [7:0] base);
    bit [31:0] value;
    int        first;
    int        last;
    bit [7:0]  early;
    bit [7:0]  late;
    while (stimulus.frame - 1 < frame)
      @(negedge clk);
    first = stimulus.frame - 1;
    reg_read(REG_RLS_STATUS, value);
    last  = stimulus.frame - 1;
    early = base + 8'(rls_updates_by(issues, first));
    late  = base + 8'(rls_updates_by(issues, last));
    if (value[15:8] != early && value[15:8] != late)
      fail($sformatf("RLS_STATUS read in frames %0d to %0d of the turn counts %0d updates, expected %0d",
                     first, last, value[15:8], late));
    else
      note($sformatf("RLS_STATUS read in frames %0d to %0d of the turn: %0d updates, the last with %0d coordinate updates",
                     first, last, value[15:8], value[22:16]));
  endtask

  task automatic test_adapt();
    gp_random  random;
    int        apply_frame;
    int        lead;
    int        met [2];
    int        first;
    int        last;
    int        canceller;
    int        tap;
    int        issues [$];
    int        planned [$];
    bit [31:0] status;
    bit [31:0] turn_status;

    random = new(32'hADA9_0004);
    met    = '{0, 0};
    reset_both();
    stimulus.mode                = STIM_CHANNEL;
    stimulus.reference_amplitude = 12000;
    stimulus.noise_amplitude     = 16;
    random_leak(1, 12, 600, random);
    random_leak(3, 4, 500, random);
    program_isolation(1, 2, 1'b0);
    program_isolation(3, 2, 1'b1);
    write_rls_config(17, 2, 8, 24);
    reg_write(REG_ADAPT_ENABLE, 32'h02);
    set_enable(1'b1);
    start_traffic();

    // weight writes in traffic to cancellers that do not adapt
    wait_frames(60);
    land_and_report(REG_WEIGHT0 + 8'd5, weight_word(-700, 333));
    land_and_report(REG_WEIGHT0 + 8'd59, weight_word(2047, -2048));

    // Writes aimed at the adapting canceller's update frames: one to the same canceller, which
    // the update overrides, and one to canceller 5, which stands.
    lead = 5;
    for (int update = 0; update < 6; update++) begin
      while (board.rls_apply_step() < 0)
        @(negedge clk);
      apply_frame = board.rls_apply_step();
      while (board.current_step() < apply_frame - 40)
        @(negedge clk);
      reg_check(8'(int'(REG_WEIGHT0) + 16 + update));
      reg_check(REG_RLS_STATUS);
      while (board.current_step() < apply_frame - lead)
        @(negedge clk);
      canceller = (update % 2 == 0) ? 1 : 5;
      tap       = (3 * update) % canceller_taps(canceller);
      write_and_land(8'(int'(REG_WEIGHT0) + 16 * canceller + tap),
                     weight_word(random.uniform(2000), random.uniform(2000)), first, last);
      note($sformatf("weight %0d.%0d write landed at frame %0d to %0d, RLS update of canceller 1 at %0d",
                     canceller, tap, first, last, apply_frame));
      if (first == apply_frame && last == apply_frame)
        met[canceller == 5]++;
      if (first <= last)
        lead = lead + (first - apply_frame);
      if (lead < 1)
        lead = 1;
      reg_check(8'(int'(REG_WEIGHT0) + 16 * canceller + tap));
      reg_check(REG_RLS_STATUS);
    end
    note($sformatf("ring weight writes met an RLS update: %0d on its canceller, %0d on another", met[0], met[1]));
    if (met[0] == 0 || met[1] == 0)
      fail("ring weight writes did not meet an RLS update on both cancellers");

    // a write between updates holds until the next update
    wait_frames(30);
    land_and_report(REG_WEIGHT0 + 8'd16, weight_word(-1000, 1000));
    wait_frames(20);
    reg_check(REG_WEIGHT0 + 8'd16);

    // Adaptation switched off just before an update's issue: with a decimation of 17 the turn
    // ends at the snapshot frame fc + 255, after the issue, so the update still takes effect.
    while (board.rls_apply_step() < 0)
      @(negedge clk);
    apply_frame = board.rls_apply_step();
    while (board.current_step() < apply_frame - 12)
      @(negedge clk);
    land_and_report(REG_ADAPT_ENABLE, 32'h00);
    wait_frames(20);
    reg_check(REG_RLS_STATUS);
    for (int k = 0; k < ISO_TAPS; k += 4)
      reg_check(8'(int'(REG_WEIGHT0) + 16 + k));

    // Canceller 2 with N_dec 17, S 5 and K 2 from the lock: sub-windows close every 85 frames, two
    // close while a solve is pending, and the third closes one frame after the issue and starts the
    // next solve (sub-windows 4 and 7).
    stop_traffic();
    set_enable(1'b0);
    reg_read(REG_RLS_STATUS, status);
    random_leak(2, 12, 500, random);
    program_isolation(2, 1, 1'b0);
    write_rls_config(17, 5, 2, 26);
    reg_write(REG_ADAPT_ENABLE, 32'h04);
    set_enable(1'b1);
    start_traffic();

    // each count read just before and just after an issue, ahead of the outputs that the update changes
    rls_issue_frames(0, 17, 5, 2, 1000, issues);
    foreach (issues[i]) begin
      rls_count_check(issues, issues[i] - 10, status[15:8]);
      rls_count_check(issues, issues[i] + 1, status[15:8]);
    end
    for (int k = 0; k < ISO_TAPS; k += 4)
      reg_check(8'(int'(REG_WEIGHT0) + 32 + k));

    // Canceller 0 with N_dec 127, S 1 and K 1: every snapshot closes a sub-window, 127 frames apart,
    // so every second close after a solve's close falls in that solve's issue frame. The solves of
    // frames 64 and 445 issue at 318 and 699, and the closes of 318 and 699 start none. The turn is
    // then made to end at the snapshot of 1080, the issue frame of the solve of 826, which is dropped.
    stop_traffic();
    set_enable(1'b0);
    reg_read(REG_RLS_STATUS, status);
    random_leak(0, 12, 500, random);
    program_isolation(0, 3, 1'b0);
    write_rls_config(127, 1, 1, 24);
    reg_write(REG_ADAPT_ENABLE, 32'h01);
    set_enable(1'b1);
    start_traffic();

    rls_issue_frames(0, 127, 1, 1, 1080, planned);
    rls_issue_frames(0, 127, 1, 1, 1079, issues);
    if (planned.size() != 3 || issues.size() != 2)
      fail($sformatf("%0d issue frames planned and %0d expected to stand, expected 3 and 2",
                     planned.size(), issues.size()));
    for (int i = 0; i < planned.size() - 1; i++) begin
      rls_count_check(issues, planned[i] - 10, status[15:8]);
      rls_count_check(issues, planned[i] + 1, status[15:8]);
    end
    for (int k = 0; k < ISO_TAPS; k += 4)
      reg_check(REG_WEIGHT0 + 8'(k));

    // own bit cleared after the snapshot of 953, so the turn ends at the next one
    while (stimulus.frame - 1 < planned[planned.size() - 1] - 110)
      @(negedge clk);
    land_and_report(REG_ADAPT_ENABLE, 32'h00);
    reg_read(REG_RLS_STATUS, turn_status);
    if (turn_status[2:0] != 3'd0)
      fail($sformatf("RLS_STATUS reads canceller %0d in frame %0d, before the snapshot of %0d ends the turn",
                     turn_status[2:0], stimulus.frame - 1, planned[planned.size() - 1]));
    rls_count_check(issues, planned[planned.size() - 1] + 1, status[15:8]);
    reg_check(REG_RLS_STATUS);
    for (int k = 0; k < ISO_TAPS; k += 4)
      reg_check(REG_WEIGHT0 + 8'(k));
  endtask

  // ==========================================================================
  // Canceller switches in the RLS engine
  // ==========================================================================

  task automatic test_switch();
    gp_random random;
    int       frame;

    random = new(32'h5A17_0006);
    reset_both();
    stimulus.mode                = STIM_CHANNEL;
    stimulus.reference_amplitude = 12000;
    stimulus.noise_amplitude     = 16;
    random_leak(0, 6, 600, random);
    random_leak(2, 6, 600, random);
    random_leak(3, 3, 300, random);
    program_isolation(0, 1, 1'b0);
    program_isolation(2, 4, 1'b0);
    program_isolation(3, 0, 1'b1);
    stimulus.pim_delay[1]        = '{3, 5};
    stimulus.pim_step[1]         = 24'h00_8000;
    stimulus.pim_leak[1]         = '{cplx(400, -200), cplx(0, 0), cplx(30, 0),
                                     cplx(200, 100), cplx(0, 0), cplx(0, 0)};
    reg_write(REG_DELAY_PIM0 + 8'd2, 32'd3);
    reg_write(REG_DELAY_PIM0 + 8'd3, 32'd5);
    reg_write(REG_NCO5, 32'h0000_8000);
    write_rls_config(16, 2, 3, 32);
    reg_write(REG_ADAPT_ENABLE, 32'h25);
    set_enable(1'b1);
    start_traffic();

    // turns of cancellers 0, 2 and 5; a new RLS_CONFIG during the turn of canceller 2
    wait_frames(500);
    reg_check(REG_RLS_STATUS);
    write_rls_config(20, 3, 2, 16);
    reg_check(REG_RLS_CONFIG);
    while (board.candidates[0].model.status_canceller() != 3'd5)
      @(negedge clk);
    reg_check(REG_RLS_STATUS);

    // clear canceller 5 while its solve is pending: the solve is dropped
    while (board.rls_apply_step() < 0)
      @(negedge clk);
    wait_frames(30);
    reg_write(REG_ADAPT_ENABLE, 32'h05);
    wait_frames(40);
    reg_check(REG_RLS_STATUS);
    for (int k = 0; k < PIM_TAPS; k++)
      reg_check(8'(int'(REG_WEIGHT0) + 80 + k));

    // a relock in the turn of canceller 0 ends it; the next turn starts again at canceller 0
    while (board.candidates[0].model.status_canceller() != 3'd0)
      @(negedge clk);
    wait_frames(120);
    board.strobe_shift = 6;
    wait_frames(40);
    reg_check(REG_RLS_STATUS);
    reg_check(REG_STATUS);

    // the turn after the relock runs on the new frame through its first update
    frame = 0;
    while (board.rls_apply_step() < 0 && frame < 700) begin
      wait_frames(1);
      frame++;
    end
    if (board.rls_apply_step() < 0)
      fail("no RLS update issued after the relock");
    frame = board.rls_apply_step() + 30;
    while (board.current_step() < frame)
      @(negedge clk);
    reg_check(REG_RLS_STATUS);
    for (int k = 0; k < ISO_TAPS; k += 5)
      reg_check(8'(int'(REG_WEIGHT0) + k));

    // A long window ended early, then a short one, through its second update. The short turn
    // counts its sets from its own start: its second solve, at sub-window 12, subtracts P(10) of
    // this turn, which a set count carried over from the long turn would miss while that turn
    // closed 3 to 5 sub-windows.
    reg_write(REG_ADAPT_ENABLE, 32'h00);
    while (board.rls_canceller() != 3'd7)
      @(negedge clk);
    write_rls_config(16, 1, 12, 16);
    reg_write(REG_ADAPT_ENABLE, 32'h04);
    while (board.candidates[0].model.closed_subwindows < 3)
      @(negedge clk);
    reg_write(REG_ADAPT_ENABLE, 32'h00);
    while (board.rls_canceller() != 3'd7)
      @(negedge clk);
    if (board.candidates[0].model.closed_subwindows > 5)
      fail($sformatf("bench: the long window closed %0d sub-windows, more than this check allows",
                     board.candidates[0].model.closed_subwindows));
    write_rls_config(24, 1, 2, 16);
    reg_write(REG_ADAPT_ENABLE, 32'h04);
    for (int update = 0; update < 2; update++) begin
      frame = 0;
      while (board.rls_apply_step() < 0 && frame < 400) begin
        wait_frames(1);
        frame++;
      end
      if (board.rls_apply_step() < 0) begin
        fail($sformatf("no RLS update %0d issued in the short window", update + 1));
        break;
      end
      frame = board.rls_apply_step() + ((update == 0) ? 1 : 30);
      while (board.current_step() < frame)
        @(negedge clk);
      reg_check(REG_RLS_STATUS);
    end
    for (int k = 0; k < ISO_TAPS; k += 5)
      reg_check(8'(int'(REG_WEIGHT0) + 32 + k));
  endtask

  // ==========================================================================
  // Ring reset swept across the crossing of a write
  // ==========================================================================

  // first rising edge of clk after a time
  function automatic realtime clk_rise_after(realtime at_ns);
    return clk_rise_ns + clk_period_ns * $floor((at_ns - clk_rise_ns) / clk_period_ns + 1.0);
  endfunction

  // Writes of NCO_FREQUENCY4 alternate between two complementary values, and ring_rst_n falls once
  // in each, 1 ns later every time, from the cycle of the last request byte to the answer. The
  // crossing raises its request line on the second ring edge after the one that takes the last byte,
  // and the main domain's synchronizer registers it on the next edge of clk. A reset after that edge
  // must leave the write done, and one before it must leave it undone.
  task automatic ring_reset_sweep();
    localparam real SWEEP_FIRST_NS = -4.63;
    localparam int  SWEEP_POINTS   = 405;
    localparam real GUARD_NS       = 0.25;
    bit [7:0]  others [$];
    bit [7:0]  answer_status;
    bit [31:0] answer_data;
    bit        answered;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    realtime   last_byte_ns;
    realtime   registered_ns;
    realtime   reset_ns;
    real       margin_ns;
    real       latest_undone_ns;
    real       earliest_done_ns;
    longint    bytes_before;
    longint    bytes_quiet;
    bit        done;
    int        done_count;
    int        judged;

    for (int a = 1; a < 8'h11; a++)
      if (register_kind(8'(a)) == REG_KIND_CONFIG && 8'(a) != REG_NCO4)
        others.push_back(8'(a));
    others.push_back(REG_STATUS);
    for (int c = 0; c < NUM_CANCELLERS; c++)
      for (int k = 0; k < canceller_taps(c); k++)
        others.push_back(8'(int'(REG_WEIGHT0) + 16 * c + k));

    reg_write(REG_NCO4, 32'h005A_C396);
    done_count       = 0;
    judged           = 0;
    latest_undone_ns = -1.0e9;
    earliest_done_ns = 1.0e9;
    bytes_quiet      = ring_bytes_out;

    for (int point = 0; point < SWEEP_POINTS; point++) begin
      old_value    = board.shadow[REG_NCO4];
      new_value    = ~old_value & 32'h00FF_FFFF;
      bytes_before = ring_bytes_out;
      if (bytes_before != bytes_quiet)
        fail($sformatf("ring reset sweep: %0d bytes on ring_out after the last answer", bytes_before - bytes_quiet));

      // the request's first byte goes out at a falling edge and the last is taken six edges later
      fork
        ring_access(CMD_WRITE, REG_NCO4, {8'hA5 ^ 8'(point), new_value[23:0]}, answer_status, answer_data,
                    answered);
        begin
          @(posedge ring_in_valid);
          repeat (6)
            @(posedge ring_clk);
          last_byte_ns  = $realtime + RING_PERIOD_NS;
          registered_ns = clk_rise_after(last_byte_ns + 2.0 * RING_PERIOD_NS);
          #(RING_PERIOD_NS + SWEEP_FIRST_NS + real'(point));
          reset_ns   = $realtime;
          ring_rst_n = 1'b0;
          ring_abort = 1'b1;
          reset_events++;
        end
      join
      if (answered || ring_bytes_out != bytes_before)
        fail($sformatf("ring reset %.2f ns after the last request byte: answer bytes on ring_out",
                       reset_ns - last_byte_ns));
      @(posedge ring_clk);
      ring_reset_release();

      // the first frame after the reset is taken normally and tells the outcome
      bytes_before = ring_bytes_out;
      ring_access(CMD_READ, REG_NCO4, 32'd0, answer_status, value, answered, 1'b1, 1'b0);
      bytes_quiet = ring_bytes_out;
      if (bytes_quiet - bytes_before != 7)
        fail($sformatf("ring reset sweep: %0d bytes on ring_out for one read", bytes_quiet - bytes_before));
      if (!answered || answer_status != ST_READ_DONE) begin
        fail($sformatf("read in the first ring cycle after the ring reset answered %0d 0x%02h", answered,
                       answer_status));
        board.resolve_cut(REG_NCO4, 1'b0);
        continue;
      end
      done = value == new_value;
      if (!done && value != old_value)
        fail($sformatf("ring reset %.2f ns after the last request byte: NCO_FREQUENCY4 reads 0x%08h, old 0x%08h, new 0x%08h",
                       reset_ns - last_byte_ns, value, old_value, new_value));
      if (done) begin
        board.shadow[REG_NCO4] = value;
        done_count++;
      end
      board.resolve_cut(REG_NCO4, done);

      // judged only where neither edge is within the guard band
      margin_ns = reset_ns - registered_ns;
      if (registered_ns - (last_byte_ns + 2.0 * RING_PERIOD_NS) > GUARD_NS &&
          registered_ns - (last_byte_ns + 2.0 * RING_PERIOD_NS) < clk_period_ns - GUARD_NS &&
          (margin_ns > GUARD_NS || margin_ns < -GUARD_NS)) begin
        judged++;
        if (margin_ns > 0.0 && !done)
          fail($sformatf("ring reset %.2f ns after the main synchronizer registered the write (%.2f ns after the last byte): not done",
                         margin_ns, reset_ns - last_byte_ns));
        if (margin_ns < 0.0 && done)
          fail($sformatf("ring reset %.2f ns before the main synchronizer registered the write (%.2f ns after the last byte): done",
                         -margin_ns, reset_ns - last_byte_ns));
      end
      if (done && margin_ns < earliest_done_ns)
        earliest_done_ns = margin_ns;
      if (!done && margin_ns > latest_undone_ns)
        latest_undone_ns = margin_ns;
    end
    note($sformatf("ring reset sweep: %0d points, %0d writes done, %0d judged; latest undone %.2f ns, earliest done %.2f ns from the main synchronizer's edge",
                   SWEEP_POINTS, done_count, judged, latest_undone_ns, earliest_done_ns));
    if (done_count == 0 || done_count == SWEEP_POINTS)
      fail("ring reset sweep: the writes were all done or all undone");

    // nothing else changed, and nothing was done twice
    wait_frames(4);
    reg_check(REG_NCO4);
    foreach (others[i])
      reg_check(others[i]);
  endtask

  // ==========================================================================
  // Each reset alone, in traffic and in a transfer
  // ==========================================================================

  task automatic resets_configure();
    weight_write(0, 0, 900, -300);
    weight_write(1, 2, -1200, 40);
    weight_write(2, 1, 77, 1500);
    weight_write(3, 0, -2048, 2047);
    weight_write(4, 0, 600, 600);
    weight_write(5, 4, -900, 10);
    write_delays(1, 3, 0, 2, 1, 1, 2, 0);
    reg_write(REG_NCO4, 32'h0000_7777);
    reg_write(REG_ADAPT_ENABLE, 32'h02);
    write_rls_config(16, 2, 2, 16);
  endtask

  // Power-up with clk stopped and ring_clk running: after both pins rise the main domain is still
  // in reset, so the node refuses requests with 0xE0 and forwards the ring's other frames.
  task automatic stopped_clock_check();
    bit [7:0]  answer_status;
    bit [31:0] answer_data;
    bit        answered;
    bit [7:0]  frame_bytes [7];
    bit [7:0]  addresses [$];
    longint    released;

    // rst_n falls once with clk stopped, because simulation models clear an asynchronous flop only
    // on that edge and gate-level runs start from random states
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    wait_ring_cycles(4);
    ring_reset_release();
    wait_ring_cycles(2);
    #1;
    rst_n    = 1'b1;
    released = ring_cycle;
    wait_ring_cycles(4);

    // read, write and a frame for node 0x4F, all with no clk edge
    ring_access(CMD_READ, REG_ID, 32'd0, answer_status, answer_data, answered);
    if (!answered || answer_status != ST_IN_RESET)
      fail($sformatf("read of ID with clk stopped answered %0d 0x%02h, expected 0xE0", answered, answer_status));
    ring_access(CMD_WRITE, REG_DELAY_ISO1, 32'h0000_0155, answer_status, answer_data, answered);
    if (!answered || answer_status != ST_IN_RESET)
      fail($sformatf("write of DELAY_ISO1 with clk stopped answered %0d 0x%02h, expected 0xE0", answered,
                     answer_status));
    frame_bytes = '{8'h4F, CMD_WRITE, REG_DELAY_ISO1, 8'h21, 8'h00, 8'h00, 8'h00};
    ring_forward_check(frame_bytes, 7);
    if (cycle != 0)
      fail($sformatf("bench: %0d clk edges before clk was started", cycle));

    // clk starts, the main reset ends on its second edge, and every register holds its reset value
    clk_running = 1'b1;
    while (main_in_reset)
      @(negedge clk);
    note($sformatf("main reset released by clk at %.1f ns, %0d ring cycles after rst_n rose", $realtime,
                   ring_cycle - released));
    for (int a = 0; a < 8'h18; a++)
      addresses.push_back(8'(a));
    for (int c = 0; c < NUM_CANCELLERS; c++)
      addresses.push_back(8'(int'(REG_WEIGHT0) + 16 * c + c));
    foreach (addresses[i]) begin
      ring_access(CMD_READ, addresses[i], 32'd0, answer_status, answer_data, answered);
      if (!answered || answer_status != expected_status(CMD_READ, addresses[i])) begin
        fail($sformatf("read of 0x%02h after clk started answered %0d 0x%02h", addresses[i], answered,
                       answer_status));
        break;
      end
    end
  endtask

  task automatic test_resets();
    bit [7:0]  answer_status;
    bit [31:0] answer_data;
    bit [31:0] value;
    bit        answered;
    bit [7:0]  frame_bytes [7];
    int        solves;
    longint    request_end;

    stopped_clock_check();
    reset_both();
    stimulus.mode = STIM_RANDOM;
    resets_configure();
    set_enable(1'b1);
    start_traffic();
    wait_frames(30);

    // ring reset in the request: the write is never done, the streams go on
    fork
      ring_access(CMD_WRITE, REG_DELAY_ISO1, 32'd9, answer_status, answer_data, answered);
      begin
        wait_ring_cycles(3);
        ring_reset_assert();
      end
    join
    if (answered)
      fail("answer to a frame cut by the ring reset");
    wait_ring_cycles(4);
    ring_reset_release();
    ring_access(CMD_READ, REG_DELAY_ISO1, 32'd0, answer_status, value, answered, 1'b1);
    if (!answered || answer_status != ST_READ_DONE)
      fail($sformatf("read in the first ring cycle after the ring reset answered %0d 0x%02h", answered,
                     answer_status));
    board.resolve_cut(REG_DELAY_ISO1, 1'b0);

    // ring reset while a forwarded frame is on ring_out: both ring outputs drop at once
    frame_bytes = '{8'h51, CMD_WRITE, REG_ID, 8'h11, 8'h22, 8'h33, 8'h44};
    fork
      ring_send(frame_bytes, 7, request_end);
      begin
        wait_ring_cycles(4);
        ring_reset_assert();
      end
    join
    wait_ring_cycles(2);
    ring_reset_release();
    if (ring_drops_checked == 0)
      fail("no ring reset met ring_out_valid high");

    // ring reset just after the request: the write may be done, never twice
    for (int offset = 0; offset < 6; offset++) begin
      fork
        ring_access(CMD_WRITE, REG_DELAY_ISO2, 32'(10 + offset), answer_status, answer_data, answered);
        begin
          wait_ring_cycles((offset < 4) ? 7 + offset : 9 + 2 * offset);
          ring_reset_assert();
        end
      join
      wait_ring_cycles(3);
      ring_reset_release();
      ring_access(CMD_READ, REG_DELAY_ISO2, 32'd0, answer_status, value, answered, 1'b1, 1'b0);
      if (answered && answer_status == ST_READ_DONE) begin
        if (value == 32'(10 + offset)) begin
          board.shadow[REG_DELAY_ISO2] = value;
          board.resolve_cut(REG_DELAY_ISO2, 1'b1);
        end else begin
          board.resolve_cut(REG_DELAY_ISO2, 1'b0);
        end
        note($sformatf("ring reset %0d cycles into the write: done %0d", (offset < 4) ? 7 + offset : 9 + 2 * offset,
                       value == 32'(10 + offset)));
      end else begin
        fail("no read answer in the first ring cycle after the ring reset");
      end
      wait_frames(4);
      reg_check(REG_DELAY_ISO2);
    end

    // nothing replayed: every register as written
    for (int a = 1; a < 8'h11; a++)
      if (register_kind(8'(a)) == REG_KIND_CONFIG)
        reg_check(8'(a));
    reg_check(REG_WEIGHT0);
    reg_check(REG_WEIGHT0 + 8'd66);
    wait_frames(20);
    reg_check(REG_DELAY_ISO1);
    read_status_registers();

    // ring reset at every nanosecond of a write's crossing
    ring_reset_sweep();

    // main reset in the request and in a running solve: answered 0xE0, streams stop, the ring
    // keeps forwarding
    solves = board.candidates[0].model.solves_started;
    while (board.candidates[0].model.solves_started == solves)
      @(negedge clk);
    wait_frames(2);
    fork
      ring_access(CMD_WRITE, REG_DELAY_ISO0, 32'd5, answer_status, answer_data, answered);
      begin
        wait_ring_cycles(3);
        main_reset_on_output();
      end
    join
    if (stream_drops_checked == 0)
      fail("no main reset met an output tvalid high");
    if (!answered || answer_status != ST_IN_RESET)
      fail($sformatf("write cut by the main reset answered %0d 0x%02h", answered, answer_status));
    ring_access(CMD_READ, REG_ID, 32'd0, answer_status, value, answered);
    if (!answered || answer_status != ST_IN_RESET)
      fail($sformatf("read during the main reset answered %0d 0x%02h", answered, answer_status));
    frame_bytes = '{8'h51, CMD_READ, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_forward_check(frame_bytes, 7);

    // a strobe in the first cycle after the main reset ends is ignored
    @(negedge clk);
    #1;
    rst_n            = 1'b1;
    board.strobe_countdown = 1;
    while (main_in_reset)
      @(negedge clk);
    wait_frames(10);
    read_status_registers();
    for (int a = 1; a < 8'h11; a++)
      if (register_kind(8'(a)) == REG_KIND_CONFIG)
        reg_check(8'(a));
    reg_check(REG_WEIGHT0);

    // main reset ending while a request crosses: answered normally or with 0xE0, never twice
    for (int offset = 0; offset < 6; offset++) begin
      main_reset_assert();
      fork
        ring_access(CMD_WRITE, REG_DELAY_ISO3, 32'(20 + offset), answer_status, answer_data, answered);
        begin
          wait_ring_cycles(4 + offset);
          main_reset_release();
        end
      join
      if (!answered || (answer_status != ST_WRITE_DONE && answer_status != ST_IN_RESET))
        fail($sformatf("write across the main reset release answered %0d 0x%02h", answered, answer_status));
      note($sformatf("main reset released %0d ring cycles into the write: answer 0x%02h", 4 + offset,
                     answer_status));
      reg_check(REG_DELAY_ISO3);
      reg_check(REG_DELAY_ISO0);
    end

    // back to traffic, through the first RLS update after the resets
    stop_traffic();
    resets_configure();
    set_enable(1'b1);
    start_traffic();
    for (int i = 0; i < 4; i++) begin
      wait_frames(100);
      read_status_registers();
    end
    reg_check(REG_WEIGHT0 + 8'd18);
  endtask

  // ==========================================================================
  // Full-scale and most-negative inputs
  // ==========================================================================

  task automatic test_fullscale();
    gp_random random;
    longint   corner [5];

    random = new(32'hF0FF_0009);
    reset_both();
    stimulus.mode = STIM_EXTREME;
    corner        = '{2047, -2048, -2047, 0, 1};
    for (int c = 0; c < NUM_CANCELLERS; c++)
      for (int k = 0; k < canceller_taps(c); k++)
        weight_write(c, k, corner[(k + c) % 5], corner[(k + 2 * c + 1) % 5]);
    write_delays(0, 2, 1, 3, 0, 0, 1, 1);
    reg_write(REG_NCO4, 32'h0002_0000);
    reg_write(REG_NCO5, 32'h0020_0000);
    reg_write(REG_PIM_SELECT, 32'h2);

    // squares of the most negative value and 45 degree rotations of the largest product
    for (int n = 40; n < 56; n++) begin
      stimulus.forced[4 * n + 0] = cplx(-32768, 0);
      stimulus.forced[4 * n + 2] = cplx(32767, -32767);
    end
    for (int n = 56; n < 72; n++) begin
      stimulus.forced[4 * n + 0] = cplx(-32768, -32768);
      stimulus.forced[4 * n + 2] = cplx(-32768, -32768);
    end

    // adaptation on full-scale data checks the correlation sums' range
    write_rls_config(16, 8, 2, 64);
    reg_write(REG_ADAPT_ENABLE, 32'h02);
    set_enable(1'b1);
    start_traffic();
    for (int i = 0; i < 6; i++) begin
      wait_frames(100);
      read_status_registers();
    end
    note($sformatf("largest correlation sum magnitude %0d", board.candidates[0].model.sum_peak));
  endtask

  // ==========================================================================
  // Sustained workload: every input at full rate, all cancellers adapting
  // ==========================================================================

  task automatic test_workload();
    gp_random random;
    int       frames;

    random = new(32'h3011_0001);
    reset_both();
    stimulus.mode                = STIM_CHANNEL;
    stimulus.reference_amplitude = 12000;
    stimulus.noise_amplitude     = 16;
    for (int p = 0; p < NUM_PATHS; p++)
      random_leak(p, 8, 500, random);
    program_isolation(0, 3, 1'b0);
    program_isolation(1, 5, 1'b0);
    program_isolation(2, 2, 1'b0);
    program_isolation(3, 7, 1'b0);
    stimulus.pim_delay[0]        = '{4, 9};
    stimulus.pim_delay[1]        = '{6, 2};
    stimulus.pim_square_band2[1] = 1'b1;
    stimulus.pim_step[0]         = 24'h02_0345;
    stimulus.pim_step[1]         = 24'hFD_1000;
    stimulus.pim_leak[0]         = '{cplx(600, -200), cplx(-100, 50), cplx(20, 0),
                                     cplx(200, 150), cplx(0, 30), cplx(-40, 0)};
    stimulus.pim_leak[1]         = '{cplx(-400, 300), cplx(90, -60), cplx(0, 25),
                                     cplx(-150, -80), cplx(50, 0), cplx(0, 10)};
    reg_write(REG_DELAY_PIM0,        32'd4);
    reg_write(REG_DELAY_PIM0 + 8'd1, 32'd9);
    reg_write(REG_DELAY_PIM0 + 8'd2, 32'd6);
    reg_write(REG_DELAY_PIM0 + 8'd3, 32'd2);
    reg_write(REG_PIM_SELECT, 32'h2);
    reg_write(REG_NCO4, 32'h0002_0345);
    reg_write(REG_NCO5, 32'h00FD_1000);
    write_rls_config(16, 3, 2, 32);
    reg_write(REG_ADAPT_ENABLE, 32'h3F);
    set_enable(1'b1);
    throughput_measured = 1'b1;
    start_traffic();

    frames = 2450;
    while (stimulus.frame < frames) begin
      wait_frames(150);
      read_status_registers();
      reg_check(8'(int'(REG_WEIGHT0) + 16 * ((stimulus.frame / 150) % 6)));
    end
    for (int p = 0; p < NUM_PATHS; p++)
      if (board.output_count[p] < stimulus.frame - 2)
        fail($sformatf("path %0d gave %0d outputs for %0d frames", p, board.output_count[p], stimulus.frame));
  endtask

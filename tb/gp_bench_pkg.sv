// ============================================================================
// gp_bench_pkg.sv : stimulus, candidates and status tracking
// ============================================================================

`timescale 1ns / 1ps

package gp_bench_pkg;

  import gp_model_pkg::*;

  // ==========================================================================
  // Pseudo-random numbers, independent of the simulator's seed
  // ==========================================================================

  class gp_random;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // uniform in -limit to limit
    function longint uniform(longint limit);
      return longint'(next() % (2 * limit + 1)) - limit;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function cplx_t sample(longint limit);
      return cplx(uniform(limit), uniform(limit));
    endfunction

    // full-scale corner values with some random ones between
    function longint extreme();
      case (below(6))
        0:       return -32768;
        1:       return 32767;
        2:       return -32767;
        3:       return 0;
        default: return uniform(32767) - (below(2) ? 1 : 0);
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Stimulus: references and receive streams of the four paths
  // ==========================================================================

  typedef enum int {
    STIM_RANDOM,
    STIM_CHANNEL,
    STIM_IMPULSE,
    STIM_EXTREME
  } stim_mode_e;

  class gp_stimulus;
    gp_random   random;
    stim_mode_e mode;
    int         frame;
    longint     reference_amplitude;
    longint     receive_amplitude;
    longint     noise_amplitude;

    // references as sent, by stimulus frame
    cplx_t      sent [NUM_PATHS][2048];

    // isolation leakage of each path: true delay and taps in units of 2^-11
    int         leak_delay [NUM_PATHS];
    cplx_t      leak [NUM_PATHS][ISO_TAPS];

    // PIM leakage of each uplink
    int         pim_delay [2][2];
    bit         pim_square_band2 [2];
    bit [23:0]  pim_step [2];
    bit [23:0]  pim_phase [2];
    cplx_t      pim_leak [2][PIM_TAPS];
    cplx_t      b3_past [2][3];
    cplx_t      b5_past [2][3];

    // impulses: reference mask and value by stimulus frame
    bit [3:0]   impulse_mask [int];
    cplx_t      impulse_value;

    // fixed reference samples, keyed by 4 x frame + path
    cplx_t      forced [int];

    function new(bit [31:0] seed);
      random              = new(seed);
      mode                = STIM_RANDOM;
      reference_amplitude = 20000;
      receive_amplitude   = 20000;
      noise_amplitude     = 0;
      impulse_value       = cplx(20000, -12000);
      for (int p = 0; p < NUM_PATHS; p++) begin
        leak_delay[p] = 0;
        for (int k = 0; k < ISO_TAPS; k++)
          leak[p][k] = CPLX_ZERO;
      end
      for (int u = 0; u < 2; u++) begin
        pim_delay[u][0]     = 0;
        pim_delay[u][1]     = 0;
        pim_square_band2[u] = 1'b0;
        pim_step[u]         = '0;
        for (int k = 0; k < PIM_TAPS; k++)
          pim_leak[u][k] = CPLX_ZERO;
      end
      restart();
    endfunction

    // stimulus frame 0 is the frame that locks the block
    function void restart();
      frame = 0;
      for (int p = 0; p < NUM_PATHS; p++)
        for (int n = 0; n < 2048; n++)
          sent[p][n] = CPLX_ZERO;
      for (int u = 0; u < 2; u++) begin
        pim_phase[u] = '0;
        for (int k = 0; k < 3; k++) begin
          b3_past[u][k] = CPLX_ZERO;
          b5_past[u][k] = CPLX_ZERO;
        end
      end
    endfunction

    local function cplx_t past(int path, int age);
      if (frame - age < 0)
        return CPLX_ZERO;
      return sent[path][(frame - age) % 2048];
    endfunction

    // one frame of samples for the eight inputs, INPUT_ENABLE order
    function void next(output bit [31:0] word [NUM_INPUTS]);
      cplx_t  reference [NUM_PATHS];
      cplx_t  receive [NUM_PATHS];
      cplx_t  sum;
      cplx_t  band1;
      cplx_t  band2;
      basis_t products;
      int     path;

      for (int p = 0; p < NUM_PATHS; p++) begin
        case (mode)
          STIM_IMPULSE:
            reference[p] = (impulse_mask.exists(frame) && impulse_mask[frame][p]) ? impulse_value : CPLX_ZERO;
          STIM_EXTREME:
            reference[p] = cplx(random.extreme(), random.extreme());
          default:
            reference[p] = random.sample(reference_amplitude);
        endcase
        if (forced.exists(4 * frame + p))
          reference[p] = forced[4 * frame + p];
        sent[p][frame % 2048] = reference[p];
      end

      for (int p = 0; p < NUM_PATHS; p++) begin
        case (mode)
          STIM_RANDOM:
            receive[p] = random.sample(receive_amplitude);
          STIM_EXTREME:
            receive[p] = cplx(random.extreme(), random.extreme());
          STIM_IMPULSE:
            receive[p] = CPLX_ZERO;
          default: begin
            sum = CPLX_ZERO;
            for (int k = 0; k < ISO_TAPS; k++)
              sum = cadd(sum, cmul(leak[p][k], past(p, 1 + leak_delay[p] + k)));
            if (p == 1 || p == 3) begin
              path = (p == 1) ? 0 : 1;
              for (int k = 0; k < 3; k++) begin
                sum = cadd(sum, cmul(pim_leak[path][k], b3_past[path][k]));
                sum = cadd(sum, cmul(pim_leak[path][3 + k], b5_past[path][k]));
              end
            end
            receive[p].re = sat16(rnd(sum.re, 11) + random.uniform(noise_amplitude));
            receive[p].im = sat16(rnd(sum.im, 11) + random.uniform(noise_amplitude));
          end
        endcase
      end

      // PIM products of this frame, for the next three frames
      for (int u = 0; u < 2; u++) begin
        band1 = past(0, pim_delay[u][0]);
        band2 = past(2, pim_delay[u][1]);
        if (pim_square_band2[u])
          products = basis_products(band2, band1, pim_phase[u]);
        else
          products = basis_products(band1, band2, pim_phase[u]);
        for (int k = 2; k > 0; k--) begin
          b3_past[u][k] = b3_past[u][k - 1];
          b5_past[u][k] = b5_past[u][k - 1];
        end
        b3_past[u][0] = products.b3;
        b5_past[u][0] = products.b5;
        pim_phase[u]  = pim_phase[u] + pim_step[u];
      end

      for (int p = 0; p < NUM_PATHS; p++) begin
        word[p]     = word_from_sample(receive[p]);
        word[4 + p] = word_from_sample(reference[p]);
      end
      frame++;
    endfunction
  endclass

  // ==========================================================================
  // Candidate models for register writes whose landing frame is not known
  // ==========================================================================

  class gp_candidate;
    gp_model   model;
    bit [31:0] applied;
    int        landing [32];

    function new(gp_model source);
      model   = source;
      applied = '0;
      foreach (landing[i])
        landing[i] = -1;
    endfunction

    function gp_candidate copy();
      gp_candidate twin;
      twin         = new(model.copy());
      twin.applied = applied;
      twin.landing = landing;
      return twin;
    endfunction
  endclass

  typedef enum int {
    WINDOW_AT_ONCE,
    WINDOW_FRAME,
    WINDOW_WEIGHT
  } window_kind_e;

  typedef struct {
    bit           open;
    bit           answered;
    bit           may_never;
    bit [7:0]     address;
    bit [31:0]    data;
    int           first_step;
    int           last_step;
    window_kind_e kind;
  } pending_write_t;

  // ==========================================================================
  // Sticky status bits: events and W1C clears with their timing windows
  // ==========================================================================

  class gp_status_tracker;
    longint event_cycle [32][$];
    longint clear_first [32];
    longint clear_last [32];
    longint locked_cycle [$];
    bit     locked_value [$];
    int     slack;

    function new();
      slack = 20;
      reset(0);
    endfunction

    function void reset(longint cycle);
      for (int b = 0; b < 32; b++) begin
        event_cycle[b].delete();
        clear_first[b] = cycle;
        clear_last[b]  = cycle;
      end
      locked_cycle.delete();
      locked_value.delete();
      locked_cycle.push_back(cycle);
      locked_value.push_back(1'b0);
    endfunction

    function void note(bit [31:0] mask, longint cycle);
      for (int b = 0; b < 32; b++) begin
        if (!mask[b])
          continue;
        event_cycle[b].push_back(cycle);
        if (event_cycle[b].size() > 64)
          void'(event_cycle[b].pop_front());
      end
    endfunction

    function void note_locked(bit value, longint cycle);
      if (locked_value[$] == value)
        return;
      locked_cycle.push_back(cycle);
      locked_value.push_back(value);
      if (locked_cycle.size() > 64) begin
        void'(locked_cycle.pop_front());
        void'(locked_value.pop_front());
      end
    endfunction

    function void clear(bit [31:0] mask, longint first, longint last);
      for (int b = 0; b < 32; b++) begin
        if (!mask[b])
          continue;
        clear_first[b] = first;
        clear_last[b]  = last;
      end
    endfunction

    // the bit may be set in a read sampled between first and last
    function bit may_be_set(int b, longint first, longint last);
      foreach (event_cycle[b][i])
        if (event_cycle[b][i] >= clear_first[b] - slack && event_cycle[b][i] <= last)
          return 1'b1;
      return 1'b0;
    endfunction

    // the bit is set in any read sampled between first and last
    function bit must_be_set(int b, longint first, longint last);
      foreach (event_cycle[b][i])
        if (event_cycle[b][i] > clear_last[b] && event_cycle[b][i] + slack < first)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit locked_may_be(bit value, longint first, longint last);
      for (int i = 0; i < locked_cycle.size(); i++) begin
        longint held_until;
        held_until = (i + 1 < locked_cycle.size()) ? locked_cycle[i + 1] + slack : last + 1;
        if (locked_value[i] == value && held_until >= first && locked_cycle[i] <= last)
          return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard: frame timing, candidate models, stimulus and every check
  // ==========================================================================

  // All per-cycle work runs inside these methods: Verilator keeps the statements of a
  // method in order, where it may reorder class calls placed directly in an always block.
  class gp_scoreboard;

    localparam int CYCLE_MAP = 16384;
    localparam int STEP_MAP  = 4096;

    // run bookkeeping
    longint           now;
    int               errors;

    // models and their bookkeeping
    gp_frame_timing   timing;
    gp_candidate      candidates [$];
    gp_status_tracker status;
    gp_stimulus       stimulus;
    pending_write_t   pending [32];
    int               pending_next;
    bit [31:0]        shadow [256];
    bit               ever_locked;

    // per-cycle and per-frame maps for the timing windows of ring accesses
    int               step_of_cycle [CYCLE_MAP];
    int unsigned      frame_of_cycle [CYCLE_MAP];
    bit               locked_of_cycle [CYCLE_MAP];
    bit [31:0]        rls_status_of_step [STEP_MAP];

    // landing of the last closed write: first and last surviving frame, and its window
    int               landing_first;
    int               landing_last;
    int               landing_window_first;
    int               landing_window_last;

    // stimulus control
    bit               traffic_on;
    int               strobe_countdown;
    int               strobe_shift;
    int               stimulus_slot;
    int               stimulus_frame;
    bit [7:0]         present_mask;
    bit [7:0]         drop_mask [int];
    bit [7:0]         inject_mask [int];
    gp_random         garbage;

    // output checks and measures
    bit               outputs_judged;
    longint           expect_cycle;
    bit [3:0]         expect_valid;
    bit               was_locked;
    int               output_count [NUM_PATHS];
    longint           output_first [NUM_PATHS];
    longint           output_last [NUM_PATHS];
    longint           rx_cycle [NUM_PATHS];
    int               rx_latency_worst;
    bit               capture_nonzero;
    longint           nonzero_cycle [NUM_PATHS][$];
    longint           strobe_cycle [int];
    bit               power_span_on;
    longint           power_sum_span [NUM_PATHS];
    int               power_count_span [NUM_PATHS];

    function new();
      errors           = 0;
      now              = 0;
      timing           = new();
      status           = new();
      stimulus         = new(32'h5EED_0001);
      garbage          = new(32'h0BAD_F00D);
      pending_next     = 0;
      traffic_on       = 1'b0;
      strobe_countdown = 0;
      strobe_shift     = 0;
      stimulus_slot    = 0;
      stimulus_frame   = 0;
      present_mask     = 8'hFF;
      outputs_judged   = 1'b0;
      expect_cycle     = -1;
      expect_valid     = '0;
      was_locked       = 1'b0;
      rx_latency_worst = 0;
      capture_nonzero  = 1'b0;
      power_span_on    = 1'b0;
      for (int p = 0; p < NUM_PATHS; p++) begin
        output_count[p]     = 0;
        output_first[p]     = 0;
        output_last[p]      = 0;
        rx_cycle[p]         = -100;
        power_sum_span[p]   = 0;
        power_count_span[p] = 0;
      end
      reset_model_state();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 25)
        $display("ERROR at cycle %0d: %s", now, message);
    endfunction

    // a run with this many errors stops early
    function bit given_up();
      return errors >= 100;
    endfunction

    function void note(string message);
      $display("NOTE  at cycle %0d: %s", now, message);
    endfunction

    // ------------------------------------------------------------------------
    // reset of the design's main domain
    // ------------------------------------------------------------------------

    function void reset_shadow();
      for (int a = 0; a < 256; a++)
        shadow[a] = '0;
      shadow[REG_ID]           = ID_VALUE;
      shadow[REG_INPUT_ENABLE] = 32'h0000_00FF;
      shadow[REG_RLS_CONFIG]   = RLS_CONFIG_RESET;
      shadow[REG_RLS_STATUS]   = RLS_STATUS_RESET;
    endfunction

    function void reset_model_state();
      gp_model     fresh;
      gp_candidate first;
      fresh = new();
      first = new(fresh);
      candidates.delete();
      candidates.push_back(first);
      timing.unlock();
      for (int i = 0; i < 32; i++)
        pending[i].open = 1'b0;
      reset_shadow();
      ever_locked  = 1'b0;
      was_locked   = 1'b0;
      expect_cycle = -1;
      for (int i = 0; i < CYCLE_MAP; i++) begin
        step_of_cycle[i]   = 0;
        frame_of_cycle[i]  = 0;
        locked_of_cycle[i] = 1'b0;
      end
      for (int i = 0; i < STEP_MAP; i++) begin
        rls_status_of_step[i] = RLS_STATUS_RESET;
      end
    endfunction

    function void main_reset(longint at_cycle);
      reset_model_state();
      status.reset(at_cycle);
    endfunction

    function int current_step();
      return candidates[0].model.step_count;
    endfunction

    function int step_at(longint at_cycle);
      return step_of_cycle[int'(at_cycle % CYCLE_MAP)];
    endfunction

    // absolute frame from which the next RLS update serves the estimates, or -1
    function int rls_apply_step();
      return candidates[0].model.update_apply_step();
    endfunction

    function bit [2:0] rls_canceller();
      return candidates[0].model.status_canceller();
    endfunction

    // ------------------------------------------------------------------------
    // candidates: one model per possible landing frame of a write in traffic
    // ------------------------------------------------------------------------

    function int window_low(window_kind_e kind);
      return (kind == WINDOW_WEIGHT) ? 1 : -1;
    endfunction

    function int window_high(window_kind_e kind);
      return (kind == WINDOW_WEIGHT) ? 3 : 1;
    endfunction

    function window_kind_e write_window(bit [7:0] address);
      if (register_kind(address) == REG_KIND_WEIGHT)
        return WINDOW_WEIGHT;
      if ((address >= REG_DELAY_ISO0 && address <= REG_DELAY_PIM0 + 8'd3) || address == REG_NCO4 ||
          address == REG_NCO5)
        return WINDOW_FRAME;
      return WINDOW_AT_ONCE;
    endfunction

    // registers whose value reaches the sample model
    function bit model_register(bit [7:0] address);
      reg_kind_e kind;
      kind = register_kind(address);
      return kind == REG_KIND_WEIGHT || (kind == REG_KIND_CONFIG && address != REG_CONTROL &&
                                         address != REG_INPUT_ENABLE);
    endfunction

    function int pending_open(bit [7:0] address, bit [31:0] data, longint request_start);
      int id;
      id           = pending_next;
      pending_next = (pending_next + 1) % 32;
      if (pending[id].open)
        fail("bench: too many register writes pending");
      pending[id].open       = 1'b1;
      pending[id].answered   = 1'b0;
      pending[id].may_never  = 1'b0;
      pending[id].address    = address;
      pending[id].data       = data;
      pending[id].kind       = write_window(address);
      pending[id].first_step = step_at(request_start) + window_low(pending[id].kind);
      pending[id].last_step  = 0;
      return id;
    endfunction

    function bit pending_any();
      for (int id = 0; id < 32; id++)
        if (pending[id].open)
          return 1'b1;
      return 1'b0;
    endfunction

    function void drop_applied(int id, bit keep_value);
      gp_candidate kept [$];
      foreach (candidates[i])
        if (candidates[i].applied[id] == keep_value)
          kept.push_back(candidates[i]);
      candidates = kept;
    endfunction

    // the write was refused or never reached the main domain
    function void pending_refused(int id);
      if (!pending[id].open)
        return;
      drop_applied(id, 1'b0);
      pending[id].open = 1'b0;
    endfunction

    function void pending_answered(int id, longint answer_cycle);
      pending[id].answered  = 1'b1;
      pending[id].last_step = step_at(answer_cycle) + window_high(pending[id].kind);
    endfunction

    // A ring reset cut the transfer: the write may or may not be done and lands soon if at all.
    // Its models stay apart until a read of the register tells which is true.
    function void pending_cut(int id);
      pending[id].answered  = 1'b1;
      pending[id].may_never = 1'b1;
      pending[id].last_step = current_step() + window_high(pending[id].kind) + 1;
    endfunction

    function void resolve_cut(bit [7:0] address, bit done);
      for (int id = 0; id < 32; id++) begin
        if (!pending[id].open || !pending[id].may_never || pending[id].address != address)
          continue;
        pending[id].may_never = 1'b0;
        if (done) begin
          drop_applied(id, 1'b1);
          pending[id].last_step = current_step();
        end else begin
          pending_refused(id);
        end
      end
    endfunction

    function void merge_candidates();
      gp_candidate kept [$];
      bit          duplicate;
      foreach (candidates[i]) begin
        duplicate = 1'b0;
        foreach (kept[j])
          if (kept[j].model.same_state(candidates[i].model))
            duplicate = 1'b1;
        if (!duplicate)
          kept.push_back(candidates[i]);
      end
      candidates = kept;
    endfunction

    function void pending_close(int id);
      landing_first        = 1 << 30;
      landing_last         = -1;
      landing_window_first = pending[id].first_step;
      landing_window_last  = pending[id].last_step;
      begin
        gp_candidate kept [$];
        foreach (candidates[i])
          if (candidates[i].applied[id] && candidates[i].landing[id] <= pending[id].last_step)
            kept.push_back(candidates[i]);
        if (kept.size() == 0) begin
          fail($sformatf("register 0x%02h write: no landing frame from %0d to %0d matches the outputs",
                         pending[id].address, pending[id].first_step, pending[id].last_step));
          kept.push_back(candidates[0]);
        end
        candidates = kept;
      end
      foreach (candidates[i]) begin
        if (candidates[i].landing[id] < landing_first)
          landing_first = candidates[i].landing[id];
        if (candidates[i].landing[id] > landing_last)
          landing_last = candidates[i].landing[id];
        candidates[i].applied[id] = 1'b0;
        candidates[i].landing[id] = -1;
      end
      pending[id].open = 1'b0;
      merge_candidates();
    endfunction

    // before the step of frame m: fork the models in which a write lands at m
    function void candidates_before_step();
      int          step;
      int          count;
      gp_candidate twin;
      step = current_step() + 1;
      for (int id = 0; id < 32; id++) begin
        if (!pending[id].open || step < pending[id].first_step)
          continue;
        if (pending[id].answered && step > pending[id].last_step) begin
          if (!pending[id].may_never)
            pending_close(id);
          continue;
        end
        count = candidates.size();
        for (int i = 0; i < count; i++) begin
          if (candidates[i].applied[id])
            continue;
          twin = candidates[i].copy();
          twin.model.write_register(pending[id].address, pending[id].data);
          twin.applied[id] = 1'b1;
          twin.landing[id] = step;
          candidates.push_back(twin);
        end
      end
      if (candidates.size() > 96) begin
        fail("bench: too many candidate models");
        merge_candidates();
      end
    endfunction

    function void apply_everywhere(bit [7:0] address, bit [31:0] data);
      foreach (candidates[i])
        candidates[i].model.write_register(address, data);
    endfunction

    // ------------------------------------------------------------------------
    // bookkeeping of a register access, and the check of a read
    // ------------------------------------------------------------------------

    // write answered: returns nothing; tracked writes were opened at the request's end
    function void write_done(bit [7:0] address, bit [31:0] data, longint request_end, longint answer_cycle,
                             bit tracked, int id);
      case (register_kind(address))
        REG_KIND_CONFIG: shadow[address] = config_store(address, data);
        REG_KIND_STATUS: status.clear({14'd0, data[17], 1'b0, data[15:0]}, request_end, answer_cycle);
        default: ;
      endcase
      if (tracked) begin
        pending_answered(id, answer_cycle);
      end else if (model_register(address)) begin
        if (timing.locked)
          fail("bench: register write raced the lock");
        apply_everywhere(address, data);
      end
    endfunction

    // the masked field of RLS_STATUS equals the model's at some frame of the window
    function bit rls_status_seen(bit [31:0] value, bit [31:0] mask, int first_step, int last_step);
      for (int s = first_step; s <= last_step; s++)
        if (s >= 0 && s <= current_step() && ((rls_status_of_step[s % STEP_MAP] ^ value) & mask) == 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function void check_read(bit [7:0] address, bit [31:0] value, longint first, longint last);
      int     first_step;
      int     last_step;
      int     canceller;
      int     tap;
      bit     ok;
      first_step = step_at(first);
      last_step  = step_at(last);

      case (register_kind(address))
        REG_KIND_CONFIG: begin
          if (value != shadow[address])
            fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, shadow[address]));
        end

        REG_KIND_WEIGHT: begin
          canceller = (int'(address) - int'(REG_WEIGHT0)) / 16;
          tap       = (int'(address) - int'(REG_WEIGHT0)) % 16;
          ok        = 1'b0;
          foreach (candidates[i]) begin
            if (!timing.locked && !locked_of_cycle[int'(first % CYCLE_MAP)]) begin
              if (register_from_weight(candidates[i].model.weight[canceller][tap]) == value)
                ok = 1'b1;
            end else if (candidates[i].model.weight_held(canceller, tap, first_step, last_step + 2, value)) begin
              ok = 1'b1;
            end
          end
          if (value[15:12] != {4{value[11]}} || value[31:28] != {4{value[27]}})
            ok = 1'b0;
          if (!ok)
            fail($sformatf("weight %0d.%0d reads 0x%08h, expected 0x%08h", canceller, tap, value,
                           register_from_weight(candidates[0].model.weight[canceller][tap])));
        end

        REG_KIND_STATUS: begin
          for (int b = 0; b < 32; b++) begin
            if (b == 16) begin
              if (!status.locked_may_be(value[16], first, last))
                fail($sformatf("STATUS.locked reads %0d", value[16]));
            end else if (value[b] && !status.may_be_set(b, first, last)) begin
              fail($sformatf("STATUS bit %0d reads 1, no event since its clear", b));
            end else if (!value[b] && status.must_be_set(b, first, last)) begin
              fail($sformatf("STATUS bit %0d reads 0 after its event", b));
            end
          end
          if (value[31:18] != 0)
            fail($sformatf("STATUS unused bits read 0x%08h", value));
        end

        default: begin
          case (address)
            REG_ID:
              if (value != ID_VALUE)
                fail($sformatf("ID reads 0x%08h", value));

            REG_FRAME_INDEX: begin
              ok = 1'b0;
              for (longint c = first - 3; c <= last + 3 && c <= now; c++) begin
                if (!locked_of_cycle[int'(c % CYCLE_MAP)])
                  ok = 1'b1;
                else if (frame_of_cycle[int'(c % CYCLE_MAP)] == value)
                  ok = 1'b1;
              end
              if (!ever_locked && value != 0)
                ok = 1'b0;
              if (!ok)
                fail($sformatf("FRAME_INDEX reads %0d, frames %0d to %0d", value,
                               frame_of_cycle[int'(first % CYCLE_MAP)], frame_of_cycle[int'(last % CYCLE_MAP)]));
            end

            REG_RLS_STATUS: begin
              if (!ever_locked && value != RLS_STATUS_RESET)
                fail($sformatf("RLS_STATUS reads 0x%08h before the first lock", value));
              if (!rls_status_seen(value, 32'h0000_0007, first_step - 2, last_step + 1))
                fail($sformatf("RLS_STATUS canceller field reads %0d", value[2:0]));
              // an idle engine may hold its last sub-window count or clear it
              if (!rls_status_seen(value, 32'h0000_00F0, first_step - 4, last_step + 1) &&
                  !(value[2:0] == 3'd7 && value[7:4] == 4'd0))
                fail($sformatf("RLS_STATUS sub-window field reads %0d", value[7:4]));
              if (!rls_status_seen(value, 32'h007F_FF00, first_step - 2, last_step + 1))
                fail($sformatf("RLS_STATUS counts read %0d updates issued, %0d coordinate updates",
                               value[15:8], value[22:16]));
              if (value[31:23] != 0 || value[3] != 0)
                fail($sformatf("RLS_STATUS unused bits read 0x%08h", value));
            end

            default: begin
              ok = 1'b0;
              foreach (candidates[i]) begin
                if (candidates[i].model.power_value[address - REG_POWER0] == value)
                  ok = 1'b1;
                if (candidates[i].model.power_change_step[address - REG_POWER0] >= first_step - 1 &&
                    candidates[i].model.power_previous[address - REG_POWER0] == value)
                  ok = 1'b1;
              end
              if (!ok)
                fail($sformatf("POWER%0d reads %0d, expected %0d", address - REG_POWER0, value,
                               candidates[0].model.power_value[address - REG_POWER0]));
            end
          endcase
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // streams: output checks, driver, frame timing and model steps
    // ------------------------------------------------------------------------

    function void record_rls_status();
      gp_model model;
      int      step;
      model = candidates[0].model;
      step  = model.step_count % 4096;
      rls_status_of_step[step] = model.rls_status();
    endfunction

    function void check_outputs(bit [3:0] out_valid, bit [3:0][31:0] out_data);
      bit          match;
      bit          any_match;
      gp_candidate kept [$];
      gp_model     model;

      if (!outputs_judged)
        return;

      // tdata is zero whenever tvalid is low
      for (int p = 0; p < NUM_PATHS; p++)
        if (!out_valid[p] && out_data[p] != 0)
          fail($sformatf("path %0d: tdata 0x%08h while tvalid is low", p, out_data[p]));

      if (now != expect_cycle) begin
        if (out_valid != 0)
          fail($sformatf("output tvalid 0b%04b outside slot 3", out_valid));
      end else begin
        if (out_valid != expect_valid)
          fail($sformatf("frame %0d: output tvalid 0b%04b, expected 0b%04b", candidates[0].model.frame,
                         out_valid, expect_valid));
        any_match = 1'b0;
        foreach (candidates[i]) begin
          model = candidates[i].model;
          match = 1'b1;
          for (int p = 0; p < NUM_PATHS; p++)
            if (expect_valid[p] && out_data[p] != word_from_sample(model.out_sample[p]))
              match = 1'b0;
          if (match) begin
            kept.push_back(candidates[i]);
            any_match = 1'b1;
          end
        end
        if (any_match) begin
          candidates = kept;
        end else begin
          model = candidates[0].model;
          for (int p = 0; p < NUM_PATHS; p++)
            if (expect_valid[p] && out_data[p] != word_from_sample(model.out_sample[p]))
              fail($sformatf("frame %0d path %0d: output 0x%08h, expected 0x%08h (%0d models)", model.frame, p,
                             out_data[p], word_from_sample(model.out_sample[p]), candidates.size()));
          kept.delete();
          kept.push_back(candidates[0]);
          candidates = kept;
        end
      end

      // rates, receive latency and impulse responses
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (!out_valid[p])
          continue;
        if (power_span_on) begin
          power_sum_span[p] += longint'($signed(out_data[p][15:0])) * longint'($signed(out_data[p][15:0])) +
                               longint'($signed(out_data[p][31:16])) * longint'($signed(out_data[p][31:16]));
          power_count_span[p]++;
        end
        if (capture_nonzero && out_data[p] != 0)
          nonzero_cycle[p].push_back(now);
        if (int'(now - rx_cycle[p]) > rx_latency_worst)
          rx_latency_worst = int'(now - rx_cycle[p]);
        if (output_count[p] == 0)
          output_first[p] = now;
        output_last[p] = now;
        output_count[p]++;
      end
    endfunction

    function void drive_inputs(bit main_in_reset, output bit [7:0] in_valid, output bit [7:0][31:0] in_data);
      bit [7:0]     valid;
      bit [31:0]    word [NUM_INPUTS];
      bit [31:0]    data [NUM_INPUTS];
      frame_event_t event_now;
      cplx_t        rx [NUM_PATHS];
      cplx_t        reference [NUM_PATHS];
      bit [3:0]     rx_valid;
      bit           enable;

      valid = '0;
      for (int i = 0; i < NUM_INPUTS; i++)
        data[i] = garbage.next();

      // stimulus: one strobe every 15 cycles, with drops, moves and stray tvalids
      if (traffic_on) begin
        if (strobe_countdown == 0) begin
          stimulus_frame = stimulus.frame;
          stimulus.next(word);
          valid = present_mask;
          if (drop_mask.exists(stimulus_frame))
            valid = valid & ~drop_mask[stimulus_frame];
          for (int i = 0; i < NUM_INPUTS; i++)
            if (valid[i])
              data[i] = word[i];
          strobe_cycle[stimulus_frame] = now;
          strobe_countdown = FRAME_CYCLES - 1 + strobe_shift;
          strobe_shift     = 0;
          stimulus_slot    = 0;
        end else begin
          strobe_countdown--;
          stimulus_slot++;
        end
        if (inject_mask.exists(stimulus_frame * 16 + stimulus_slot) && stimulus_slot != 0)
          valid = valid | inject_mask[stimulus_frame * 16 + stimulus_slot];
      end
      for (int i = 0; i < NUM_INPUTS; i++) begin
        in_valid[i] = valid[i];
        in_data[i]  = data[i];
      end

      // frame timing as the design sees these inputs
      enable    = shadow[REG_CONTROL][0] && !main_in_reset;
      event_now = timing.cycle(enable, shadow[REG_INPUT_ENABLE][7:0], main_in_reset ? 8'd0 : valid);
      if (was_locked && !timing.locked) begin
        foreach (candidates[i])
          candidates[i].model.flush();
        record_rls_status();
      end
      was_locked = timing.locked;
      status.note_locked(timing.locked, now);
      if (event_now.lock) begin
        foreach (candidates[i])
          candidates[i].model.flush();
        ever_locked = 1'b1;
      end
      if (event_now.relock)
        status.note(32'h0002_0000, now);
      status.note({24'd0, event_now.phase_error}, now);
      status.note({16'd0, event_now.gap, 8'd0}, now);

      if (event_now.frame_start) begin
        candidates_before_step();
        for (int p = 0; p < NUM_PATHS; p++) begin
          rx_valid[p]  = event_now.accepted[p];
          rx[p]        = sample_from_word(data[p]);
          reference[p] = event_now.accepted[4 + p] ? sample_from_word(data[4 + p]) : CPLX_ZERO;
          if (rx_valid[p])
            rx_cycle[p] = now;
        end
        foreach (candidates[i])
          candidates[i].model.step(rx_valid, rx, reference);
        expect_cycle = now + OUTPUT_SLOT;
        expect_valid = rx_valid;
        record_rls_status();
        foreach (candidates[i]) begin
          if (candidates[i].model.sum_overflow)
            fail("model: a correlation sum left its 32-bit range");
          if (candidates[i].model.residual_overflow)
            fail("model: a solver residual left its 48-bit range");
          candidates[i].model.sum_overflow      = 1'b0;
          candidates[i].model.residual_overflow = 1'b0;
        end
      end

      step_of_cycle[int'(now % CYCLE_MAP)]   = current_step();
      frame_of_cycle[int'(now % CYCLE_MAP)]  = timing.frame_index;
      locked_of_cycle[int'(now % CYCLE_MAP)] = timing.locked;
    endfunction

    // one falling edge of clk: check the outputs of this cycle, then drive the next inputs
    function void falling_edge(longint at_cycle, bit in_reset, bit reset_seen, bit [3:0] seen_valid,
                               bit [3:0][31:0] seen_data, output bit [7:0] drive_valid,
                               output bit [7:0][31:0] drive_data);
      now = at_cycle;
      if (reset_seen)
        outputs_judged = 1'b1;
      check_outputs(seen_valid, seen_data);
      drive_inputs(in_reset, drive_valid, drive_data);
    endfunction

  endclass

endpackage

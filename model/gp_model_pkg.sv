// ============================================================================
// gp_model_pkg.sv : bit-exact reference model of Grodno-PIMC
// ============================================================================

`timescale 1ns / 1ps

package gp_model_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int NUM_PATHS        = 4;
  localparam int NUM_INPUTS       = 8;
  localparam int NUM_CANCELLERS   = 6;
  localparam int ISO_TAPS         = 12;
  localparam int PIM_TAPS         = 6;
  localparam int MAX_TAPS         = 12;
  localparam int HISTORY_DEPTH    = 1024;
  localparam int FRAME_CYCLES     = 15;
  localparam int OUTPUT_SLOT      = 3;
  localparam int MAX_SUBWINDOWS   = 12;
  localparam int CLEAR_FRAMES     = 64;
  localparam int ISSUE_FRAMES     = 254;
  localparam int UPDATE_FRAMES    = 256;
  localparam int TURN_ALIGN       = 16;
  localparam int POWER_BLOCK      = 1024;
  localparam int WEIGHT_HISTORY   = 16;

  localparam bit [7:0]  NODE_ADDRESS      = 8'h50;
  localparam bit [7:0]  CMD_WRITE         = 8'h01;
  localparam bit [7:0]  CMD_READ          = 8'h02;
  localparam bit [7:0]  ST_WRITE_DONE     = 8'h81;
  localparam bit [7:0]  ST_READ_DONE      = 8'h82;
  localparam bit [7:0]  ST_IN_RESET       = 8'hE0;
  localparam bit [7:0]  ST_UNKNOWN        = 8'hE1;
  localparam bit [7:0]  ST_UNMAPPED       = 8'hE2;

  localparam bit [7:0]  REG_ID            = 8'h00;
  localparam bit [7:0]  REG_CONTROL       = 8'h01;
  localparam bit [7:0]  REG_INPUT_ENABLE  = 8'h02;
  localparam bit [7:0]  REG_ADAPT_ENABLE  = 8'h03;
  localparam bit [7:0]  REG_DELAY_ISO0    = 8'h04;
  localparam bit [7:0]  REG_DELAY_ISO1    = 8'h05;
  localparam bit [7:0]  REG_DELAY_ISO2    = 8'h06;
  localparam bit [7:0]  REG_DELAY_ISO3    = 8'h07;
  localparam bit [7:0]  REG_DELAY_PIM0    = 8'h08;
  localparam bit [7:0]  REG_PIM_SELECT    = 8'h0C;
  localparam bit [7:0]  REG_NCO4          = 8'h0D;
  localparam bit [7:0]  REG_NCO5          = 8'h0E;
  localparam bit [7:0]  REG_RLS_CONFIG    = 8'h10;
  localparam bit [7:0]  REG_STATUS        = 8'h11;
  localparam bit [7:0]  REG_RLS_STATUS    = 8'h12;
  localparam bit [7:0]  REG_FRAME_INDEX   = 8'h13;
  localparam bit [7:0]  REG_POWER0        = 8'h14;
  localparam bit [7:0]  REG_WEIGHT0       = 8'h40;

  localparam bit [31:0] ID_VALUE          = 32'h4750_4D43;
  localparam bit [31:0] RLS_CONFIG_RESET  = 32'h2004_1010;
  localparam bit [31:0] RLS_STATUS_RESET  = 32'h0000_0007;

  typedef enum int {
    REG_KIND_NONE,
    REG_KIND_RO,
    REG_KIND_CONFIG,
    REG_KIND_STATUS,
    REG_KIND_WEIGHT
  } reg_kind_e;

  // taps of each canceller
  function automatic int canceller_taps(int canceller);
    return (canceller < NUM_PATHS) ? ISO_TAPS : PIM_TAPS;
  endfunction

  // path from which a canceller's estimate is subtracted
  function automatic int canceller_path(int canceller);
    if (canceller < NUM_PATHS)
      return canceller;
    return (canceller == 4) ? 1 : 3;
  endfunction

  function automatic reg_kind_e register_kind(bit [7:0] address);
    int canceller;
    int tap;
    if (address >= REG_WEIGHT0 && address < REG_WEIGHT0 + 8'd96) begin
      canceller = (int'(address) - int'(REG_WEIGHT0)) / 16;
      tap       = (int'(address) - int'(REG_WEIGHT0)) % 16;
      return (tap < canceller_taps(canceller)) ? REG_KIND_WEIGHT : REG_KIND_NONE;
    end
    case (address)
      REG_ID, REG_RLS_STATUS, REG_FRAME_INDEX:            return REG_KIND_RO;
      REG_POWER0, REG_POWER0 + 1, REG_POWER0 + 2,
      REG_POWER0 + 3:                                     return REG_KIND_RO;
      REG_STATUS:                                         return REG_KIND_STATUS;
      REG_CONTROL, REG_INPUT_ENABLE, REG_ADAPT_ENABLE,
      REG_PIM_SELECT, REG_NCO4, REG_NCO5, REG_RLS_CONFIG: return REG_KIND_CONFIG;
      default: begin
        if (address >= REG_DELAY_ISO0 && address <= REG_DELAY_PIM0 + 3)
          return REG_KIND_CONFIG;
        return REG_KIND_NONE;
      end
    endcase
  endfunction

  // stored value of a configuration register after a write
  function automatic bit [31:0] config_store(bit [7:0] address, bit [31:0] data);
    bit [7:0] decimation;
    bit [7:0] snapshots;
    bit [3:0] subwindows;
    bit [6:0] update_limit;
    case (address)
      REG_CONTROL:      return {31'd0, data[0]};
      REG_INPUT_ENABLE: return {24'd0, data[7:0]};
      REG_ADAPT_ENABLE: return {26'd0, data[5:0]};
      REG_PIM_SELECT:   return {30'd0, data[1:0]};
      REG_NCO4,
      REG_NCO5:         return {8'd0, data[23:0]};
      REG_RLS_CONFIG: begin
        decimation   = (data[7:0] < 8'd16) ? 8'd16 : data[7:0];
        snapshots    = (data[15:8] == 8'd0) ? 8'd1 : (data[15:8] > 8'd128) ? 8'd128 : data[15:8];
        subwindows   = (data[19:16] == 4'd0) ? 4'd1 : (data[19:16] > 4'd12) ? 4'd12 : data[19:16];
        update_limit = (data[30:24] == 7'd0) ? 7'd1 : (data[30:24] > 7'd64) ? 7'd64 : data[30:24];
        return {1'b0, update_limit, 4'd0, subwindows, snapshots, decimation};
      end
      default:          return {22'd0, data[9:0]};
    endcase
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  typedef struct packed {
    longint re;
    longint im;
  } cplx_t;

  localparam cplx_t CPLX_ZERO = '0;

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic cplx_t cmul(cplx_t a, cplx_t b);
    cplx_t product;
    product.re = a.re * b.re - a.im * b.im;
    product.im = a.re * b.im + a.im * b.re;
    return product;
  endfunction

  function automatic cplx_t conj(cplx_t a);
    cplx_t result;
    result.re = a.re;
    result.im = -a.im;
    return result;
  endfunction

  function automatic cplx_t cadd(cplx_t a, cplx_t b);
    cplx_t result;
    result.re = a.re + b.re;
    result.im = a.im + b.im;
    return result;
  endfunction

  function automatic cplx_t csub(cplx_t a, cplx_t b);
    cplx_t result;
    result.re = a.re - b.re;
    result.im = a.im - b.im;
    return result;
  endfunction

  function automatic cplx_t rnd_sat(cplx_t a, int shift);
    cplx_t result;
    result.re = sat16(rnd(a.re, shift));
    result.im = sat16(rnd(a.im, shift));
    return result;
  endfunction

  function automatic cplx_t cplx(longint re, longint im);
    cplx_t result;
    result.re = re;
    result.im = im;
    return result;
  endfunction

  // ==========================================================================
  // Word formats
  // ==========================================================================

  function automatic cplx_t sample_from_word(bit [31:0] word);
    return cplx(longint'($signed(word[15:0])), longint'($signed(word[31:16])));
  endfunction

  function automatic bit [31:0] word_from_sample(cplx_t sample);
    bit [15:0] i_part;
    bit [15:0] q_part;
    i_part = 16'(sample.re);
    q_part = 16'(sample.im);
    return {q_part, i_part};
  endfunction

  // ring layout: [11:0] I, [27:16] Q
  function automatic cplx_t weight_from_register(bit [31:0] data);
    return cplx(longint'($signed(data[11:0])), longint'($signed(data[27:16])));
  endfunction

  // read-back layout, sign-extended to 16 bits per component
  function automatic bit [31:0] register_from_weight(cplx_t weight);
    bit [15:0] i_part;
    bit [15:0] q_part;
    i_part = 16'(weight.re);
    q_part = 16'(weight.im);
    return {q_part, i_part};
  endfunction

  // ==========================================================================
  // NCO tables and basis generator
  // ==========================================================================

  localparam real PI = 3.14159265358979323846;

  function automatic longint sin_table(int index);
    return longint'(32767.0 * $sin(2.0 * PI * real'(index) / 1024.0));
  endfunction

  function automatic longint cos_table(int index);
    return longint'(32767.0 * $cos(2.0 * PI * real'(index) / 1024.0));
  endfunction

  typedef struct packed {
    cplx_t b3;
    cplx_t b5;
  } basis_t;

  function automatic basis_t basis_products(cplx_t squared, cplx_t other, bit [23:0] phase);
    basis_t result;
    cplx_t  square;
    cplx_t  p3;
    cplx_t  p5;
    cplx_t  rotation;
    longint magnitude;
    int     index;

    square.re = sat16(rnd(squared.re * squared.re - squared.im * squared.im, 15));
    square.im = sat16(rnd(2 * squared.re * squared.im, 15));
    magnitude = sat16(rnd(squared.re * squared.re + squared.im * squared.im, 15));

    p3    = rnd_sat(cmul(square, conj(other)), 15);
    p5.re = sat16(rnd(p3.re * magnitude, 15));
    p5.im = sat16(rnd(p3.im * magnitude, 15));

    index     = int'(phase[23:14]);
    rotation  = cplx(cos_table(index), sin_table(index));
    result.b3 = rnd_sat(cmul(p3, rotation), 15);
    result.b5 = rnd_sat(cmul(p5, rotation), 15);
    return result;
  endfunction

  // ==========================================================================
  // Sliding-window solver
  // ==========================================================================

  typedef cplx_t matrix_t [MAX_TAPS][MAX_TAPS];
  typedef cplx_t vector_t [MAX_TAPS];

  localparam longint RESIDUAL_LIMIT = longint'(1) <<< 47;
  localparam longint SUM_MAX        = 64'sh0000_0000_7FFF_FFFF;
  localparam longint SUM_MIN        = -64'sh0000_0000_8000_0000;

  // full matrix element from the stored upper triangle
  function automatic cplx_t matrix_element(const ref matrix_t upper, input int row, input int column);
    if (row <= column)
      return upper[row][column];
    return conj(upper[column][row]);
  endfunction

  function automatic bit residual_fits(cplx_t value);
    return value.re < RESIDUAL_LIMIT && value.re >= -RESIDUAL_LIMIT &&
           value.im < RESIDUAL_LIMIT && value.im >= -RESIDUAL_LIMIT;
  endfunction

  // dichotomous coordinate descent on R w = 2^11 b, from the given weights
  function automatic int solve_dcd(const ref matrix_t upper, const ref vector_t vector_b,
                                   input int taps, input int update_limit,
                                   ref vector_t weights, ref bit overflow);
    vector_t residual;
    cplx_t   element;
    longint  threshold;
    longint  delta;
    int      updates;
    bit      any_update;
    bit      done;

    overflow = 1'b0;
    for (int i = 0; i < taps; i++) begin
      residual[i].re = vector_b[i].re <<< 11;
      residual[i].im = vector_b[i].im <<< 11;
      for (int j = 0; j < taps; j++)
        residual[i] = csub(residual[i], cmul(matrix_element(upper, i, j), weights[j]));
      if (!residual_fits(residual[i]))
        overflow = 1'b1;
    end

    updates = 0;
    done    = 1'b0;
    for (int step = 11; step >= 0 && !done; step--) begin
      do begin
        any_update = 1'b0;
        for (int n = 0; n < taps && !done; n++) begin
          threshold = upper[n][n].re <<< step;

          // real part of tap n
          if (2 * ((residual[n].re < 0) ? -residual[n].re : residual[n].re) > threshold) begin
            delta = (residual[n].re > 0) ? (longint'(1) <<< step) : -(longint'(1) <<< step);
            if (weights[n].re + delta >= -2048 && weights[n].re + delta <= 2047) begin
              weights[n].re += delta;
              for (int i = 0; i < taps; i++) begin
                element         = matrix_element(upper, i, n);
                residual[i].re -= delta * element.re;
                residual[i].im -= delta * element.im;
                if (!residual_fits(residual[i]))
                  overflow = 1'b1;
              end
              updates++;
              any_update = 1'b1;
              if (updates == update_limit)
                done = 1'b1;
            end
          end

          // imaginary part of tap n
          if (!done && 2 * ((residual[n].im < 0) ? -residual[n].im : residual[n].im) > threshold) begin
            delta = (residual[n].im > 0) ? (longint'(1) <<< step) : -(longint'(1) <<< step);
            if (weights[n].im + delta >= -2048 && weights[n].im + delta <= 2047) begin
              weights[n].im += delta;
              for (int i = 0; i < taps; i++) begin
                element         = matrix_element(upper, i, n);
                residual[i].re += delta * element.im;
                residual[i].im -= delta * element.re;
                if (!residual_fits(residual[i]))
                  overflow = 1'b1;
              end
              updates++;
              any_update = 1'b1;
              if (updates == update_limit)
                done = 1'b1;
            end
          end
        end
      end while (any_update && !done);
    end
    return updates;
  endfunction

  // ==========================================================================
  // Frame timing: lock, relock, phase and gap checks, one call per cycle
  // ==========================================================================

  typedef struct packed {
    bit       frame_start;
    bit       lock;
    bit       relock;
    bit [7:0] accepted;
    bit [7:0] phase_error;
    bit [7:0] gap;
    int       slot;
  } frame_event_t;

  class gp_frame_timing;
    bit          locked;
    int          slot;
    int unsigned frame_index;
    bit [7:0]    delivered;
    bit          any_valid;
    bit          one_slot;
    int          valid_slot;
    bit          relock_armed;
    int          relock_slot;
    bit          first_seen;

    function new();
      unlock();
    endfunction

    function void unlock();
      locked       = 1'b0;
      slot         = 0;
      frame_index  = 0;
      delivered    = '0;
      any_valid    = 1'b0;
      one_slot     = 1'b1;
      valid_slot   = 0;
      relock_armed = 1'b0;
      relock_slot  = 0;
      first_seen   = 1'b0;
    endfunction

    local function void open_frame(bit [7:0] accepted);
      slot       = 0;
      delivered  = accepted;
      any_valid  = 1'b0;
      one_slot   = 1'b1;
      valid_slot = 0;
      first_seen = (accepted != 0);
    endfunction

    // valid: tvalid of the eight inputs in this cycle, INPUT_ENABLE order
    function frame_event_t cycle(bit enable, bit [7:0] input_enable, bit [7:0] valid);
      frame_event_t event_out;
      bit [7:0]     enabled_valid;
      bit           moved;

      event_out     = '0;
      enabled_valid = valid & input_enable;
      if (!enable) begin
        unlock();
        return event_out;
      end

      // lock on the first tvalid of any enabled input
      if (!locked) begin
        if (enabled_valid != 0) begin
          locked                = 1'b1;
          frame_index           = 0;
          relock_armed          = 1'b0;
          open_frame(enabled_valid);
          event_out.frame_start = 1'b1;
          event_out.lock        = 1'b1;
          event_out.accepted    = enabled_valid;
        end
        return event_out;
      end

      slot++;
      if (slot == FRAME_CYCLES) begin
        frame_index++;
        open_frame(enabled_valid);
        event_out.frame_start = 1'b1;
        event_out.accepted    = enabled_valid;
        event_out.slot        = 0;
        if (enabled_valid != 0)
          relock_armed = 1'b0;
        return event_out;
      end
      event_out.slot = slot;

      // second moved strobe in the same slot: new frame 0 here
      if (enabled_valid != 0 && !first_seen) begin
        first_seen = 1'b1;
        if (relock_armed && slot == relock_slot) begin
          relock_armed          = 1'b0;
          frame_index           = 0;
          open_frame(enabled_valid);
          event_out.frame_start = 1'b1;
          event_out.lock        = 1'b1;
          event_out.relock      = 1'b1;
          event_out.accepted    = enabled_valid;
          event_out.slot        = 0;
          return event_out;
        end
        relock_armed = 1'b0;
      end

      if (enabled_valid != 0) begin
        event_out.phase_error = enabled_valid;
        if (any_valid && valid_slot != slot)
          one_slot = 1'b0;
        any_valid  = 1'b1;
        valid_slot = slot;
      end

      // end of frame
      if (slot == FRAME_CYCLES - 1) begin
        event_out.gap = input_enable & ~delivered;
        moved         = (delivered == 0) && any_valid && one_slot;
        relock_armed  = moved;
        relock_slot   = valid_slot;
      end
      return event_out;
    endfunction
  endclass

  // ==========================================================================
  // Sample-level model: history, basis, cancellers, cancel stage, meters, RLS
  // ==========================================================================

  class gp_model;

    // configuration registers
    bit [31:0]   config_value [256];
    cplx_t       weight [NUM_CANCELLERS][MAX_TAPS];

    // frame state since the last lock
    int          frame;
    cplx_t       history [NUM_PATHS][HISTORY_DEPTH];
    cplx_t       tap_line [NUM_PATHS][ISO_TAPS];
    cplx_t       b3_line [2][3];
    cplx_t       b5_line [2][3];
    int          delay_iso_held [NUM_PATHS];
    int          delay_pim_held [4];
    bit [23:0]   nco_phase [2];

    // results of the last frame
    bit [3:0]    out_valid;
    cplx_t       out_sample [NUM_PATHS];
    cplx_t       accumulator [NUM_CANCELLERS];
    cplx_t       regressor [NUM_CANCELLERS][MAX_TAPS];
    cplx_t       desired [NUM_CANCELLERS];

    // power meters
    longint      power_sum [NUM_PATHS];
    int          power_count [NUM_PATHS];
    bit [31:0]   power_value [NUM_PATHS];
    bit [31:0]   power_previous [NUM_PATHS];
    int          power_change_step [NUM_PATHS];

    // RLS engine
    bit          turn_active;
    int          turn_canceller;
    int          last_canceller;
    int          turn_start;
    int          cfg_decimation;
    int          cfg_snapshots;
    int          cfg_subwindows;
    int          cfg_update_limit;
    cplx_t       start_weights [MAX_TAPS];
    matrix_t     current_r;
    vector_t     current_b;
    matrix_t     sub_r [MAX_SUBWINDOWS];
    vector_t     sub_b [MAX_SUBWINDOWS];
    matrix_t     window_r;
    vector_t     window_b;
    int          closed_subwindows;
    int          subwindow_count;
    bit          solve_pending;
    int          solve_issue_frame;
    int          solve_updates;
    cplx_t       solve_result [MAX_TAPS];
    bit          update_waiting;
    int          update_step;
    int          update_canceller;
    cplx_t       update_weights [MAX_TAPS];
    int          solves_started;
    int          updates_issued;
    int          issued_updates;
    bit          sum_overflow;
    bit          residual_overflow;
    longint      sum_peak;

    // Loop bounds held in variables keep the simulator from unrolling large loops.
    int          tap_span;
    int          subwindow_span;
    int          canceller_span;

    // absolute frame count since reset, and a short history of every weight
    int          step_count;
    int          weight_change_step [NUM_CANCELLERS * 16][WEIGHT_HISTORY];
    bit [31:0]   weight_change_value [NUM_CANCELLERS * 16][WEIGHT_HISTORY];
    int          weight_changes [NUM_CANCELLERS * 16];

    function new();
      tap_span       = MAX_TAPS;
      subwindow_span = MAX_SUBWINDOWS;
      canceller_span = NUM_CANCELLERS;
      reset();
    endfunction

    function gp_model copy();
      gp_model twin;
      twin = new this;
      return twin;
    endfunction

    // equal in every state that can reach an output (the history depends only on the inputs)
    function bit same_state(gp_model other);
      if (frame != other.frame || turn_active != other.turn_active || last_canceller != other.last_canceller ||
          solves_started != other.solves_started || updates_issued != other.updates_issued ||
          update_waiting != other.update_waiting || subwindow_count != other.subwindow_count)
        return 1'b0;
      for (int i = 0; i < 256; i++)
        if (config_value[i] != other.config_value[i])
          return 1'b0;
      for (int c = 0; c < canceller_span; c++)
        for (int k = 0; k < tap_span; k++)
          if (weight[c][k] != other.weight[c][k])
            return 1'b0;
      for (int p = 0; p < NUM_PATHS; p++) begin
        for (int k = 0; k < ISO_TAPS; k++)
          if (tap_line[p][k] != other.tap_line[p][k])
            return 1'b0;
        if (delay_iso_held[p] != other.delay_iso_held[p] || delay_pim_held[p] != other.delay_pim_held[p])
          return 1'b0;
        if (power_sum[p] != other.power_sum[p] || power_count[p] != other.power_count[p] ||
            power_value[p] != other.power_value[p])
          return 1'b0;
      end
      for (int u = 0; u < 2; u++) begin
        for (int k = 0; k < 3; k++)
          if (b3_line[u][k] != other.b3_line[u][k] || b5_line[u][k] != other.b5_line[u][k])
            return 1'b0;
        if (nco_phase[u] != other.nco_phase[u])
          return 1'b0;
      end
      if (update_waiting && (update_step != other.update_step || update_canceller != other.update_canceller))
        return 1'b0;
      for (int k = 0; k < tap_span; k++)
        if (update_waiting && update_weights[k] != other.update_weights[k])
          return 1'b0;
      if (!turn_active)
        return 1'b1;
      if (turn_canceller != other.turn_canceller || turn_start != other.turn_start ||
          cfg_decimation != other.cfg_decimation || cfg_snapshots != other.cfg_snapshots ||
          cfg_subwindows != other.cfg_subwindows || cfg_update_limit != other.cfg_update_limit ||
          closed_subwindows != other.closed_subwindows || solve_pending != other.solve_pending)
        return 1'b0;
      if (solve_pending && solve_issue_frame != other.solve_issue_frame)
        return 1'b0;
      for (int i = 0; i < tap_span; i++) begin
        if (start_weights[i] != other.start_weights[i] || current_b[i] != other.current_b[i] ||
            window_b[i] != other.window_b[i] || solve_result[i] != other.solve_result[i])
          return 1'b0;
        for (int j = 0; j < tap_span; j++)
          if (current_r[i][j] != other.current_r[i][j] || window_r[i][j] != other.window_r[i][j])
            return 1'b0;
        for (int s = 0; s < subwindow_span; s++) begin
          if (sub_b[s][i] != other.sub_b[s][i])
            return 1'b0;
          for (int j = 0; j < tap_span; j++)
            if (sub_r[s][i][j] != other.sub_r[s][i][j])
              return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // reset and flush
    // ------------------------------------------------------------------------

    function void reset();
      foreach (config_value[i])
        config_value[i] = '0;
      config_value[REG_INPUT_ENABLE] = 32'h0000_00FF;
      config_value[REG_RLS_CONFIG]   = RLS_CONFIG_RESET;
      for (int c = 0; c < canceller_span; c++)
        for (int k = 0; k < tap_span; k++)
          weight[c][k] = CPLX_ZERO;
      foreach (power_value[p]) begin
        power_value[p]       = '0;
        power_previous[p]    = '0;
        power_change_step[p] = -1000000;
      end
      solves_started    = 0;
      updates_issued    = 0;
      issued_updates    = 0;
      subwindow_count   = 0;
      update_waiting    = 1'b0;
      sum_overflow      = 1'b0;
      residual_overflow = 1'b0;
      sum_peak          = 0;
      step_count        = 0;
      foreach (weight_changes[i])
        weight_changes[i] = 0;
      flush();
    endfunction

    // lock, relock and disable: weights, registers and meters' values stay
    function void flush();
      frame = -1;
      foreach (history[p, n])
        history[p][n] = CPLX_ZERO;
      for (int p = 0; p < NUM_PATHS; p++)
        for (int k = 0; k < tap_span; k++)
          tap_line[p][k] = CPLX_ZERO;
      foreach (b3_line[u, k]) begin
        b3_line[u][k] = CPLX_ZERO;
        b5_line[u][k] = CPLX_ZERO;
      end
      foreach (nco_phase[u])
        nco_phase[u] = '0;
      foreach (power_sum[p]) begin
        power_sum[p]   = 0;
        power_count[p] = 0;
      end
      out_valid      = '0;
      turn_active    = 1'b0;
      last_canceller = -1;
      solve_pending  = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // register writes as the main domain applies them
    // ------------------------------------------------------------------------

    function void write_register(bit [7:0] address, bit [31:0] data);
      int canceller;
      int tap;
      case (register_kind(address))
        REG_KIND_CONFIG:
          config_value[address] = config_store(address, data);
        REG_KIND_WEIGHT: begin
          canceller = (int'(address) - int'(REG_WEIGHT0)) / 16;
          tap       = (int'(address) - int'(REG_WEIGHT0)) % 16;
          set_weight(canceller, tap, weight_from_register(data), step_count + 1);
        end
        default: ;
      endcase
    endfunction

    // first_step: absolute frame whose estimate uses the new value first
    function void set_weight(int canceller, int tap, cplx_t value, int first_step);
      int index;
      int slot;
      index = canceller * 16 + tap;
      slot  = weight_changes[index] % WEIGHT_HISTORY;
      weight[canceller][tap]           = value;
      weight_change_step[index][slot]  = first_step;
      weight_change_value[index][slot] = register_from_weight(value);
      weight_changes[index]++;
    endfunction

    // true when the weight served some frame from first_step to last_step with this value
    function bit weight_held(int canceller, int tap, int first_step, int last_step, bit [31:0] value);
      int        index;
      int        count;
      int        slot;
      bit        known;
      bit [31:0] at_first;
      index    = canceller * 16 + tap;
      count    = (weight_changes[index] < WEIGHT_HISTORY) ? weight_changes[index] : WEIGHT_HISTORY;
      known    = (weight_changes[index] <= WEIGHT_HISTORY);
      at_first = '0;

      // oldest change first, so that the last of several changes at one frame counts
      for (int i = 0; i < count; i++) begin
        slot = (weight_changes[index] - count + i) % WEIGHT_HISTORY;
        if (weight_change_step[index][slot] <= first_step) begin
          known    = 1'b1;
          at_first = weight_change_value[index][slot];
        end else if (weight_change_step[index][slot] <= last_step && weight_change_value[index][slot] == value) begin
          return 1'b1;
        end
      end
      return !known || at_first == value;
    endfunction

    function int delay_iso(int path);
      return int'(config_value[int'(REG_DELAY_ISO0) + path][9:0]);
    endfunction

    function int delay_pim(int index);
      return int'(config_value[int'(REG_DELAY_PIM0) + index][9:0]);
    endfunction

    // ------------------------------------------------------------------------
    // one locked frame
    // ------------------------------------------------------------------------

    local function cplx_t delayed_reference(int path, int delay);
      if (frame - delay < 0)
        return CPLX_ZERO;
      return history[path][(frame - delay) % HISTORY_DEPTH];
    endfunction

    // rx_valid and rx: accepted receive samples; reference: accepted samples, zero when absent
    function void step(bit [3:0] rx_valid, cplx_t rx [NUM_PATHS], cplx_t reference [NUM_PATHS]);
      cplx_t  delayed [NUM_PATHS];
      cplx_t  squared;
      cplx_t  other;
      cplx_t  band1;
      cplx_t  band2;
      cplx_t  estimate;
      cplx_t  residual;
      basis_t products [2];
      longint power;


      frame++;
      step_count++;

      // delay registers held at the previous slot 0, or at the lock for frame 0
      if (frame == 0) begin
        for (int p = 0; p < NUM_PATHS; p++)
          delay_iso_held[p] = delay_iso(p);
        for (int i = 0; i < 4; i++)
          delay_pim_held[i] = delay_pim(i);
      end

      // RLS update taking effect with this frame
      rls_apply();

      // history write and delayed references
      for (int p = 0; p < NUM_PATHS; p++)
        history[p][frame % HISTORY_DEPTH] = reference[p];
      for (int p = 0; p < NUM_PATHS; p++)
        delayed[p] = delayed_reference(p, delay_iso_held[p]);

      // basis of both uplinks
      for (int u = 0; u < 2; u++) begin
        band1 = delayed_reference(0, delay_pim_held[2 * u]);
        band2 = delayed_reference(2, delay_pim_held[2 * u + 1]);
        if (config_value[REG_PIM_SELECT][u]) begin
          squared = band2;
          other   = band1;
        end else begin
          squared = band1;
          other   = band2;
        end
        products[u] = basis_products(squared, other, nco_phase[u]);
      end

      // regressors of the six cancellers
      for (int c = 0; c < NUM_PATHS; c++)
        for (int k = 0; k < tap_span; k++)
          regressor[c][k] = tap_line[c][k];
      for (int u = 0; u < 2; u++) begin
        for (int k = 0; k < 3; k++) begin
          regressor[4 + u][k]     = b3_line[u][k];
          regressor[4 + u][3 + k] = b5_line[u][k];
        end
        for (int k = PIM_TAPS; k < tap_span; k++)
          regressor[4 + u][k] = CPLX_ZERO;
      end

      // accumulators
      for (int c = 0; c < canceller_span; c++) begin
        accumulator[c] = CPLX_ZERO;
        for (int k = 0; k < canceller_taps(c); k++)
          accumulator[c] = cadd(accumulator[c], cmul(weight[c][k], regressor[c][k]));
      end

      // cancel stage and desired signals
      for (int p = 0; p < NUM_PATHS; p++) begin
        estimate = accumulator[p];
        if (p == 1)
          estimate = cadd(estimate, accumulator[4]);
        if (p == 3)
          estimate = cadd(estimate, accumulator[5]);
        residual.re = (rx_valid[p] ? (rx[p].re <<< 11) : 0) - estimate.re;
        residual.im = (rx_valid[p] ? (rx[p].im <<< 11) : 0) - estimate.im;
        out_valid[p]  = rx_valid[p];
        out_sample[p] = rx_valid[p] ? rnd_sat(residual, 11) : CPLX_ZERO;
        for (int c = 0; c < canceller_span; c++)
          if (canceller_path(c) == p)
            desired[c] = rnd_sat(cadd(residual, accumulator[c]), 11);
      end

      // residual power over blocks of 1,024 outputs
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (!out_valid[p])
          continue;
        power = out_sample[p].re * out_sample[p].re + out_sample[p].im * out_sample[p].im;
        power_sum[p] += power;
        power_count[p]++;
        if (power_count[p] == POWER_BLOCK) begin
          power_previous[p]    = power_value[p];
          power_value[p]       = 32'(power_sum[p] >>> 10);
          power_change_step[p] = step_count;
          power_sum[p]         = 0;
          power_count[p]       = 0;
        end
      end

      // snapshots, closes and solves, then the issue of a pending update,
      // then a new turn: a close in the issue frame still finds its solve
      // pending, and a turn that ends at that snapshot drops the update
      rls_snapshot(frame);
      rls_issue(frame);
      rls_turn_start(frame);

      // tap lines and held registers for the next frame
      for (int p = 0; p < NUM_PATHS; p++) begin
        for (int k = tap_span - 1; k > 0; k--)
          tap_line[p][k] = tap_line[p][k - 1];
        tap_line[p][0] = delayed[p];
      end
      for (int u = 0; u < 2; u++) begin
        for (int k = 2; k > 0; k--) begin
          b3_line[u][k] = b3_line[u][k - 1];
          b5_line[u][k] = b5_line[u][k - 1];
        end
        b3_line[u][0] = products[u].b3;
        b5_line[u][0] = products[u].b5;
      end
      for (int u = 0; u < 2; u++)
        nco_phase[u] = nco_phase[u] + config_value[int'(REG_NCO4) + u][23:0];
      for (int p = 0; p < NUM_PATHS; p++)
        delay_iso_held[p] = delay_iso(p);
      for (int i = 0; i < 4; i++)
        delay_pim_held[i] = delay_pim(i);
    endfunction

    // ------------------------------------------------------------------------
    // RLS engine
    // ------------------------------------------------------------------------

    local function void clear_sums();
      for (int i = 0; i < tap_span; i++) begin
        current_b[i] = CPLX_ZERO;
        window_b[i]  = CPLX_ZERO;
        for (int j = 0; j < tap_span; j++) begin
          current_r[i][j] = CPLX_ZERO;
          window_r[i][j]  = CPLX_ZERO;
        end
        for (int s = 0; s < subwindow_span; s++) begin
          sub_b[s][i] = CPLX_ZERO;
          for (int j = 0; j < tap_span; j++)
            sub_r[s][i][j] = CPLX_ZERO;
        end
      end
      closed_subwindows = 0;
    endfunction

    local function void end_turn();
      turn_active    = 1'b0;
      last_canceller = turn_canceller;
      solve_pending  = 1'b0;
    endfunction

    local function void note_sum(cplx_t value);
      longint magnitude;
      magnitude = (value.re < 0) ? -value.re : value.re;
      if (magnitude > sum_peak)
        sum_peak = magnitude;
      magnitude = (value.im < 0) ? -value.im : value.im;
      if (magnitude > sum_peak)
        sum_peak = magnitude;
      if (value.re > SUM_MAX || value.re < SUM_MIN || value.im > SUM_MAX || value.im < SUM_MIN)
        sum_overflow = 1'b1;
    endfunction

    // An update is issued at fc + 254 and serves the estimates from fc + 256 on; once issued
    // it stands, even when a turn end or a flush comes between.
    local function void rls_issue(int f);
      if (!turn_active || !solve_pending || f != solve_issue_frame)
        return;
      update_waiting   = 1'b1;
      update_step      = step_count + UPDATE_FRAMES - ISSUE_FRAMES;
      update_canceller = turn_canceller;
      for (int k = 0; k < MAX_TAPS; k++) begin
        update_weights[k] = solve_result[k];
        start_weights[k]  = solve_result[k];
      end
      solve_pending  = 1'b0;
      issued_updates = solve_updates;
      updates_issued++;
    endfunction

    local function void rls_apply();
      if (!update_waiting || step_count < update_step)
        return;
      for (int k = 0; k < canceller_taps(update_canceller); k++)
        set_weight(update_canceller, k, update_weights[k], step_count);
      update_waiting = 1'b0;
      if (turn_active && turn_canceller == update_canceller &&
          (config_value[REG_ADAPT_ENABLE][5:0] & ~(6'd1 << turn_canceller)) != 0)
        end_turn();
    endfunction

    // absolute frame from which the next RLS update serves the estimates, or -1
    function int update_apply_step();
      if (turn_active && solve_pending)
        return step_count + solve_issue_frame + UPDATE_FRAMES - ISSUE_FRAMES - frame;
      if (update_waiting)
        return update_step;
      return -1;
    endfunction

    local function void rls_snapshot(int f);
      int      offset;
      int      index;
      int      subwindow;
      int      taps;
      int      slot;
      vector_t result;
      cplx_t   u [MAX_TAPS];

      if (!turn_active)
        return;
      offset = f - turn_start - CLEAR_FRAMES;
      if (offset < 0 || offset % cfg_decimation != 0)
        return;
      if (!config_value[REG_ADAPT_ENABLE][turn_canceller]) begin
        end_turn();
        return;
      end

      // accumulate the snapshot into the open sub-window
      index     = offset / cfg_decimation;
      subwindow = index / cfg_snapshots;
      taps      = canceller_taps(turn_canceller);
      for (int k = 0; k < tap_span; k++)
        u[k] = regressor[turn_canceller][k];
      // The regressor is the conjugated factor: with the estimate sum w u, these are the normal
      // equations whose solution is w itself rather than its conjugate.
      for (int i = 0; i < taps; i++) begin
        for (int j = i; j < taps; j++) begin
          current_r[i][j] = cadd(current_r[i][j], round_product(cmul(conj(u[i]), u[j])));
          note_sum(current_r[i][j]);
        end
        current_b[i] = cadd(current_b[i], round_product(cmul(conj(u[i]), desired[turn_canceller])));
        note_sum(current_b[i]);
      end
      if (index % cfg_snapshots != cfg_snapshots - 1)
        return;

      // close: the window gains this sub-window and loses the one K back
      slot = subwindow % cfg_subwindows;
      for (int i = 0; i < taps; i++) begin
        for (int j = i; j < taps; j++) begin
          window_r[i][j] = cadd(window_r[i][j], current_r[i][j]);
          if (subwindow >= cfg_subwindows)
            window_r[i][j] = csub(window_r[i][j], sub_r[slot][i][j]);
          note_sum(window_r[i][j]);
          sub_r[slot][i][j] = current_r[i][j];
          current_r[i][j]   = CPLX_ZERO;
        end
        window_b[i] = cadd(window_b[i], current_b[i]);
        if (subwindow >= cfg_subwindows)
          window_b[i] = csub(window_b[i], sub_b[slot][i]);
        note_sum(window_b[i]);
        sub_b[slot][i] = current_b[i];
        current_b[i]   = CPLX_ZERO;
      end
      closed_subwindows = subwindow + 1;
      subwindow_count   = (closed_subwindows < cfg_subwindows) ? closed_subwindows : cfg_subwindows;

      if (closed_subwindows >= cfg_subwindows && !solve_pending) begin
        bit overflow;
        foreach (result[k])
          result[k] = (k < taps) ? start_weights[k] : CPLX_ZERO;
        solve_updates  = solve_dcd(window_r, window_b, taps, cfg_update_limit, result, overflow);
        if (overflow)
          residual_overflow = 1'b1;
        for (int k = 0; k < tap_span; k++)
          solve_result[k] = result[k];
        solve_pending     = 1'b1;
        solve_issue_frame = f + ISSUE_FRAMES;
        solves_started++;
      end
    endfunction

    // products rounded by 12 bits before they are summed
    local function cplx_t round_product(cplx_t value);
      return cplx(rnd(value.re, 12), rnd(value.im, 12));
    endfunction

    local function void rls_turn_start(int f);
      bit [5:0] enabled;
      int       candidate;
      bit [31:0] rls_config;

      enabled = config_value[REG_ADAPT_ENABLE][5:0];
      if (turn_active || enabled == 0 || f % TURN_ALIGN != 0)
        return;
      for (int i = 0; i < NUM_CANCELLERS; i++) begin
        candidate = (last_canceller + 1 + i) % NUM_CANCELLERS;
        if (enabled[candidate])
          break;
      end
      rls_config       = config_value[REG_RLS_CONFIG];
      turn_active      = 1'b1;
      turn_canceller   = candidate;
      turn_start       = f;
      cfg_decimation   = int'(rls_config[7:0]);
      cfg_snapshots    = int'(rls_config[15:8]);
      cfg_subwindows   = int'(rls_config[19:16]);
      cfg_update_limit = int'(rls_config[30:24]);
      for (int k = 0; k < MAX_TAPS; k++)
        start_weights[k] = weight[candidate][k];
      solve_pending   = 1'b0;
      subwindow_count = 0;
      clear_sums();
    endfunction

    // RLS_STATUS fields as the model holds them after this frame
    function bit [2:0] status_canceller();
      return turn_active ? 3'(turn_canceller) : 3'd7;
    endfunction

    function bit [31:0] rls_status();
      return {9'd0, 7'(issued_updates), 8'(updates_issued), 4'(subwindow_count), 1'b0, status_canceller()};
    endfunction

  endclass

endpackage

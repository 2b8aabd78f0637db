// ============================================================================
// tb_link_side.sv : bit-level receive-side testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_link_side;

  import rouen_pkg::*;
  import tb_line_code_pkg::*;

  localparam int  UI_PS        = 2500;
  localparam int  PERIODS      = 480;
  localparam int  EVENTS       = 1024;
  localparam int  SYMBOLS      = 80;
  localparam int  REFERENCE    = 4;
  localparam real RELOCK_LIMIT = 100.0e6;

  // The receive latency of an acquisition, from the nominal t0 at the pins
  // to the t0 pulse, is 13.7 to 14.5 cycles over the bit phase, widened here
  // for the wander and jitter of the testbench
  localparam real LATENCY_MIN  = 13.6;
  localparam real LATENCY_MAX  = 14.6;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic eclk     = 1'b0;
  logic link_clk = 1'b0;
  logic core_clk = 1'b0;
  logic link_rst = 1'b1;
  logic power_rst = 1'b1;
  logic core_rst = 1'b1;

  // link_clk rises with rx_eclk, as the edge clock divider gives it
  initial forever #2500 eclk = ~eclk;
  initial begin
    #2500;
    forever begin
      link_clk = 1'b1;
      #5000;
      link_clk = 1'b0;
      #5000;
    end
  end
  initial forever #6667 core_clk = ~core_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [23:0]  rx_lane;
  logic [47:0]  nominal_offset;
  logic [7:0]   source_enable;
  logic         active_bank;
  logic [7:0]   threshold;
  logic         t0;
  logic [5:0]   t0_age;
  logic [15:0]  event_number;
  logic         timebase_valid;
  logic [7:0]   source_aligned;
  logic [7:0]   source_lost;
  logic [7:0]   window_error;
  logic [7:0]   frame_error;
  logic [63:0]  code_errors;
  logic         rec_valid;
  logic         rec_ready;
  logic [1:0]   rec_type;
  logic [149:0] rec_data;

  link_side dut (
    .rx_lane        (rx_lane),
    .rx_eclk        ({eclk, eclk}),
    .link_clk       (link_clk),
    .link_rst       (link_rst),
    .power_rst      (power_rst),
    .rx_io_rst      (link_rst),
    .nominal_offset (nominal_offset),
    .source_enable  (source_enable),
    .active_bank    (active_bank),
    .threshold      (threshold),
    .t0             (t0),
    .t0_age         (t0_age),
    .event_number   (event_number),
    .timebase_valid (timebase_valid),
    .source_aligned (source_aligned),
    .source_lost    (source_lost),
    .window_error   (window_error),
    .frame_error    (frame_error),
    .code_errors    (code_errors),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_type       (rec_type),
    .rec_data       (rec_data)
  );

  // ==========================================================================
  // Checker state
  // ==========================================================================
  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("%0t ps ERROR %s", $time, text);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // ==========================================================================
  // Frame program, per source and period
  // ==========================================================================
  logic         frame_on      [8][PERIODS];
  int           frame_start   [8][PERIODS];
  int           frame_count   [8][PERIODS];
  int           frame_sent    [8][PERIODS];
  logic         eof_missing   [8][PERIODS];
  logic         h1_mismatch   [8][PERIODS];
  int           error_lane    [8][PERIODS];
  int           error_symbol  [8][PERIODS];
  int           burst         [8][PERIODS];
  int           idle_error    [8][PERIODS];
  logic [2:0]   idle_error_lanes [8][PERIODS];
  logic         jam           [8][PERIODS];

  real          phase_ps      [8];
  real          skew_ps       [8][3];
  int           skew_symbols  [8];
  real          wander_ps     [8];
  real          jitter_ps     [8];
  logic         driven        [8];

  function automatic logic [143:0] candidate(input int period, input int source, input int position);
    logic [143:0] value;
    for (int i = 0; i < 5; i++) value[32*i +: 32] = mix(32'(period * 64 + source * 8 + position) ^ (32'(i) << 24));
    value[15:0]  = 16'(period);
    value[18:16] = 3'(source);
    value[21:19] = 3'(position);
    return value;
  endfunction

  function automatic int frame_length(input int source, input int period);
    return 4 + 6 * frame_sent[source][period];
  endfunction

  // Default program: one frame per period at the reference start plus a
  // per-source delay, with counts that run through 0 to 8
  int extra_start [8];

  task automatic program_default();
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < PERIODS; k++) begin
        frame_on[s][k]     = 1'b1;
        frame_start[s][k]  = REFERENCE + extra_start[s];
        frame_count[s][k]  = (k * 5 + s * 3) % 9;
        frame_sent[s][k]   = frame_count[s][k];
        eof_missing[s][k]  = 1'b0;
        h1_mismatch[s][k]  = 1'b0;
        error_lane[s][k]   = 0;
        error_symbol[s][k] = -1;
        burst[s][k]        = 0;
        idle_error[s][k]   = -1;
        idle_error_lanes[s][k] = 3'b010;
        jam[s][k]          = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Symbol source
  // ==========================================================================
  // Returns {invalid, control, byte} of symbol i of period k on one lane
  function automatic logic [9:0] symbol_at(input int source, input int lane, input int symbol);
    int k;
    int i;
    int j;
    int p;
    logic [143:0] value;
    k = symbol / SYMBOLS;
    i = symbol % SYMBOLS;
    if (k >= PERIODS) return {2'b01, 8'hBC};
    if (jam[source][k]) return {2'b00, 8'hB5};
    if (frame_on[source][k] && i >= frame_start[source][k] &&
        i < frame_start[source][k] + frame_length(source, k)) begin
      j = i - frame_start[source][k];
      if (error_symbol[source][k] == j && error_lane[source][k] == lane) return {2'b10, 8'h00};
      if (j == 0) return {2'b01, 8'hFB};
      if (j == 1) return {2'b00, 8'(k)};
      if (j == 2) return {2'b00, 8'(frame_count[source][k] + ((h1_mismatch[source][k] && lane == 2) ? 1 : 0))};
      if (j < 3 + 6 * frame_sent[source][k]) begin
        p     = (j - 3) / 6;
        value = candidate(k, source, p);
        return {2'b00, value[48 * lane + 8 * ((j - 3) % 6) +: 8]};
      end
      return eof_missing[source][k] ? {2'b01, 8'hBC} : {2'b01, 8'hFD};
    end
    if (lane == 0 && i >= SYMBOLS - burst[source][k]) return {2'b10, 8'h00};
    if (idle_error_lanes[source][k][lane] && i == idle_error[source][k]) return {2'b10, 8'h00};
    return {2'b01, 8'hBC};
  endfunction

  // Nominal time of bit n of a source, before lane skew and jitter
  function automatic real bit_time(input int source, input longint n);
    return real'(n) * UI_PS + phase_ps[source] +
           wander_ps[source] * $sin(6.283185307 * real'(n) / 40000.0);
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_source
    for (genvar l = 0; l < 3; l++) begin : g_lane
      initial begin : drive
        logic       rd;
        logic [9:0] symbol;
        logic [9:0] group;
        real        at;
        rx_lane[3*s + l] = 1'b0;
        rd = 1'b0;
        wait (driven[s]);
        for (int m = 0; m < PERIODS * SYMBOLS; m++) begin
          symbol = symbol_at(s, l, m);
          if (symbol[9]) group = written(INVALID_GROUP);
          else begin
            {rd, group} = encode(symbol[8:0], rd);
            group       = written(group);
          end
          for (int b = 9; b >= 0; b--) begin
            at = bit_time(s, 64'(m) * 10 + 64'(9 - b)) + skew_ps[s][l] +
                 jitter_ps[s] * (real'(next_random() % 2001) / 1000.0 - 1.0);
            if (at > $realtime) #(at - $realtime);
            rx_lane[3*s + l] = group[b];
          end
        end
      end
    end
  end

  function automatic real earliest_skew(input int s);
    real earliest;
    earliest = skew_ps[s][0];
    for (int l = 1; l < 3; l++) if (skew_ps[s][l] < earliest) earliest = skew_ps[s][l];
    return earliest;
  endfunction

  // First bit of the SOF of source 0 on its earliest lane, in the period
  // that holds `when`. Source 0 has offset 0 in every test, so this is the
  // nominal t0 at the pins.
  function automatic real nominal_t0(input real when);
    int k;
    k = int'($floor(when / 2.0e6));
    return bit_time(0, 64'(k * SYMBOLS + frame_start[0][k]) * 10) + earliest_skew(0);
  endfunction

  // ==========================================================================
  // Gearbox half flag
  // ==========================================================================
  // A symbol's first_half must show that its group left 2 or more bits of
  // the word, as the gearbox framed it 4 cycles before the decoder gave it
  int half_checks = 0;

  for (genvar s = 0; s < 8; s++) begin : g_half
    for (genvar l = 0; l < 3; l++) begin : g_lane
      logic [3:0] framed = 4'd0;
      logic [3:0] early  = 4'd0;

      always @(posedge link_clk) begin
        framed <= {framed[2:0], dut.g_source[s].source.g_lane[l].lane.code_valid};
        early  <= {early[2:0], dut.g_source[s].source.g_lane[l].lane.fill >= 4'd2};
        if (dut.g_source[s].source.monitor && dut.g_source[s].source.g_lane[l].lane.symbol_valid) begin
          half_checks++;
          if (!framed[3] || early[3] !== dut.g_source[s].source.g_lane[l].lane.first_half)
            fail($sformatf("source %0d lane %0d: first_half %0b, group framed %0b with half %0b", s, l,
                           dut.g_source[s].source.g_lane[l].lane.first_half, framed[3], early[3]));
        end
      end
    end
  end

  // ==========================================================================
  // Record monitor
  // ==========================================================================
  logic [63:0] got_mask      [EVENTS];
  logic [63:0] marked_mask   [EVENTS];
  int          marks_seen    = 0;
  logic [7:0]  enable_at_t0  [EVENTS];
  int          current_event = -1;
  logic        event_open    = 1'b0;
  logic        cut_owed      = 1'b0;
  int          period_offset = 0;
  logic        offset_known  = 1'b0;
  int          checked       [8];
  int          lost_events   [8];
  int          checked_total = 0;
  int          window_error_count [8];
  int          frame_error_count  [8];

  logic [7:0] ready_pattern = 8'h5B;

  always @(posedge core_clk) begin
    ready_pattern <= {ready_pattern[6:0], ready_pattern[7] ^ ready_pattern[5] ^ ready_pattern[4] ^ ready_pattern[3]};
    rec_ready     <= ready_pattern[2:0] != 3'd0;
  end

  always @(posedge core_clk) begin
    if (!core_rst && rec_valid && rec_ready) handle_record(rec_type, rec_data);
  end

  task automatic handle_record(input logic [1:0] kind, input logic [149:0] data);
    int event_index;
    int slot;
    int k;
    case (kind)
      REC_START: begin
        event_index = int'(data[15:0]);
        if (current_event >= 0 && event_index != ((current_event + 1) & 16'hFFFF) && event_index != 0)
          fail($sformatf("START %0d after %0d", event_index, current_event));
        if (data[16] !== active_bank || data[24:17] !== threshold)
          fail($sformatf("START %0d bank or threshold wrong", event_index));
        if (cut_owed) fail($sformatf("START %0d before the END of the event cut by the link reset", event_index));
        current_event = event_index;
        event_open    = 1'b1;
        got_mask[event_index % EVENTS]    = 64'd0;
        marked_mask[event_index % EVENTS] = 64'd0;
      end

      REC_CAND: begin
        slot = int'(data[149:144]);
        k    = int'(data[15:0]);
        if (current_event < 0) fail("CAND before START");
        if (data[143:0] !== candidate(k, slot % 8, slot / 8))
          fail($sformatf("CAND slot %0d of event %0d carries wrong data", slot, current_event));
        if (!offset_known) begin
          period_offset = k - current_event;
          offset_known  = 1'b1;
        end else if (k - current_event != period_offset) begin
          fail($sformatf("CAND of period %0d in event %0d", k, current_event));
        end
        if (got_mask[current_event % EVENTS][slot])
          fail($sformatf("slot %0d twice in event %0d", slot, current_event));
        if (marked_mask[current_event % EVENTS][slot])
          fail($sformatf("slot %0d of event %0d arrived after it was marked", slot, current_event));
        got_mask[current_event % EVENTS][slot] = 1'b1;
      end

      // The event cut by a link reset is closed with an empty END ahead of
      // the next START
      REC_END: begin
        if (cut_owed) begin
          if (data[32:0] !== 33'd0) fail("END of the cut event not empty");
          $display("%0t ps END of the event cut by the link reset", $time);
          cut_owed = 1'b0;
        end else if (current_event < 0) begin
          fail("END before START");
        end else begin
          check_event(current_event, data[32:0], got_mask[current_event % EVENTS],
                      marked_mask[current_event % EVENTS]);
        end
        event_open = 1'b0;
      end

      // FILL records tell the link side that the record input is open. A MARK
      // only grows and never names a slot that a CAND filled.
      2'd3: begin
        if (data[149]) begin
          marks_seen++;
          if (!event_open || current_event < 0) fail("MARK outside an event");
          else begin
            if ((data[63:0] & marked_mask[current_event % EVENTS]) != marked_mask[current_event % EVENTS])
              fail($sformatf("MARK of event %0d shrinks", current_event));
            if (data[63:0] == marked_mask[current_event % EVENTS])
              fail($sformatf("MARK of event %0d adds no slot", current_event));
            if ((data[63:0] & got_mask[current_event % EVENTS]) != 64'd0)
              fail($sformatf("MARK of event %0d names an arrived slot", current_event));
            marked_mask[current_event % EVENTS] = data[63:0];
          end
        end
      end

      default: fail("unknown record type");
    endcase
  endtask

  // Expected outcome of one source in one event, in whole symbols from t0 at
  // the pins: the frame is present when d is at most 68 and candidate p is
  // kept when d + 9 + 6p is at most 69, d taken on the latest lane. t0 is
  // the start of source 0, which has offset 0 and a lane without skew.
  task automatic check_event(input int event_index, input logic [32:0] masks, input logic [63:0] slots,
                             input logic [63:0] marks);
    logic [7:0] present;
    logic [7:0] late;
    logic [7:0] lost;
    logic [7:0] error;
    logic       truncation_expected;
    logic       any_lost;
    int         k;
    present  = masks[7:0];
    late     = masks[15:8];
    lost     = masks[23:16];
    error    = masks[31:24];
    any_lost = 1'b0;
    truncation_expected = 1'b0;
    if (!offset_known) return;
    k = event_index + period_offset;
    if (k < 1 || k >= PERIODS) return;

    for (int s = 0; s < 8; s++) begin
      logic       in_window;
      logic       frame_fault;
      logic       owes;
      logic       hidden;
      logic       coded;
      logic       h1_known;
      logic [7:0] expected_slots;
      int         d;
      int         limit;
      int         sent;
      int         announced;
      int         deadline;

      if (!enable_at_t0[event_index % EVENTS][s]) begin
        for (int p = 0; p < 8; p++) if (slots[8 * p + s]) fail($sformatf("event %0d: disabled source %0d sent", event_index, s));
        for (int p = 0; p < 8; p++) if (!marks[8 * p + s]) fail($sformatf("event %0d: disabled source %0d not marked", event_index, s));
        if (present[s] || late[s] || lost[s] || error[s])
          fail($sformatf("event %0d: disabled source %0d flagged", event_index, s));
        continue;
      end
      if (lost[s]) begin
        if ($test$plusargs("verbose")) $display("%0t ps event %0d: source %0d lost", $time, event_index, s);
        lost_events[s]++;
        any_lost = 1'b1;
        continue;
      end
      if (burst[s][k] != 0 || burst[s][k-1] != 0 || jam[s][k] || jam[s][k-1]) continue;

      // Collection rules of the reference model, in pin symbols from t0, where
      // frame symbol i has arrived at d + i + 1 and the window ends at 69
      d         = frame_start[s][k] + skew_symbols[s] - frame_start[0][k];
      sent      = frame_sent[s][k];
      announced = frame_count[s][k];
      limit     = (announced > 8) ? 8 : announced;
      hidden    = error_symbol[s][k] == 0;
      deadline  = (2 * int'(nominal_offset[6*s +: 6]) + 22) / 5;
      in_window = frame_on[s][k] && !hidden && d >= 0 && d + 1 <= 69 && d <= deadline;
      coded     = error_symbol[s][k] >= 1 && error_symbol[s][k] < frame_length(s, k) &&
                  d + error_symbol[s][k] + 1 <= 69;
      h1_known  = d + 3 <= 69;
      expected_slots = 8'd0;
      if (!in_window) begin
        owes        = 1'b0;
        frame_fault = 1'b0;
      end else if (h1_mismatch[s][k] || error_symbol[s][k] == 2) begin
        owes        = !h1_known;
        frame_fault = coded || h1_known;
      end else begin
        frame_fault = coded;
        if (h1_known && announced > 8) truncation_expected = 1'b1;
        if ((sent != announced || eof_missing[s][k]) &&
            d + 3 + 6 * ((sent < announced) ? sent : announced) + 1 <= 69) frame_fault = 1'b1;
        if (sent >= limit) owes = (limit > 0) ? (d + 3 + 6 * limit - 1 + 1 > 69) : !h1_known;
        else owes = d + 3 + 6 * sent + 1 > 69;
        for (int p = 0; p < limit && p < sent; p++) begin
          if (d + 3 + 6 * p + 5 + 1 <= 69 &&
              !(coded && error_symbol[s][k] >= 3 + 6 * p && error_symbol[s][k] < 9 + 6 * p))
            expected_slots[p] = 1'b1;
        end
      end

      // Slots that never come are marked well ahead of the close
      if (!in_window && (!frame_on[s][k] || d > deadline + 1)) begin
        for (int p = 0; p < 8; p++)
          if (!marks[8 * p + s]) fail($sformatf("event %0d source %0d: absent, slot of %0d not marked", event_index, s, p));
      end else if (in_window && !h1_mismatch[s][k] && error_symbol[s][k] != 2 && d + 3 + 1 <= 60) begin
        for (int p = limit; p < 8; p++)
          if (!marks[8 * p + s]) fail($sformatf("event %0d source %0d: position %0d past H1 not marked", event_index, s, p));
      end

      if (present[s] !== in_window)
        fail($sformatf("event %0d source %0d: present %0b", event_index, s, present[s]));
      if (late[s] !== (!in_window || owes))
        fail($sformatf("event %0d source %0d: late %0b", event_index, s, late[s]));
      if (error[s] !== (in_window && frame_fault))
        fail($sformatf("event %0d source %0d: error %0b", event_index, s, error[s]));
      for (int p = 0; p < 8; p++) begin
        if (slots[8 * p + s] !== expected_slots[p])
          fail($sformatf("event %0d source %0d: candidate %0d %s", event_index, s, p,
                         expected_slots[p] ? "missing" : "unexpected"));
      end
      checked[s]++;
      checked_total++;
    end

    if (!any_lost && masks[32] !== truncation_expected)
      fail($sformatf("event %0d: truncation %0b", event_index, masks[32]));
  endtask

  // ==========================================================================
  // Timebase monitor
  // ==========================================================================
  real    last_t0_time = -1.0;
  real    acquire_time = -1.0;
  real    acquire_latency = 0.0;
  int     acquisitions = 0;
  int     last_number  = -1;
  int     resume_number = 0;

  // t0_age also carries the cycle by which the header is sent early, which
  // is taken off here to time the collection's t0
  logic valid_before = 1'b0;
  int   collection_age;

  always @(posedge link_clk) valid_before <= timebase_valid;

  always @(posedge link_clk) begin
    if (!link_rst && t0) begin
      collection_age = int'(t0_age) - int'(dut.send_advance);
      if (!valid_before) begin
        acquisitions++;
        acquire_time = $realtime - real'(collection_age) * 10000.0;
        acquire_latency = (acquire_time - nominal_t0(acquire_time)) / 10000.0;
        if (int'(event_number) != resume_number)
          fail($sformatf("acquisition with event number %0d, expected %0d", event_number, resume_number));
        $display("%0t ps timebase acquired, t0 age %0d, event %0d, receive latency %0.2f cycles",
                 $time, t0_age, event_number, acquire_latency);
        last_t0_time = acquire_time;
      end else begin
        if (collection_age != 0) fail($sformatf("t0 age %0d at a t0 of the running timebase", t0_age));
        if (last_t0_time >= 0.0 && ($realtime - last_t0_time) != 2.0e6)
          fail($sformatf("t0 spacing %0.0f ps", $realtime - last_t0_time));
        if (last_number >= 0 && int'(event_number) != ((last_number + 1) & 16'hFFFF))
          fail($sformatf("event number %0d after %0d", event_number, last_number));
        last_t0_time = $realtime;
      end
      last_number = int'(event_number);
      enable_at_t0[int'(event_number) % EVENTS] = source_enable;
    end
    for (int s = 0; s < 8; s++) begin
      if (window_error[s]) window_error_count[s]++;
      if (frame_error[s]) frame_error_count[s]++;
    end
  end

  int early_cycles = 0;

  always @(posedge link_clk) if (dut.g_source[2].source.early_pending) early_cycles++;

  // A code error count moves by one Gray step at most in a cycle
  logic [63:0] code_errors_last = 64'd0;

  always @(posedge link_clk) begin
    int changed;
    for (int s = 0; s < 8; s++) begin
      changed = 0;
      for (int b = 0; b < 8; b++) changed += int'(code_errors[8*s + b] != code_errors_last[8*s + b]);
      if (changed > 1) fail($sformatf("code error count of source %0d changes %0d bits at once", s, changed));
    end
    code_errors_last <= code_errors;
  end

  // Delay tap of every lane
  int lane_taps [24];

  for (genvar i = 0; i < 24; i++) begin : g_taps
    always @(dut.g_source[i / 3].source.g_lane[i % 3].lane.input_delay.taps)
      lane_taps[i] = dut.g_source[i / 3].source.g_lane[i % 3].lane.input_delay.taps;
  end

  function automatic int gray_to_binary(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return int'(value);
  endfunction

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  string test_name;

  task automatic wait_periods(input int count);
    repeat (count * 200) @(posedge link_clk);
  endtask

  // Resets change on falling edges, away from the sampling edge
  task automatic release_resets();
    repeat (20) @(negedge link_clk);
    power_rst = 1'b0;
    link_rst  = 1'b0;
    core_rst  = 1'b0;
  endtask

  task automatic wait_joined(input logic [7:0] sources, input real since, input string what);
    @(posedge link_clk);
    while ((~source_lost & sources) != sources) begin
      @(posedge link_clk);
      if ($realtime - since > RELOCK_LIMIT) begin
        fail($sformatf("%s: sources %02h not joined after 100 us", what, sources));
        return;
      end
    end
    $display("%0t ps %s: sources %02h ready after %0.1f us", $time, what, sources,
             ($realtime - since) / 1.0e6);
  endtask

  // Lane skews of 0, 1 and 2 symbols in a random order, plus up to 1.5 ns
  task automatic setup_source(input int s, input int seed);
    int order;
    order         = int'(mix(32'(seed)) % 3);
    phase_ps[s]   = real'(mix(32'(seed + 1)) % 2500);
    for (int l = 0; l < 3; l++)
      skew_ps[s][l] = real'((l + order) % 3) * 25000.0 + real'(mix(32'(seed + 2 + l)) % 1500);
    if ($value$plusargs("phase=%d", order)) phase_ps[s] = real'(order);
    skew_symbols[s] = 2;
    wander_ps[s]  = 150.0;
    jitter_ps[s]  = 250.0;
    driven[s]     = 1'b1;
  endtask

  initial begin
    for (int s = 0; s < 8; s++) begin
      driven[s]             = 1'b0;
      extra_start[s]        = 0;
      checked[s]            = 0;
      lost_events[s]        = 0;
      window_error_count[s] = 0;
      frame_error_count[s]  = 0;
      phase_ps[s]           = 0.0;
      wander_ps[s]          = 0.0;
      jitter_ps[s]          = 0.0;
      for (int l = 0; l < 3; l++) skew_ps[s][l] = 0.0;
    end
    nominal_offset = 48'd0;
    source_enable  = 8'd0;
    active_bank    = 1'b1;
    threshold      = 8'd77;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";

    if (test_name == "basic") run_basic();
    else if (test_name == "errors") run_errors();
    else if (test_name == "window") run_window();
    else if (test_name == "loss") run_loss();
    else if (test_name == "reset") run_reset();
    else if (test_name == "scan") run_scan();
    else if (test_name == "code_count") run_code_count();
    else if (test_name == "acquire_skew") run_acquire_skew();
    else if (test_name == "acquire_half") run_acquire_half();
    else fail({"unknown test ", test_name});
    if (marks_seen == 0) fail("no MARK record seen");
    if (half_checks == 0) fail("first_half never checked");

    if (failures == 0) $display("PASS %s", test_name);
    else $display("FAIL %s with %0d errors", test_name, failures);
    $finish;
  end

  // Lock, parse, striping and slots with two sources, the later one 4
  // symbols (10 cycles) late and acquiring the timebase through its offset
  task automatic run_basic();
    real since;
    extra_start[3] = 4;
    program_default();
    setup_source(0, 11);
    setup_source(3, 23);
    nominal_offset[6*3 +: 6] = 6'd10;
    source_enable = 8'b0000_1001;
    release_resets();
    since = $realtime;
    wait_joined(8'b0000_1001, since, "lock");
    wait_periods(60);
    if (acquisitions != 1) fail($sformatf("%0d acquisitions", acquisitions));
    if (checked[0] < 50 || checked[3] < 50)
      fail($sformatf("only %0d and %0d events checked", checked[0], checked[3]));
    for (int s = 0; s < 8; s++) begin
      if (window_error_count[s] != 0) fail($sformatf("source %0d window errors", s));
      if (frame_error_count[s] != 0) fail($sformatf("source %0d frame errors", s));
    end
    report_latency();
  endtask

  // Receive latency, from the nominal t0 at the pins to the t0 pulse
  task automatic report_latency();
    @(posedge link_clk);
    while (!(t0 && valid_before)) @(posedge link_clk);
    $display("receive latency %0.2f link_clk cycles", ($realtime - nominal_t0($realtime)) / 10000.0);
  endtask

  // Candidate, header, length and coding faults after both sources have
  // joined, one case every fourth period
  task automatic run_errors();
    real since;
    int  k;
    extra_start[1] = 8;
    program_default();
    for (int n = 0; n < 13; n++) begin
      k = 80 + 4 * n;
      case (n)
        0: begin
          frame_count[1][k] = 5; frame_sent[1][k] = 5;
          error_lane[1][k] = 1; error_symbol[1][k] = 3 + 6 * 2 + 3;
        end
        1: begin
          frame_count[0][k] = 9; frame_sent[0][k] = 9;
        end
        2: begin
          frame_count[1][k] = 6; frame_sent[1][k] = 6; h1_mismatch[1][k] = 1'b1;
        end
        3: begin
          frame_count[0][k] = 6; frame_sent[0][k] = 3;
        end
        4: begin
          frame_count[1][k] = 4; frame_sent[1][k] = 4; eof_missing[1][k] = 1'b1;
        end
        5: begin
          frame_count[0][k] = 8; frame_sent[0][k] = 8;
          error_lane[0][k] = 2; error_symbol[0][k] = 1;
        end
        6: begin
          frame_count[0][k] = 10; frame_sent[0][k] = 10;
        end
        7: begin
          frame_count[1][k] = 10; frame_sent[1][k] = 9;
        end
        8: begin
          frame_count[0][k] = 3; frame_sent[0][k] = 4;
        end
        9: begin
          frame_count[1][k] = 5; frame_sent[1][k] = 5;
          error_lane[1][k] = 0; error_symbol[1][k] = 2;
        end
        10: begin
          frame_count[0][k] = 9; frame_sent[0][k] = 9;
          error_lane[0][k] = 1; error_symbol[0][k] = 3 + 6 * 8 + 2;
        end
        11: begin
          frame_count[1][k] = 5; frame_sent[1][k] = 5;
          error_lane[1][k] = 2; error_symbol[1][k] = 0;
        end
        default: begin
          frame_count[0][k] = 2; frame_sent[0][k] = 2; idle_error[0][k] = 40;
        end
      endcase
    end
    setup_source(0, 31);
    setup_source(1, 47);
    nominal_offset[6*1 +: 6] = 6'd20;
    source_enable = 8'b0000_0011;
    release_resets();
    since = $realtime;
    wait_joined(8'b0000_0011, since, "lock");
    while (int'(event_number) + period_offset < 131 || !offset_known) wait_periods(1);
    wait_periods(3);
    if (frame_error_count[0] != 4 || frame_error_count[1] != 5)
      fail($sformatf("frame error pulses %0d and %0d", frame_error_count[0], frame_error_count[1]));
    if (checked[0] < 20 || checked[1] < 20) fail("too few events checked");
  endtask

  // Window close with the latest lane 18 and 19 symbols after t0, a SOF
  // after the close, and a source of offset 0 without lane skew whose SOF is
  // seen one cycle before t0
  task automatic run_window();
    real since;
    program_default();
    for (int k = 0; k < PERIODS; k++) begin
      frame_count[1][k] = 8;
      frame_sent[1][k]  = 8;
      case (k % 4)
        0: frame_start[1][k] = REFERENCE + 16;
        1: frame_start[1][k] = REFERENCE + 17;
        2: frame_start[1][k] = REFERENCE + 15;
        default: frame_start[1][k] = REFERENCE;
      endcase
    end
    frame_start[1][120] = REFERENCE + 70;
    frame_count[1][120] = 0;
    frame_sent[1][120]  = 0;
    frame_start[1][110] = REFERENCE + 19;
    frame_start[1][111] = REFERENCE + 22;
    setup_source(0, 51);
    setup_source(1, 67);
    setup_source(2, 51);
    phase_ps[2]     = phase_ps[0] - 7500.0;
    skew_symbols[2] = 0;
    for (int l = 0; l < 3; l++) skew_ps[2][l] = earliest_skew(0);
    nominal_offset[6*1 +: 6] = 6'd40;
    source_enable = 8'b0000_0001;
    release_resets();
    since = $realtime;
    wait_joined(8'b0000_0001, since, "lock");
    wait_periods(2);
    source_enable = 8'b0000_0111;
    since = $realtime;
    wait_joined(8'b0000_0111, since, "second source");
    while (int'(event_number) + period_offset < 124 || !offset_known) wait_periods(1);
    if (window_error_count[1] != 3) fail($sformatf("%0d window errors", window_error_count[1]));
    if (window_error_count[2] != 0) fail("early SOF taken as a window error");
    if (early_cycles == 0) fail("no SOF seen before t0");
    if (checked[2] < 40) fail("too few events checked for the early source");
    if (checked[1] < 40) fail("too few events checked");
  endtask

  // Loss by 8 code errors in one period and by exactly 160 symbols without a
  // comma, relock, and rejoin while the other source runs on
  task automatic run_loss();
    real since;
    int  k;
    program_default();
    setup_source(0, 71);
    setup_source(2, 83);
    source_enable = 8'b0000_0101;
    release_resets();
    since = $realtime;
    wait_joined(8'b0000_0101, since, "lock");
    wait_periods(3);
    lost_events[0] = 0;
    lost_events[2] = 0;

    k = int'(event_number) + period_offset + 3;
    burst[2][k] = 8;
    while (source_lost[2] == 1'b0) begin
      @(posedge link_clk);
      if (int'(event_number) + period_offset > k + 2) begin
        fail("8 code errors did not lose the source");
        break;
      end
    end
    since = $realtime;
    wait_joined(8'b0000_0101, since, "relock after code errors");
    wait_periods(4);

    k = int'(event_number) + period_offset + 2;
    jam[2][k]     = 1'b1;
    jam[2][k + 1] = 1'b1;
    while (source_lost[2] == 1'b0) begin
      @(posedge link_clk);
      if (int'(event_number) + period_offset > k + 4) begin
        fail("missing comma did not lose the source");
        break;
      end
    end
    while (int'(event_number) + period_offset < k + 2) @(posedge link_clk);
    since = $realtime;
    wait_joined(8'b0000_0101, since, "relock after missing comma");
    wait_periods(6);

    if (acquisitions != 1) fail($sformatf("%0d acquisitions", acquisitions));
    if (gray_to_binary(code_errors[7:0]) != 0) fail("code errors counted on source 0");
    if (gray_to_binary(code_errors[23:16]) < 8) fail("code errors of source 2 not counted");
    if (lost_events[0] != 0) fail("source 0 reported lost");
    if (lost_events[2] < 2) fail("source 2 never reported lost");
    if (checked[0] < 30 || checked[2] < 10) fail("too few events checked");
  endtask

  // A core reset alone, then a link reset alone. The new timebase is taken
  // from a source with offset 15 cycles (6 symbols), and the source of
  // offset 0 joins later and must still fall into the window. The second
  // source sits in the other edge clock bank.
  task automatic run_reset();
    real since;
    int  checked_earlier;
    extra_start[5] = 6;
    program_default();
    setup_source(0, 91);
    setup_source(5, 97);
    nominal_offset[6*5 +: 6] = 6'd15;
    source_enable = 8'b0010_0001;
    release_resets();
    since = $realtime;
    wait_joined(8'b0010_0001, since, "lock");
    wait_periods(5);

    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (30) @(negedge core_clk);
    current_event = -1;
    event_open    = 1'b0;
    core_rst = 1'b0;
    checked_earlier = checked_total;
    wait_periods(5);
    if (checked_total - checked_earlier < 6) fail("records did not resume after the core reset");

    @(negedge link_clk);
    link_rst = 1'b1;
    source_enable = 8'b0010_0000;
    repeat (50) @(negedge link_clk);
    // The numbering goes on from the last t0, and the event the reset cut
    // is closed with an empty END
    offset_known  = 1'b0;
    cut_owed      = event_open;
    event_open    = 1'b0;
    current_event = -1;
    last_t0_time  = -1.0;
    resume_number = (last_number + 1) & 16'hFFFF;
    last_number   = -1;
    link_rst = 1'b0;
    since = $realtime;
    wait_joined(8'b0010_0000, since, "relock after link reset");
    while (acquisitions < 2 && $realtime - since < RELOCK_LIMIT) @(posedge link_clk);
    if (acquisitions != 2) fail($sformatf("%0d acquisitions", acquisitions));
    // nominal_t0 follows source 0, whose phase and lane skew differ from
    // those of source 5 by up to 0.4 cycles
    if (acquire_latency < LATENCY_MIN - 0.4 || acquire_latency > LATENCY_MAX + 0.4)
      fail($sformatf("receive latency %0.2f cycles at the acquisition by offset 15", acquire_latency));
    source_enable = 8'b0010_0001;
    since = $realtime;
    wait_joined(8'b0010_0001, since, "offset 0 source after the new acquisition");
    checked_earlier = checked_total;
    wait_periods(8);
    if (checked_total - checked_earlier < 12) fail("records did not resume after the link reset");
  endtask

  // Delay scan of jitter-free lanes at 72 phases over one unit interval, in
  // three rounds of 24 lanes. The samples are taken on rx_eclk edges at
  // multiples of 2,500 ps, and every lane's bit edges must lie at least
  // 150 ps from them at the chosen tap. Then the phase of every source
  // wanders 150 ps each way without a code error or a loss.
  task automatic run_scan();
    real since;
    int  counts [8];
    int  transition;
    int  nearest;
    int  lane;
    program_default();
    for (int s = 0; s < 8; s++) begin
      skew_symbols[s] = 1;
      driven[s]       = 1'b1;
    end
    release_resets();

    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 8; s++) begin
        phase_ps[s] = 0.0;
        for (int l = 0; l < 3; l++)
          skew_ps[s][l] = real'((s + l) % 2) * 25000.0 + real'((round + 3 * (3 * s + l)) * UI_PS / 72);
      end
      wait_periods(1);
      @(negedge link_clk);
      source_enable = 8'hFF;
      since = $realtime;
      wait_joined(8'hFF, since, $sformatf("round %0d", round));

      nearest = UI_PS;
      for (int s = 0; s < 8; s++) begin
        for (int l = 0; l < 3; l++) begin
          lane = 3 * s + l;
          transition = (int'(skew_ps[s][l]) + 25 * lane_taps[lane]) % UI_PS;
          if (transition < 150 || transition > UI_PS - 150)
            fail($sformatf("lane %0d at %0d ps: tap %0d puts the bit edge %0d ps from a sample",
                           lane, int'(skew_ps[s][l]) % UI_PS, lane_taps[lane],
                           (transition < UI_PS / 2) ? transition : UI_PS - transition));
          if ($test$plusargs("verbose"))
            $display("lane %0d at %0d ps: tap %0d, bit edge %0d ps after a sample", lane,
                     int'(skew_ps[s][l]) % UI_PS, lane_taps[lane], transition);
          if (transition < nearest) nearest = transition;
          if (UI_PS - transition < nearest) nearest = UI_PS - transition;
        end
      end
      $display("%0t ps round %0d: nearest bit edge %0d ps from a sample", $time, round, nearest);

      for (int s = 0; s < 8; s++) counts[s] = gray_to_binary(code_errors[8*s +: 8]);
      wander_to(150.0);
      wander_to(-150.0);
      wander_to(0.0);
      for (int s = 0; s < 8; s++) begin
        if (gray_to_binary(code_errors[8*s +: 8]) != counts[s])
          fail($sformatf("round %0d: %0d code errors on source %0d under wander", round,
                         (gray_to_binary(code_errors[8*s +: 8]) - counts[s]) & 8'hFF, s));
      end

      // off just ahead of a t0, after the event's window has closed
      do @(posedge link_clk); while (!t0);
      repeat (195) @(posedge link_clk);
      @(negedge link_clk);
      source_enable = 8'h00;
    end
  endtask

  // Moves every source's phase to the target in 10 ps steps 100 ns apart,
  // and holds it for 4 us, failing on any source that leaves
  task automatic wander_to(input real target);
    logic [7:0] left;
    left = 8'h00;
    while (phase_ps[0] != target) begin
      for (int s = 0; s < 8; s++) phase_ps[s] += (target > phase_ps[0]) ? 10.0 : -10.0;
      repeat (10) begin
        @(posedge link_clk);
        left |= source_lost;
      end
    end
    repeat (400) begin
      @(posedge link_clk);
      left |= source_lost;
    end
    if (left != 8'h00) fail($sformatf("sources %02h lost on the way to %0.0f ps of wander", left, target));
  endtask

  // All three lanes of a source send an invalid group at the same idle
  // symbol, once in each of six periods. Source 3 has its lanes at one bit
  // phase, so the groups fall into one cycle, and source 5 has them apart.
  task automatic run_code_count();
    real since;
    int  k;
    int  counts [8];
    int  grown;
    program_default();
    setup_source(0, 101);
    setup_source(5, 113);
    for (int l = 0; l < 3; l++) skew_ps[3][l] = 50000.0 + 1234.0;
    skew_symbols[3] = 2;
    driven[3]       = 1'b1;
    source_enable = 8'b0010_1001;
    release_resets();
    since = $realtime;
    wait_joined(8'b0010_1001, since, "lock");
    while (!offset_known) wait_periods(1);
    wait_periods(2);
    lost_events[3] = 0;
    lost_events[5] = 0;

    for (int s = 0; s < 8; s++) counts[s] = gray_to_binary(code_errors[8*s +: 8]);
    k = int'(event_number) + period_offset + 3;
    for (int n = 0; n < 6; n++) begin
      for (int s = 3; s <= 5; s += 2) begin
        idle_error[s][k + n]       = 70;
        idle_error_lanes[s][k + n] = 3'b111;
      end
    end
    while (int'(event_number) + period_offset < k + 8) wait_periods(1);

    for (int s = 0; s < 8; s++) begin
      grown = (gray_to_binary(code_errors[8*s +: 8]) - counts[s]) & 8'hFF;
      $display("source %0d: code error count grew by %0d", s, grown);
      if (grown != ((s == 3 || s == 5) ? 18 : 0)) fail($sformatf("source %0d code error count grew by %0d", s, grown));
    end
    if (lost_events[3] != 0 || lost_events[5] != 0) fail("a source with code errors was reported lost");
    if (checked[3] < 10 || checked[5] < 10) fail("too few events checked");
  endtask

  // ==========================================================================
  // Acquisition by either of two sources
  // ==========================================================================
  // Both sources move by one bit after each pair of rounds, so that the
  // first SOF group ends at each of the 4 bits of a word. The bit edges come
  // 200 ps before a sampling edge, which puts the eye centre at a delay of
  // about 1.45 ns, in the middle of the scan range. With the centre near
  // either end of the range the scan can take the neighbouring eye from one
  // relock to the next, and t0 then moves by a cycle wherever it sits at a
  // cycle boundary.
  localparam real BASE_PHASE = 2300.0;

  task automatic setup_lanes(input int s, input real skew0, input real skew1, input real skew2,
                             input int symbols);
    phase_ps[s]     = BASE_PHASE;
    skew_ps[s][0]   = skew0;
    skew_ps[s][1]   = skew1;
    skew_ps[s][2]   = skew2;
    skew_symbols[s] = symbols;
    wander_ps[s]    = 150.0;
    jitter_ps[s]    = 250.0;
    driven[s]       = 1'b1;
  endtask

  // Source `first` takes the timebase alone after a link reset, then
  // `second` joins and must be present with its candidates. Returns the
  // time of t0 within the event period.
  task automatic acquire_round(input int first, input int second, input real phase, output real grid);
    real since;
    int  acquired;
    int  checked_earlier;
    @(negedge link_clk);
    link_rst      = 1'b1;
    source_enable = 8'(1) << first;
    phase_ps[0]   = phase;
    phase_ps[1]   = phase;
    repeat (50) @(negedge link_clk);
    offset_known  = 1'b0;
    cut_owed      = event_open;
    event_open    = 1'b0;
    current_event = -1;
    last_t0_time  = -1.0;
    if (last_number >= 0) resume_number = (last_number + 1) & 16'hFFFF;
    last_number   = -1;
    acquired      = acquisitions;
    power_rst     = 1'b0;
    core_rst      = 1'b0;
    link_rst      = 1'b0;

    since = $realtime;
    while (acquisitions == acquired && $realtime - since < RELOCK_LIMIT) @(posedge link_clk);
    if (acquisitions == acquired) begin
      fail($sformatf("source %0d took no timebase", first));
      grid = -1.0;
      return;
    end
    grid = acquire_time - 2.0e6 * $floor(acquire_time / 2.0e6);
    if (acquire_latency < LATENCY_MIN || acquire_latency > LATENCY_MAX)
      fail($sformatf("acquisition by source %0d: receive latency %0.2f cycles", first, acquire_latency));

    source_enable = 8'(1) << first | 8'(1) << second;
    since = $realtime;
    wait_joined(source_enable, since, $sformatf("source %0d after source %0d", second, first));
    checked_earlier = checked[second];
    wait_periods(4);
    if (checked[second] - checked_earlier < 3)
      fail($sformatf("source %0d: %0d events checked", second, checked[second] - checked_earlier));
    for (int s = 0; s < 2; s++) begin
      if (window_error_count[s] != 0) fail($sformatf("source %0d: %0d window errors", s, window_error_count[s]));
      window_error_count[s] = 0;
    end
  endtask

  // Each source takes the timebase in turn at four bit phases, and t0 must
  // not move when the other one takes it
  task automatic acquire_turns();
    real grid_first;
    real grid_second;
    for (int step = 0; step < 4; step++) begin
      acquire_round(0, 1, BASE_PHASE + 2500.0 * step, grid_first);
      acquire_round(1, 0, BASE_PHASE + 2500.0 * step, grid_second);
      $display("bit phase %0d: t0 at %0.0f ps and %0.0f ps in the period", step, grid_first, grid_second);
      if (grid_first != grid_second)
        fail($sformatf("bit phase %0d: t0 moves by %0.0f ps with the acquiring source", step,
                       grid_second - grid_first));
    end
  endtask

  // Source 0 has 2 symbols of skew on lane 2. Source 1 has none at the same
  // offset, but its lane 2 comes one bit late, so that at one bit phase its
  // lanes decode the SOF in two cycles.
  task automatic run_acquire_skew();
    program_default();
    setup_lanes(0, 0.0, 0.0, 50000.0, 2);
    setup_lanes(1, 0.0, 0.0, 2500.0, 0);
    acquire_turns();
  endtask

  // Source 1 starts 3 symbols (7.5 cycles) after t0, held in its offset
  // register as 7 cycles
  task automatic run_acquire_half();
    extra_start[1] = 3;
    program_default();
    setup_lanes(0, 0.0, 0.0, 0.0, 0);
    setup_lanes(1, 0.0, 0.0, 0.0, 0);
    nominal_offset[6*1 +: 6] = 6'd7;
    acquire_turns();
  endtask

endmodule

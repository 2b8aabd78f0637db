// ============================================================================
// tb_tx_side.sv : send time, content and restarts of the transmit side
// ============================================================================

`timescale 1ps / 1ps

module tb_tx_side;

  import tb_line_code_pkg::*;

  parameter int RECEIVE_LATENCY = 1;

  localparam int  EVENTS      = 34;
  localparam real LINK_PERIOD = 10000.0;
  // First header bit on the pins, after the true t0 (tx_clk runs 5 ns late).
  // The receive latency ends with the t0 pulse's cycle, so the true t0 lies
  // RECEIVE_LATENCY - 1 cycles before the start of that cycle.
  localparam real SEND_DELAY  = rouen_pkg::LATENCY_CYCLES * LINK_PERIOD + 5000.0;

  // ==========================================================================
  // Clocks: link_clk rises at 10n + 5 ns, tx_clk and tx_eclk at 10n ns
  // ==========================================================================
  logic link_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic tx_eclk  = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #5000;
    forever begin
      link_clk = 1'b1;
      #5000;
      link_clk = 1'b0;
      #5000;
    end
  end

  initial forever begin
    tx_eclk = 1'b1;
    #2500;
    tx_eclk = 1'b0;
    #2500;
  end

  initial forever begin
    tx_clk = 1'b1;
    #5000;
    tx_clk = 1'b0;
    #5000;
  end

  initial begin
    #1234;
    forever #6667 core_clk = ~core_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        link_rst  = 1'b1;
  logic        tx_rst    = 1'b1;
  logic        tx_io_rst = 1'b1;
  logic        core_rst  = 1'b1;
  logic        t0        = 1'b0;
  logic [5:0]  t0_age    = '0;
  logic [15:0] event_number = '0;
  logic        timebase_valid = 1'b0;
  logic        track_valid   = 1'b0;
  logic [2:0]  track_buffer  = '0;
  logic [5:0]  track_slot    = '0;
  logic [55:0] track_data    = '0;
  logic [1:0]  score_valid   = 2'b00;
  logic [2:0]  score_buffer  = '0;
  logic [11:0] score_slot    = '0;
  logic [15:0] score_value   = '0;
  logic        record_valid  = 1'b0;
  logic [2:0]  record_buffer = '0;
  logic [1:0]  record_index  = '0;
  logic [63:0] record_word   = '0;
  logic        result_commit = 1'b0;
  logic [15:0] result_event  = '0;
  logic [7:0]  tx_lane;
  logic        sent_complete;
  logic        sent_incomplete;
  logic        dropped;
  logic        commit_pulse;
  logic [15:0] commit_number;

  tx_side #(
    .RECEIVE_LATENCY (RECEIVE_LATENCY)
  ) dut (
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .t0              (t0),
    .t0_age          (t0_age),
    .event_number    (event_number),
    .timebase_valid  (timebase_valid),
    .tx_eclk         (tx_eclk),
    .tx_clk          (tx_clk),
    .tx_rst          (tx_rst),
    .tx_io_rst       (tx_io_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .track_valid     (track_valid),
    .track_buffer    (track_buffer),
    .track_slot      (track_slot),
    .track_word      (track_data),
    .score_valid     (score_valid),
    .score_buffer    (score_buffer),
    .score_slot      (score_slot),
    .score_value     (score_value),
    .record_valid    (record_valid),
    .record_buffer   (record_buffer),
    .record_index    (record_index),
    .record_word     (record_word),
    .commit_in       (result_commit),
    .commit_in_event (result_event),
    .tx_lane         (tx_lane),
    .sent_complete   (sent_complete),
    .sent_incomplete (sent_incomplete),
    .dropped         (dropped),
    .commit_pulse    (commit_pulse),
    .commit_number   (commit_number)
  );

  // ==========================================================================
  // Event plan
  // ==========================================================================
  // pulse cycle, age, write start (link cycles after the true t0, -1 none),
  // commit delay after the last write (link cycles), track count
  int          pulse_cycle  [EVENTS];
  int          pulse_age    [EVENTS];
  int          write_start  [EVENTS];
  int          commit_after [EVENTS];
  int          tracks       [EVENTS];
  logic [63:0] header       [EVENTS];
  logic [63:0] track_word   [EVENTS][64];
  logic [63:0] keep_mask    [EVENTS];
  logic [63:0] lane_mask    [EVENTS];
  logic [55:0] slot_track   [EVENTS][64];
  logic [7:0]  slot_score   [EVENTS][2][64];
  real         true_t0      [EVENTS];
  bit          expect_sent  [EVENTS];
  bit          expect_full  [EVENTS];

  int errors = 0;

  function automatic logic [59:0] random_info(input int k);
    logic [59:0] info;
    info        = {$urandom, $urandom};
    info[15:0]  = 16'(k);
    return info;
  endfunction

  initial begin
    int cycle;
    cycle = 60;
    for (int k = 0; k < EVENTS; k++) begin
      pulse_age[k] = 0;
      if (k == 12) cycle += 153 - 200;           // timebase jumps early: overlap
      if (k == 20) begin
        cycle += 263 - 200;                      // new acquisition, announced late
        pulse_age[k] = 21;
      end
      if (k == 21) cycle -= 21;                  // later pulses follow the true t0
      pulse_cycle[k]  = cycle;
      cycle          += 200;

      tracks[k]       = (k * 13) % 65;
      if (k == 3)  tracks[k] = 64;
      if (k == 5)  tracks[k] = 0;
      write_start[k]  = 300 + 100 * (k % 4);
      commit_after[k] = 2;
      expect_sent[k]  = 1'b1;
      expect_full[k]  = 1'b1;
      if (k == 4)  begin commit_after[k] = -1; expect_full[k] = 1'b0; end
      if (k == 6)  begin write_start[k] = 1250; expect_full[k] = 1'b0; end
      if (k == 7)  write_start[k] = 1080;
      if (k == 12) begin write_start[k] = -1; expect_sent[k] = 1'b0; expect_full[k] = 1'b0; end
      if (k == 20) begin expect_sent[k] = 1'b0; expect_full[k] = 1'b0; end

      header[k] = rouen_pkg::header_word(random_info(k), 7'(tracks[k]), 1'b0);

      // kept slots at random, each scored on a random lane; track j is the
      // j-th kept slot in slot order
      keep_mask[k] = '0;
      while ($countones(keep_mask[k]) < tracks[k]) keep_mask[k][$urandom_range(0, 63)] = 1'b1;
      lane_mask[k] = {$urandom, $urandom};
      for (int s = 0; s < 64; s++) begin
        slot_track[k][s]    = 56'({$urandom, $urandom});
        slot_score[k][0][s] = 8'($urandom);
        slot_score[k][1][s] = 8'($urandom);
      end
      begin
        int j;
        j = 0;
        for (int s = 0; s < 64; s++) begin
          if (keep_mask[k][s]) begin
            track_word[k][j] = {slot_score[k][lane_mask[k][s]][s], slot_track[k][s]};
            j++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Timebase driver, link_clk
  // ==========================================================================
  int link_cycle = 0;

  always @(posedge link_clk) begin
    link_cycle <= link_cycle + 1;
    t0         <= 1'b0;
    for (int k = 0; k < EVENTS; k++) begin
      if (link_cycle == pulse_cycle[k]) begin
        t0             <= 1'b1;
        t0_age         <= 6'(pulse_age[k]);
        event_number   <= 16'(k);
        true_t0[k]     = $realtime - (pulse_age[k] + RECEIVE_LATENCY - 1) * LINK_PERIOD;
      end
    end
    if (link_cycle == pulse_cycle[19] + 100) timebase_valid <= 1'b0;
    if (link_cycle == pulse_cycle[20])       timebase_valid <= 1'b1;
    if (link_cycle == pulse_cycle[0])        timebase_valid <= 1'b1;
  end

  // ==========================================================================
  // Resets, and a transmit reset alone after event 24
  // ==========================================================================
  // The reset falls in the idle tail of event 19. Event 20 is lost with the
  // schedule, because its send time equals the first t0 after the restart;
  // events 21 to 25 are scheduled again from that t0.
  initial begin
    #200000;
    @(negedge link_clk) link_rst = 1'b0;
    @(negedge core_clk) core_rst = 1'b0;
    @(negedge tx_clk) tx_io_rst = 1'b0;
    @(negedge tx_clk) tx_rst = 1'b0;
    wait (link_cycle == pulse_cycle[24] + 295);
    @(negedge tx_clk) tx_rst = 1'b1;
    wait (link_cycle == pulse_cycle[24] + 385);
    @(negedge tx_clk) tx_rst = 1'b0;
  end

  // events 21 to 25 are under way at the restart; 21 and 22 commit before
  // the reset, and their copies must still be sent, 23 to 25 after it
  function automatic int commit_floor(input int k);
    if (k >= 23 && k <= 25) return pulse_cycle[24] + 450;
    return 0;
  endfunction

  // ==========================================================================
  // Core-side writer
  // ==========================================================================
  // Track words by slot in random order, scores two a cycle in the entries
  // of both lanes, then the header, keep mask and score-lane mask and the
  // commit, as the core's result path writes them
  task automatic write_record(input int k, input int index, input logic [63:0] word);
    record_valid  <= 1'b1;
    record_buffer <= 3'(k);
    record_index  <= 2'(index);
    record_word   <= word;
    @(posedge core_clk);
    record_valid  <= 1'b0;
  endtask

  initial begin
    int order [64];
    @(negedge core_rst);
    for (int k = 0; k < EVENTS; k++) begin
      if (write_start[k] < 0) continue;
      wait (link_cycle >= pulse_cycle[k] - pulse_age[k] + 100);
      @(posedge core_clk);
      for (int s = 0; s < 64; s++) order[s] = s;
      for (int s = 63; s > 0; s--) begin
        int swap;
        int other;
        other        = $urandom_range(0, s);
        swap         = order[s];
        order[s]     = order[other];
        order[other] = swap;
      end
      for (int s = 0; s < 64; s++) begin
        track_valid  <= 1'b1;
        track_buffer <= 3'(k);
        track_slot   <= 6'(order[s]);
        track_data   <= slot_track[k][order[s]];
        score_valid  <= 2'b11;
        score_buffer <= 3'(k);
        score_slot   <= {6'(order[63 - s]), 6'(order[s])};
        score_value  <= {slot_score[k][1][order[63 - s]], slot_score[k][0][order[s]]};
        @(posedge core_clk);
      end
      track_valid <= 1'b0;
      score_valid <= 2'b00;
    end
  end

  initial begin
    @(negedge core_rst);
    for (int k = 0; k < EVENTS; k++) begin
      if (write_start[k] < 0) continue;
      wait (link_cycle >= pulse_cycle[k] - pulse_age[k] + write_start[k]);
      @(posedge core_clk);
      write_record(k, 0, header[k]);
      write_record(k, 1, keep_mask[k]);
      write_record(k, 2, lane_mask[k]);
      if (commit_after[k] < 0) continue;
      wait (link_cycle >= commit_floor(k));
      repeat (commit_after[k]) @(posedge core_clk);
      result_commit <= 1'b1;
      result_event  <= 16'(k);
      @(posedge core_clk);
      result_commit <= 1'b0;
    end
  end

  // ==========================================================================
  // Receiver: bit sampling, comma alignment, decoding
  // ==========================================================================
  logic [9:0] comma_negative;
  logic [9:0] comma_positive;
  logic [9:0] window     [8];
  int         bit_index;
  int         boundary   [8];
  bit         aligned    [8];
  int         realigns;
  int         code_errors;
  logic [9:0] entry;
  logic [63:0] slot_word;
  logic [7:0]  slot_control;
  bit          slot_bad;

  // ==========================================================================
  // Running disparity
  // ==========================================================================
  // Checked on the eight lanes, and on the jump lane below as lane 8. A slot
  // phase jump or a transmit reset stops the check, and the first comma on a
  // new boundary starts it again. After a reset the boundary can stay, so
  // there the first comma on it does the same. The boundary must not move
  // while the check runs.
  localparam int JUMP_LANE = 8;

  logic running          [9];
  bit   running_checked  [9];
  bit   running_restart  [9];
  int   groups_checked   [9];
  int   disparity_errors [9];

  task automatic check_running(input int lane, input logic [9:0] group, input bit on_boundary,
                               input bit moved);
    logic [9:0]  found;
    logic [10:0] coded;
    bit          comma;
    comma = (group == comma_negative || group == comma_positive);
    if (moved && running_checked[lane]) begin
      errors++;
      $display("FAIL lane %0d: boundary moved without a slot phase jump at %0t", lane, $time);
    end
    if (comma && (moved || (on_boundary && !running_checked[lane] && running_restart[lane]))) begin
      running[lane]         = (group == comma_negative);
      running_checked[lane] = 1'b1;
      running_restart[lane] = 1'b0;
    end else if (on_boundary && running_checked[lane]) begin
      found = decode(group);
      coded = encode(found[8:0], running[lane]);
      if (!found[9] || coded[9:0] != group) begin
        errors++;
        disparity_errors[lane]++;
        $display("FAIL lane %0d: group %b not valid for running disparity %0d at %0t", lane, group,
                 running[lane], $time);
        running_checked[lane] = 1'b0;
      end else begin
        running[lane] = coded[10];
        groups_checked[lane]++;
      end
    end
  endtask

  function automatic logic [2:0] following(input logic [2:0] value);
    return (value == 3'd4) ? 3'd0 : value + 3'd1;
  endfunction

  task automatic stop_running(input int first, input int last, input bit restart);
    for (int l = first; l <= last; l++) begin
      running_checked[l] = 1'b0;
      if (restart) running_restart[l] = 1'b1;
    end
  endtask

  // slot phase jumps of the device, seen one cycle late
  logic [2:0] phase_before = '0;
  bit         tx_held      = 1'b1;
  int         device_moves = 0;

  always @(posedge tx_clk) begin
    if (tx_rst) begin
      stop_running(0, 7, 1'b0);
      tx_held = 1'b1;
    end else begin
      if (tx_held) stop_running(0, 7, 1'b1);
      else if (dut.slot_phase != following(phase_before)) begin
        stop_running(0, 7, 1'b0);
        device_moves++;
      end
      tx_held = 1'b0;
    end
    phase_before = dut.slot_phase;
  end

  initial begin
    logic [10:0] code;
    build_decoder();
    code           = encode(SYMBOL_IDLE, 1'b0);
    comma_negative = code[9:0];
    code           = encode(SYMBOL_IDLE, 1'b1);
    comma_positive = code[9:0];
    realigns       = 0;
    code_errors    = 0;
    bit_index      = 0;
    for (int l = 0; l < 8; l++) begin
      window[l]   = '0;
      aligned[l]  = 1'b0;
      boundary[l] = 0;
    end
    for (int l = 0; l < 9; l++) begin
      running_checked[l]  = 1'b0;
      running_restart[l]  = 1'b0;
      groups_checked[l]   = 0;
      disparity_errors[l] = 0;
    end
    #1250;
    forever begin
      receive_bit();
      #2500;
    end
  end

  task automatic receive_bit();
    for (int l = 0; l < 8; l++) begin
      bit moved;
      moved     = 1'b0;
      window[l] = {tx_lane[l], window[l][9:1]};
      if (window[l] == comma_negative || window[l] == comma_positive) begin
        if (!aligned[l] || boundary[l] != bit_index % 10) begin
          if (l == 0) realigns++;
          aligned[l]  = 1'b1;
          boundary[l] = bit_index % 10;
          moved       = 1'b1;
        end
      end
      check_running(l, window[l], aligned[l] && boundary[l] == bit_index % 10, moved);
    end
    if (aligned[0] && boundary[0] == bit_index % 10) begin
      slot_bad = 1'b0;
      for (int l = 0; l < 8; l++) begin
        entry = decode(window[l]);
        if (!aligned[l] || boundary[l] != boundary[0] || !entry[9]) slot_bad = 1'b1;
        slot_word[8 * l +: 8] = entry[7:0];
        slot_control[l]       = entry[8];
      end
      // first bit of this symbol left the pins 9.5 bit times ago
      take_slot($realtime - 9.5 * 2500.0);
    end
    bit_index++;
  endtask

  // ==========================================================================
  // Slot checker
  // ==========================================================================
  int  current    = -1;
  int  slot_in    = 0;
  int  expected_n = 0;
  bit  seen       [EVENTS];
  bit  seen_full  [EVENTS];
  real seen_time  [EVENTS];

  task automatic take_slot(input real start);
    int k;
    if (slot_bad) begin
      code_errors++;
      if (current >= 0) begin
        errors++;
        $display("FAIL code error inside event %0d at %0t", current, $time);
        current = -1;
      end
      return;
    end
    if (slot_control == 8'hFF) begin
      if (current >= 0) begin
        errors++;
        $display("FAIL event %0d: idle at slot %0d of %0d", current, slot_in, expected_n);
        current = -1;
      end
      // a cut symbol at a grid move or a restart can decode as another comma
      if (slot_word != {8{8'hBC}}) code_errors++;
      return;
    end
    if (slot_control != 8'h00) begin
      errors++;
      $display("FAIL mixed control symbols %b at %0t", slot_control, $time);
      return;
    end

    if (current < 0) begin
      k = slot_word[15:0];
      if (slot_word[63:60] != 4'hA || k >= EVENTS) begin
        errors++;
        $display("FAIL word %h where a header was due at %0t", slot_word, $time);
        return;
      end
      seen[k]      = 1'b1;
      seen_time[k] = start;
      seen_full[k] = !slot_word[59];
      if (start - true_t0[k] != SEND_DELAY) begin
        errors++;
        $display("FAIL event %0d header at %0.1f ns after t0, expected %0.1f ns", k,
                 (start - true_t0[k]) / 1000.0, SEND_DELAY / 1000.0);
      end
      if (slot_word[59]) begin
        if (slot_word != {4'hA, 1'b1, 43'd0, 16'(k)}) begin
          errors++;
          $display("FAIL event %0d incomplete header %h", k, slot_word);
        end
        return;
      end
      if (slot_word != header[k]) begin
        errors++;
        $display("FAIL event %0d header %h expected %h", k, slot_word, header[k]);
      end
      expected_n = slot_word[22:16];
      slot_in    = 1;
      if (expected_n > 0) current = k;
      return;
    end

    if (slot_word != track_word[current][slot_in - 1]) begin
      errors++;
      $display("FAIL event %0d track %0d: %h expected %h", current, slot_in, slot_word,
               track_word[current][slot_in - 1]);
    end
    slot_in++;
    if (slot_in > expected_n) current = -1;
  endtask

  // ==========================================================================
  // Slot phase jumps on a lane of its own
  // ==========================================================================
  // A second lane is driven like the formatter drives it. Between segments
  // of idles and data its phase jumps from each phase p to every phase other
  // than p + 1, and then it is reset alone and released at each phase. From
  // the first comma at the new boundary on, every group must be a valid code
  // for the running disparity.
  localparam int SEGMENT_CYCLES = 80;
  localparam int MOVES          = 20;
  localparam int RESTARTS       = 5;
  localparam int MIN_CHECKED    = 20;

  logic       jump_rst    = 1'b1;
  logic       jump_io_rst = 1'b1;
  logic [2:0] jump_phase  = '0;
  logic [7:0] jump_byte   = '0;
  logic       jump_idle   = 1'b1;
  logic       jump_pin;

  tx_lane jump_lane (
    .tx_clk    (tx_clk),
    .tx_eclk   (tx_eclk),
    .tx_rst    (jump_rst),
    .tx_io_rst (jump_io_rst),
    .phase     (jump_phase),
    .slot_byte (jump_byte),
    .slot_idle (jump_idle),
    .pin       (jump_pin)
  );

  logic [2:0] drive_phase   = '0;
  int         moves_done    = 0;
  int         restarts_done = 0;
  bit         jump_done     = 1'b0;
  int         checked_before = 0;

  // the slot byte is taken with phases 4 and 1, as from the formatter
  task automatic jump_step(input logic [2:0] next, input bit data);
    @(posedge tx_clk);
    drive_phase = next;
    jump_phase <= next;
    if (next == 3'd4 || next == 3'd1) begin
      jump_idle <= !data;
      jump_byte <= data ? 8'($urandom) : 8'h00;
    end
  endtask

  task automatic jump_segment();
    for (int cycle = 0; cycle < SEGMENT_CYCLES; cycle++) begin
      jump_step(following(drive_phase), cycle >= 20 && cycle < 60);
    end
  endtask

  // at each move or restart, before the line changes
  task automatic jump_segment_end(input string what);
    int checked;
    checked = groups_checked[JUMP_LANE] - checked_before;
    if (checked < MIN_CHECKED) begin
      errors++;
      $display("FAIL jump lane: %0d groups checked before %s", checked, what);
    end
    stop_running(JUMP_LANE, JUMP_LANE, 1'b0);
    checked_before = groups_checked[JUMP_LANE];
  endtask

  initial begin
    #200000;
    @(negedge tx_clk) jump_io_rst = 1'b0;
    @(negedge tx_clk) jump_rst = 1'b0;
    jump_segment();

    // moves
    for (int from = 0; from < 5; from++) begin
      for (int to = 0; to < 5; to++) begin
        if (3'(to) == following(3'(from))) continue;
        while (drive_phase != 3'(from)) jump_step(following(drive_phase), 1'b0);
        jump_segment_end($sformatf("move %0d to %0d", from, to));
        jump_step(3'(to), 1'b0);
        moves_done++;
        jump_segment();
      end
    end

    // restarts
    for (int release_phase = 0; release_phase < 5; release_phase++) begin
      jump_segment_end($sformatf("restart at phase %0d", release_phase));
      @(negedge tx_clk) jump_rst = 1'b1;
      repeat (10) jump_step(following(drive_phase), 1'b0);
      while (following(drive_phase) != 3'(release_phase)) jump_step(following(drive_phase), 1'b0);
      @(negedge tx_clk) jump_rst = 1'b0;
      stop_running(JUMP_LANE, JUMP_LANE, 1'b1);
      restarts_done++;
      jump_segment();
    end

    jump_segment_end("the end");
    jump_done = 1'b1;
  end

  // receiver, sampling like the one above
  logic [9:0] jump_window   = '0;
  int         jump_boundary = -1;
  int         jump_bit      = 0;
  int         jump_realigns = 0;

  task automatic receive_jump_bit();
    bit moved;
    jump_window = {jump_pin, jump_window[9:1]};
    moved       = (jump_window == comma_negative || jump_window == comma_positive) &&
                  jump_boundary != jump_bit % 10;
    if (moved) begin
      jump_boundary = jump_bit % 10;
      jump_realigns++;
    end
    check_running(JUMP_LANE, jump_window, jump_boundary == jump_bit % 10, moved);
    jump_bit++;
  endtask

  initial begin
    #1250;
    forever begin
      receive_jump_bit();
      #2500;
    end
  end

  // ==========================================================================
  // Outcome
  // ==========================================================================
  int drops = 0;
  int sent  = 0;

  always @(posedge tx_clk) if (dropped) drops++;

  initial begin
    wait (link_cycle == pulse_cycle[EVENTS - 1] + 1500);
    for (int k = 0; k < EVENTS; k++) begin
      sent += seen[k];
      if (seen[k] != expect_sent[k] || (seen[k] && seen_full[k] != expect_full[k])) begin
        errors++;
        $display("FAIL event %0d: sent %0d complete %0d, expected %0d %0d", k, seen[k],
                 seen_full[k], expect_sent[k], expect_full[k]);
      end
    end
    if (!jump_done || moves_done != MOVES || restarts_done != RESTARTS) begin
      errors++;
      $display("FAIL jump lane: %0d moves and %0d restarts done", moves_done, restarts_done);
    end
    if (drops != 1) begin
      errors++;
      $display("FAIL %0d events dropped, expected 1", drops);
    end
    $display("tb_tx_side: send delay %0.1f ns, %0d realignments, %0d idle code errors, %0d drops",
             SEND_DELAY / 1000.0, realigns, code_errors, drops);
    begin
      int checked;
      int wrong;
      checked = 0;
      wrong   = 0;
      for (int l = 0; l < 8; l++) begin
        checked += groups_checked[l];
        wrong   += disparity_errors[l];
      end
      $display("tb_tx_side: %0d slot phase moves, %0d groups checked for disparity, %0d disparity errors",
               device_moves, checked, wrong);
    end
    $display("tb_tx_side: jump lane, %0d moves, %0d restarts, %0d realignments, %0d groups checked, %0d disparity errors",
             moves_done, restarts_done, jump_realigns, groups_checked[JUMP_LANE],
             disparity_errors[JUMP_LANE]);
    if (errors == 0) $display("PASS tb_tx_side: %0d of %0d events sent on time", sent, EVENTS);
    else $display("FAIL tb_tx_side: %0d errors", errors);
    $finish;
  end

endmodule

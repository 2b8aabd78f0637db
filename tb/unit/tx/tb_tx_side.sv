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
  logic        result_ready;
  logic [1:0]  result_valid  = 2'b00;
  logic [1:0]  result_lane   = '0;
  logic [13:0] result_index  = '0;
  logic [127:0] result_word  = '0;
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
    .result_ready    (result_ready),
    .result_valid    (result_valid),
    .result_lane     (result_lane),
    .result_index    (result_index),
    .result_word     (result_word),
    .result_commit   (result_commit),
    .result_event    (result_event),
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
      for (int j = 0; j < 64; j++) track_word[k][j] = {$urandom, $urandom};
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
  // Word index i travels on word lane i mod 2, and two consecutive words
  // share a cycle
  task automatic write_words(input int k, input int index, input int count,
                             input logic [63:0] first, input logic [63:0] second);
    result_valid <= '0;
    for (int w = 0; w < count; w++) begin
      result_valid[(index + w) % 2]             <= 1'b1;
      result_index[7 * ((index + w) % 2) +: 7]  <= 7'(index + w);
      result_word[64 * ((index + w) % 2) +: 64] <= w == 0 ? first : second;
    end
    result_lane  <= 2'(k % 4);
    result_event <= 16'(k);
    @(posedge core_clk);
    while (!result_ready) @(posedge core_clk);
    result_valid <= 2'b00;
  endtask

  initial begin
    @(negedge core_rst);
    for (int k = 0; k < EVENTS; k++) begin
      if (write_start[k] < 0) continue;
      wait (link_cycle >= pulse_cycle[k] - pulse_age[k] + write_start[k]);
      @(posedge core_clk);
      for (int j = 1; j <= tracks[k]; j += 2) begin
        if (j < tracks[k]) write_words(k, j, 2, track_word[k][j - 1], track_word[k][j]);
        else               write_words(k, j, 1, track_word[k][j - 1], '0);
      end
      write_words(k, 0, 1, header[k], '0);
      if (commit_after[k] < 0) continue;
      wait (link_cycle >= commit_floor(k));
      repeat (commit_after[k]) @(posedge core_clk);
      result_commit <= 1'b1;
      result_event  <= 16'(k);
      @(posedge core_clk);
      while (!result_ready) @(posedge core_clk);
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
    #1250;
    forever begin
      receive_bit();
      #2500;
    end
  end

  task automatic receive_bit();
    for (int l = 0; l < 8; l++) begin
      window[l] = {tx_lane[l], window[l][9:1]};
      if (window[l] == comma_negative || window[l] == comma_positive) begin
        if (!aligned[l] || boundary[l] != bit_index % 10) begin
          if (l == 0) realigns++;
          aligned[l]  = 1'b1;
          boundary[l] = bit_index % 10;
        end
      end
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
    if (drops != 1) begin
      errors++;
      $display("FAIL %0d events dropped, expected 1", drops);
    end
    $display("tb_tx_side: send delay %0.1f ns, %0d realignments, %0d idle code errors, %0d drops",
             SEND_DELAY / 1000.0, realigns, code_errors, drops);
    if (errors == 0) $display("PASS tb_tx_side: %0d of %0d events sent on time", sent, EVENTS);
    else $display("FAIL tb_tx_side: %0d errors", errors);
    $finish;
  end

endmodule

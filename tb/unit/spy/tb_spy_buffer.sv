// ============================================================================
// tb_spy_buffer.sv : spy rings filled in their clocks, read over the bus
// ============================================================================

`timescale 1ps / 1ps

module tb_spy_buffer;

  localparam real CORE_PERIOD = 13334.0;
  localparam real TX_PERIOD   = 10000.0;
  localparam real REG_PERIOD  = 16000.0;

  localparam int          HISTORY = 512;     // events sent per ring, at most
  localparam int          RECORDS = 136;     // records sent per event, at most
  localparam logic [15:0] BASE    = 16'hFFF0; // number of history event 0

  localparam logic [1:0] OK    = 2'd0;
  localparam logic [1:0] BUSY  = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;

  localparam logic [19:0] CONTROL       = 20'h20000;
  localparam logic [19:0] STATUS        = 20'h20004;
  localparam logic [19:0] INPUT_NEWEST  = 20'h20008;
  localparam logic [19:0] OUTPUT_NEWEST = 20'h2000C;
  localparam logic [19:0] INPUT_DROPPED = 20'h20010;
  localparam logic [19:0] OUTPUT_DROPPED = 20'h20014;
  localparam logic [19:0] INPUT_EVENT   = 20'h20040;
  localparam logic [19:0] OUTPUT_EVENT  = 20'h20060;
  localparam logic [19:0] OUTPUT_RING   = 20'h24000;
  localparam logic [19:0] INPUT_RING    = 20'h28000;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #1234;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #777;
    forever #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  end

  initial forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         reg_rst  = 1'b1;
  logic         core_rst  = 1'b1;
  logic         tx_rst    = 1'b1;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [19:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ready;
  logic         reg_resp_valid;
  logic [31:0]  reg_resp_data;
  logic [1:0]   reg_resp_status;
  logic         rec_valid  = 1'b0;
  logic         rec_ready  = 1'b0;
  logic [1:0]   rec_type   = '0;
  logic [149:0] rec_data   = '0;
  logic [2:0]   slot_phase = '0;
  logic [63:0]  slot_word  = '0;
  logic         slot_idle  = 1'b1;
  logic         clear_counters = 1'b0;

  spy_buffer dut (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (reg_ready),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_data   (reg_resp_data),
    .reg_resp_status (reg_resp_status),
    .clear_counters  (clear_counters),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_type        (rec_type),
    .rec_data        (rec_data),
    .tx_clk          (tx_clk),
    .tx_rst          (tx_rst),
    .slot_phase      (slot_phase),
    .slot_word       (slot_word),
    .slot_idle       (slot_idle)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic logic [149:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // ==========================================================================
  // Input history: the ring entries each event should leave
  // ==========================================================================
  logic [151:0] input_entry    [HISTORY][RECORDS];
  int           input_kept     [HISTORY];
  bit           input_complete [HISTORY];
  bit           input_overflow [HISTORY];
  realtime      input_start    [HISTORY];
  int           input_events  = 0;
  int           input_started = 0;

  logic [151:0] record_queue [$];

  // kind 0 with END, 1 without END, 2 with stray records after the END
  task automatic queue_input_event(input int candidates, input int kind);
    int           k;
    logic [149:0] value;
    logic [151:0] record;

    k = input_events++;
    input_kept[k]     = 0;
    input_complete[k] = (kind != 1);
    input_overflow[k] = 1'b0;

    for (int r = 0; r < candidates + 2; r++) begin
      value = random_data();
      if (r == 0) begin
        value[15:0] = BASE + 16'(k);
        record = {rouen_pkg::REC_START, value};
      end else if (r <= candidates) begin
        // an undefined type inside an event is kept like a candidate
        record = {(r == 5) ? 2'd3 : rouen_pkg::REC_CAND, value};
      end else begin
        if (kind == 1) break;
        record = {rouen_pkg::REC_END, value};
      end
      record_queue.push_back(record);
      if (input_kept[k] < 128) begin
        input_entry[k][input_kept[k]] = record;
        input_kept[k] = input_kept[k] + 1;
      end else begin
        input_overflow[k] = 1'b1;
      end
    end

    if (kind == 2) begin
      record_queue.push_back({rouen_pkg::REC_CAND, random_data()});
      record_queue.push_back({rouen_pkg::REC_END, random_data()});
    end
  endtask

  // records are offered with gaps and taken under random back-pressure
  initial begin
    forever begin
      @(negedge core_clk);
      if (rec_valid && rec_ready) begin
        if (rec_type == rouen_pkg::REC_START) begin
          input_start[16'(rec_data[15:0] - BASE)] = $realtime - CORE_PERIOD / 2;
          input_started++;
        end
        void'(record_queue.pop_front());
      end
      if (!core_rst && record_queue.size() > 0 &&
          ((rec_valid && !rec_ready) || ($urandom % 5) != 0)) begin
        rec_valid = 1'b1;
        {rec_type, rec_data} = record_queue[0];
      end else begin
        rec_valid = 1'b0;
        {rec_type, rec_data} = {$urandom, random_data()};
      end
      rec_ready = ($urandom % 4) != 0;
    end
  end

  // ==========================================================================
  // Output history: header and track words of each event
  // ==========================================================================
  logic [63:0] output_word   [HISTORY][65];
  int          output_kept   [HISTORY];
  realtime     output_start  [HISTORY];
  int          output_events  = 0;
  int          output_started = 0;

  logic [64:0] slot_queue [$];                 // idle, word
  int          slot_header [$];                // history event of a header slot, -1 otherwise

  task automatic queue_output_event(input int tracks, input int gap);
    int          k;
    logic [63:0] word;

    k = output_events++;
    output_kept[k] = tracks + 1;
    for (int n = 0; n <= tracks; n++) begin
      word = {$urandom, $urandom};
      if (n == 0) word = {4'hA, word[59:23], 7'(tracks), BASE + 16'(k)};
      output_word[k][n] = word;
      slot_queue.push_back({1'b0, word});
      slot_header.push_back(n == 0 ? k : -1);
    end
    for (int n = 0; n < gap; n++) begin
      slot_queue.push_back({1'b1, 64'd0});
      slot_header.push_back(-1);
    end
  endtask

  // the lanes take a slot at phases 4 and 1, and the slot bus carries
  // unrelated values in the other phases
  initial begin
    logic [2:0] phase;
    logic [64:0] slot;
    phase = 3'd0;
    forever begin
      @(negedge tx_clk);
      if (tx_rst) begin
        phase      = 3'd0;
        slot_phase = 3'd0;
        slot_idle  = 1'b1;
      end else begin
        phase      = (phase == 3'd4) ? 3'd0 : phase + 3'd1;
        slot_phase = phase;
        if (phase == 3'd4 || phase == 3'd1) begin
          slot = {1'b1, 64'd0};
          if (slot_queue.size() > 0) begin
            slot = slot_queue.pop_front();
            if (slot_header[0] >= 0) begin
              output_start[slot_header[0]] = $realtime + TX_PERIOD / 2;
              output_started++;
            end
            void'(slot_header.pop_front());
          end
          {slot_idle, slot_word} = slot;
        end else begin
          slot_idle = $urandom;
          slot_word = {$urandom, $urandom};
        end
      end
    end
  end

  // ==========================================================================
  // Register bus
  // ==========================================================================
  // Freeze handshake
  // ==========================================================================
  // The level sent to a writer may change only once the writer has answered
  // the last one. A change before that could let a stop notice still in
  // flight pass for the answer to the new level, which the reads rarely see.
  logic input_sent_last;
  logic output_sent_last;
  logic input_waiting;
  logic output_waiting;

  always @(posedge reg_clk) begin
    if (reg_rst === 1'b0) begin
      if (input_waiting && dut.input_ring.freeze_sent !== input_sent_last)
        fail("input ring: freeze level changed before the writer answered the last one");
      if (output_waiting && dut.output_ring.freeze_sent !== output_sent_last)
        fail("output ring: freeze level changed before the writer answered the last one");
    end
    input_sent_last  = dut.input_ring.freeze_sent;
    output_sent_last = dut.output_ring.freeze_sent;
    input_waiting    = dut.input_ring.freeze_sent !== dut.input_ring.view_acknowledged;
    output_waiting   = dut.output_ring.freeze_sent !== dut.output_ring.view_acknowledged;
  end

  // ==========================================================================
  // Requests go out back to back. Every response must come in the cycle
  // after its acceptance and in no other cycle.
  logic [19:0] burst_address [1024];
  logic        burst_write   [1024];
  logic [31:0] burst_wdata   [1024];
  logic [31:0] burst_data    [1024];
  logic [1:0]  burst_status  [1024];
  realtime     accepted_at;

  task automatic bus_burst(input int count);
    int sent;
    int received;
    bit pending;
    sent     = 0;
    received = 0;
    pending  = 1'b0;
    while (received < count) begin
      @(negedge reg_clk);
      if (pending) begin
        if (reg_resp_valid !== 1'b1) fail("no response after an accepted request");
        burst_data[received]   = reg_resp_data;
        burst_status[received] = reg_resp_status;
        received++;
      end else if (reg_resp_valid !== 1'b0) begin
        fail("response without a request");
      end
      if (sent < count) begin
        reg_valid = 1'b1;
        reg_write = burst_write[sent];
        reg_addr  = burst_address[sent];
        reg_wdata = burst_wdata[sent];
      end else begin
        reg_valid = 1'b0;
        reg_write = 1'b0;
        reg_addr  = 20'h20000 + 20'({$urandom} % 32'h4000) * 20'd4;
        reg_wdata = $urandom;
      end
      #1;
      pending = reg_valid && reg_ready;
      if (pending) begin
        sent++;
        accepted_at = $realtime - 1 + REG_PERIOD / 2;
      end
    end
    @(negedge reg_clk);
    if (reg_resp_valid !== 1'b0) fail("response without a request");
  endtask

  task automatic bus_read(input logic [19:0] address, output logic [31:0] data,
                          output logic [1:0] status);
    burst_address[0] = address;
    burst_write[0]   = 1'b0;
    burst_wdata[0]   = $urandom;
    bus_burst(1);
    data   = burst_data[0];
    status = burst_status[0];
  endtask

  task automatic bus_write(input logic [19:0] address, input logic [31:0] value,
                           output logic [1:0] status);
    burst_address[0] = address;
    burst_write[0]   = 1'b1;
    burst_wdata[0]   = value;
    bus_burst(1);
    status = burst_status[0];
    if (burst_data[0] !== 32'd0) fail("write response carries data");
  endtask

  task automatic expect_read(input logic [19:0] address, input logic [1:0] status_expected,
                             output logic [31:0] data);
    logic [1:0] status;
    bus_read(address, data, status);
    if (status !== status_expected) begin
      fail($sformatf("read of %05h answered %0d, expected %0d", address, status, status_expected));
    end
  endtask

  task automatic expect_write(input logic [19:0] address, input logic [31:0] value,
                              input logic [1:0] status_expected);
    logic [1:0] status;
    bus_write(address, value, status);
    if (status !== status_expected) begin
      fail($sformatf("write of %05h answered %0d, expected %0d", address, status, status_expected));
    end
  endtask

  task automatic set_freeze(input bit value);
    expect_write(CONTROL, {31'd0, value}, OK);
  endtask

  // waits for the frozen bits of STATUS given by mask
  task automatic wait_frozen(input logic [1:0] mask, input int limit_us);
    logic [31:0] data;
    realtime     give_up;
    give_up = $realtime + limit_us * 1.0e6;
    expect_read(STATUS, OK, data);
    while ((data[1:0] & mask) != mask) begin
      if ($realtime > give_up) begin
        fail($sformatf("rings %b not frozen after %0d us", mask, limit_us));
        return;
      end
      repeat (20) @(negedge reg_clk);
      expect_read(STATUS, OK, data);
    end
  endtask

  task automatic drain();
    while (record_queue.size() != 0 || slot_queue.size() != 0) @(negedge reg_clk);
    repeat (4) @(negedge core_clk);
    repeat (4) @(negedge tx_clk);
  endtask

  // ==========================================================================
  // Ring checks
  // ==========================================================================
  // The newest slot must hold history event newest, the next consecutive-1
  // slots the events before it, and every other valid slot an older event.
  task automatic check_input_ring(input int newest, input int consecutive, input int filled);
    logic [31:0] status_word;
    logic [31:0] data;
    logic [2:0]  slot;
    int          k;
    int          last;

    expect_read(STATUS, OK, status_word);
    if (!status_word[0]) fail("input ring not frozen");
    if ($countones(status_word[23:16]) != filled) begin
      fail($sformatf("input ring holds %0d events, expected %0d", $countones(status_word[23:16]), filled));
    end
    expect_read(INPUT_NEWEST, OK, data);
    if (data[16] !== (filled > 0) || (filled > 0 && data[15:0] !== BASE + 16'(newest))) begin
      fail($sformatf("input newest %05h, expected event %0d", data, newest));
    end

    last = newest + 1;
    for (int age = 0; age < 8; age++) begin
      slot = status_word[10:8] - 3'd1 - 3'(age);
      expect_read(INPUT_EVENT + 20'(4 * slot), OK, data);
      if (age >= filled) begin
        if (data !== 32'd0) fail($sformatf("input slot %0d should be empty: %08h", slot, data));
        expect_read(INPUT_RING + 20'(slot * 20'h1000), ERROR, data);
        continue;
      end
      k = int'(16'(data[15:0] - BASE));
      if (!data[31]) fail($sformatf("input slot %0d not valid", slot));
      if ((age < consecutive && k != newest - age) || k >= last) begin
        fail($sformatf("input slot %0d holds event %0d, age %0d of event %0d", slot, k, age, newest));
        continue;
      end
      last = k;
      if (data[23:16] != 8'(input_kept[k]) || data[24] !== input_complete[k] ||
          data[25] !== input_overflow[k]) begin
        fail($sformatf("input slot %0d descriptor %08h, expected %0d entries, complete %0d, overflow %0d",
                       slot, data, input_kept[k], input_complete[k], input_overflow[k]));
      end
      for (int r = 0; r < input_kept[k]; r++) begin
        for (int w = 0; w < 5; w++) begin
          burst_address[5 * r + w] = INPUT_RING + 20'(slot * 20'h1000 + r * 32 + w * 4);
          burst_write[5 * r + w]   = 1'b0;
        end
      end
      bus_burst(5 * input_kept[k]);
      for (int r = 0; r < input_kept[k]; r++) begin
        for (int w = 0; w < 5; w++) begin
          if (burst_status[5 * r + w] !== OK ||
              burst_data[5 * r + w] !== 32'({8'd0, input_entry[k][r]} >> (32 * w))) begin
            fail($sformatf("input event %0d record %0d word %0d: %08h status %0d", k, r, w,
                           burst_data[5 * r + w], burst_status[5 * r + w]));
          end
        end
      end
    end
  endtask

  task automatic check_output_ring(input int newest, input int consecutive, input int filled);
    logic [31:0] status_word;
    logic [31:0] data;
    logic [2:0]  slot;
    int          k;
    int          last;

    expect_read(STATUS, OK, status_word);
    if (!status_word[1]) fail("output ring not frozen");
    if ($countones(status_word[31:24]) != filled) begin
      fail($sformatf("output ring holds %0d events, expected %0d", $countones(status_word[31:24]), filled));
    end
    expect_read(OUTPUT_NEWEST, OK, data);
    if (data[16] !== (filled > 0) || (filled > 0 && data[15:0] !== BASE + 16'(newest))) begin
      fail($sformatf("output newest %05h, expected event %0d", data, newest));
    end

    last = newest + 1;
    for (int age = 0; age < 8; age++) begin
      slot = status_word[14:12] - 3'd1 - 3'(age);
      expect_read(OUTPUT_EVENT + 20'(4 * slot), OK, data);
      if (age >= filled) begin
        if (data !== 32'd0) fail($sformatf("output slot %0d should be empty: %08h", slot, data));
        expect_read(OUTPUT_RING + 20'(slot * 20'h400), ERROR, data);
        continue;
      end
      k = int'(16'(data[15:0] - BASE));
      if (!data[31]) fail($sformatf("output slot %0d not valid", slot));
      if ((age < consecutive && k != newest - age) || k >= last) begin
        fail($sformatf("output slot %0d holds event %0d, age %0d of event %0d", slot, k, age, newest));
        continue;
      end
      last = k;
      if (data[23:16] != 8'(output_kept[k]) || data[25:24] !== 2'b01) begin
        fail($sformatf("output slot %0d descriptor %08h, expected %0d words", slot, data, output_kept[k]));
      end
      for (int n = 0; n < output_kept[k]; n++) begin
        for (int h = 0; h < 2; h++) begin
          burst_address[2 * n + h] = OUTPUT_RING + 20'(slot * 20'h400 + n * 8 + h * 4);
          burst_write[2 * n + h]   = 1'b0;
        end
      end
      bus_burst(2 * output_kept[k]);
      for (int n = 0; n < output_kept[k]; n++) begin
        for (int h = 0; h < 2; h++) begin
          if (burst_status[2 * n + h] !== OK ||
              burst_data[2 * n + h] !== output_word[k][n][32 * h +: 32]) begin
            fail($sformatf("output event %0d word %0d half %0d: %08h status %0d", k, n, h,
                           burst_data[2 * n + h], burst_status[2 * n + h]));
          end
        end
      end
    end
  endtask

  // The ring stops after the event that was open when the freeze arrived:
  // its start comes before the freeze plus the crossing, and the start of
  // the event after it, if sent, comes after the freeze.
  task automatic check_stop(input string ring, input int newest, input int sent,
                            input realtime newest_start, input realtime next_start,
                            input realtime frozen_at, input realtime crossing);
    if (newest_start > frozen_at + crossing) begin
      fail($sformatf("%s ring kept event %0d, started %0t after the freeze at %0t",
                     ring, newest, newest_start, frozen_at));
    end
    $display("  %s ring stopped after event %0d, started %0.1f ns from the freeze, next %0.1f ns",
             ring, newest, (newest_start - frozen_at) / 1000.0,
             (newest + 1 < sent) ? (next_start - frozen_at) / 1000.0 : 0.0);
    if (newest + 1 < sent && next_start < frozen_at) begin
      fail($sformatf("%s ring stopped before event %0d, started %0t before the freeze at %0t",
                     ring, newest + 1, next_start, frozen_at));
    end
  endtask

  task automatic newest_events(output int input_newest, output int output_newest);
    logic [31:0] data;
    expect_read(INPUT_NEWEST, OK, data);
    input_newest = int'(16'(data[15:0] - BASE));
    expect_read(OUTPUT_NEWEST, OK, data);
    output_newest = int'(16'(data[15:0] - BASE));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] data;
    realtime     frozen_at;
    int          input_newest;
    int          output_newest;
    int          input_before;
    int          output_before;
    int          seed;
    int          rounds;
    bit          toggled;
    int          consecutive;
    logic [31:0] status_before;
    logic [31:0] descriptors [16];
    int          input_dropped;
    int          output_dropped;
    int          candidates;

    if ($value$plusargs("seed=%d", seed)) data = $urandom(seed);
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 6;
    if ($test$plusargs("wave")) begin
      $dumpfile("tb_spy_buffer.vcd");
      $dumpvars(0, tb_spy_buffer);
    end

    repeat (10) @(negedge reg_clk);
    reg_rst = 1'b0;
    @(negedge core_clk) core_rst = 1'b0;
    @(negedge tx_clk) tx_rst = 1'b0;
    repeat (10) @(negedge reg_clk);

    // ------------------------------------------------------------------------
    // Empty rings and refused requests
    // ------------------------------------------------------------------------
    $display("empty rings and address decode");
    expect_read(CONTROL, OK, data);
    if (data !== 32'd0) fail("CONTROL not clear after reset");
    expect_read(STATUS, OK, data);
    if (data !== 32'd0) fail($sformatf("STATUS %08h after reset", data));
    expect_read(INPUT_NEWEST, OK, data);
    if (data !== 32'd0) fail("input newest valid after reset");
    expect_read(INPUT_RING, ERROR, data);
    expect_read(OUTPUT_RING + 20'h8, ERROR, data);
    expect_read(20'h20018, ERROR, data);
    expect_write(INPUT_DROPPED, 32'h1, ERROR);
    expect_read(20'h20080, ERROR, data);
    expect_read(20'h20041, ERROR, data);
    expect_read(INPUT_RING + 20'h14, ERROR, data);
    expect_read(20'h26000, ERROR, data);
    expect_read(20'h10000, ERROR, data);
    expect_read(20'h40000, ERROR, data);
    expect_write(STATUS, 32'h1, ERROR);
    expect_write(INPUT_EVENT, 32'h1, ERROR);
    expect_write(INPUT_RING, 32'h1, ERROR);

    // ------------------------------------------------------------------------
    // Freeze in the middle of traffic
    // ------------------------------------------------------------------------
    $display("freeze under traffic");
    for (int k = 0; k < 40; k++) begin
      queue_input_event((k % 6 == 0) ? 64 : $urandom % 20, (k == 3) ? 1 : (k == 5) ? 2 : 0);
      queue_output_event((k % 7 == 0) ? 64 : $urandom % 12, 1 + $urandom % 16);
    end

    wait (input_started > 1 && output_started > 1);
    repeat (20) @(negedge reg_clk);
    expect_read(INPUT_RING, BUSY, data);
    expect_read(OUTPUT_RING, BUSY, data);
    expect_read(STATUS, OK, data);
    if (data[1:0] != 2'b00) fail("rings frozen before any freeze");

    wait (input_started > 12 && output_started > 12);
    repeat ($urandom % 100) @(negedge reg_clk);
    set_freeze(1'b1);
    frozen_at = accepted_at;
    wait_frozen(2'b11, 20);
    if (record_queue.size() == 0 || slot_queue.size() == 0) fail("traffic ended before the freeze");

    newest_events(input_newest, output_newest);
    check_stop("input", input_newest, input_started, input_start[input_newest],
               input_start[input_newest + 1], frozen_at, REG_PERIOD + 4 * CORE_PERIOD);
    check_stop("output", output_newest, output_started, output_start[output_newest],
               output_start[output_newest + 1], frozen_at, REG_PERIOD + 4 * TX_PERIOD);
    check_input_ring(input_newest, 8, 8);
    check_output_ring(output_newest, 8, 8);
    drain();

    // nothing reaches a frozen ring
    newest_events(input_before, output_before);
    if (input_before != input_newest || output_before != output_newest) begin
      fail("a frozen ring took an event");
    end

    // ------------------------------------------------------------------------
    // Freezes at random points of running traffic
    // ------------------------------------------------------------------------
    // Every third round sets, clears and sets the freeze back to back, which
    // may let the rings skip events between two stops.
    $display("freezes at random points");
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 24; k++) begin
        queue_input_event(($urandom % 3 == 0) ? 64 : $urandom % 24,
                          (k < 23 && $urandom % 8 == 0) ? 1 : 0);
        queue_output_event(($urandom % 4 == 0) ? 64 : $urandom % 16, 1 + $urandom % 16);
      end
      input_before  = input_started;
      output_before = output_started;
      set_freeze(1'b0);
      wait (input_started > input_before + 10 && output_started > output_before + 10);
      repeat ($urandom % 200) @(negedge reg_clk);
      toggled = (round % 3 == 2);
      if (toggled) begin
        // set, clear and set on three consecutive reg_clk cycles, faster
        // than the writers can answer
        for (int i = 0; i < 3; i++) begin
          burst_address[i] = CONTROL;
          burst_write[i]   = 1'b1;
          burst_wdata[i]   = {31'd0, i != 1};
        end
        bus_burst(3);
        for (int i = 0; i < 3; i++) begin
          if (burst_status[i] !== OK) fail($sformatf("FREEZE write %0d of a burst answered %0d", i, burst_status[i]));
        end
      end else begin
        set_freeze(1'b1);
      end
      frozen_at = accepted_at;
      wait_frozen(2'b11, 20);
      newest_events(input_newest, output_newest);
      if (!toggled) begin
        check_stop("input", input_newest, input_started, input_start[input_newest],
                   input_start[input_newest + 1], frozen_at, REG_PERIOD + 4 * CORE_PERIOD);
        check_stop("output", output_newest, output_started, output_start[output_newest],
                   output_start[output_newest + 1], frozen_at, REG_PERIOD + 4 * TX_PERIOD);
      end
      consecutive = toggled ? 1 : 8;
      check_input_ring(input_newest, consecutive, 8);
      check_output_ring(output_newest, consecutive, 8);
      drain();
    end

    // ------------------------------------------------------------------------
    // Release and a fast second freeze with no traffic
    // ------------------------------------------------------------------------
    $display("release and freeze again");
    set_freeze(1'b0);
    expect_read(STATUS, OK, data);
    if (data[1:0] != 2'b00) fail("rings still frozen after the release");
    expect_read(INPUT_RING, BUSY, data);
    set_freeze(1'b1);
    set_freeze(1'b0);
    set_freeze(1'b1);
    wait_frozen(2'b11, 5);
    check_input_ring(input_newest, consecutive, 8);
    check_output_ring(output_newest, consecutive, 8);

    // ------------------------------------------------------------------------
    // Long, cut and header-only events, frozen when quiet
    // ------------------------------------------------------------------------
    $display("long, cut and short events");
    set_freeze(1'b0);
    repeat (20) @(negedge reg_clk);
    input_before  = input_events;
    output_before = output_events;
    queue_input_event(130, 0);
    queue_input_event(3, 1);
    queue_input_event(0, 0);
    queue_input_event(0, 1);
    queue_input_event(126, 0);
    queue_input_event(7, 2);
    queue_input_event(64, 0);
    queue_input_event(1, 0);
    queue_input_event(2, 0);
    queue_output_event(0, 1);
    queue_output_event(64, 1);
    queue_output_event(0, 3);
    queue_output_event(1, 1);
    queue_output_event(63, 15);
    queue_output_event(0, 1);
    queue_output_event(5, 2);
    queue_output_event(0, 1);
    queue_output_event(0, 1);
    drain();
    set_freeze(1'b1);
    wait_frozen(2'b11, 5);
    check_input_ring(input_events - 1, 8, 8);
    check_output_ring(output_events - 1, 8, 8);

    // ------------------------------------------------------------------------
    // A freeze that meets an event without an end
    // ------------------------------------------------------------------------
    $display("freeze on an event without an end");
    set_freeze(1'b0);
    repeat (20) @(negedge reg_clk);
    queue_input_event(3, 1);
    queue_output_event(2, 1);
    drain();
    set_freeze(1'b1);
    wait_frozen(2'b10, 5);
    repeat (1000) @(negedge reg_clk);
    expect_read(STATUS, OK, data);
    if (data[0]) fail("input ring froze before the open event timed out");
    expect_read(INPUT_RING, BUSY, data);
    wait_frozen(2'b01, 100);
    check_input_ring(input_events - 1, 8, 8);
    check_output_ring(output_events - 1, 8, 8);

    // ------------------------------------------------------------------------
    // Reset of the core domain empties the input ring only
    // ------------------------------------------------------------------------
    $display("core reset");
    @(negedge core_clk) core_rst = 1'b1;
    repeat (10) @(negedge core_clk);
    expect_read(STATUS, OK, data);
    if (!data[2] || data[0] || data[23:16] != 8'd0) fail($sformatf("STATUS %08h in core reset", data));
    expect_read(INPUT_RING, ERROR, data);
    expect_read(INPUT_EVENT, OK, data);
    if (data !== 32'd0) fail("input descriptor valid in core reset");
    @(negedge core_clk) core_rst = 1'b0;
    wait_frozen(2'b01, 5);
    expect_read(STATUS, OK, data);
    if (data[2] || data[23:16] != 8'd0 || data[10:8] != 3'd0) fail($sformatf("STATUS %08h after core reset", data));
    expect_read(INPUT_RING, ERROR, data);
    check_output_ring(output_events - 1, 8, 8);

    set_freeze(1'b0);
    repeat (20) @(negedge reg_clk);
    for (int k = 0; k < 3; k++) queue_input_event($urandom % 64, 0);
    drain();
    set_freeze(1'b1);
    wait_frozen(2'b11, 5);
    check_input_ring(input_events - 1, 3, 3);

    // ------------------------------------------------------------------------
    // Reset of the transmit domain while running
    // ------------------------------------------------------------------------
    $display("transmit reset");
    set_freeze(1'b0);
    for (int k = 0; k < 2; k++) queue_output_event($urandom % 64, 1);
    drain();
    @(negedge tx_clk) tx_rst = 1'b1;
    repeat (10) @(negedge tx_clk);
    expect_read(STATUS, OK, data);
    if (!data[3] || data[31:24] != 8'd0) fail($sformatf("STATUS %08h in transmit reset", data));
    expect_read(OUTPUT_RING, ERROR, data);
    @(negedge tx_clk) tx_rst = 1'b0;
    repeat (10) @(negedge reg_clk);
    for (int k = 0; k < 10; k++) queue_output_event($urandom % 64, 1 + $urandom % 4);
    drain();
    set_freeze(1'b1);
    wait_frozen(2'b11, 5);
    check_output_ring(output_events - 1, 8, 8);
    check_input_ring(input_events - 1, 3, 3);

    // ------------------------------------------------------------------------
    // Reset of the host domain keeps the frozen capture
    // ------------------------------------------------------------------------
    $display("host reset while frozen");
    expect_read(STATUS, OK, status_before);
    for (int k = 0; k < 16; k++) expect_read(INPUT_EVENT + 20'(4 * k), OK, descriptors[k]);
    @(negedge reg_clk) reg_rst = 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_rst = 1'b0;
    repeat (10) @(negedge reg_clk);
    expect_read(CONTROL, OK, data);
    if (data !== 32'd1) fail("freeze lost in a host reset");
    expect_read(STATUS, OK, data);
    if (data !== status_before) fail($sformatf("STATUS %08h after host reset, %08h before", data, status_before));
    for (int k = 0; k < 16; k++) begin
      expect_read(INPUT_EVENT + 20'(4 * k), OK, data);
      if (data !== descriptors[k]) fail($sformatf("descriptor %0d changed in a host reset", k));
    end
    check_output_ring(output_events - 1, 8, 8);
    check_input_ring(input_events - 1, 3, 3);

    // a running ring goes on across a host reset
    set_freeze(1'b0);
    for (int k = 0; k < 2; k++) begin
      queue_input_event($urandom % 64, 0);
      queue_output_event($urandom % 64, 1);
    end
    drain();
    @(negedge reg_clk) reg_rst = 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_rst = 1'b0;
    repeat (10) @(negedge reg_clk);
    set_freeze(1'b1);
    wait_frozen(2'b11, 5);
    check_input_ring(input_events - 1, 5, 5);
    check_output_ring(output_events - 1, 8, 8);

    // ------------------------------------------------------------------------
    // Dropped records and words
    // ------------------------------------------------------------------------
    // The counts are cleared, then every record sent to a frozen ring, the
    // records past 128 and the records between an END and a START must count.
    $display("dropped counts");
    @(negedge reg_clk) clear_counters = 1'b1;
    @(negedge reg_clk) clear_counters = 1'b0;
    repeat (4) @(negedge reg_clk);
    expect_read(INPUT_DROPPED, OK, data);
    if (data !== 32'd0) fail($sformatf("input dropped count %0d after a clear", data));
    expect_read(OUTPUT_DROPPED, OK, data);
    if (data !== 32'd0) fail($sformatf("output dropped count %0d after a clear", data));

    input_dropped  = 0;
    output_dropped = 0;
    for (int k = 0; k < 3; k++) begin
      candidates = $urandom % 64;
      queue_input_event(candidates, 0);
      input_dropped += candidates + 2;
      candidates = $urandom % 64;
      queue_output_event(candidates, 1);
      output_dropped += candidates + 1;
    end
    drain();
    repeat (10) @(negedge reg_clk);
    expect_read(INPUT_DROPPED, OK, data);
    if (data !== 32'(input_dropped)) fail($sformatf("input dropped count %0d while frozen, expected %0d", data, input_dropped));
    expect_read(OUTPUT_DROPPED, OK, data);
    if (data !== 32'(output_dropped)) fail($sformatf("output dropped count %0d while frozen, expected %0d", data, output_dropped));

    set_freeze(1'b0);
    repeat (20) @(negedge reg_clk);
    queue_input_event(140, 2);
    input_dropped += 140 + 2 - 128 + 2;
    queue_input_event($urandom % 64, 2);
    input_dropped += 2;
    drain();
    repeat (10) @(negedge reg_clk);
    expect_read(INPUT_DROPPED, OK, data);
    if (data !== 32'(input_dropped)) fail($sformatf("input dropped count %0d while running, expected %0d", data, input_dropped));
    expect_read(OUTPUT_DROPPED, OK, data);
    if (data !== 32'(output_dropped)) fail($sformatf("output dropped count %0d while running, expected %0d", data, output_dropped));

    @(negedge reg_clk) clear_counters = 1'b1;
    @(negedge reg_clk) clear_counters = 1'b0;
    expect_read(INPUT_DROPPED, OK, data);
    if (data !== 32'd0) fail($sformatf("input dropped count %0d after a clear", data));
    expect_read(OUTPUT_DROPPED, OK, data);
    if (data !== 32'd0) fail($sformatf("output dropped count %0d after a clear", data));

    queue_input_event($urandom % 64, 2);
    drain();
    repeat (10) @(negedge reg_clk);
    expect_read(INPUT_DROPPED, OK, data);
    if (data !== 32'd2) fail($sformatf("input dropped count %0d, expected 2", data));
    @(negedge reg_clk) reg_rst = 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_rst = 1'b0;
    repeat (10) @(negedge reg_clk);
    expect_read(INPUT_DROPPED, OK, data);
    if (data !== 32'd0) fail($sformatf("input dropped count %0d after a host reset", data));

    if (errors == 0) $display("PASS: %0d input and %0d output events", input_events, output_events);
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time limit");
    $finish;
  end

endmodule

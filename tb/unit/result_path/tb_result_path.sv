// ============================================================================
// tb_result_path.sv : score queues, lane order and commit port
// ============================================================================

`timescale 1ns / 1ps

module tb_result_path;

  localparam int EVENTS = 400;          // per lane
  localparam int QUEUE  = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [3:0][1:0]  lane_score_valid = '0;
  logic [3:0][11:0] lane_score_slot  = '0;
  logic [3:0][15:0] lane_score_value = '0;
  logic [3:0]       lane_score_buffer = '0;
  logic [1:0][1:0]  pair_track_write = '0;
  logic [1:0][1:0]  pair_track_fill  = '0;
  logic [1:0][1:0]  pair_track_event = '0;
  logic [1:0][5:0]  pair_track_slot  = '0;
  logic [1:0][55:0] pair_track_word  = '0;
  logic             track_valid;
  logic [2:0]       track_buffer;
  logic [5:0]       track_slot;
  logic [55:0]      track_word;
  logic [3:0]       commit_request = '0;
  logic [3:0]       commit_grant;
  logic [3:0]       lane_commit_valid = '0;
  logic [3:0][1:0]  lane_commit_index = '0;
  logic [3:0][63:0] lane_commit_word = '0;
  logic [3:0][15:0] lane_commit_event = '0;
  logic [3:0]       lane_commit_last = '0;
  logic [3:0]       lane_commit_drop = '0;
  logic [1:0]       score_valid;
  logic [2:0]       score_buffer;
  logic [11:0]      score_slot;
  logic [15:0]      score_value;
  logic             commit_valid;
  logic [2:0]       commit_buffer;
  logic [1:0]       commit_index;
  logic [63:0]      commit_word;
  logic             commit;
  logic [15:0]      commit_event;

  result_path dut (.*);

  integer cycle = 0;
  integer errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("tb_result_path: cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Lane n sends events n, n + 4, ... Each event is a burst of score beats,
  // pairs as the engine gives them, in its record buffer (event / 4) mod 2,
  // then a commit request. Bursts of the four lanes start together in the
  // first events to fill the queues, and at random later. The lane answers
  // a grant as the arbitration unit does: three words two to four cycles
  // later, or a drop word two cycles later.
  integer sent_beats [4];
  integer expected_score [4][$];        // {slot pair, score pair, buffer} of beats in order
  integer pending_commit [4][$];        // event numbers in order
  integer committed [4];
  integer dropped [4];
  integer most_filled = 0;
  logic   drop_next [4];

  for (genvar n = 0; n < 4; n++) begin : lane_gen
    integer requests [$];

    // Scores: the next event may score while the previous one waits for its
    // grant, as the engine does with its other record buffer
    initial begin
      sent_beats[n] = 0;
      committed[n]  = 0;
      dropped[n]    = 0;
      @(negedge rst);
      for (int k = 0; k < EVENTS; k++) begin
        integer number;
        integer record;
        integer beats;
        number = 4 * k + n;
        record = k % 2;
        beats  = k < 4 ? 32 : $urandom_range(0, 32);

        // the record buffer is free once the event two before has committed
        wait (committed[n] + dropped[n] >= k - 1);
        repeat (k < 4 ? 1 : $urandom_range(1, 200)) @(posedge clk);
        // the event bit of the record buffer comes with the event's first track word
        pair_track_write[n % 2][n / 2] <= 1'b1;
        pair_track_fill[n % 2][n / 2]  <= 1'(record);
        pair_track_event[n % 2][n / 2] <= 1'(number >> 2);
        @(posedge clk);
        pair_track_write[n % 2][n / 2] <= 1'b0;
        for (int b = 0; b < beats; b++) begin
          logic [1:0] valid;
          valid = (b == beats - 1 && $urandom_range(0, 1)) ? 2'b01 : 2'b11;
          lane_score_valid[n]  <= valid;
          lane_score_slot[n]   <= 12'($urandom);
          lane_score_value[n]  <= 16'($urandom);
          lane_score_buffer[n] <= 1'(record);
          @(posedge clk);
          expected_score[n].push_back({lane_score_valid[n], lane_score_slot[n], lane_score_value[n],
                                       1'(number >> 2)});
          sent_beats[n] = sent_beats[n] + 1;
        end
        lane_score_valid[n] <= 2'b00;
        requests.push_back(number);
      end
    end

    // Commits in event order, each requested once the previous one is done
    initial begin
      @(negedge rst);
      for (int k = 0; k < EVENTS; k++) begin
        integer number;
        wait (requests.size() > 0);
        number = requests.pop_front();
        repeat (5) @(posedge clk);
        commit_request[n] <= 1'b1;
        drop_next[n] = $urandom_range(0, 7) == 0;
        pending_commit[n].push_back(number);
        @(posedge clk);
        while (!commit_grant[n]) @(posedge clk);
        @(posedge clk);
        commit_request[n] <= 1'b0;
        lane_commit_event[n] <= 16'(number);
        if (drop_next[n]) begin
          lane_commit_valid[n] <= 1'b1;
          lane_commit_last[n]  <= 1'b1;
          lane_commit_drop[n]  <= 1'b1;
          @(posedge clk);
        end else begin
          for (int w = 0; w < 3; w++) begin
            lane_commit_valid[n] <= 1'b1;
            lane_commit_index[n] <= 2'(w);
            lane_commit_word[n]  <= {16'(number), 16'(w), 32'($urandom)};
            lane_commit_last[n]  <= w == 2;
            lane_commit_drop[n]  <= 1'b0;
            @(posedge clk);
          end
        end
        lane_commit_valid[n] <= 1'b0;
        lane_commit_last[n]  <= 1'b0;
        lane_commit_drop[n]  <= 1'b0;
        wait (committed[n] + dropped[n] == k + 1);
      end
    end
  end

  // ==========================================================================
  // Result buffer side
  // ==========================================================================
  // Every beat leaves once, in its lane's order and with its event buffer.
  // A lane's commit words leave only after every beat sent before its
  // request, one lane at a time, and never for a dropped event.
  integer received [4];
  integer words_seen;
  integer commit_lane = -1;
  integer grants = 0;

  initial for (int n = 0; n < 4; n++) received[n] = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int n = 0; n < 4; n++) begin
        integer filled;
        filled = 7'(dut.write_pointer[n] - dut.read_pointer[n]);
        if (filled > most_filled) most_filled = filled;
        if (filled >= QUEUE && dut.in_score_valid[n] != 2'b00) fail($sformatf("lane %0d queue full", n));
      end

      if ($countones(commit_grant) > 1) fail("two lanes granted at once");
      if (commit_grant != 4'b0000) grants = grants + 1;

      if (score_valid != 2'b00) begin
        integer n;
        logic [30:0] expected;
        n = score_buffer[1:0];
        if (expected_score[n].size() == 0) begin
          fail($sformatf("lane %0d beat that was never sent", n));
        end else begin
          expected = 31'(expected_score[n].pop_front());
          if ({score_valid, score_slot, score_value, score_buffer[2]} !== expected)
            fail($sformatf("lane %0d beat %0d differs", n, received[n]));
        end
        received[n] = received[n] + 1;
      end

      if (commit_valid) begin
        integer n;
        n = commit_event[1:0];
        if (commit_buffer !== commit_event[2:0]) fail("commit word in another event's buffer");
        if (pending_commit[n].size() == 0 || commit_event !== 16'(pending_commit[n][0]))
          fail($sformatf("commit word of event %0d out of order", commit_event));
        if (commit_word[63:48] !== commit_event || commit_word[47:32] !== 16'(commit_index))
          fail($sformatf("event %0d word %0d carries %h", commit_event, commit_index, commit_word));
        if (commit_lane >= 0 && commit_lane != n) fail("commit words of two lanes interleaved");
        commit_lane = n;
        // beats of the next event may follow the request, only the older ones must be out
        if (received[n] < sent_before_request(n)) fail($sformatf("event %0d committed before its scores", commit_event));
        if (commit) begin
          if (commit_index != 2'd2) fail("commit not with the last word");
          void'(pending_commit[n].pop_front());
          committed[n] = committed[n] + 1;
          commit_lane = -1;
        end
      end
    end
  end

  // Beats of lane n sent before its oldest pending request
  integer beats_at_request [4][$];

  for (genvar n = 0; n < 4; n++) begin : request_gen
    logic requested = 1'b0;

    always @(posedge clk) begin
      requested <= commit_request[n];
      if (commit_request[n] && !requested) beats_at_request[n].push_back(sent_beats[n]);
    end

    // A dropped event leaves no word; the lane counts it when its drop word
    // reaches the path
    always @(posedge clk) begin
      if (lane_commit_valid[n] && lane_commit_drop[n]) begin
        void'(pending_commit[n].pop_front());
        void'(beats_at_request[n].pop_front());
        dropped[n] = dropped[n] + 1;
      end
      if (commit && commit_event[1:0] == 2'(n)) void'(beats_at_request[n].pop_front());
    end
  end

  function automatic integer sent_before_request(input integer n);
    return beats_at_request[n].size() == 0 ? 0 : beats_at_request[n][0];
  endfunction

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    fork
      wait (committed[0] + dropped[0] == EVENTS && committed[1] + dropped[1] == EVENTS &&
            committed[2] + dropped[2] == EVENTS && committed[3] + dropped[3] == EVENTS);
      begin
        repeat (EVENTS * 2000) @(posedge clk);
        fail("time-out");
      end
    join_any
    repeat (20) @(posedge clk);
    for (int n = 0; n < 4; n++) begin
      if (expected_score[n].size() != 0) fail($sformatf("lane %0d: %0d beats never left", n, expected_score[n].size()));
    end
    $display("tb_result_path: %0d commits, %0d drops, %0d grants, at most %0d beats in a queue",
             committed[0] + committed[1] + committed[2] + committed[3],
             dropped[0] + dropped[1] + dropped[2] + dropped[3], grants, most_filled);
    if (errors == 0 && most_filled >= 32) $display("PASS tb_result_path");
    else                                  $display("FAIL tb_result_path: %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// tb_arbitration.sv : grouping, scores out, commit and commit rule
// ============================================================================

`timescale 1ns / 1ps

module tb_arbitration;

  localparam int EVENTS       = 600;
  localparam int COMMIT_LIMIT  = 876;
  localparam int COMMIT_CYCLES = 4;     // grant cycle to the last word at this port
  localparam int CORE_CYCLES   = 3;     // this port to the result buffer's input register
  localparam int EDGE_AGE      = COMMIT_LIMIT - 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [1:0]  score_valid = '0;
  logic [11:0] score_slot  = '0;
  logic [15:0] score_value = '0;
  logic        done_valid  = 1'b0;
  logic [59:0] done_info   = '0;
  logic [15:0] record_threshold;
  logic [19:0] record_age;
  logic        score_buffer;
  logic [11:0] label_read_slot;
  logic [11:0] label_read_label;
  logic        record_release;
  logic        record_release_buffer;
  logic [1:0]  score_out_valid;
  logic [11:0] score_out_slot;
  logic [15:0] score_out_value;
  logic        score_out_buffer;
  logic        commit_request;
  logic        commit_grant = 1'b0;
  logic        commit_valid;
  logic [1:0]  commit_index;
  logic [63:0] commit_word;
  logic [15:0] commit_event;
  logic        commit_last;
  logic        commit_drop;

  arbitration dut (
    .clk                   (clk),
    .rst                   (rst),
    .score_valid           (score_valid),
    .score_slot            (score_slot),
    .score_value           (score_value),
    .done_valid            (done_valid),
    .done_info             (done_info),
    .record_threshold      (record_threshold),
    .record_age            (record_age),
    .score_buffer          (score_buffer),
    .label_read_slot       (label_read_slot),
    .label_read_label      (label_read_label),
    .record_release        (record_release),
    .record_release_buffer (record_release_buffer),
    .score_out_valid       (score_out_valid),
    .score_out_slot        (score_out_slot),
    .score_out_value       (score_out_value),
    .score_out_buffer      (score_out_buffer),
    .commit_request        (commit_request),
    .commit_grant          (commit_grant),
    .commit_valid          (commit_valid),
    .commit_index          (commit_index),
    .commit_word           (commit_word),
    .commit_event          (commit_event),
    .commit_last           (commit_last),
    .commit_drop           (commit_drop)
  );

  // ==========================================================================
  // Event record of the lane, by buffer
  // ==========================================================================
  logic [5:0] labels [2][64];
  logic [7:0] thresholds [2];
  logic [9:0] ages [2];
  integer     cycle = 0;
  integer     errors = 0;

  assign record_threshold = {thresholds[1], thresholds[0]};
  assign record_age       = {ages[1], ages[0]};
  assign label_read_label = {labels[score_buffer][label_read_slot[11:6]], labels[score_buffer][label_read_slot[5:0]]};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 2; b++) if (ages[b] != 10'd1023) ages[b] <= ages[b] + 1'b1;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("tb_arbitration: cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Events and the reference grouping
  // ==========================================================================
  // Best score per label, ties to the lower slot, kept when best and at or
  // above the threshold, kept tracks in slot order.
  logic [63:0] present [EVENTS];
  logic [5:0]  label_of [EVENTS][64];
  logic [7:0]  score_of [EVENTS][64];
  logic [7:0]  threshold_of [EVENTS];
  logic [59:0] info_of [EVENTS];
  integer      kept_count [EVENTS];
  logic [5:0]  kept_slot [EVENTS][64];
  integer      age_start [EVENTS];
  integer      grant_edge [EVENTS];
  string       kind_of [EVENTS];

  task automatic reference(input integer e);
    integer best [64];
    for (int l = 0; l < 64; l++) best[l] = -1;
    for (int s = 0; s < 64; s++) begin
      if (present[e][s]) begin
        integer l;
        l = label_of[e][s];
        if (best[l] < 0 || score_of[e][s] > score_of[e][best[l]]) best[l] = s;
      end
    end
    kept_count[e] = 0;
    for (int s = 0; s < 64; s++) begin
      if (present[e][s] && best[label_of[e][s]] == s && score_of[e][s] >= threshold_of[e]) begin
        kept_slot[e][kept_count[e]] = 6'(s);
        kept_count[e] = kept_count[e] + 1;
      end
    end
  endtask

  // Components as random groups, each labelled with its lowest slot
  task automatic make_event(input integer e);
    integer kind;
    integer groups;
    integer group_of [64];
    integer lowest [64];
    integer density;

    kind = $urandom_range(0, 9);
    if (e < 8) kind = e;
    density = $urandom_range(1, 100);
    groups  = $urandom_range(1, 64);
    present[e] = '0;
    for (int s = 0; s < 64; s++) begin
      present[e][s] = $urandom_range(1, 100) <= density;
      group_of[s]   = $urandom_range(0, groups - 1);
      score_of[e][s] = 8'($urandom_range(0, 255));
    end
    threshold_of[e] = 8'($urandom_range(0, 255));
    kind_of[e] = "random";

    case (kind)
      0: begin
        kind_of[e] = "64 kept";
        present[e] = '1;
        threshold_of[e] = 8'($urandom_range(0, 100));
        for (int s = 0; s < 64; s++) begin
          group_of[s]    = s;
          score_of[e][s] = 8'($urandom_range(threshold_of[e], 255));
        end
      end
      1: begin
        kind_of[e] = "empty";
        present[e] = '0;
      end
      2, 3: begin
        kind_of[e] = "ties";
        for (int s = 0; s < 64; s++) score_of[e][s] = 8'(100 + $urandom_range(0, 1));
        threshold_of[e] = 8'(100 + $urandom_range(0, 2));
      end
      4, 5: begin
        kind_of[e] = "threshold edge";
        threshold_of[e] = score_of[e][$urandom_range(0, 63)] + 8'($urandom_range(0, 2)) - 8'd1;
        if ($urandom_range(0, 3) == 0) threshold_of[e] = $urandom_range(0, 1) ? 8'd0 : 8'd255;
      end
      6: begin
        kind_of[e] = "one component";
        present[e] = '1;
        for (int s = 0; s < 64; s++) group_of[s] = 0;
      end
      default: ;
    endcase

    for (int g = 0; g < 64; g++) lowest[g] = 64;
    for (int s = 63; s >= 0; s--) begin
      if (present[e][s]) lowest[group_of[s]] = s;
    end
    for (int s = 0; s < 64; s++) label_of[e][s] = present[e][s] ? 6'(lowest[group_of[s]]) : 6'(s);

    info_of[e] = {$urandom(), $urandom()};
    info_of[e][15:0]  = 16'(e);
    info_of[e][24:17] = threshold_of[e];
    reference(e);

    // Commit-rule cases start old, close to the limit, and some are granted
    // exactly at the edge of the check
    age_start[e]  = 0;
    grant_edge[e] = -1;
    if ($urandom_range(0, 7) == 0) age_start[e] = $urandom_range(820, 880);
    if ($urandom_range(0, 7) == 0) begin
      age_start[e]  = $urandom_range(700, 780);
      grant_edge[e] = EDGE_AGE - 1 + $urandom_range(0, 1);
    end
  endtask

  // ==========================================================================
  // Score source
  // ==========================================================================
  // Scores of an event arrive in random order, one or two a cycle with
  // random gaps. The next event starts once the previous one has been taken
  // for its commit, which may be before it has been granted.
  integer requested [EVENTS];
  integer released  [EVENTS];

  initial begin
    for (int e = 0; e < EVENTS; e++) begin
      requested[e] = -1;
      released[e]  = -1;
    end
  end

  initial begin
    integer order [64];
    integer count;
    integer at;

    for (int e = 0; e < EVENTS; e++) make_event(e);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (140) @(posedge clk);

    for (int e = 0; e < EVENTS; e++) begin
      integer b;
      b = e % 2;
      if (e >= 2) wait (released[e - 2] >= 0);
      if (e >= 1) wait (requested[e - 1] >= 0);
      @(posedge clk);
      for (int s = 0; s < 64; s++) labels[b][s] <= label_of[e][s];
      thresholds[b] <= threshold_of[e];
      ages[b]       <= 10'(age_start[e]);
      repeat ($urandom_range(0, 1) ? $urandom_range(0, 4) : $urandom_range(5, 60)) @(posedge clk);

      count = 0;
      for (int s = 0; s < 64; s++) if (present[e][s]) begin order[count] = s; count = count + 1; end
      for (int i = count - 1; i > 0; i--) begin
        integer j;
        integer swap;
        j = $urandom_range(0, i);
        swap = order[i]; order[i] = order[j]; order[j] = swap;
      end

      at = 0;
      while (at < count) begin
        logic [1:0] lanes;
        lanes = $urandom_range(0, 3) == 0 ? 2'($urandom_range(0, 3)) : 2'b11;
        score_valid <= '0;
        for (int l = 0; l < 2; l++) begin
          if (lanes[l] && at < count) begin
            score_valid[l]         <= 1'b1;
            score_slot[6*l +: 6]   <= 6'(order[at]);
            score_value[8*l +: 8]  <= score_of[e][order[at]];
            at = at + 1;
          end
        end
        @(posedge clk);
      end
      if ($urandom_range(0, 1)) begin
        score_valid <= '0;
        repeat ($urandom_range(1, 3)) @(posedge clk);
      end
      done_valid  <= 1'b1;
      done_info   <= info_of[e];
      @(posedge clk);
      score_valid <= '0;
      done_valid  <= 1'b0;
    end
  end

  // ==========================================================================
  // Result path
  // ==========================================================================
  // Scores are kept by record buffer and score lane as the result buffer
  // keeps them. The grant comes after a random wait, sometimes long enough
  // for the next event's scores to arrive first, and the expected outcome of
  // the commit rule is taken from the age in the grant cycle.
  logic [7:0]  stored [2][2][64];
  logic [63:0] words [3];
  logic [2:0]  words_seen;
  integer      current = 0;
  integer      grant_cycle;
  integer      grant_wait;
  logic        expect_send;
  integer      age_at_grant;
  integer      sent = 0;
  integer      dropped = 0;
  integer      tracks_sent = 0;
  integer      edge_sent = 0;
  integer      edge_dropped = 0;

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++)
      if (!rst && score_out_valid[l]) stored[score_out_buffer][l][score_out_slot[6*l +: 6]] <= score_out_value[8*l +: 8];
  end

  always @(posedge clk) begin
    if (!rst && commit_request && requested[current] < 0) begin
      requested[current] = cycle;
      grant_wait = $urandom_range(0, 3) == 0 ? $urandom_range(20, 120) : $urandom_range(0, 3);
      words_seen = '0;
    end

    if (commit_grant) commit_grant <= 1'b0;

    // One grant per request, as the result path gives it
    if (!rst && commit_request && !commit_grant && requested[current] >= 0 && grant_cycle < requested[current]) begin
      if (grant_edge[current] >= 0) begin
        if (ages[current % 2] >= grant_edge[current]) commit_grant <= 1'b1;
      end else if (grant_wait == 0) begin
        commit_grant <= 1'b1;
      end else begin
        grant_wait = grant_wait - 1;
      end
    end

    // Grant cycle
    if (!rst && commit_grant) begin
      grant_cycle  = cycle;
      age_at_grant = ages[current % 2];
      expect_send  = age_at_grant + 8 <= COMMIT_LIMIT;
    end

    if (!rst && commit_valid) begin
      if (grant_cycle < 0) fail($sformatf("event %0d word before its grant", current));
      if (commit_event !== 16'(current)) fail($sformatf("event number %0d, expected %0d", commit_event, current));
      if (commit_drop) begin
        if (expect_send) fail($sformatf("event %0d dropped at age %0d in the grant cycle", current, age_at_grant));
        if (!commit_last) fail($sformatf("event %0d drop not flagged last", current));
        if (words_seen != '0) fail($sformatf("event %0d dropped after its words", current));
        if (cycle - grant_cycle != 2) fail($sformatf("event %0d dropped %0d cycles after the grant", current, cycle - grant_cycle));
        dropped = dropped + 1;
      end else begin
        if (!expect_send) fail($sformatf("event %0d written after a failed commit check", current));
        if (commit_index > 2'd2 || words_seen[commit_index]) fail($sformatf("event %0d word %0d again", current, commit_index));
        if (cycle - grant_cycle != 2 + integer'(commit_index))
          fail($sformatf("event %0d word %0d %0d cycles after the grant", current, commit_index, cycle - grant_cycle));
        words[commit_index] = commit_word;
        words_seen[commit_index] = 1'b1;
        if (commit_last != (commit_index == 2'd2)) fail($sformatf("event %0d last flag on word %0d", current, commit_index));
        if (commit_last) check_commit();
      end
    end

    if (!rst && record_release) begin
      if (record_release_buffer !== 1'(current % 2)) fail($sformatf("event %0d released buffer %0d", current, record_release_buffer));
      if (expect_send && words_seen != 3'b111) fail($sformatf("event %0d released without its commit", current));
      if (grant_edge[current] >= 0 && (age_at_grant == EDGE_AGE || age_at_grant == EDGE_AGE + 1)) begin
        if (expect_send) edge_sent = edge_sent + 1;
        else             edge_dropped = edge_dropped + 1;
      end
      released[current] = cycle;
      current = current + 1;
      grant_cycle = -1;
    end
  end

  // The header, then the kept slots from the mask in slot order, with the
  // score of the lane the second mask names
  task automatic check_commit();
    integer found;
    if (words[0] !== rouen_pkg::header_word(info_of[current], 7'(kept_count[current]), 1'b0))
      fail($sformatf("event %0d header %h, expected count %0d", current, words[0], kept_count[current]));
    if (cycle - grant_cycle != COMMIT_CYCLES)
      fail($sformatf("event %0d committed %0d cycles after the grant", current, cycle - grant_cycle));
    if (ages[current % 2] + CORE_CYCLES > COMMIT_LIMIT)
      fail($sformatf("event %0d reaches the result buffer %0d cycles after its START", current,
                     ages[current % 2] + CORE_CYCLES));
    found = 0;
    for (int s = 0; s < 64; s++) begin
      if (words[1][s]) begin
        if (found >= kept_count[current]) begin
          fail($sformatf("event %0d (%s) slot %0d kept beyond %0d tracks", current, kind_of[current], s, kept_count[current]));
        end else if (6'(s) !== kept_slot[current][found] ||
                     stored[current % 2][words[2][s]][s] !== score_of[current][s]) begin
          fail($sformatf("event %0d (%s) track %0d: slot %0d score %0d, expected slot %0d score %0d",
                         current, kind_of[current], found + 1, s, stored[current % 2][words[2][s]][s],
                         kept_slot[current][found], score_of[current][kept_slot[current][found]]));
        end
        found = found + 1;
      end
    end
    if (found != kept_count[current])
      fail($sformatf("event %0d (%s) %0d slots kept, expected %0d", current, kind_of[current], found, kept_count[current]));
    sent = sent + 1;
    tracks_sent = tracks_sent + kept_count[current];
  endtask

  initial begin
    grant_cycle = -1;
    fork
      wait (current == EVENTS);
      begin
        repeat (EVENTS * 400) @(posedge clk);
        fail($sformatf("time-out at event %0d", current));
      end
    join_any
    repeat (10) @(posedge clk);
    $display("tb_arbitration: %0d events, %0d sent with %0d tracks, %0d dropped",
             current, sent, tracks_sent, dropped);
    $display("tb_arbitration: at the edge of the commit check %0d sent, %0d dropped", edge_sent, edge_dropped);
    if (errors == 0 && current == EVENTS && sent > 0 && dropped > 0 && edge_sent > 0 && edge_dropped > 0)
      $display("PASS tb_arbitration");
    else
      $display("FAIL tb_arbitration: %0d errors", errors);
    $finish;
  end

endmodule

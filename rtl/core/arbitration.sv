// ============================================================================
// arbitration.sv : best candidate per component and kept-track output
// ============================================================================

module arbitration (
  input  logic         clk,
  input  logic         rst,

  // Scores of the lane's engine
  input  logic [1:0]   score_valid,
  input  logic [11:0]  score_slot,
  input  logic [15:0]  score_value,
  input  logic         done_valid,
  input  logic [59:0]  done_info,

  // Event record of the lane, buffer 0 in the low bits
  input  logic [15:0]  record_threshold,
  input  logic [19:0]  record_age,
  output logic         score_buffer,
  output logic [11:0]  label_read_slot,
  input  logic [11:0]  label_read_label,
  output logic         record_release,
  output logic         record_release_buffer,

  // Track words, one cycle after the read
  output logic         track_read,
  output logic         track_read_buffer,
  output logic [5:0]   track_read_slot,
  input  logic [55:0]  track_word,

  // Result port, held from the grant to the commit
  output logic         result_request,
  input  logic         result_grant,
  input  logic         result_ready,
  output logic         result_valid,
  output logic [6:0]   result_index,
  output logic [63:0]  result_word,
  output logic         result_commit,
  output logic [15:0]  result_event
);

  // An event is sent only if its commit leaves the core within COMMIT_LIMIT
  // cycles of its START; the send takes one cycle per track plus SEND_MARGIN.
  localparam int COMMIT_LIMIT = 880;
  localparam int SEND_MARGIN  = 8;

  function automatic logic beats(input logic [13:0] a, input logic [13:0] b);
    beats = a[13:6] > b[13:6] || (a[13:6] == b[13:6] && a[5:0] < b[5:0]);
  endfunction

  // ==========================================================================
  // S stage: scores with their labels
  // ==========================================================================
  // Score lane i occupies bits [6i +: 6] of slots and labels and [8i +: 8] of
  // values; a best entry is {score, slot}, 14 bits.
  logic [1:0]  s_valid;
  logic [11:0] s_slot;
  logic [15:0] s_value;
  logic [11:0] s_label;
  logic [1:0]  s_above;
  logic [27:0] s_incoming;
  logic [7:0]  threshold;

  assign threshold       = score_buffer ? record_threshold[15:8] : record_threshold[7:0];
  assign label_read_slot = score_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= '0;
    end else begin
      s_valid <= score_valid;
      s_slot  <= score_slot;
      s_value <= score_value;
      s_label <= label_read_label;
      s_above <= {score_value[15:8] >= threshold, score_value[7:0] >= threshold};
    end
  end

  assign s_incoming = {s_value[15:8], s_slot[11:6], s_value[7:0], s_slot[5:0]};

  // ==========================================================================
  // Best score and slot per label
  // ==========================================================================
  // Table t holds the best of score lane t, with one copy per reading lane,
  // and the best of a label is the better of the two tables. The tables are
  // read in the S stage and written from the D stage, so a D-stage winner of
  // the same label is forwarded to the next D stage.
  logic [13:0] best_0_for_0 [64];
  logic [13:0] best_0_for_1 [64];
  logic [13:0] best_1_for_0 [64];
  logic [13:0] best_1_for_1 [64];
  logic [63:0] best_valid_0;
  logic [63:0] best_valid_1;
  logic [63:0] best_slots;
  logic [63:0] above;
  logic [63:0] scored_by_1;
  logic        scores_clear;

  // Stored best of each lane's label
  logic [27:0] read_0;
  logic [27:0] read_1;
  logic [1:0]  read_valid_0;
  logic [1:0]  read_valid_1;
  logic [27:0] stored;
  logic [1:0]  stored_valid;

  assign read_0[13:0]  = best_0_for_0[s_label[5:0]];
  assign read_1[13:0]  = best_1_for_0[s_label[5:0]];
  assign read_0[27:14] = best_0_for_1[s_label[11:6]];
  assign read_1[27:14] = best_1_for_1[s_label[11:6]];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      read_valid_0[i] = best_valid_0[s_label[6*i +: 6]];
      read_valid_1[i] = best_valid_1[s_label[6*i +: 6]];
      stored_valid[i] = read_valid_0[i] || read_valid_1[i];
      if (read_valid_0[i] && (!read_valid_1[i] || beats(read_0[14*i +: 14], read_1[14*i +: 14])))
        stored[14*i +: 14] = read_0[14*i +: 14];
      else
        stored[14*i +: 14] = read_1[14*i +: 14];
    end
  end

  // D stage: decision against the stored best or the forwarded winner
  logic [1:0]  d_valid;
  logic [11:0] d_label;
  logic [27:0] d_incoming;
  logic [27:0] d_stored;
  logic [1:0]  d_stored_valid;
  logic        d_same_label;
  logic        d_first_beats_second;
  logic [3:0]  d_match;
  logic [1:0]  last_win;
  logic [27:0] last_winner;
  logic [27:0] current;
  logic [1:0]  current_valid;
  logic [1:0]  beats_current;
  logic [1:0]  win;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid  <= '0;
      last_win <= '0;
    end else begin
      d_valid              <= s_valid;
      d_label              <= s_label;
      d_incoming           <= s_incoming;
      d_stored             <= stored;
      d_stored_valid       <= stored_valid;
      d_same_label         <= s_valid[0] && s_valid[1] && s_label[5:0] == s_label[11:6];
      d_first_beats_second <= beats(s_incoming[13:0], s_incoming[27:14]);
      d_match              <= {s_label[11:6] == d_label[11:6], s_label[11:6] == d_label[5:0],
                               s_label[5:0] == d_label[11:6],  s_label[5:0] == d_label[5:0]};
      last_win             <= win;
      last_winner          <= d_incoming;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (d_match[2*i] && last_win[0]) begin
        current[14*i +: 14] = last_winner[13:0];
        current_valid[i]    = 1'b1;
      end else if (d_match[2*i + 1] && last_win[1]) begin
        current[14*i +: 14] = last_winner[27:14];
        current_valid[i]    = 1'b1;
      end else begin
        current[14*i +: 14] = d_stored[14*i +: 14];
        current_valid[i]    = d_stored_valid[i];
      end
      beats_current[i] = d_valid[i] && (!current_valid[i] || beats(d_incoming[14*i +: 14], current[14*i +: 14]));
    end
    win[0] = beats_current[0] && (!d_same_label || d_first_beats_second);
    win[1] = beats_current[1] && (!d_same_label || !d_first_beats_second);
  end

  always_ff @(posedge clk) begin
    if (win[0]) begin
      best_0_for_0[d_label[5:0]] <= d_incoming[13:0];
      best_0_for_1[d_label[5:0]] <= d_incoming[13:0];
    end
    if (win[1]) begin
      best_1_for_0[d_label[11:6]] <= d_incoming[27:14];
      best_1_for_1[d_label[11:6]] <= d_incoming[27:14];
    end
  end

  // Best-slot marks follow one cycle after the decision
  logic [1:0]  mark_set;
  logic [11:0] mark_set_slot;
  logic [1:0]  mark_clear;
  logic [11:0] mark_clear_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_set   <= '0;
      mark_clear <= '0;
    end else begin
      mark_set        <= win;
      mark_set_slot   <= {d_incoming[19:14], d_incoming[5:0]};
      mark_clear      <= win & current_valid;
      mark_clear_slot <= {current[19:14], current[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || scores_clear) begin
      best_valid_0 <= '0;
      best_valid_1 <= '0;
      best_slots   <= '0;
      above        <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (mark_clear[i]) best_slots[mark_clear_slot[6*i +: 6]] <= 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        if (mark_set[i])              best_slots[mark_set_slot[6*i +: 6]] <= 1'b1;
        if (s_valid[i] && s_above[i]) above[s_slot[6*i +: 6]]             <= 1'b1;
      end
      if (win[0]) best_valid_0[d_label[5:0]]  <= 1'b1;
      if (win[1]) best_valid_1[d_label[11:6]] <= 1'b1;
    end
  end

  // ==========================================================================
  // Score store by event buffer, one per score lane
  // ==========================================================================
  logic [7:0] scores_0 [128];
  logic [7:0] scores_1 [128];

  always_ff @(posedge clk) begin
    if (s_valid[0]) scores_0[{score_buffer, s_slot[5:0]}]  <= s_value[7:0];
    if (s_valid[1]) scores_1[{score_buffer, s_slot[11:6]}] <= s_value[15:8];
  end

  always_ff @(posedge clk) begin
    if (s_valid[0]) scored_by_1[s_slot[5:0]]  <= 1'b0;
    if (s_valid[1]) scored_by_1[s_slot[11:6]] <= 1'b1;
  end

  // ==========================================================================
  // Event end: kept mask handed to the sender
  // ==========================================================================
  logic [3:0]  done_delayed;
  logic        done_pending;
  logic [59:0] done_info_held;

  logic        send_pending;
  logic [63:0] send_kept;
  logic [63:0] send_scored_by_1;
  logic [59:0] send_info;
  logic        send_buffer;
  logic [6:0]  send_count;
  logic        send_counted;
  logic        sending;

  // The done pulse waits until a last score in its own cycle has its best-slot mark
  assign scores_clear = done_pending && !send_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_delayed <= '0;
      done_pending <= 1'b0;
      score_buffer <= 1'b0;
    end else begin
      done_delayed <= {done_delayed[2:0], done_valid};
      if (done_valid) done_info_held <= done_info;
      if (done_delayed[3]) begin
        done_pending <= 1'b1;
      end else if (scores_clear) begin
        done_pending <= 1'b0;
        score_buffer <= !score_buffer;
      end
    end
  end

  // Track count as an adder tree
  logic [6:0] kept_count;
  logic [1:0] count_2 [32];
  logic [2:0] count_4 [16];
  logic [3:0] count_8 [8];
  logic [4:0] count_16 [4];
  logic [5:0] count_32 [2];

  always_comb begin
    for (int k = 0; k < 32; k++) count_2[k]  = {1'b0, send_kept[2*k]} + {1'b0, send_kept[2*k+1]};
    for (int k = 0; k < 16; k++) count_4[k]  = {1'b0, count_2[2*k]} + {1'b0, count_2[2*k+1]};
    for (int k = 0; k < 8; k++)  count_8[k]  = {1'b0, count_4[2*k]} + {1'b0, count_4[2*k+1]};
    for (int k = 0; k < 4; k++)  count_16[k] = {1'b0, count_8[2*k]} + {1'b0, count_8[2*k+1]};
    for (int k = 0; k < 2; k++)  count_32[k] = {1'b0, count_16[2*k]} + {1'b0, count_16[2*k+1]};
    kept_count = {1'b0, count_32[0]} + {1'b0, count_32[1]};
  end

  // ==========================================================================
  // Sender: header, kept tracks in slot order, commit
  // ==========================================================================
  logic [63:0] send_remaining;
  logic [6:0]  send_index;
  logic        start_allowed;
  logic [9:0]  send_age;
  logic [7:0]  group_any;
  logic [2:0]  group_low [8];
  logic [2:0]  first_group;
  logic [5:0]  lowest;

  logic        pick_valid;
  logic [5:0]  pick_slot;
  logic [6:0]  pick_index;
  logic        word_valid;
  logic [7:0]  word_score;
  logic [6:0]  word_index;

  // Lowest kept slot left, found in groups of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = send_remaining[8*g +: 8] != '0;
      group_low[g] = '0;
      for (int k = 7; k >= 0; k--) begin
        if (send_remaining[8*g + k]) group_low[g] = 3'(k);
      end
    end
    first_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) first_group = 3'(g);
    end
    lowest = {first_group, group_low[first_group]};
  end

  assign send_age      = send_buffer ? record_age[19:10] : record_age[9:0];
  assign start_allowed = {1'b0, send_age} + {4'd0, send_count} + 11'(SEND_MARGIN) <= 11'(COMMIT_LIMIT);

  assign track_read        = sending && pick_valid;
  assign track_read_buffer = send_buffer;
  assign track_read_slot   = pick_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_pending   <= 1'b0;
      send_counted   <= 1'b0;
      sending        <= 1'b0;
      result_request <= 1'b0;
      result_valid   <= 1'b0;
      result_commit  <= 1'b0;
      record_release <= 1'b0;
      pick_valid     <= 1'b0;
      word_valid     <= 1'b0;
    end else begin
      result_valid   <= 1'b0;
      result_commit  <= 1'b0;
      record_release <= 1'b0;

      if (scores_clear) begin
        send_pending     <= 1'b1;
        send_counted     <= 1'b0;
        send_kept        <= best_slots & above;
        send_scored_by_1 <= scored_by_1;
        send_info        <= done_info_held;
        send_buffer      <= score_buffer;
      end else if (send_pending && !send_counted) begin
        send_counted   <= 1'b1;
        send_count     <= kept_count;
        send_remaining <= send_kept;
        result_request <= 1'b1;
      end else if (send_pending && result_request && result_grant && !sending) begin
        // An event that would commit too late is dropped without a write
        if (result_ready && start_allowed) begin
          sending      <= 1'b1;
          send_index   <= 7'd1;
          result_valid <= 1'b1;
          result_index <= '0;
          result_word  <= rouen_pkg::header_word(send_info, send_count, 1'b0);
          result_event <= send_info[15:0];
        end else begin
          send_pending          <= 1'b0;
          result_request        <= 1'b0;
          record_release        <= 1'b1;
          record_release_buffer <= send_buffer;
        end
      end else if (sending) begin
        // Pick a slot, read its score and track word, then write the word
        pick_valid <= send_remaining != '0;
        if (send_remaining != '0) begin
          send_remaining[lowest] <= 1'b0;
          pick_slot              <= lowest;
          pick_index             <= send_index;
          send_index             <= send_index + 1'b1;
        end
        word_valid <= pick_valid;
        word_index <= pick_index;
        word_score <= send_scored_by_1[pick_slot] ? scores_1[{send_buffer, pick_slot}]
                                                  : scores_0[{send_buffer, pick_slot}];
        if (word_valid) begin
          result_valid <= 1'b1;
          result_index <= word_index;
          result_word  <= {word_score, track_word};
        end

        // A transmit-side reset discards the rest of the event, so it is not committed
        if (!result_ready) begin
          sending               <= 1'b0;
          send_pending          <= 1'b0;
          result_request        <= 1'b0;
          result_valid          <= 1'b0;
          pick_valid            <= 1'b0;
          word_valid            <= 1'b0;
          record_release        <= 1'b1;
          record_release_buffer <= send_buffer;
        end else if (send_remaining == '0 && !pick_valid && !word_valid) begin
          sending               <= 1'b0;
          send_pending          <= 1'b0;
          result_request        <= 1'b0;
          result_commit         <= 1'b1;
          record_release        <= 1'b1;
          record_release_buffer <= send_buffer;
        end
      end
    end
  end

endmodule

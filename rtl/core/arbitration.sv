// ============================================================================
// arbitration.sv : best candidate per component and kept-list commit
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

  // Scores toward the result buffer
  output logic [1:0]   score_out_valid,
  output logic [11:0]  score_out_slot,
  output logic [15:0]  score_out_value,
  output logic         score_out_buffer,

  // Commit of the kept list: header, keep mask, score-lane mask
  output logic         commit_request,
  input  logic         commit_grant,
  output logic         commit_valid,
  output logic [1:0]   commit_index,
  output logic [63:0]  commit_word,
  output logic [15:0]  commit_event,
  output logic         commit_last,
  output logic         commit_drop
);

  // The commit reaches the result buffer's input register COMMIT_CYCLES after
  // the grant cycle at the result path, whose age the check reads one cycle
  // later. AGE_MARGIN keeps one cycle in hand.
  localparam int COMMIT_LIMIT  = 876;
  localparam int COMMIT_CYCLES = 7;
  localparam int AGE_MARGIN    = 1;

  // ==========================================================================
  // S stage: scores with their labels
  // ==========================================================================
  // Score lane i occupies bits [6i +: 6] of slots and labels and [8i +: 8] of
  // scores. A candidate's key is {1, score, ~slot}, so a tie goes to the
  // lower slot and every candidate beats an entry whose top bit is clear.
  logic [1:0]  s_valid;
  logic [11:0] s_slot;
  logic [15:0] s_score;
  logic [11:0] s_label;
  logic [1:0]  s_above;
  logic [29:0] s_key;
  logic [7:0]  threshold;
  logic        capture;

  assign threshold       = score_buffer ? record_threshold[15:8] : record_threshold[7:0];
  assign label_read_slot = score_slot;

  always_ff @(posedge clk) begin
    s_valid <= rst ? 2'b00 : score_valid;
    s_slot  <= score_slot;
    s_score <= score_value;
    s_label <= label_read_label;
    s_above <= {!(score_value[15:8] < threshold), !(score_value[7:0] < threshold)};
  end

  assign s_key = {1'b1, s_score[15:8], ~s_slot[11:6], 1'b1, s_score[7:0], ~s_slot[5:0]};

  // ==========================================================================
  // Best candidate per label
  // ==========================================================================
  // Table t holds the last winner of score lane t for each label, one copy
  // per reading lane, in block RAM by event buffer. An entry is {above, key}.
  // The best of a label is the better of its two entries, and a newcomer
  // must beat both.
  logic [1:0]       d_valid;
  logic [11:0]      d_slot;
  logic [11:0]      d_label;
  logic [1:0]       d_above;
  logic [29:0]      d_key;
  logic [63:0]      table_read;
  logic [1:0]       win;
  logic [1:0]       write_ok;
  logic             sweeping;
  logic             sweep_all;
  logic             sweep_step;
  logic [6:0]       sweep_address;

  // The sweep clears the idle buffer in cycles without a decision
  assign sweep_step = sweeping && d_valid == 2'b00;

  for (genvar t = 0; t < 2; t++) begin : table_gen
    logic        write_enable;
    logic [6:0]  write_address;
    logic [15:0] write_entry;

    assign write_enable  = write_ok[t];
    assign write_address = d_valid[t] ? {score_buffer, d_label[6*t +: 6]} : sweep_address;
    // a sweep writes a whole empty entry, so no undefined key is ever
    // compared against a later score
    assign write_entry   = d_valid[t] ? {d_above[t], 1'b1, d_key[15*t +: 14]} : 16'd0;

    for (genvar r = 0; r < 2; r++) begin : copy_gen
      (* ram_style = "block" *) logic [15:0] best [128];
      logic [6:0] read_address;

      assign read_address = {score_buffer, s_label[6*r +: 6]};

      // A read that meets the write of the same entry is undefined, and the
      // D stage then takes the forwarded comparison instead
      always_ff @(posedge clk) begin
        if (write_enable) best[write_address] <= write_entry;
        table_read[16*(2*t + r) +: 16] <= write_enable && write_address == read_address ? 'x : best[read_address];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping      <= 1'b1;
      sweep_all     <= 1'b1;
      sweep_address <= '0;
    end else if (capture) begin
      sweeping      <= 1'b1;
      sweep_all     <= 1'b0;
      sweep_address <= {score_buffer, 6'd0};
    end else if (sweep_step) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_all ? sweep_address == 7'd127 : sweep_address[5:0] == 6'd63) sweeping <= 1'b0;
    end
  end

  // ==========================================================================
  // D stage: decision
  // ==========================================================================
  // An entry read in the S stage misses the write of the candidate then in
  // the D stage. That candidate is compared one stage early, and if it won
  // with the same label the comparison replaces the read of its table. Two
  // candidates of one label in one cycle are settled between themselves.
  logic        d_same_label;
  logic        d_first_beats_second;
  logic [3:0]  d_match;
  logic [3:0]  d_loses;
  logic [1:0]  last_win;
  logic [11:0] last_slot;
  logic [1:0]  last_above;
  logic [3:0]  forwarded;
  logic [1:0]  eligible;
  logic [1:0]  beats_0;
  logic [1:0]  beats_1;

  always_ff @(posedge clk) begin
    d_valid              <= rst ? 2'b00 : s_valid;
    d_slot               <= s_slot;
    d_label              <= s_label;
    d_above              <= s_above;
    d_key                <= s_key;
    d_same_label         <= s_valid == 2'b11 && s_label[5:0] == s_label[11:6];
    d_first_beats_second <= s_key[29:15] < s_key[14:0];
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        d_match[2*i + j] <= s_label[6*i +: 6] == d_label[6*j +: 6];
        d_loses[2*i + j] <= s_label[6*i +: 6] == d_label[6*j +: 6] && !(d_key[15*j +: 15] < s_key[15*i +: 15]);
      end
    end
    last_win   <= rst ? 2'b00 : win;
    last_slot  <= d_slot;
    last_above <= d_above;
  end

  // Everything but the table compares comes from registers
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      forwarded[2*i]     = last_win[0] && d_match[2*i];
      forwarded[2*i + 1] = last_win[1] && d_match[2*i + 1];
      eligible[i]        = d_valid[i] && !(last_win[0] && d_loses[2*i]) && !(last_win[1] && d_loses[2*i + 1]);
    end
    eligible[0] = eligible[0] && (!d_same_label || d_first_beats_second);
    eligible[1] = eligible[1] && (!d_same_label || !d_first_beats_second);

    // A sweep step passes as a win, which keeps the write enable one LUT
    // behind the table compares
    for (int i = 0; i < 2; i++) begin
      beats_0[i]  = table_read[16*i +: 15] < d_key[15*i +: 15];
      beats_1[i]  = table_read[16*(2 + i) +: 15] < d_key[15*i +: 15];
      write_ok[i] = (eligible[i] || sweep_step) && (beats_0[i] || forwarded[2*i] || sweep_step) &&
                    (beats_1[i] || forwarded[2*i + 1] || sweep_step);
      win[i]      = write_ok[i] && d_valid[i];
    end
  end

  // Previous best of each lane's label, whose kept mark a winner removes
  logic [1:0]  previous_valid;
  logic [1:0]  previous_above;
  logic [11:0] previous_slot;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [15:0] entry_0;
      logic [15:0] entry_1;
      logic [15:0] better;

      entry_0 = table_read[16*i +: 16];
      entry_1 = table_read[16*(2 + i) +: 16];
      better  = entry_1[14:0] < entry_0[14:0] ? entry_0 : entry_1;
      if (forwarded[2*i]) begin
        previous_valid[i]       = 1'b1;
        previous_above[i]       = last_above[0];
        previous_slot[6*i +: 6] = last_slot[5:0];
      end else if (forwarded[2*i + 1]) begin
        previous_valid[i]       = 1'b1;
        previous_above[i]       = last_above[1];
        previous_slot[6*i +: 6] = last_slot[11:6];
      end else begin
        previous_valid[i]       = better[14];
        previous_above[i]       = better[15];
        previous_slot[6*i +: 6] = ~better[5:0];
      end
    end
  end

  // ==========================================================================
  // M stage: kept marks and track count
  // ==========================================================================
  // A slot is kept when it won on arrival at or above the threshold and was
  // never beaten later. A winner scores at least its previous best, so the
  // count only grows when an entry below the threshold is replaced.
  logic [1:0]  m_win;
  logic [11:0] m_slot;
  logic [1:0]  m_above;
  logic [1:0]  m_previous_valid;
  logic [1:0]  m_previous_above;
  logic [11:0] m_previous_slot;
  logic [7:0]  won_high [2];
  logic [7:0]  won_low [2];
  logic [7:0]  beaten_high [2];
  logic [7:0]  beaten_low [2];
  logic [63:0] won_above;
  logic [63:0] beaten;
  logic [63:0] by_1;
  logic [6:0]  kept_count;
  logic [1:0]  count_step;

  always_ff @(posedge clk) begin
    m_win            <= rst ? 2'b00 : win;
    m_slot           <= d_slot;
    m_above          <= d_above;
    m_previous_valid <= previous_valid;
    m_previous_above <= previous_above;
    m_previous_slot  <= previous_slot;
  end

  // Slot decoders in two halves, which keeps each mark bit to one LUT
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      won_high[i]    = m_win[i] && m_above[i] ? 8'd1 << m_slot[6*i+3 +: 3] : 8'd0;
      won_low[i]     = 8'd1 << m_slot[6*i +: 3];
      beaten_high[i] = m_win[i] && m_previous_valid[i] ? 8'd1 << m_previous_slot[6*i+3 +: 3] : 8'd0;
      beaten_low[i]  = 8'd1 << m_previous_slot[6*i +: 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (rst || capture) begin
        won_above[s] <= 1'b0;
        beaten[s]    <= 1'b0;
        by_1[s]      <= 1'b0;
      end else begin
        if ((won_high[0][s/8] && won_low[0][s%8]) || (won_high[1][s/8] && won_low[1][s%8]))
          won_above[s] <= 1'b1;
        if ((beaten_high[0][s/8] && beaten_low[0][s%8]) || (beaten_high[1][s/8] && beaten_low[1][s%8]))
          beaten[s] <= 1'b1;
        if (won_high[1][s/8] && won_low[1][s%8])
          by_1[s] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      count_step[i] = m_win[i] && m_above[i] && !(m_previous_valid[i] && m_previous_above[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || capture) kept_count <= '0;
    else                kept_count <= kept_count + 7'(count_step[0]) + 7'(count_step[1]);
  end

  // ==========================================================================
  // Scores out, one register after the S stage
  // ==========================================================================
  always_ff @(posedge clk) begin
    score_out_valid  <= rst ? 2'b00 : s_valid;
    score_out_slot   <= s_slot;
    score_out_value  <= s_score;
    score_out_buffer <= score_buffer;
  end

  // ==========================================================================
  // Event end
  // ==========================================================================
  // The last marks land three cycles after the last score, which comes no
  // later than the done pulse.
  typedef enum logic [1:0] {IDLE, WAITING, SENDING} send_state_t;

  send_state_t send_state;
  logic [3:0]  done_delayed;
  logic        done_pending;
  logic [59:0] done_info_held;

  assign capture = (done_delayed[3] || done_pending) && send_state == IDLE && !sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_delayed <= '0;
      done_pending <= 1'b0;
      score_buffer <= 1'b0;
    end else begin
      done_delayed <= {done_delayed[2:0], done_valid};
      if (capture) begin
        done_pending <= 1'b0;
        score_buffer <= !score_buffer;
      end else if (done_delayed[3]) begin
        done_pending <= 1'b1;
      end
    end
    if (done_valid) done_info_held <= done_info;
  end

  // ==========================================================================
  // Commit
  // ==========================================================================
  // After the grant the header, the keep mask and the score-lane mask leave
  // in three cycles, or one drop word when the commit could come too late.
  logic [63:0] send_kept;
  logic [63:0] send_lanes;
  logic [6:0]  send_count;
  logic [59:0] send_info;
  logic        send_buffer;
  logic [9:0]  send_age;
  logic        in_time;
  logic        granted;
  logic [1:0]  word_index;
  logic [1:0]  release_soon;
  logic        release_held;

  assign send_age = send_buffer ? record_age[19:10] : record_age[9:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      send_state     <= IDLE;
      granted        <= 1'b0;
      commit_request <= 1'b0;
      commit_valid   <= 1'b0;
      commit_last    <= 1'b0;
      commit_drop    <= 1'b0;
      release_soon   <= '0;
      record_release <= 1'b0;
    end else begin
      granted        <= commit_grant;
      commit_valid   <= 1'b0;
      commit_last    <= 1'b0;
      commit_drop    <= 1'b0;

      // The record buffer, and with it the bank, is released as the commit
      // leaves the core
      release_soon   <= {release_soon[0], 1'b0};
      record_release <= release_soon[1];

      case (send_state)
        IDLE: begin
          if (capture) begin
            send_state     <= WAITING;
            commit_request <= 1'b1;
          end
        end
        WAITING: begin
          if (granted) begin
            commit_request <= 1'b0;
            commit_valid   <= 1'b1;
            if (in_time) begin
              send_state <= SENDING;
            end else begin
              send_state      <= IDLE;
              commit_last     <= 1'b1;
              commit_drop     <= 1'b1;
              release_soon[0] <= 1'b1;
            end
          end
        end
        default: begin
          commit_valid <= 1'b1;
          if (word_index == 2'd1) begin
            send_state      <= IDLE;
            commit_last     <= 1'b1;
            release_soon[0] <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (send_state != IDLE) release_held <= send_buffer;
    record_release_buffer <= release_held;
    in_time <= send_age <= 10'(COMMIT_LIMIT - COMMIT_CYCLES - AGE_MARGIN);

    if (capture) begin
      send_kept   <= won_above & ~beaten;
      send_lanes  <= by_1;
      send_count  <= kept_count;
      send_info   <= done_info_held;
      send_buffer <= score_buffer;
    end

    commit_event <= send_info[15:0];
    if (send_state == WAITING) begin
      word_index   <= 2'd0;
      commit_index <= 2'd0;
      commit_word  <= rouen_pkg::header_word(send_info, send_count, 1'b0);
    end else begin
      word_index   <= word_index + 1'b1;
      commit_index <= word_index + 1'b1;
      commit_word  <= word_index == 2'd0 ? send_kept : send_lanes;
    end
  end

endmodule

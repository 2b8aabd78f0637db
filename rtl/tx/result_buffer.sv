// ============================================================================
// result_buffer.sv : dual-clock result store and commit crossing
// ============================================================================

module result_buffer (
  // Write side, core_clk
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         track_valid,
  input  logic [2:0]   track_buffer,
  input  logic [5:0]   track_slot,
  input  logic [55:0]  track_word,
  input  logic [1:0]   score_valid,
  input  logic [2:0]   score_buffer,
  input  logic [11:0]  score_slot,
  input  logic [15:0]  score_value,
  input  logic         record_valid,
  input  logic [2:0]   record_buffer,
  input  logic [1:0]   record_index,
  input  logic [63:0]  record_word,
  input  logic         commit_in,
  input  logic [15:0]  commit_in_event,

  // Read side, tx_clk
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         track_read_enable,
  input  logic [8:0]   track_read_address,   // {buffer, slot}
  output logic [71:0]  track_read_data,      // scores of lanes 1 and 0, track word
  input  logic         record_read_enable,
  input  logic [4:0]   record_read_address,  // {buffer, word}
  output logic [63:0]  record_read_data,
  output logic         commit_valid,
  output logic [15:0]  commit_event
);

  // ==========================================================================
  // Reset of the other side
  // ==========================================================================
  // Both ends of the commit FIFO are held while either domain is in reset,
  // so its pointers always restart together.
  logic tx_in_reset;
  logic core_in_reset;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) tx_reset_at_core (
    .clk (core_clk),
    .rst (core_rst),
    .d   (tx_rst),
    .q   (tx_in_reset)
  );

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) core_reset_at_tx (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic        write_track;
  logic [8:0]  write_track_address;
  logic [55:0] write_track_word;
  logic [1:0]  write_score;
  logic [17:0] write_score_address;
  logic [15:0] write_score_value;
  logic        write_record;
  logic [4:0]  write_record_address;
  logic [63:0] write_record_word;
  logic        result_commit;
  logic [15:0] result_event;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_track   <= 1'b0;
      write_score   <= 2'b00;
      write_record  <= 1'b0;
      result_commit <= 1'b0;
    end else begin
      write_track   <= track_valid;
      write_score   <= score_valid;
      write_record  <= record_valid;
      result_commit <= commit_in;
    end
    write_track_address  <= {track_buffer, track_slot};
    write_track_word     <= track_word;
    write_score_address  <= {score_buffer, score_slot[11:6], score_buffer, score_slot[5:0]};
    write_score_value    <= score_value;
    write_record_address <= {record_buffer, record_index};
    write_record_word    <= record_word;
    result_event         <= commit_in_event;
  end

  // ==========================================================================
  // Storage, eight event buffers by event number modulo 8
  // ==========================================================================
  // Track words and the entries of each score lane by slot, and the commit
  // record of header, keep mask and score-lane mask. The entries of an event
  // are written before its commit crosses and read only after it, so the two
  // ports never meet on an address in flight.
  (* ram_style = "block" *) logic [55:0] track_words [512];
  (* ram_style = "block" *) logic [7:0]  scores_0 [512];
  (* ram_style = "block" *) logic [7:0]  scores_1 [512];
  (* ram_style = "block" *) logic [63:0] records [32];
  logic [55:0] track_data;
  logic [7:0]  score_0_data;
  logic [7:0]  score_1_data;

  always_ff @(posedge core_clk) begin
    if (write_track) track_words[write_track_address] <= write_track_word;
  end

  always_ff @(posedge core_clk) begin
    if (write_score[0]) scores_0[write_score_address[8:0]] <= write_score_value[7:0];
  end

  always_ff @(posedge core_clk) begin
    if (write_score[1]) scores_1[write_score_address[17:9]] <= write_score_value[15:8];
  end

  always_ff @(posedge core_clk) begin
    if (write_record) records[write_record_address] <= write_record_word;
  end

  always_ff @(posedge tx_clk) begin
    if (track_read_enable) begin
      track_data    <= track_words[track_read_address];
      score_0_data  <= scores_0[track_read_address];
      score_1_data  <= scores_1[track_read_address];
    end
  end

  always_ff @(posedge tx_clk) begin
    if (record_read_enable) record_read_data <= records[record_read_address];
  end

  assign track_read_data = {score_1_data, score_0_data, track_data};

  // ==========================================================================
  // Commits kept for a transmit restart
  // ==========================================================================
  // The last commit of every buffer is kept here, where a transmit reset does
  // not reach it, and is sent again once the transmit side is back. The
  // formatter keeps those whose events it schedules after the restart.
  // Repeats leave at most one every 4 cycles and never beside a new commit.
  // A commit that finds the queue full or held goes out as a repeat, so the
  // buffer never holds off the core.
  logic        commit_taken;
  logic [2:0]  commit_buffer;
  logic [15:0] kept_event [8];
  logic [7:0]  kept;
  logic        tx_was_in_reset;
  logic [7:0]  repeat_left;
  logic [1:0]  repeat_gap;
  logic [2:0]  repeat_buffer;
  logic        repeat_valid;
  logic        commit_write_ready;
  logic        commit_write_valid;
  logic [15:0] commit_write_event;

  assign commit_taken  = result_commit;
  assign commit_buffer = result_event[2:0];

  always_comb begin
    repeat_buffer = 3'd0;
    for (int b = 7; b >= 0; b--) if (repeat_left[b]) repeat_buffer = 3'(b);
  end

  assign repeat_valid = (repeat_left != 8'd0) && (repeat_gap == 2'd0) && !result_commit;

  always_ff @(posedge core_clk) begin
    if (commit_taken) kept_event[commit_buffer] <= result_event;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      kept            <= 8'd0;
      tx_was_in_reset <= 1'b1;
      repeat_left     <= 8'd0;
      repeat_gap      <= 2'd0;
    end else begin
      tx_was_in_reset <= tx_in_reset;
      if (commit_taken) kept[commit_buffer] <= 1'b1;

      if (tx_in_reset) begin
        repeat_left <= 8'd0;
      end else if (tx_was_in_reset) begin
        repeat_left <= kept;
        repeat_gap  <= 2'd0;
      end else begin
        if (repeat_gap != 2'd0) repeat_gap <= repeat_gap - 1'b1;
        if (repeat_valid && commit_write_ready) begin
          repeat_left[repeat_buffer] <= 1'b0;
          repeat_gap                 <= 2'd3;
        end
      end
      if (!tx_in_reset && commit_taken && !commit_write_ready) repeat_left[commit_buffer] <= 1'b1;
    end
  end

  // ==========================================================================
  // Commit crossing
  // ==========================================================================
  assign commit_write_valid = commit_taken || repeat_valid;
  assign commit_write_event = result_commit ? result_event : kept_event[repeat_buffer];

  async_fifo #(
    .WIDTH       (16),
    .DEPTH_LOG2  (3)
  ) commit_fifo (
    .write_clk   (core_clk),
    .write_rst   (core_rst || tx_in_reset),
    .write_valid (commit_write_valid),
    .write_ready (commit_write_ready),
    .write_data  (commit_write_event),
    .read_clk    (tx_clk),
    .read_rst    (tx_rst || core_in_reset),
    .read_valid  (commit_valid),
    .read_ready  (1'b1),
    .read_data   (commit_event)
  );

endmodule

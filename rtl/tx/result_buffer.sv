// ============================================================================
// result_buffer.sv : dual-clock result store and commit crossing
// ============================================================================

module result_buffer (
  // Write side, core_clk
  input  logic         core_clk,
  input  logic         core_rst,
  output logic         result_ready,
  input  logic [1:0]   result_valid,
  input  logic [1:0]   result_lane,
  input  logic [13:0]  result_index,
  input  logic [127:0] result_word,
  input  logic         result_commit,
  input  logic [15:0]  result_event,

  // Read side, tx_clk
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         read_enable,
  input  logic [9:0]   read_address,
  output logic [63:0]  read_data,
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
  // Storage, eight buffers of 128 words
  // ==========================================================================
  // Word lane 0 carries even word indices and lane 1 odd ones, so each lane
  // writes its own bank. The words of an event are written before its commit
  // crosses and read only after it, so the two ports never meet on an
  // address that is in flight.
  logic [63:0] even_words [512];
  logic [63:0] odd_words [512];
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic        odd_selected;

  always_ff @(posedge core_clk) begin
    if (result_valid[0] && result_ready) even_words[{result_event[2], result_lane, result_index[6:1]}] <= result_word[63:0];
  end

  always_ff @(posedge core_clk) begin
    if (result_valid[1] && result_ready) odd_words[{result_event[2], result_lane, result_index[13:8]}] <= result_word[127:64];
  end

  always_ff @(posedge tx_clk) begin
    if (read_enable) begin
      even_data    <= even_words[read_address[9:1]];
      odd_data     <= odd_words[read_address[9:1]];
      odd_selected <= read_address[0];
    end
  end

  assign read_data = odd_selected ? odd_data : even_data;

  // ==========================================================================
  // Commits kept for a transmit restart
  // ==========================================================================
  // The last commit of every buffer is kept here, where a transmit reset does
  // not reach it, and is sent again once the transmit side is back. The
  // formatter keeps those whose events it schedules after the restart.
  // Repeats leave at most one every 4 cycles and never beside a new commit,
  // so the commit queue cannot fill and hold off the core.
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

  assign commit_taken  = result_commit && result_ready;
  assign commit_buffer = {result_event[2], result_lane};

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

  assign result_ready = commit_write_ready;

endmodule

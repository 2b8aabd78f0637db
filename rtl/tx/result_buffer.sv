// ============================================================================
// result_buffer.sv : dual-clock result store and commit crossing
// ============================================================================

module result_buffer (
  // Write side, core_clk
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        result_ready,
  input  logic        result_valid,
  input  logic [1:0]  result_lane,
  input  logic [6:0]  result_index,
  input  logic [63:0] result_word,
  input  logic        result_commit,
  input  logic [15:0] result_event,

  // Read side, tx_clk
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,
  output logic        commit_valid,
  output logic [15:0] commit_event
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
  // The words of an event are written long before its commit crosses, and
  // they are read only after the commit, so the two ports never meet on an
  // address that is in flight.
  logic [63:0] storage [1024];

  always_ff @(posedge core_clk) begin
    if (result_valid && result_ready) begin
      storage[{result_event[2], result_lane, result_index}] <= result_word;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (read_enable) read_data <= storage[read_address];
  end

  // ==========================================================================
  // Commit crossing
  // ==========================================================================
  logic commit_write_ready;

  async_fifo #(
    .WIDTH       (16),
    .DEPTH_LOG2  (2)
  ) commit_fifo (
    .write_clk   (core_clk),
    .write_rst   (core_rst || tx_in_reset),
    .write_valid (result_commit && result_ready),
    .write_ready (commit_write_ready),
    .write_data  (result_event),
    .read_clk    (tx_clk),
    .read_rst    (tx_rst || core_in_reset),
    .read_valid  (commit_valid),
    .read_ready  (1'b1),
    .read_data   (commit_event)
  );

  assign result_ready = commit_write_ready;

endmodule

// ============================================================================
// async_fifo_block.sv : dual-clock FIFO in block RAM
// ============================================================================

module async_fifo_block #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 5
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  (* ram_style = "block" *) logic [WIDTH-1:0] storage [DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray_at_write;
  logic [DEPTH_LOG2:0] write_binary_next;

  assign write_binary_next = write_binary + 1'b1;
  assign write_ready = !write_rst &&
                       (write_gray != {~read_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1],
                                       read_gray_at_write[DEPTH_LOG2-2:0]});

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready) storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_valid && write_ready) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  // The RAM read is registered, so a fetched entry waits in the RAM output
  // until the output register is free. The read pointer counts fetches, and
  // the two stages add two entries to the depth.
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] write_gray_at_read;
  logic [DEPTH_LOG2:0] read_binary_next;
  logic [WIDTH-1:0]    fetched_data;
  logic                fetched_valid;
  logic                output_valid;
  logic                output_free;
  logic                move;
  logic                fetch;

  assign read_binary_next = read_binary + 1'b1;
  assign output_free      = !output_valid || read_ready;
  assign move             = fetched_valid && output_free;
  assign fetch            = !read_rst && (read_gray != write_gray_at_read) &&
                            (!fetched_valid || move);
  assign read_valid       = output_valid && !read_rst;

  always_ff @(posedge read_clk) begin
    if (fetch) fetched_data <= storage[read_binary[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary   <= '0;
      read_gray     <= '0;
      fetched_valid <= 1'b0;
      output_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end

      if (fetch) fetched_valid <= 1'b1;
      else if (move) fetched_valid <= 1'b0;

      if (move) output_valid <= 1'b1;
      else if (read_ready) output_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (move) read_data <= fetched_data;
  end

  // ==========================================================================
  // Pointer crossings
  // ==========================================================================
  // The Gray buses must arrive within the shorter of the two clock periods,
  // so their routed delay is checked against that figure after routing.
  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
    .clk (write_clk),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
    .clk (read_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_at_read)
  );

endmodule

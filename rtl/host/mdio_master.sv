// ============================================================================
// mdio_master.sv : clause 22 PHY management master with link poll
// ============================================================================

module mdio_master #(
  parameter int PERIOD      = 32,         // clk cycles per MDC period
  parameter int POLL_CYCLES = 1 << 19
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        command_valid,
  input  logic [26:0] command,
  output logic        command_refused,
  input  logic        poll_enable,
  input  logic [4:0]  poll_address,
  output logic [15:0] read_data,
  output logic        busy,
  output logic        no_answer,
  output logic        link_up,
  output logic        poll_valid,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int POLL_WIDTH = $clog2(POLL_CYCLES);
  localparam int TICK_WIDTH = $clog2(PERIOD);

  localparam logic [TICK_WIDTH-1:0] LAST_TICK = TICK_WIDTH'(PERIOD - 1);
  localparam logic [TICK_WIDTH-1:0] RISE_TICK = TICK_WIDTH'(PERIOD / 2 - 1);

  // ==========================================================================
  // MDC period and poll timer
  // ==========================================================================
  // Both count all the time. A frame starts on a period boundary, so MDC is
  // low for the first half period of every frame.
  logic [TICK_WIDTH-1:0] tick;
  logic [POLL_WIDTH-1:0] poll_count;
  logic                  poll_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick       <= '0;
      poll_count <= POLL_WIDTH'(POLL_CYCLES - 1);
      poll_due   <= 1'b0;
    end else begin
      tick <= tick + 1'b1;

      if (poll_count == '0) poll_count <= POLL_WIDTH'(POLL_CYCLES - 1);
      else poll_count <= poll_count - 1'b1;

      if (!poll_enable) poll_due <= 1'b0;
      else if (poll_count == '0) poll_due <= 1'b1;
      else if (!busy && !command_valid && tick == LAST_TICK) poll_due <= 1'b0;
    end
  end

  // ==========================================================================
  // Request
  // ==========================================================================
  // A host command waits for the period boundary in pending, and BUSY covers
  // that wait as well.
  logic        pending;
  logic        running;
  logic        poll_frame;
  logic        read_frame;
  logic [31:0] request;

  assign busy            = pending || running;
  assign command_refused = command_valid && busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (command_valid && !busy) begin
      pending    <= 1'b1;
      poll_frame <= 1'b0;
      read_frame <= command[26];
      request    <= {2'b01, command[26] ? 2'b10 : 2'b01, command[25:16],
                     command[26] ? 18'h3FFFF : {2'b10, command[15:0]}};
    end else if (!busy && poll_due && tick == LAST_TICK) begin
      pending    <= 1'b1;
      poll_frame <= 1'b1;
      read_frame <= 1'b1;
      request    <= {4'b0110, poll_address, 5'd1, 18'h3FFFF};
    end else if (tick == LAST_TICK) begin
      pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Frame
  // ==========================================================================
  // Bit 0 to 31 preamble, 32 to 45 start, operation and addresses, 46 and 47
  // turnaround, 48 to 63 data.
  logic [5:0]  bit_index;
  logic [31:0] shift;
  logic [16:0] sampled;
  logic        mdio_seen;
  logic        last_bit;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) mdio_sync (
    .clk (clk),
    .rst (rst),
    .d   (mdio_in),
    .q   (mdio_seen)
  );

  assign last_bit = (bit_index == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      running  <= 1'b0;
      mdc      <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe  <= 1'b0;
    end else if (!running) begin
      if (pending && tick == LAST_TICK) begin
        running   <= 1'b1;
        bit_index <= '0;
        shift     <= request;
        mdio_out  <= 1'b1;
        mdio_oe   <= 1'b1;
      end
    end else begin
      // The synchronizer output taken here is the pin two cycles before MDC
      // rises, so a PHY that changes MDIO right after the edge is still seen
      // with the old bit.
      if (tick == RISE_TICK) begin
        mdc     <= 1'b1;
        sampled <= {sampled[15:0], mdio_seen};
      end

      if (tick == LAST_TICK) begin
        mdc       <= 1'b0;
        bit_index <= bit_index + 1'b1;
        if (last_bit) begin
          running  <= 1'b0;
          mdio_out <= 1'b1;
          mdio_oe  <= 1'b0;
        end else begin
          mdio_out <= (bit_index[5] || bit_index == 6'd31) ? shift[31] : 1'b1;
          mdio_oe  <= !read_frame || bit_index < 6'd45;
          if (bit_index[5] || bit_index == 6'd31) shift <= {shift[30:0], 1'b1};
        end
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  // A poll that finds no PHY clears LINK_UP rather than taking bit 2 of the
  // all-ones word.
  logic frame_done;

  assign frame_done = running && last_bit && tick == LAST_TICK && read_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data  <= '0;
      no_answer  <= 1'b0;
      link_up    <= 1'b0;
      poll_valid <= 1'b0;
    end else if (frame_done && poll_frame) begin
      link_up    <= !sampled[16] && sampled[2];
      poll_valid <= 1'b1;
    end else if (frame_done) begin
      read_data  <= sampled[16] ? 16'hFFFF : sampled[15:0];
      no_answer  <= sampled[16];
    end
  end

endmodule

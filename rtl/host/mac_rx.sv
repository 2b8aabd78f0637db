// ============================================================================
// mac_rx.sv : receive framing, FCS check and clock crossing
// ============================================================================

module mac_rx (
  // PHY receive clock
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic       rx_valid,
  input  logic       rx_error,
  input  logic [7:0] rx_data,

  // host_clk
  input  logic       clk,
  input  logic       rst,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       frame_end,
  output logic       frame_good
);

  import host_pkg::*;

  // ==========================================================================
  // Preamble and start of frame
  // ==========================================================================
  typedef enum logic [1:0] {
    WAIT_GAP,
    IDLE,
    PREAMBLE,
    DATA
  } state_t;

  state_t      state;
  logic [31:0] crc;
  logic        damaged;
  logic        push;
  logic [8:0]  push_data;
  logic        push_ready;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      state   <= WAIT_GAP;
      crc     <= CRC_INIT;
      damaged <= 1'b0;
    end else begin
      case (state)
        // a frame already running at reset is skipped whole
        WAIT_GAP: if (!rx_valid) state <= IDLE;

        IDLE, PREAMBLE: begin
          crc     <= CRC_INIT;
          damaged <= 1'b0;
          if (!rx_valid) state <= IDLE;
          else if (rx_data == 8'hD5) state <= DATA;
          else if (rx_data == 8'h55) state <= PREAMBLE;
          else state <= WAIT_GAP;
        end

        default: begin
          if (rx_valid) begin
            crc     <= crc_byte(crc, rx_data);
            damaged <= damaged || rx_error || !push_ready;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Bytes and end marks into host_clk
  // ==========================================================================
  // The host side takes one entry every cycle and both clocks are 125 MHz
  // within 200 ppm, so the FIFO never fills. A byte that finds it full still
  // marks its frame as damaged.
  assign push      = (state == DATA);
  assign push_data = rx_valid ? {1'b0, rx_data}
                              : {1'b1, 7'd0, (crc == CRC_RESIDUE) && !damaged};

  logic       pop_valid;
  logic [8:0] pop_data;
  logic       rx_down;

  // The write side is reset on its own clock, which stops while the PHY is
  // in reset. The read side is held until that reset has been seen to end,
  // so no stale write pointer is taken for data.
  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) rx_reset_seen (
    .clk (clk),
    .rst (rst),
    .d   (rx_rst),
    .q   (rx_down)
  );

  async_fifo #(
    .WIDTH       (9),
    .DEPTH_LOG2  (4)
  ) crossing (
    .write_clk   (rx_clk),
    .write_rst   (rx_rst),
    .write_valid (push),
    .write_ready (push_ready),
    .write_data  (push_data),
    .read_clk    (clk),
    .read_rst    (rst || rx_down),
    .read_valid  (pop_valid),
    .read_ready  (1'b1),
    .read_data   (pop_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
      frame_end  <= 1'b0;
    end else begin
      byte_valid <= pop_valid && !pop_data[8];
      frame_end  <= pop_valid && pop_data[8];
    end
    byte_data  <= pop_data[7:0];
    frame_good <= pop_data[0];
  end

endmodule

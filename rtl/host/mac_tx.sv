// ============================================================================
// mac_tx.sv : transmit buffer, preamble, padding and FCS
// ============================================================================

module mac_tx (
  input  logic        clk,
  input  logic        rst,

  // Frame request
  input  logic        send,
  input  logic [10:0] send_start,
  input  logic [10:0] send_length,    // bytes from the buffer, without FCS
  output logic        busy,

  // Transmit buffer, read two cycles ahead
  output logic [10:0] read_address,
  input  logic [7:0]  read_data,

  // To the RGMII pins
  output logic        tx_valid,
  output logic [7:0]  tx_data
);

  import host_pkg::*;

  localparam int GAP = 12;

  // ==========================================================================
  // Frame sequence
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    IDLE_GAP
  } state_t;

  state_t      state;
  logic [10:0] count;
  logic [10:0] data_length;
  logic [10:0] data_last;
  logic [10:0] frame_last;
  logic        padding;
  logic [31:0] crc;
  logic [7:0]  data_byte;

  assign busy      = (state != IDLE);
  assign data_byte = padding ? 8'h00 : read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= IDLE;
      tx_valid <= 1'b0;
      tx_data  <= 8'h00;
    end else begin
      read_address <= read_address + 1'b1;
      count        <= count + 1'b1;

      case (state)
        // the buffer is read two cycles ahead of the data phase
        IDLE: begin
          tx_valid     <= 1'b0;
          tx_data      <= 8'h00;
          count        <= '0;
          read_address <= send_start - 11'd6;
          // last byte indices, taken here so the data phase compares only
          if (send) begin
            state       <= PREAMBLE;
            data_length <= send_length;
            data_last   <= send_length - 1'b1;
            frame_last  <= ((send_length < 11'(MIN_FRAME)) ? 11'(MIN_FRAME) : send_length) - 1'b1;
          end
        end

        PREAMBLE: begin
          tx_valid <= 1'b1;
          tx_data  <= (count == 11'd7) ? 8'hD5 : 8'h55;
          crc      <= CRC_INIT;
          padding  <= (data_length == 11'd0);
          if (count == 11'd7) begin
            state <= DATA;
            count <= '0;
          end
        end

        DATA: begin
          tx_data <= data_byte;
          crc     <= crc_byte(crc, data_byte);
          padding <= padding || (count == data_last);
          if (count == frame_last) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          tx_data <= ~crc[7:0];
          crc     <= crc >> 8;
          if (count == 11'd3) begin
            state <= IDLE_GAP;
            count <= '0;
          end
        end

        default: begin
          tx_valid <= 1'b0;
          tx_data  <= 8'h00;
          if (count == 11'(GAP - 1)) state <= IDLE;
        end
      endcase
    end
  end

endmodule

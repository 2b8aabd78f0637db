// ============================================================================
// tx_lane.sv : one output lane, encoder, 10:4 gearbox and ODDRX2F
// ============================================================================

module tx_lane (
  input  logic       tx_clk,
  input  logic       tx_eclk,
  input  logic       tx_rst,
  input  logic       tx_io_rst,
  input  logic [2:0] phase,
  input  logic [7:0] slot_byte,
  input  logic       slot_idle,
  output logic       pin
);

  localparam logic [7:0] K28_5 = 8'hBC;

  // ==========================================================================
  // Lane input register
  // ==========================================================================
  // The slot word fans out from the formatter to all eight lanes, so each
  // lane takes it into a register of its own first. The whole lane runs one
  // cycle later for it, and the formatter starts one cycle earlier.
  logic [2:0] lane_phase;
  logic [7:0] lane_byte;
  logic       lane_idle;

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      lane_phase <= '0;
      lane_byte  <= '0;
      lane_idle  <= 1'b1;
    end else begin
      lane_phase <= phase;
      lane_byte  <= slot_byte;
      lane_idle  <= slot_idle;
    end
  end

  // ==========================================================================
  // Encoder
  // ==========================================================================
  // The slot decided at phase 3 becomes symbol A at phase 4, the slot
  // decided at phase 0 becomes symbol B at phase 1, both counted in the
  // lane's delayed phase. Each symbol keeps the disparity after it, and A
  // is encoded from that of B and B from that of A, the symbol before it on
  // the line. A jump of the slot phase cuts one symbol and sends the other
  // again in full, so a single running disparity would follow the cut one.
  logic [9:0] code;
  logic       disparity_in;
  logic       disparity_next;
  logic [9:0] symbol_a;
  logic [9:0] symbol_b;
  logic       disparity_a;
  logic       disparity_b;

  assign disparity_in = (lane_phase == 3'd4) ? disparity_b : disparity_a;

  encoder_8b10b encoder (
    .data          (lane_idle ? K28_5 : lane_byte),
    .control       (lane_idle),
    .disparity_in  (disparity_in),
    .symbol        (code),
    .disparity_out (disparity_next)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      symbol_a    <= '0;
      symbol_b    <= '0;
      disparity_a <= 1'b0;
      disparity_b <= 1'b0;
    end else if (lane_phase == 3'd4) begin
      symbol_a    <= code;
      disparity_a <= disparity_next;
    end else if (lane_phase == 3'd1) begin
      symbol_b    <= code;
      disparity_b <= disparity_next;
    end
  end

  // ==========================================================================
  // Gearbox, two symbols in five cycles
  // ==========================================================================
  logic [3:0] nibble;

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      nibble <= '0;
    end else begin
      case (lane_phase)
        3'd0:    nibble <= symbol_a[3:0];
        3'd1:    nibble <= symbol_a[7:4];
        3'd2:    nibble <= {symbol_b[1:0], symbol_a[9:8]};
        3'd3:    nibble <= symbol_b[5:2];
        default: nibble <= symbol_b[9:6];
      endcase
    end
  end

  ODDRX2F serializer (
    .SCLK (tx_clk),
    .ECLK (tx_eclk),
    .RST  (tx_io_rst),
    .D0   (nibble[0]),
    .D1   (nibble[1]),
    .D2   (nibble[2]),
    .D3   (nibble[3]),
    .Q    (pin)
  );

endmodule

// ============================================================================
// link_lane.sv : one receive lane, pin to decoded symbols
// ============================================================================

module link_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic       io_rst,
  input  logic       eclk,
  input  logic       pin,

  input  logic       delay_load,
  input  logic       delay_move,

  input  logic       hunt,
  input  logic       monitor,
  input  logic       period,

  output logic       code_valid,
  output logic [9:0] code,

  input  logic       symbol_valid,
  input  logic [7:0] symbol_data,
  input  logic       symbol_control,
  input  logic       symbol_error,
  output logic       first_half,
  output logic       aligned,
  output logic       lost
);

  // ==========================================================================
  // Input delay and deserializer
  // ==========================================================================
  logic delayed;
  logic q0;
  logic q1;
  logic q2;
  logic q3;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) input_delay (
    .A         (pin),
    .LOADN     (!delay_load),
    .MOVE      (delay_move),
    .DIRECTION (1'b0),
    .Z         (delayed),
    .CFLAG     ()
  );

  IDDRX2F deserializer (
    .D       (delayed),
    .SCLK    (clk),
    .ECLK    (eclk),
    .RST     (io_rst),
    .ALIGNWD (1'b0),
    .Q0      (q0),
    .Q1      (q1),
    .Q2      (q2),
    .Q3      (q3)
  );

  // Q0 is the oldest bit, so it goes to the top of the word
  logic [3:0] word;

  always_ff @(posedge clk) word <= {q0, q1, q2, q3};

  // ==========================================================================
  // Gearbox, 4 bits in and 10 bits out
  // ==========================================================================
  logic [8:0]  buffer;
  logic [12:0] shifted;
  logic [3:0]  fill;
  logic [3:0]  available;
  logic        slip;

  assign shifted   = {buffer[8:0], word};
  assign available = fill + 4'd4 - {3'd0, slip};

  always_ff @(posedge clk) begin
    buffer <= shifted[8:0];
    if (rst) begin
      fill       <= 4'd0;
      code_valid <= 1'b0;
    end else if (available >= 4'd10) begin
      fill       <= available - 4'd10;
      code_valid <= 1'b1;
    end else begin
      fill       <= available;
      code_valid <= 1'b0;
    end
  end

  // The group is held until the next one, because the decoder may read it
  // in the cycle after code_valid
  always_ff @(posedge clk) begin
    if (available >= 4'd10) begin
      case (available)
        4'd10:   code <= shifted[9:0];
        4'd11:   code <= shifted[10:1];
        4'd12:   code <= shifted[11:2];
        default: code <= shifted[12:3];
      endcase
    end
  end

  // Every symbol leaves the decoder 4 cycles after its group was framed.
  // fill has then grown from r, the bits of the word after the group, to
  // r + 6, so fill[3] marks a group that ended in the first half of its word.
  // A slip would break this, but slips come only before alignment.
  assign first_half = fill[3];

  logic comma;

  assign comma = symbol_valid && symbol_control && (symbol_data == 8'hBC);

  // ==========================================================================
  // Comma alignment
  // ==========================================================================
  // While hunting, a code error or 64 symbols without a comma slip the word
  // boundary by one bit. Three symbols are ignored after each slip, because
  // the decoder delay lets up to two more be framed before it takes effect.
  logic [1:0] holdoff;
  logic [5:0] comma_gap;

  always_ff @(posedge clk) begin
    slip <= 1'b0;
    if (rst || hunt) begin
      aligned   <= 1'b0;
      holdoff   <= 2'd0;
      comma_gap <= 6'd0;
    end else if (!aligned && symbol_valid) begin
      if (comma) begin
        aligned <= 1'b1;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end else if (symbol_error || (comma_gap == 6'd63)) begin
        slip      <= 1'b1;
        holdoff   <= 2'd3;
        comma_gap <= 6'd0;
      end else begin
        comma_gap <= comma_gap + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Loss detection
  // ==========================================================================
  // The idle gap is counted in a maximal-length LFSR (x^8 + x^6 + x^5 +
  // x^4 + 1, period 255) rather than a binary counter, because the carry
  // chain of 24 small counters costs more sites than the counting needs.
  // The XNOR form starts from zero.
  function automatic logic [7:0] idle_step(input logic [7:0] gap);
    idle_step = {gap[6:0], !(gap[7] ^ gap[5] ^ gap[4] ^ gap[3])};
  endfunction

  function automatic logic [7:0] idle_state(input int symbols);
    idle_state = 8'd0;
    for (int i = 0; i < symbols; i++) idle_state = idle_step(idle_state);
  endfunction

  localparam logic [7:0] IDLE_LIMIT = idle_state(160);

  logic [7:0] idle_gap;
  logic [3:0] error_count;

  always_ff @(posedge clk) begin
    if (rst || !monitor) begin
      idle_gap    <= 8'd0;
      error_count <= 4'd0;
      lost        <= 1'b0;
    end else begin
      if (comma) idle_gap <= 8'd0;
      else if (symbol_valid && (idle_gap != IDLE_LIMIT)) idle_gap <= idle_step(idle_gap);

      if (period) error_count <= 4'd0;
      else if (symbol_valid && symbol_error && (error_count != 4'd8)) error_count <= error_count + 4'd1;

      if ((idle_gap == IDLE_LIMIT) || (error_count == 4'd8)) lost <= 1'b1;
    end
  end

endmodule

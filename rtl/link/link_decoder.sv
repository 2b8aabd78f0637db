// ============================================================================
// link_decoder.sv : 8b/10b symbol decoder with disparity check
// ============================================================================

module link_decoder (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       control,
  output logic       error,
  output logic       rd_out
);

  // code = {a, b, c, d, e, i, f, g, h, j}, bit a first on the wire
  logic [5:0] code6;
  logic [3:0] code4;

  assign code6 = code[9:4];
  assign code4 = code[3:0];

  // ==========================================================================
  // 6b/5b table
  // ==========================================================================
  logic       valid6;
  logic [4:0] value5;

  always_comb begin
    valid6 = 1'b1;
    case (code6)
      6'b100111, 6'b011000: value5 = 5'd0;
      6'b011101, 6'b100010: value5 = 5'd1;
      6'b101101, 6'b010010: value5 = 5'd2;
      6'b110001:            value5 = 5'd3;
      6'b110101, 6'b001010: value5 = 5'd4;
      6'b101001:            value5 = 5'd5;
      6'b011001:            value5 = 5'd6;
      6'b111000, 6'b000111: value5 = 5'd7;
      6'b111001, 6'b000110: value5 = 5'd8;
      6'b100101:            value5 = 5'd9;
      6'b010101:            value5 = 5'd10;
      6'b110100:            value5 = 5'd11;
      6'b001101:            value5 = 5'd12;
      6'b101100:            value5 = 5'd13;
      6'b011100:            value5 = 5'd14;
      6'b010111, 6'b101000: value5 = 5'd15;
      6'b011011, 6'b100100: value5 = 5'd16;
      6'b100011:            value5 = 5'd17;
      6'b010011:            value5 = 5'd18;
      6'b110010:            value5 = 5'd19;
      6'b001011:            value5 = 5'd20;
      6'b101010:            value5 = 5'd21;
      6'b011010:            value5 = 5'd22;
      6'b111010, 6'b000101: value5 = 5'd23;
      6'b110011, 6'b001100: value5 = 5'd24;
      6'b100110:            value5 = 5'd25;
      6'b010110:            value5 = 5'd26;
      6'b110110, 6'b001001: value5 = 5'd27;
      6'b001110:            value5 = 5'd28;
      6'b101110, 6'b010001: value5 = 5'd29;
      6'b011110, 6'b100001: value5 = 5'd30;
      6'b101011, 6'b010100: value5 = 5'd31;
      default: begin
        valid6 = 1'b0;
        value5 = 5'd0;
      end
    endcase
  end

  // ==========================================================================
  // 4b/3b table
  // ==========================================================================
  logic       valid4;
  logic [2:0] value3;

  always_comb begin
    valid4 = 1'b1;
    case (code4)
      4'b1011, 4'b0100:                   value3 = 3'd0;
      4'b1001:                            value3 = 3'd1;
      4'b0101:                            value3 = 3'd2;
      4'b1100, 4'b0011:                   value3 = 3'd3;
      4'b1101, 4'b0010:                   value3 = 3'd4;
      4'b1010:                            value3 = 3'd5;
      4'b0110:                            value3 = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: value3 = 3'd7;
      default: begin
        valid4 = 1'b0;
        value3 = 3'd0;
      end
    endcase
  end

  // ==========================================================================
  // Alternate x.7 selection
  // ==========================================================================
  // 0111 and 1000 stand for x.7 only after the six codes whose tail would
  // otherwise form a run of five, and 1110 and 0001 never follow those codes.
  logic tail_ones;
  logic tail_zeros;
  logic seven_ok;

  assign tail_ones  = (code6 == 6'b100011) || (code6 == 6'b010011) || (code6 == 6'b001011);
  assign tail_zeros = (code6 == 6'b110100) || (code6 == 6'b101100) || (code6 == 6'b011100);

  always_comb begin
    case (code4)
      4'b0111: seven_ok = tail_ones;
      4'b1000: seven_ok = tail_zeros;
      4'b1110: seven_ok = !tail_ones;
      4'b0001: seven_ok = !tail_zeros;
      default: seven_ok = 1'b1;
    endcase
  end

  // ==========================================================================
  // Running disparity
  // ==========================================================================
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic       rd_middle;
  logic       rd_error;

  always_comb begin
    ones6 = 3'd0;
    for (int i = 0; i < 6; i++) ones6 = ones6 + {2'b00, code6[i]};
    ones4 = 3'd0;
    for (int i = 0; i < 4; i++) ones4 = ones4 + {2'b00, code4[i]};
  end

  always_comb begin
    rd_middle = (ones6 == 3'd4) ? 1'b1 : (ones6 == 3'd2) ? 1'b0 : rd_in;
    rd_out    = (ones4 == 3'd3) ? 1'b1 : (ones4 == 3'd1) ? 1'b0 : rd_middle;
    rd_error  = ((ones6 == 3'd4) &&  rd_in) || ((ones6 == 3'd2) && !rd_in) ||
                ((code6 == 6'b111000) &&  rd_in) || ((code6 == 6'b000111) && !rd_in) ||
                ((ones4 == 3'd3) &&  rd_middle) || ((ones4 == 3'd1) && !rd_middle) ||
                ((code4 == 4'b1100) &&  rd_middle) || ((code4 == 4'b0011) && !rd_middle);
  end

  // ==========================================================================
  // Control symbols and result
  // ==========================================================================
  always_comb begin
    control = 1'b1;
    case (code)
      10'b0011111010, 10'b1100000101: data = 8'hBC;
      10'b1101101000, 10'b0010010111: data = 8'hFB;
      10'b1011101000, 10'b0100010111: data = 8'hFD;
      default: begin
        control = 1'b0;
        data    = {value3, value5};
      end
    endcase
    error = rd_error || !(control || (valid6 && valid4 && seven_ok));
  end

endmodule

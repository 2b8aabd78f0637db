// ============================================================================
// encoder_8b10b.sv : 8b/10b encoder with running disparity
// ============================================================================

module encoder_8b10b (
  input  logic [7:0] data,              // HGF EDCBA
  input  logic       control,           // K symbol
  input  logic       disparity_in,      // 1 positive
  output logic [9:0] symbol,            // bit 0 (a) leaves first
  output logic       disparity_out
);

  // ==========================================================================
  // 5b/6b sub-block
  // ==========================================================================
  // abcdei for negative disparity in [5:0] with a in bit 5, and whether the
  // positive form is its complement
  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] six_negative;
  logic       six_flips;
  logic [5:0] six;
  logic       disparity_mid;

  assign x = data[4:0];
  assign y = data[7:5];

  always_comb begin
    six_flips = 1'b0;
    case (x)
      5'd0:  begin six_negative = 6'b100111; six_flips = 1'b1; end
      5'd1:  begin six_negative = 6'b011101; six_flips = 1'b1; end
      5'd2:  begin six_negative = 6'b101101; six_flips = 1'b1; end
      5'd3:        six_negative = 6'b110001;
      5'd4:  begin six_negative = 6'b110101; six_flips = 1'b1; end
      5'd5:        six_negative = 6'b101001;
      5'd6:        six_negative = 6'b011001;
      5'd7:  begin six_negative = 6'b111000; six_flips = 1'b1; end
      5'd8:  begin six_negative = 6'b111001; six_flips = 1'b1; end
      5'd9:        six_negative = 6'b100101;
      5'd10:       six_negative = 6'b010101;
      5'd11:       six_negative = 6'b110100;
      5'd12:       six_negative = 6'b001101;
      5'd13:       six_negative = 6'b101100;
      5'd14:       six_negative = 6'b011100;
      5'd15: begin six_negative = 6'b010111; six_flips = 1'b1; end
      5'd16: begin six_negative = 6'b011011; six_flips = 1'b1; end
      5'd17:       six_negative = 6'b100011;
      5'd18:       six_negative = 6'b010011;
      5'd19:       six_negative = 6'b110010;
      5'd20:       six_negative = 6'b001011;
      5'd21:       six_negative = 6'b101010;
      5'd22:       six_negative = 6'b011010;
      5'd23: begin six_negative = 6'b111010; six_flips = 1'b1; end
      5'd24: begin six_negative = 6'b110011; six_flips = 1'b1; end
      5'd25:       six_negative = 6'b100110;
      5'd26:       six_negative = 6'b010110;
      5'd27: begin six_negative = 6'b110110; six_flips = 1'b1; end
      5'd28:       six_negative = 6'b001110;
      5'd29: begin six_negative = 6'b101110; six_flips = 1'b1; end
      5'd30: begin six_negative = 6'b011110; six_flips = 1'b1; end
      default: begin six_negative = 6'b101011; six_flips = 1'b1; end
    endcase

    // K28 has its own sub-block, the other K symbols share the data codes
    if (control && x == 5'd28) begin
      six_negative = 6'b001111;
      six_flips    = 1'b1;
    end

    six = (disparity_in && six_flips) ? ~six_negative : six_negative;
  end

  // Every sub-block that has two forms is unbalanced except D.x.7's 111000,
  // and an unbalanced one always turns the disparity over. Taking this from
  // the data alone keeps the disparity out of a ones count, which set the
  // tx_clk limit.
  logic six_unbalanced;

  assign six_unbalanced = six_flips && !(x == 5'd7 && !control);
  assign disparity_mid  = disparity_in ^ six_unbalanced;

  // ==========================================================================
  // 3b/4b sub-block
  // ==========================================================================
  // fghj for negative disparity in [3:0] with f in bit 3
  logic [3:0] four_negative;
  logic       four_flips;
  logic [3:0] four;
  logic       alternate;

  assign alternate = control ||
                     (!disparity_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                     ( disparity_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14));

  always_comb begin
    four_flips = 1'b0;
    case (y)
      3'd0:    begin four_negative = 4'b1011; four_flips = 1'b1; end
      3'd1:    begin four_negative = control ? 4'b0110 : 4'b1001; four_flips = control; end
      3'd2:    begin four_negative = control ? 4'b1010 : 4'b0101; four_flips = control; end
      3'd3:    begin four_negative = 4'b1100; four_flips = 1'b1; end
      3'd4:    begin four_negative = 4'b1101; four_flips = 1'b1; end
      3'd5:    begin four_negative = control ? 4'b0101 : 4'b1010; four_flips = control; end
      3'd6:    begin four_negative = control ? 4'b1001 : 4'b0110; four_flips = control; end
      default: begin four_negative = alternate ? 4'b0111 : 4'b1110; four_flips = 1'b1; end
    endcase

    four = (disparity_mid && four_flips) ? ~four_negative : four_negative;
  end

  // x.0, x.4 and x.7 are the unbalanced 3b/4b codes, x.3 has two balanced forms
  assign disparity_out = disparity_mid ^ (y == 3'd0 || y == 3'd4 || y == 3'd7);

  // ==========================================================================
  // Wire order
  // ==========================================================================
  assign symbol = {four[0], four[1], four[2], four[3],
                   six[0], six[1], six[2], six[3], six[4], six[5]};

endmodule

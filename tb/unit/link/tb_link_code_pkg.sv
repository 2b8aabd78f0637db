// ============================================================================
// tb_link_code_pkg.sv : 8b/10b encoder for the receive-side testbenches
// ============================================================================

package tb_link_code_pkg;

  localparam logic [9:0] INVALID_GROUP = 10'b0010001111;

  function automatic logic [5:0] encode6(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;  5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;  5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;  5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;  5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;  5'd14: return 6'b011100;
      5'd15: return 6'b010111;  5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;  5'd20: return 6'b001011;
      5'd21: return 6'b101010;  5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;  5'd26: return 6'b010110;
      5'd27: return 6'b110110;  5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] encode4(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b1001;  3'd2: return 4'b0101;
      3'd3: return 4'b1100;  3'd4: return 4'b1101;  3'd5: return 4'b1010;
      3'd6: return 4'b0110;  default: return 4'b1110;
    endcase
  endfunction

  // rd is 1 for positive running disparity; the RD- form is complemented
  // when the running disparity is positive and the block is unbalanced
  // Returns {running disparity after the group, group}
  function automatic logic [10:0] encode(input logic [7:0] value, input logic control, input logic rd_in);
    logic [5:0] block6;
    logic [3:0] block4;
    logic [4:0] x;
    logic [2:0] y;
    logic       rd;
    rd = rd_in;
    x = value[4:0];
    y = value[7:5];
    if (control && x == 5'd28) begin
      block6 = 6'b001111;
      block4 = (y == 3'd5) ? 4'b1010 : 4'b1110;
      if (rd) begin
        block6 = ~block6;
        block4 = ~block4;
      end
      return {~rd, block6, block4};
    end
    block6 = encode6(x);
    if (rd && (($countones(block6) != 3) || (block6 == 6'b111000))) block6 = ~block6;
    if ($countones(block6) != 3) rd = ~rd;
    if (y == 3'd7 && (control || (!rd && (x == 17 || x == 18 || x == 20)) ||
                      (rd && (x == 11 || x == 13 || x == 14)))) block4 = 4'b0111;
    else block4 = encode4(y);
    if (rd && (($countones(block4) != 2) || (block4 == 4'b1100))) block4 = ~block4;
    if ($countones(block4) != 2) rd = ~rd;
    return {rd, block6, block4};
  endfunction

endpackage

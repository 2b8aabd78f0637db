// ============================================================================
// tb_line_code_pkg.sv : 8b/10b coder of the testbenches
// ============================================================================

package tb_line_code_pkg;

  // A symbol is {control, byte}. A code has bit a, the first bit on the
  // wire, in bit 0.

  // ==========================================================================
  // Idle comma and the invalid group
  // ==========================================================================
  localparam logic [8:0] SYMBOL_IDLE = 9'h1BC;   // K28.5

  // A balanced group that is no code in either disparity and holds no comma,
  // alone or joined to the code group after it. Behind a group that ends in
  // 001 or 011 it completes a comma across the boundary, and no balanced
  // group avoids that, so a receiver can realign there.
  localparam logic [9:0] INVALID_GROUP = 10'b0010001111;

  // ==========================================================================
  // Sub-block tables, negative disparity, written with a (or f) leftmost
  // ==========================================================================
  function automatic logic [5:0] table_6b(input logic [4:0] value);
    case (value)
      5'd0:  table_6b = 6'b100111;
      5'd1:  table_6b = 6'b011101;
      5'd2:  table_6b = 6'b101101;
      5'd3:  table_6b = 6'b110001;
      5'd4:  table_6b = 6'b110101;
      5'd5:  table_6b = 6'b101001;
      5'd6:  table_6b = 6'b011001;
      5'd7:  table_6b = 6'b111000;
      5'd8:  table_6b = 6'b111001;
      5'd9:  table_6b = 6'b100101;
      5'd10: table_6b = 6'b010101;
      5'd11: table_6b = 6'b110100;
      5'd12: table_6b = 6'b001101;
      5'd13: table_6b = 6'b101100;
      5'd14: table_6b = 6'b011100;
      5'd15: table_6b = 6'b010111;
      5'd16: table_6b = 6'b011011;
      5'd17: table_6b = 6'b100011;
      5'd18: table_6b = 6'b010011;
      5'd19: table_6b = 6'b110010;
      5'd20: table_6b = 6'b001011;
      5'd21: table_6b = 6'b101010;
      5'd22: table_6b = 6'b011010;
      5'd23: table_6b = 6'b111010;
      5'd24: table_6b = 6'b110011;
      5'd25: table_6b = 6'b100110;
      5'd26: table_6b = 6'b010110;
      5'd27: table_6b = 6'b110110;
      5'd28: table_6b = 6'b001110;
      5'd29: table_6b = 6'b101110;
      5'd30: table_6b = 6'b011110;
      default: table_6b = 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] table_4b(input logic [2:0] value, input logic control,
                                          input logic alternate);
    if (control) begin
      case (value)
        3'd0:    table_4b = 4'b1011;
        3'd1:    table_4b = 4'b0110;
        3'd2:    table_4b = 4'b1010;
        3'd3:    table_4b = 4'b1100;
        3'd4:    table_4b = 4'b1101;
        3'd5:    table_4b = 4'b0101;
        3'd6:    table_4b = 4'b1001;
        default: table_4b = 4'b0111;
      endcase
    end else begin
      case (value)
        3'd0:    table_4b = 4'b1011;
        3'd1:    table_4b = 4'b1001;
        3'd2:    table_4b = 4'b0101;
        3'd3:    table_4b = 4'b1100;
        3'd4:    table_4b = 4'b1101;
        3'd5:    table_4b = 4'b1010;
        3'd6:    table_4b = 4'b0110;
        default: table_4b = alternate ? 4'b0111 : 4'b1110;
      endcase
    end
  endfunction

  function automatic int ones(input logic [9:0] value, input int width);
    ones = 0;
    for (int i = 0; i < width; i++) ones += value[i];
  endfunction

  // ==========================================================================
  // Encoder
  // ==========================================================================
  // Returns {disparity after, code}. A disparity of 1 is positive.
  function automatic logic [10:0] encode(input logic [8:0] symbol, input logic disparity);
    logic [4:0] low;
    logic [2:0] high;
    logic       control;
    logic [5:0] block_6b;
    logic [3:0] block_4b;
    logic       alternate;
    logic       running;
    logic [9:0] code;

    low     = symbol[4:0];
    high    = symbol[7:5];
    control = symbol[8];
    running = disparity;

    block_6b = (control && low == 5'd28) ? 6'b001111 : table_6b(low);
    if (running && (ones({4'b0, block_6b}, 6) != 3 || low == 5'd7)) block_6b = ~block_6b;
    if (ones({4'b0, block_6b}, 6) != 3) running = ~running;

    alternate = running ? (low == 5'd11 || low == 5'd13 || low == 5'd14)
                        : (low == 5'd17 || low == 5'd18 || low == 5'd20);
    block_4b = table_4b(high, control, alternate);
    if (running && (ones({6'b0, block_4b}, 4) != 2 || high == 3'd3 || control)) begin
      block_4b = ~block_4b;
    end
    if (ones({6'b0, block_4b}, 4) != 2) running = ~running;

    for (int i = 0; i < 6; i++) code[i] = block_6b[5 - i];
    for (int i = 0; i < 4; i++) code[6 + i] = block_4b[3 - i];
    encode = {running, code};
  endfunction

  // Code as the tables write it, bit a in bit 9, the order of the receive
  // side's decoder
  function automatic logic [9:0] written(input logic [9:0] code);
    for (int i = 0; i < 10; i++) written[i] = code[9 - i];
  endfunction

  // ==========================================================================
  // Control symbols and commas
  // ==========================================================================
  function automatic logic valid_control(input logic [7:0] value);
    valid_control = value[4:0] == 5'd28 ||
                    (value[7:5] == 3'd7 && (value[4:0] == 5'd23 || value[4:0] == 5'd27 ||
                                            value[4:0] == 5'd29 || value[4:0] == 5'd30));
  endfunction

  function automatic logic is_comma(input logic [9:0] code);
    is_comma = (code[6:0] == 7'b1111100) || (code[6:0] == 7'b0000011);
  endfunction

  // ==========================================================================
  // Decoder, a table filled from the encoder
  // ==========================================================================
  // Entries hold {found, control, byte}. build_decoder must run first.
  logic [9:0] decode_table [1024];

  function automatic void build_decoder();
    logic [10:0] coded;
    for (int i = 0; i < 1024; i++) decode_table[i] = 10'b0;
    for (int c = 0; c < 2; c++) begin
      for (int v = 0; v < 256; v++) begin
        if (c == 1 && !valid_control(8'(v))) continue;
        for (int d = 0; d < 2; d++) begin
          coded = encode({c[0], 8'(v)}, d[0]);
          decode_table[coded[9:0]] = {1'b1, c[0], 8'(v)};
        end
      end
    end
  endfunction

  function automatic logic [9:0] decode(input logic [9:0] code);
    decode = decode_table[code];
  endfunction

endpackage

// ============================================================================
// code_8b10b_reference.sv : 8b/10b code tables for the testbenches
// ============================================================================

`timescale 1ps / 1ps

package code_8b10b_reference;

  // ==========================================================================
  // Sub-block tables
  // ==========================================================================
  // Written as transmitted, so the most significant bit of every entry is
  // the first bit on the wire (a for 5b/6b, f for 3b/4b). Entry 0 comes
  // first, in the top bits.
  localparam logic [191:0] SIX_NEGATIVE = {
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};

  localparam logic [191:0] SIX_POSITIVE = {
    6'b011000, 6'b100010, 6'b010010, 6'b110001, 6'b001010, 6'b101001, 6'b011001, 6'b000111,
    6'b000110, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b101000,
    6'b100100, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b000101,
    6'b001100, 6'b100110, 6'b010110, 6'b001001, 6'b001110, 6'b010001, 6'b100001, 6'b010100};

  // 3b/4b by HGF, data with the primary 7, and control
  localparam logic [31:0] FOUR_DATA_NEGATIVE    = {4'b1011, 4'b1001, 4'b0101, 4'b1100,
                                                4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [31:0] FOUR_DATA_POSITIVE    = {4'b0100, 4'b1001, 4'b0101, 4'b0011,
                                                4'b0010, 4'b1010, 4'b0110, 4'b0001};
  localparam logic [31:0] FOUR_CONTROL_NEGATIVE = {4'b1011, 4'b0110, 4'b1010, 4'b1100,
                                                4'b1101, 4'b0101, 4'b1001, 4'b0111};
  localparam logic [31:0] FOUR_CONTROL_POSITIVE = {4'b0100, 4'b1001, 4'b0101, 4'b0011,
                                                4'b0010, 4'b1010, 4'b0110, 4'b1000};

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // new disparity after a sub-block of the given width
  function automatic bit after(input logic [5:0] bits, input int width, input bit positive);
    int count = 0;
    for (int i = 0; i < width; i++) count += bits[i];
    if (2 * count > width) return 1'b1;
    if (2 * count < width) return 1'b0;
    return positive;
  endfunction

  // first wire bit in bit 0
  function automatic logic [9:0] to_symbol(input logic [9:0] transmitted);
    logic [9:0] symbol;
    for (int i = 0; i < 10; i++) symbol[i] = transmitted[9 - i];
    return symbol;
  endfunction

  function automatic bit valid_control(input logic [7:0] value);
    return value[4:0] == 5'd28 ||
           (value[7:5] == 3'd7 && (value[4:0] == 5'd23 || value[4:0] == 5'd27 ||
                                   value[4:0] == 5'd29 || value[4:0] == 5'd30));
  endfunction

  // ==========================================================================
  // Reference encoder
  // ==========================================================================
  // returns {disparity after, symbol}
  function automatic logic [10:0] encode(input logic [7:0] value, input bit control,
                                         input bit positive);
    int         x = value[4:0];
    int         y = value[7:5];
    logic [5:0] six;
    logic [3:0] four;
    bit         middle;
    bit         alternate;
    if (control && x == 28) six = positive ? 6'b110000 : 6'b001111;
    else six = positive ? SIX_POSITIVE[191 - 6 * x -: 6] : SIX_NEGATIVE[191 - 6 * x -: 6];
    middle = after(six, 6, positive);
    if (control) begin
      four = middle ? FOUR_CONTROL_POSITIVE[31 - 4 * y -: 4] : FOUR_CONTROL_NEGATIVE[31 - 4 * y -: 4];
    end else begin
      alternate = (!middle && (x == 17 || x == 18 || x == 20)) ||
                  ( middle && (x == 11 || x == 13 || x == 14));
      if (y == 7 && alternate) four = middle ? 4'b1000 : 4'b0111;
      else four = middle ? FOUR_DATA_POSITIVE[31 - 4 * y -: 4] : FOUR_DATA_NEGATIVE[31 - 4 * y -: 4];
    end
    return {after({2'b00, four}, 4, middle), to_symbol({six, four})};
  endfunction

  // ==========================================================================
  // Decoder, a table filled from the reference encoder
  // ==========================================================================
  // entries hold {found, control, value}
  logic [9:0] decode_table [1024];

  function automatic void build_decoder();
    logic [10:0] code;
    for (int i = 0; i < 1024; i++) decode_table[i] = 10'b0;
    for (int c = 0; c < 2; c++) begin
      for (int v = 0; v < 256; v++) begin
        if (c == 1 && !valid_control(8'(v))) continue;
        for (int p = 0; p < 2; p++) begin
          code = encode(8'(v), c[0], p[0]);
          decode_table[code[9:0]] = {1'b1, c[0], 8'(v)};
        end
      end
    end
  endfunction

  function automatic logic [9:0] decode(input logic [9:0] symbol);
    return decode_table[symbol];
  endfunction

endpackage

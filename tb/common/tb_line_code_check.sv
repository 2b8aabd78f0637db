// ============================================================================
// tb_line_code_check.sv : testbench coder against the 8b/10b code tables
// ============================================================================

module tb_line_code_check;

  import tb_line_code_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input logic ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %s", what);
    end
  endtask

  // ==========================================================================
  // Tables of IEEE 802.3 clause 36
  // ==========================================================================
  // Written abcdei and fghj as in the standard, {RD- column, RD+ column},
  // entry 0 leftmost.
  localparam logic [32 * 12 - 1:0] SIX = {
    {6'b100111, 6'b011000}, {6'b011101, 6'b100010}, {6'b101101, 6'b010010}, {6'b110001, 6'b110001},
    {6'b110101, 6'b001010}, {6'b101001, 6'b101001}, {6'b011001, 6'b011001}, {6'b111000, 6'b000111},
    {6'b111001, 6'b000110}, {6'b100101, 6'b100101}, {6'b010101, 6'b010101}, {6'b110100, 6'b110100},
    {6'b001101, 6'b001101}, {6'b101100, 6'b101100}, {6'b011100, 6'b011100}, {6'b010111, 6'b101000},
    {6'b011011, 6'b100100}, {6'b100011, 6'b100011}, {6'b010011, 6'b010011}, {6'b110010, 6'b110010},
    {6'b001011, 6'b001011}, {6'b101010, 6'b101010}, {6'b011010, 6'b011010}, {6'b111010, 6'b000101},
    {6'b110011, 6'b001100}, {6'b100110, 6'b100110}, {6'b010110, 6'b010110}, {6'b110110, 6'b001001},
    {6'b001110, 6'b001110}, {6'b101110, 6'b010001}, {6'b011110, 6'b100001}, {6'b101011, 6'b010100}};

  // D.x.0 to D.x.P7, then D.x.A7
  localparam logic [9 * 8 - 1:0] FOUR = {
    {4'b1011, 4'b0100}, {4'b1001, 4'b1001}, {4'b0101, 4'b0101}, {4'b1100, 4'b0011},
    {4'b1101, 4'b0010}, {4'b1010, 4'b1010}, {4'b0110, 4'b0110}, {4'b1110, 4'b0001},
    {4'b0111, 4'b1000}};

  // Special code groups: symbol, RD- group, RD+ group
  localparam logic [12 * 29 - 1:0] SPECIAL = {
    {9'h11C, 10'b001111_0100, 10'b110000_1011},   // K28.0
    {9'h13C, 10'b001111_1001, 10'b110000_0110},   // K28.1
    {9'h15C, 10'b001111_0101, 10'b110000_1010},   // K28.2
    {9'h17C, 10'b001111_0011, 10'b110000_1100},   // K28.3
    {9'h19C, 10'b001111_0010, 10'b110000_1101},   // K28.4
    {9'h1BC, 10'b001111_1010, 10'b110000_0101},   // K28.5
    {9'h1DC, 10'b001111_0110, 10'b110000_1001},   // K28.6
    {9'h1FC, 10'b001111_1000, 10'b110000_0111},   // K28.7
    {9'h1F7, 10'b111010_1000, 10'b000101_0111},   // K23.7
    {9'h1FB, 10'b110110_1000, 10'b001001_0111},   // K27.7
    {9'h1FD, 10'b101110_1000, 10'b010001_0111},   // K29.7
    {9'h1FE, 10'b011110_1000, 10'b100001_0111}};  // K30.7

  function automatic logic [11:0] six_entry(input int x);
    return SIX[32 * 12 - 1 - 12 * x -: 12];
  endfunction

  function automatic logic [7:0] four_entry(input int y);
    return FOUR[9 * 8 - 1 - 8 * y -: 8];
  endfunction

  function automatic logic [28:0] special_entry(input int i);
    return SPECIAL[12 * 29 - 1 - 29 * i -: 29];
  endfunction

  // ==========================================================================
  // Code groups built by the rules of the standard
  // ==========================================================================
  // The running disparity after a sub-block is positive with more ones than
  // zeros, negative with fewer, and unchanged when they balance.
  function automatic logic after(input logic [5:0] block, input int width, input logic disparity);
    int count = ones({4'b0, block}, width);
    if (2 * count > width) return 1'b1;
    if (2 * count < width) return 1'b0;
    return disparity;
  endfunction

  // Returns {disparity after, group written abcdei fghj}
  function automatic logic [10:0] standard(input logic [8:0] symbol, input logic disparity);
    int          x = symbol[4:0];
    int          y = symbol[7:5];
    logic [5:0]  six;
    logic [3:0]  four;
    logic        middle;
    logic [11:0] six_pair;
    logic [7:0]  four_pair;
    logic [28:0] entry;
    if (symbol[8]) begin
      for (int i = 0; i < 12; i++) begin
        entry = special_entry(i);
        if (entry[28:20] == symbol) begin
          six  = disparity ? entry[9:4] : entry[19:14];
          four = disparity ? entry[3:0] : entry[13:10];
        end
      end
      middle = after(six, 6, disparity);
      return {after({2'b0, four}, 4, middle), six, four};
    end
    six_pair = six_entry(x);
    six      = disparity ? six_pair[5:0] : six_pair[11:6];
    middle   = after(six, 6, disparity);
    if (y == 7 && ((!middle && (x == 17 || x == 18 || x == 20)) ||
                   ( middle && (x == 11 || x == 13 || x == 14)))) y = 8;
    four_pair = four_entry(y);
    four      = middle ? four_pair[3:0] : four_pair[7:4];
    return {after({2'b0, four}, 4, middle), six, four};
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [9:0] seen [2][1024];
  logic       used [2][1024];
  logic [8:0] symbols [268];

  initial begin
    logic [10:0] coded;
    logic [10:0] expected;
    logic [19:0] joined;
    logic [9:0]  entry;
    int          run;
    int          longest;
    int          balance;

    for (int v = 0; v < 256; v++) symbols[v] = {1'b0, 8'(v)};
    for (int i = 0; i < 12; i++) symbols[256 + i] = 9'(special_entry(i) >> 20);
    for (int d = 0; d < 2; d++) for (int i = 0; i < 1024; i++) used[d][i] = 1'b0;
    build_decoder();

    // Every code group against the tables
    for (int d = 0; d < 2; d++) begin
      for (int n = 0; n < 268; n++) begin
        coded    = encode(symbols[n], d[0]);
        expected = standard(symbols[n], d[0]);
        check(coded[10] == expected[10] && written(coded[9:0]) == expected[9:0],
              $sformatf("%03h RD%s: %b, the table gives %b", symbols[n], d ? "+" : "-",
                        written(coded[9:0]), expected[9:0]));
        check(decode(coded[9:0]) == {1'b1, symbols[n]},
              $sformatf("%03h RD%s: decoded as %03h", symbols[n], d ? "+" : "-", decode(coded[9:0])));
      end
    end

    // Properties of every code group
    for (int d = 0; d < 2; d++) begin
      for (int n = 0; n < 268; n++) begin
        coded   = encode(symbols[n], d[0]);
        balance = ones(coded[9:0], 10) * 2 - 10;
        check(balance == 0 || balance == (d ? -2 : 2),
              $sformatf("%03h RD%0d: disparity %0d", symbols[n], d, balance));
        check(!used[d][coded[9:0]], $sformatf("%03h RD%0d: group used twice", symbols[n], d));
        used[d][coded[9:0]] = 1'b1;
        seen[d][coded[9:0]] = coded[9:0];
        longest = 1;
        run     = 1;
        for (int b = 1; b < 10; b++) begin
          run = (coded[b] == coded[b - 1]) ? run + 1 : 1;
          if (run > longest) longest = run;
        end
        check(longest <= 5, $sformatf("%03h RD%0d: run of %0d", symbols[n], d, longest));
        check(is_comma(coded[9:0]) == (symbols[n] == 9'h13C || symbols[n] == 9'h1BC ||
                                       symbols[n] == 9'h1FC),
              $sformatf("%03h RD%0d: comma flag", symbols[n], d));
      end
    end

    // The invalid group, alone and ahead of every code group
    check(!used[0][INVALID_GROUP] && !used[1][INVALID_GROUP], "invalid group is a code");
    entry = decode(INVALID_GROUP);
    check(!entry[9], "invalid group decodes");
    check(ones(INVALID_GROUP, 10) == 5, "invalid group is not balanced");
    for (int d = 0; d < 2; d++) begin
      for (int n = 0; n < 268; n++) begin
        coded  = encode(symbols[n], d[0]);
        joined = {coded[9:0], INVALID_GROUP};
        for (int shift = 0; shift <= 9; shift++) begin
          check(!is_comma(10'(joined >> shift)),
                $sformatf("comma at shift %0d of the invalid group ahead of %03h RD%0d", shift,
                          symbols[n], d));
        end
      end
    end

    $display("tb_line_code_check: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

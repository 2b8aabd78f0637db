// ============================================================================
// tb_line_code_check.sv : table check of the testbench 8b/10b coder
// ============================================================================

`timescale 1ps/1ps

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

  // Codes from the usual table, written as abcdei fghj with a first.
  function automatic logic [9:0] sent_order(input logic [9:0] written);
    for (int i = 0; i < 10; i++) sent_order[i] = written[9 - i];
  endfunction

  task automatic known(input logic [8:0] symbol, input logic [9:0] negative, input logic [9:0] positive);
    logic [10:0] coded;
    coded = encode(symbol, 1'b0);
    check(coded[9:0] == sent_order(negative), $sformatf("%03h negative: %b", symbol, coded[9:0]));
    coded = encode(symbol, 1'b1);
    check(coded[9:0] == sent_order(positive), $sformatf("%03h positive: %b", symbol, coded[9:0]));
  endtask

  logic [9:0] seen [2][1024];
  logic       used [2][1024];

  initial begin
    logic [10:0] coded;
    logic [8:0]  symbol;
    int          run;
    int          longest;
    int          balance;

    // Known codes
    known(9'h1BC, 10'b001111_1010, 10'b110000_0101);   // K28.5
    known(9'h1FB, 10'b110110_1000, 10'b001001_0111);   // K27.7
    known(9'h1FD, 10'b101110_1000, 10'b010001_0111);   // K29.7
    known(9'h13C, 10'b001111_1001, 10'b110000_0110);   // K28.1
    known(9'h000, 10'b100111_0100, 10'b011000_1011);   // D0.0
    known(9'h0B5, 10'b101010_1010, 10'b101010_1010);   // D21.5
    known(9'h007, 10'b111000_1011, 10'b000111_0100);   // D7.0
    known(9'h0F1, 10'b100011_0111, 10'b100011_0001);   // D17.7
    known(9'h0EB, 10'b110100_1110, 10'b110100_1000);   // D11.7
    known(9'h06A, 10'b010101_1100, 10'b010101_0011);   // D10.3
    known(9'h0FF, 10'b101011_0001, 10'b010100_1110);   // D31.7
    known(9'h1F7, 10'b111010_1000, 10'b000101_0111);   // K23.7

    // Properties of every code
    for (int rd = 0; rd < 2; rd++) for (int i = 0; i < 1024; i++) used[rd][i] = 1'b0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int v = 0; v < 268; v++) begin
        if (v < 256) symbol = {1'b0, v[7:0]};
        else if (v < 264) symbol = {1'b1, v[2:0], 5'd28};
        else symbol = (v == 264) ? 9'h1F7 : (v == 265) ? 9'h1FB : (v == 266) ? 9'h1FD : 9'h1FE;
        coded = encode(symbol, rd[0]);
        balance = ones(coded[9:0], 10) * 2 - 10;
        check(balance == 0 || balance == (rd ? -2 : 2),
              $sformatf("%03h rd %0d: disparity %0d", symbol, rd, balance));
        check(coded[10] == (balance == 0 ? rd[0] : ~rd[0]),
              $sformatf("%03h rd %0d: running disparity after", symbol, rd));
        check(!used[rd][coded[9:0]], $sformatf("%03h rd %0d: code used twice", symbol, rd));
        used[rd][coded[9:0]] = 1'b1;
        longest = 1;
        run = 1;
        for (int b = 1; b < 10; b++) begin
          run = (coded[b] == coded[b - 1]) ? run + 1 : 1;
          if (run > longest) longest = run;
        end
        check(longest <= 5, $sformatf("%03h rd %0d: run of %0d", symbol, rd, longest));
        check(is_comma(coded[9:0]) == (symbol == 9'h13C || symbol == 9'h1BC || symbol == 9'h1FC),
              $sformatf("%03h rd %0d: comma flag", symbol, rd));
      end
    end
    check(!used[0][INVALID_GROUP] && !used[1][INVALID_GROUP], "invalid group is a code");

    $display("tb_line_code_check: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

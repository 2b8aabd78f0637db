// ============================================================================
// tb_encoder_8b10b.sv : encoder against the code tables and known groups
// ============================================================================

`timescale 1ps / 1ps

module tb_encoder_8b10b;

  import tb_line_code_pkg::*;

  logic [7:0] data;
  logic       control;
  logic       disparity_in;
  logic [9:0] symbol;
  logic       disparity_out;

  encoder_8b10b dut (
    .data          (data),
    .control       (control),
    .disparity_in  (disparity_in),
    .symbol        (symbol),
    .disparity_out (disparity_out)
  );

  int errors  = 0;
  int checked = 0;

  task automatic apply(input logic [7:0] value, input bit k, input bit positive);
    data         = value;
    control      = k;
    disparity_in = positive;
    #1;
  endtask

  // ==========================================================================
  // Known code groups, as transmitted
  // ==========================================================================
  task automatic known(input string name, input logic [7:0] value, input bit k,
                       input bit positive, input logic [9:0] bits);
    apply(value, k, positive);
    checked++;
    if (symbol !== written(bits)) begin
      errors++;
      $display("FAIL %s RD%s: got %b (j..a), expected %b (a..j)", name,
               positive ? "+" : "-", symbol, bits);
    end
  endtask

  // ==========================================================================
  // Stream properties
  // ==========================================================================
  int         run_length;
  logic       last_bit;
  int         running_sum;

  task automatic stream_bit(input logic value);
    if (value == last_bit) run_length++;
    else run_length = 1;
    last_bit = value;
    running_sum += value ? 1 : -1;
    if (run_length > 5) begin
      errors++;
      $display("FAIL run length %0d", run_length);
    end
  endtask

  logic [10:0] expected;
  logic        stream_disparity;
  logic [9:0]  entry;

  initial begin
    // every data byte and control symbol, both disparities, against the tables
    for (int k = 0; k < 2; k++) begin
      for (int v = 0; v < 256; v++) begin
        if (k == 1 && !valid_control(8'(v))) continue;
        for (int p = 0; p < 2; p++) begin
          apply(8'(v), k[0], p[0]);
          expected = encode({k[0], 8'(v)}, p[0]);
          checked++;
          if ({disparity_out, symbol} !== expected) begin
            errors++;
            $display("FAIL %s%0d.%0d RD%s: got %b/%b expected %b/%b", k ? "K" : "D",
                     v % 32, v / 32, p ? "+" : "-", disparity_out, symbol,
                     expected[10], expected[9:0]);
          end
        end
      end
    end

    known("K28.5", 8'hBC, 1'b1, 1'b0, 10'b0011111010);
    known("K28.5", 8'hBC, 1'b1, 1'b1, 10'b1100000101);
    known("K27.7", 8'hFB, 1'b1, 1'b0, 10'b1101101000);
    known("K27.7", 8'hFB, 1'b1, 1'b1, 10'b0010010111);
    known("K29.7", 8'hFD, 1'b1, 1'b0, 10'b1011101000);
    known("K29.7", 8'hFD, 1'b1, 1'b1, 10'b0100010111);
    known("D0.0",  8'h00, 1'b0, 1'b0, 10'b1001110100);
    known("D0.0",  8'h00, 1'b0, 1'b1, 10'b0110001011);
    known("D21.5", 8'hB5, 1'b0, 1'b0, 10'b1010101010);
    known("D10.2", 8'h4A, 1'b0, 1'b1, 10'b0101010101);
    known("D17.7", 8'hF1, 1'b0, 1'b0, 10'b1000110111);
    known("D11.7", 8'hEB, 1'b0, 1'b1, 10'b1101001000);
    known("D7.3",  8'h67, 1'b0, 1'b0, 10'b1110001100);

    // a random stream: bounded runs, disparity between -1 and +1 at symbol ends
    build_decoder();
    stream_disparity = 1'b0;
    run_length       = 0;
    last_bit         = 1'b0;
    running_sum      = -1;
    for (int n = 0; n < 20000; n++) begin
      if (($urandom % 8) == 0) apply(8'hBC, 1'b1, stream_disparity);
      else apply(8'($urandom), 1'b0, stream_disparity);
      for (int b = 0; b < 10; b++) stream_bit(symbol[b]);
      stream_disparity = disparity_out;
      if (running_sum != (disparity_out ? 1 : -1)) begin
        errors++;
        $display("FAIL running sum %0d after symbol %0d", running_sum, n);
      end
      entry = decode(symbol);
      if (!entry[9] || entry[8] != control || entry[7:0] != data) begin
        errors++;
        $display("FAIL decode of %b", symbol);
      end
      checked++;
    end

    if (errors == 0) $display("PASS tb_encoder_8b10b: %0d checks", checked);
    else $display("FAIL tb_encoder_8b10b: %0d errors in %0d checks", errors, checked);
    $finish;
  end

endmodule

// ============================================================================
// tb_link_decoder.sv : every 10-bit group at both disparities, three lanes
// ============================================================================

`timescale 1ps / 1ps

module tb_link_decoder;

  import tb_line_code_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial forever #5000 clk = ~clk;

  logic [2:0]  code_valid;
  logic [29:0] code;
  logic [2:0]  symbol_valid;
  logic [23:0] symbol_data;
  logic [2:0]  symbol_control;
  logic [2:0]  symbol_error;

  link_decoder dut (
    .clk            (clk),
    .rst            (rst),
    .code_valid     (code_valid),
    .code           (code),
    .symbol_valid   (symbol_valid),
    .symbol_data    (symbol_data),
    .symbol_control (symbol_control),
    .symbol_error   (symbol_error)
  );

  // ==========================================================================
  // Reference from the encoder
  // ==========================================================================
  // valid[rd][group] holds {1, control, byte} for every group the encoder
  // produces at that running disparity
  localparam logic [23:0] CONTROLS = {8'hFD, 8'hFB, 8'hBC};

  logic [9:0] reference [2][1024];

  initial begin
    logic [10:0] encoded;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 1024; c++) reference[r][c] = 10'd0;
      for (int v = 0; v < 256; v++) begin
        encoded = encode({1'b0, 8'(v)}, r[0]);
        reference[r][written(encoded[9:0])] = {2'b10, 8'(v)};
      end
      for (int i = 0; i < 3; i++) begin
        encoded = encode({1'b1, CONTROLS[8*i +: 8]}, r[0]);
        reference[r][written(encoded[9:0])] = {2'b11, CONTROLS[8*i +: 8]};
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Each lane sends a K28.5 that leaves the wanted disparity, then the group
  // under test. The K28.5 result itself is not checked (marked 3FF), since
  // it follows a group of either disparity. The lanes frame groups at their own gearbox cadence and run
  // through the list from different starting points.
  localparam int PAIRS = 2048;

  int         failures = 0;
  int         sent     [3];
  int         checked  [3];
  int         fill     [3];
  logic [9:0] expected [3][2 * PAIRS];

  // Returns {outcome, group} for item index of a lane
  function automatic logic [19:0] group_at(input int lane, input int index);
    int pair;
    int c;
    int r;
    pair = (index / 2 + 700 * lane) % PAIRS;
    c    = pair % 1024;
    r    = pair / 1024;
    if (index % 2 == 0) return {10'h3FF, r ? 10'b0011111010 : 10'b1100000101};
    return {reference[r][c], 10'(c)};
  endfunction

  initial begin
    logic [19:0] item;
    code_valid = 3'b000;
    code       = 30'd0;
    for (int l = 0; l < 3; l++) begin
      sent[l]    = 0;
      checked[l] = 0;
      fill[l]    = 3 * l + 1;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // inputs change on the falling edge, away from the sampling edge
    while (sent[0] < 2 * PAIRS || sent[1] < 2 * PAIRS || sent[2] < 2 * PAIRS) begin
      @(negedge clk);
      for (int l = 0; l < 3; l++) begin
        fill[l] = fill[l] + 4;
        code_valid[l] = 1'b0;
        if (fill[l] >= 10 && sent[l] < 2 * PAIRS) begin
          fill[l] = fill[l] - 10;
          item = group_at(l, sent[l]);
          code[10*l +: 10] = item[9:0];
          code_valid[l]    = 1'b1;
          expected[l][sent[l]] = item[19:10];
          sent[l]++;
        end
      end
    end
    @(negedge clk);
    code_valid = 3'b000;
    repeat (10) @(posedge clk);

    for (int l = 0; l < 3; l++)
      if (checked[l] != 2 * PAIRS) begin
        failures++;
        $display("ERROR lane %0d: %0d results", l, checked[l]);
      end
    if (failures == 0) $display("PASS decoder");
    else $display("FAIL decoder with %0d errors", failures);
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================
  always @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (symbol_valid[l]) begin
        logic [9:0] want;
        logic       bad;
        want = expected[l][checked[l]];
        bad  = (want != 10'h3FF) &&
               ((symbol_error[l] !== !want[9]) ||
                (want[9] && (symbol_control[l] !== want[8] || symbol_data[8*l +: 8] !== want[7:0])));
        if (bad) begin
          failures++;
          if (failures < 20)
            $display("ERROR lane %0d item %0d: got %b %b %h, want %b", l, checked[l],
                     symbol_error[l], symbol_control[l], symbol_data[8*l +: 8], want);
        end
        checked[l]++;
      end
    end
  end

endmodule

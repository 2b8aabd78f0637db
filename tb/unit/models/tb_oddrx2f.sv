// ============================================================================
// tb_oddrx2f.sv : ODDRX2F model sends every bit in its place
// ============================================================================

`timescale 1ps/1ps

module tb_oddrx2f;

  localparam int CYCLE_PS = 10000;
  localparam int BIT_PS   = 2500;
  localparam int CYCLES   = 200000;

  logic       sclk = 1'b0;
  logic       eclk = 1'b0;
  logic [3:0] nibble = 4'd0;
  logic       line;

  ODDRX2F serializer (
    .SCLK (sclk), .ECLK (eclk), .RST (1'b0),
    .D0 (nibble[0]), .D1 (nibble[1]), .D2 (nibble[2]), .D3 (nibble[3]), .Q (line)
  );

  // SCLK is ECLK divided by two in the same delta, as CLKDIVF gives it
  always #(CYCLE_PS / 4) eclk = !eclk;
  always @(posedge eclk) sclk = !sclk;

  // Random nibbles, each sent in the cycle after the edge that takes it,
  // sampled in the middle of each bit
  logic [3:0] sent [4];
  int         errors = 0;
  int         checked = 0;

  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      @(posedge sclk);
      #1;
      sent[c % 4] = nibble;
      nibble = 4'($urandom);
      if (c >= 3) begin
        #(BIT_PS / 2 - 1);
        for (int b = 0; b < 4; b++) begin
          if (line !== sent[(c - 1) % 4][b]) begin
            if (errors < 10) $display("FAIL cycle %0d bit %0d: %0b, expected %0b", c, b, line, sent[(c - 1) % 4][b]);
            errors++;
          end
          checked++;
          if (b < 3) #(BIT_PS);
        end
      end
    end
    if (errors == 0) $display("PASS tb_oddrx2f: %0d bits", checked);
    else $display("FAIL tb_oddrx2f: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule

// ============================================================================
// ODDRX1F.v : simulation model of the ECP5 2:1 output register
// ============================================================================

`timescale 1ps / 1ps

module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  parameter GSR = "ENABLED";

  // D0 and D1 are taken on a rising SCLK edge. D0 leaves while SCLK is high
  // and D1 while it is low, in the cycle that begins at that edge.

  reg first;
  reg second;
  reg second_low;

  initial begin
    {first, second, second_low} = 3'b0;
  end

  always @(posedge SCLK) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK) second_low <= second;

  assign Q = SCLK ? first : second_low;

endmodule

// ============================================================================
// IDDRX1F.v : simulation model of the ECP5 1:2 input register
// ============================================================================

`timescale 1ps / 1ps

module IDDRX1F (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  parameter GSR = "ENABLED";

  // Q0 holds the bit sampled on the rising SCLK edge and Q1 the bit sampled
  // on the falling edge after it. Both are presented on the next rising edge.

  reg rise;
  reg fall;

  initial begin
    {rise, fall, Q0, Q1} = 4'b0;
  end

  always @(negedge SCLK) fall <= RST ? 1'b0 : D;

  always @(posedge SCLK) begin
    if (RST) begin
      {rise, Q0, Q1} <= 3'b0;
    end else begin
      rise <= D;
      Q0   <= rise;
      Q1   <= fall;
    end
  end

endmodule

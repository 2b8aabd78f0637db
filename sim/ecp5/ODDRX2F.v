// ============================================================================
// ODDRX2F.v : simulation model of the ECP5 4:1 output gearbox
// ============================================================================

`timescale 1ps / 1ps

module ODDRX2F (
  input      SCLK,
  input      ECLK,
  input      RST,
  input      D3,
  input      D2,
  input      D1,
  input      D0,
  output reg Q
);

  parameter GSR = "ENABLED";

  // D0 to D3 are taken on a rising SCLK edge and leave on Q from the next
  // rising SCLK edge, D0 first and each later bit on the next ECLK edge, so
  // the bit times follow ECLK. The one-cycle latency is an assumed figure.
  // Each cycle's later bits leave from a process of their own, because
  // delayed assignments pending on Q can be merged by some simulators.

  reg [3:0] captured;
  reg [3:0] leaving;

  initial begin
    Q        = 1'b0;
    captured = 4'b0;
    leaving  = 4'b0;
  end

  task automatic send_rest(input reg [3:0] bits);
    @(ECLK) Q = bits[1];
    @(ECLK) Q = bits[2];
    @(ECLK) Q = bits[3];
  endtask

  always @(posedge SCLK) begin
    if (RST) begin
      captured = 4'b0;
      leaving  = 4'b0;
      Q        <= 1'b0;
    end else begin
      leaving  = captured;
      captured = {D3, D2, D1, D0};
      Q        <= leaving[0];
      fork
        send_rest(leaving);
      join_none
    end
  end

endmodule

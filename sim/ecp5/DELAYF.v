// ============================================================================
// DELAYF.v : simulation model of the ECP5 dynamic input delay
// ============================================================================

`timescale 1ps / 1ps

module DELAYF (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // The delay is the tap count times 25 ps, 0 to 127 taps. LOADN low loads
  // DEL_VALUE. A rising edge on MOVE steps one tap, up when DIRECTION is 0 and
  // down when it is 1. CFLAG is high while the count sits at either end and a
  // further step in that direction would be lost.

  localparam real STEP_PS = 25.0;

  integer taps;

  initial begin
    taps = DEL_VALUE;
    Z    = 1'b0;
  end

  always @(negedge LOADN) taps = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && taps < 127) taps = taps + 1;
      else if (DIRECTION && taps > 0) taps = taps - 1;
    end
  end

  // Transport delay with every edge of A in flight, because a delay longer
  // than a bit would otherwise lose edges in some simulators
  task automatic transport(input reg value, input real delay);
    #(delay) Z = value;
  endtask

  always begin
    @(A);
    fork transport(A, taps * STEP_PS); join_none
  end

  assign CFLAG = (!DIRECTION && taps == 127) || (DIRECTION && taps == 0);

endmodule

// ============================================================================
// ECLKSYNCB.v : simulation model of the ECP5 edge clock gate
// ============================================================================

`timescale 1ps / 1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken on the falling edge of ECLKI, so the gated clock never
  // produces a short pulse.

  reg stopped;

  initial stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule

// ============================================================================
// CLKDIVF.v : simulation model of the ECP5 edge clock divider
// ============================================================================

`timescale 1ps / 1ps

module CLKDIVF (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  // Only DIV "2.0" is modelled. After RST falls the first rising edge of CDIVX
  // comes on the first or on the second rising edge of CLKI, which is what the
  // hardware leaves open. The choice is made again at every release of RST:
  // +clkdivf_phase=0 or 1 forces it for every instance, otherwise it is
  // random. A rising edge on ALIGNWD holds CDIVX for one more CLKI cycle.

  integer forced_phase;
  integer draw;
  reg     skip;
  reg     align_last;

  initial begin
    CDIVX      = 1'b0;
    skip       = 1'b0;
    align_last = 1'b0;
    if (!$value$plusargs("clkdivf_phase=%d", forced_phase)) forced_phase = -1;
    if (DIV != "2.0") begin
      $display("CLKDIVF %m: DIV %s is not modelled", DIV);
      $finish;
    end
  end

  always @(posedge RST) CDIVX = 1'b0;

  always @(negedge RST) begin
    if (forced_phase == 0 || forced_phase == 1) skip = forced_phase[0];
    else begin
      draw = $urandom;
      skip = draw[0];
    end
  end

  // blocking updates keep CDIVX in the same delta as CLKI for the IDDR/ODDR models
  always @(posedge CLKI) begin
    if (RST) begin
      CDIVX      = 1'b0;
      align_last = ALIGNWD;
    end else if (ALIGNWD && !align_last) begin
      align_last = 1'b1;
    end else if (skip) begin
      skip       = 1'b0;
      align_last = ALIGNWD;
    end else begin
      CDIVX      = ~CDIVX;
      align_last = ALIGNWD;
    end
  end

endmodule

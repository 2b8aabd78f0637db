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

  // D0 to D3 are taken on a rising SCLK edge and leave on Q at the next rising
  // SCLK edge, D0 first, one bit per half ECLK period. The one-cycle latency
  // is an assumed figure. The bit times are placed from the measured SCLK
  // period, so the model needs two SCLK edges before Q starts.

  reg [3:0] captured;
  reg [3:0] leaving;
  real      last_edge;
  real      quarter;

  initial begin
    Q         = 1'b0;
    captured  = 4'b0;
    leaving   = 4'b0;
    last_edge = -1.0;
    quarter   = 0.0;
  end

  // Each later bit leaves from a process of its own, because several
  // delayed assignments pending on Q can be merged by some simulators
  task automatic bit_out(input reg value, input real delay);
    #(delay) Q = value;
  endtask

  always @(posedge SCLK) begin
    if (last_edge >= 0.0) quarter = ($realtime - last_edge) / 4.0;
    last_edge = $realtime;
    if (RST) begin
      captured = 4'b0;
      leaving  = 4'b0;
      Q        <= 1'b0;
    end else begin
      leaving  = captured;
      captured = {D3, D2, D1, D0};
      if (quarter > 0.0) begin
        Q <= leaving[0];
        fork
          bit_out(leaving[1], quarter);
          bit_out(leaving[2], 2.0 * quarter);
          bit_out(leaving[3], 3.0 * quarter);
        join_none
      end
    end
  end

endmodule

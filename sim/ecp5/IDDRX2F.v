// ============================================================================
// IDDRX2F.v : simulation model of the ECP5 1:4 input gearbox
// ============================================================================

`timescale 1ps / 1ps

module IDDRX2F (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  parameter GSR = "ENABLED";

  // D is sampled on both edges of ECLK. Every rising SCLK edge presents four
  // bits, Q0 the earliest; without a slip they are the four sampled in the
  // SCLK cycle before the edge. Every rising edge on ALIGNWD moves the word
  // boundary one bit later (modulo four bits). This is the model's reading of
  // the port and has not been compared with the device.

  reg [7:0] history;
  reg [1:0] slip;
  reg       align_last;

  initial begin
    history    = 8'b0;
    slip       = 2'd0;
    align_last = 1'b0;
    {Q3, Q2, Q1, Q0} = 4'b0;
  end

  // newest sample in bit 7
  always @(posedge ECLK or negedge ECLK) begin
    if (RST) history <= 8'b0;
    else history <= {D, history[7:1]};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= 4'b0;
      slip             <= 2'd0;
      align_last       <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) slip <= slip + 2'd1;
      case (slip)
        2'd0:    {Q3, Q2, Q1, Q0} <= history[7:4];
        2'd1:    {Q3, Q2, Q1, Q0} <= history[6:3];
        2'd2:    {Q3, Q2, Q1, Q0} <= history[5:2];
        default: {Q3, Q2, Q1, Q0} <= history[4:1];
      endcase
    end
  end

endmodule

// ============================================================================
// io_standins.sv : fabric stand-ins for the RGMII I/O primitives
// ============================================================================

// nextpnr refuses the I/O primitives without package pins, so the
// out-of-context run replaces them. Both data inputs of every primitive keep
// a register on SCLK, so the paths into and out of them are still timed.

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  assign Z     = A;
  assign CFLAG = 1'b0;

endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic fall;

  always_ff @(negedge SCLK) fall <= D;

  always_ff @(posedge SCLK) begin
    if (RST) {Q0, Q1} <= 2'b00;
    else {Q0, Q1} <= {D, fall};
  end

endmodule

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first;
  logic second;

  always_ff @(posedge SCLK) begin
    if (RST) {first, second} <= 2'b00;
    else {first, second} <= {D0, D1};
  end

  assign Q = first ^ second;

endmodule

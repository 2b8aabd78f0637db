// ============================================================================
// io_standins.sv : fabric stand-ins for the input primitives
// ============================================================================

// nextpnr refuses DELAYF and IDDRX2F without package pins, so the
// out-of-context run replaces them. The receive word keeps its SCLK register.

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

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);

  logic [3:0] word;

  always_ff @(posedge SCLK) begin
    if (RST) word <= 4'd0;
    else word <= {word[2:0], D};
  end

  assign {Q3, Q2, Q1, Q0} = word;

endmodule

// ============================================================================
// io_standins.sv : fabric stand-in for the output gearbox
// ============================================================================

// nextpnr refuses an ODDRX2F whose pad is not a package pin, so the
// out-of-context run replaces it by an XOR of its four inputs on SCLK.
// The logic in front of the gearbox is the real RTL.

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);

  always_ff @(posedge SCLK) begin
    if (RST) Q <= 1'b0;
    else Q <= D0 ^ D1 ^ D2 ^ D3;
  end

endmodule

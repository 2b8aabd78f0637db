// ============================================================================
// reset_copy.sv : local register copy of a domain reset
// ============================================================================
// A unit takes its own copy of the domain reset, so that no path starts at
// the one reset register of the domain and crosses the device to reach the
// unit's logic. The copy asserts with its input, without a clock edge, as
// the domain reset does, and releases one clock cycle after it.
//
// Synthesis would merge the copies, which all have the same input, into one
// register; flow/synth.sh marks the register of this module to be kept.

module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  // The copy powers up asserted, as the domain reset does.
  /* verilator lint_off PROCASSINIT */
  logic held = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) held <= 1'b1;
    else        held <= 1'b0;
  end

  assign rst = held;

endmodule

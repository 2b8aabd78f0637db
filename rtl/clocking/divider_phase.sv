// ============================================================================
// divider_phase.sv : phase of a divided clock against its PLL reference
// ============================================================================

module divider_phase (
  input  logic divided_clk,
  input  logic sample_clk,
  output logic second_half
);

  // The divided clock can rise only at an edge clock edge, 2.5 ns before or
  // after a rising edge of sample_clk, so both samples below sit 2.5 ns away
  // from the toggle's edges. second_half is set when the divided clock rose
  // in the second half of the sample_clk period.
  /* verilator lint_off PROCASSINIT */
  logic toggle       = 1'b0;
  logic at_fall      = 1'b0;
  logic at_fall_held = 1'b0;
  logic at_rise      = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge divided_clk) toggle <= ~toggle;

  always_ff @(negedge sample_clk) at_fall <= toggle;

  always_ff @(posedge sample_clk) begin
    at_rise      <= toggle;
    at_fall_held <= at_fall;
    second_half  <= at_rise ^ at_fall_held;
  end

endmodule

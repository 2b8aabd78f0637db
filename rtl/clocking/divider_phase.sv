// ============================================================================
// divider_phase.sv : phase of a divided clock against its PLL reference
// ============================================================================

module divider_phase (
  input  logic divided_clk,
  input  logic sample_clk,
  output logic second_half
);

  // The divided clock can rise only at an edge clock edge, at one of two
  // instants 5 ns apart. sample_clk is set so that both samples below lie
  // near the middle between them once the toggle's route is added, which the
  // crossing check measures on every routed run. second_half is set when the
  // divided clock rose in the second half of the sample_clk period.
  //
  // sample_clk must reach these registers on a global buffer. nextpnr
  // promotes a clock net only from five clock loads, and an explicit DCCA
  // makes router1 abort when promotion is off, so the result takes one
  // register more than it needs.
  /* verilator lint_off PROCASSINIT */
  logic toggle       = 1'b0;
  logic at_fall      = 1'b0;
  logic at_fall_held = 1'b0;
  logic at_rise      = 1'b0;
  logic decision     = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge divided_clk) toggle <= ~toggle;

  always_ff @(negedge sample_clk) at_fall <= toggle;

  always_ff @(posedge sample_clk) begin
    at_rise      <= toggle;
    at_fall_held <= at_fall;
    decision     <= at_rise ^ at_fall_held;
    second_half  <= decision;
  end

endmodule

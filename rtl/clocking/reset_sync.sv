// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_request,
  output logic rst
);

  // Assertion must not wait for a clock edge, because the clock of the
  // domain is stopped while its PLL relocks. Only the release is synchronous.
  // The chain powers up asserted, before the sequencer has run.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge reset_request) begin
    if (reset_request) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule

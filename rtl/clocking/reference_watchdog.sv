// ============================================================================
// reference_watchdog.sv : checks the crate reference against osc_clk
// ============================================================================

module reference_watchdog #(
  parameter int WINDOW_CYCLES = 64,    // osc_clk cycles per count window
  parameter int EXPECTED      = 16,    // ref_clk / 16 periods per window
  parameter int TOLERANCE     = 1,
  parameter int GOOD_WINDOWS  = 2
) (
  input  logic ref_clk,
  input  logic osc_clk,
  input  logic osc_rst,
  output logic reference_ok,
  output logic reference_lost         // one osc_clk cycle when reference_ok falls
);

  // ==========================================================================
  // Reference divider
  // ==========================================================================
  // Free-running, so it needs no reset from a domain whose clock may be absent.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] ref_divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk) ref_divider <= ref_divider + 1'b1;

  // ==========================================================================
  // Edge count per window
  // ==========================================================================
  logic       divided;
  logic       divided_last;
  logic [6:0] window;
  logic [5:0] edges;
  logic [1:0] good_run;
  logic       in_range;

  sync_bit divided_sync (
    .clk (osc_clk),
    .rst (osc_rst),
    .d   (ref_divider[3]),
    .q   (divided)
  );

  assign in_range = (32'(edges) >= EXPECTED - TOLERANCE) &&
                    (32'(edges) <= EXPECTED + TOLERANCE);

  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      divided_last   <= 1'b0;
      window         <= '0;
      edges          <= '0;
      good_run       <= '0;
      reference_ok   <= 1'b0;
      reference_lost <= 1'b0;
    end else begin
      divided_last   <= divided;
      reference_lost <= 1'b0;

      if (32'(window) == WINDOW_CYCLES - 1) begin
        window <= '0;
        edges  <= (divided && !divided_last) ? 6'd1 : 6'd0;
        if (!in_range) begin
          good_run       <= '0;
          reference_ok   <= 1'b0;
          reference_lost <= reference_ok;
        end else if (32'(good_run) < GOOD_WINDOWS - 1) begin
          good_run <= good_run + 1'b1;
        end else begin
          reference_ok <= 1'b1;
        end
      end else begin
        window <= window + 1'b1;
        if (divided && !divided_last && !(&edges)) edges <= edges + 1'b1;
      end
    end
  end

endmodule

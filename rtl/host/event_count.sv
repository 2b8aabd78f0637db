// ============================================================================
// event_count.sv : short Gray-coded event count in the source domain
// ============================================================================

module event_count (
  input  logic       clk,
  input  logic       rst,         // power-up only
  input  logic       event_pulse,
  output logic [3:0] gray
);

  // The counts start from their configuration values, so that no domain
  // reset can make a jump that the reader would take for events.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] binary     = '0;
  logic [3:0] gray_value = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] next;

  assign next = binary + 1'b1;
  assign gray = gray_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      binary     <= '0;
      gray_value <= '0;
    end else if (event_pulse) begin
      binary     <= next;
      gray_value <= next ^ (next >> 1);
    end
  end

endmodule

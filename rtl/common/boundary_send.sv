// ============================================================================
// boundary_send.sv : sending half of a credit link between regions
// ============================================================================

module boundary_send #(
  parameter int WIDTH   = 8,
  parameter int CREDITS = 16
) (
  input  logic             clk,
  input  logic             rst,

  // Unit side, the source holds its valid until ready
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Region side
  output logic             link_valid,
  output logic [WIDTH-1:0] link_data,
  input  logic             link_credit
);

  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

  logic [COUNT_WIDTH-1:0] credits;
  logic [COUNT_WIDTH-1:0] credits_next;
  logic                   credit_in;
  logic                   transfer;
  logic                   can_send;

  // The ready is a register, so the unit's handshake never waits on the
  // credit count. A credit that comes back is usable in the cycle after
  // it is registered.
  assign in_ready     = can_send;
  assign transfer     = in_valid && can_send;
  assign credits_next = credits + COUNT_WIDTH'(credit_in) - COUNT_WIDTH'(transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits    <= COUNT_WIDTH'(CREDITS);
      credit_in  <= 1'b0;
      can_send   <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      credit_in  <= link_credit;
      link_valid <= transfer;
      credits    <= credits_next;
      can_send   <= credits_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) link_data <= in_data;
  end

endmodule

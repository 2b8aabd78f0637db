// ============================================================================
// record_dispatch.sv : event records to lane event mod 4
// ============================================================================

module record_dispatch (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [1:0]   rec_type,
  input  logic         rec_mark,
  input  logic [1:0]   start_lane,

  output logic [3:0]   lane_valid,
  input  logic [3:0]   lane_ready
);

  logic       lane_known;
  logic [1:0] current_lane;
  logic [1:0] target;
  logic       discard;

  // Records before the first START after a reset belong to an event that was cut
  assign target  = rec_type == rouen_pkg::REC_START ? start_lane : current_lane;
  assign discard = (rec_type == rouen_pkg::REC_FILL && !rec_mark) ||
                   (rec_type != rouen_pkg::REC_START && !lane_known);

  assign rec_ready  = !rst && !hold && (discard || lane_ready[target]);
  assign lane_valid = rec_valid && !rst && !hold && !discard ? 4'b0001 << target : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_known   <= 1'b0;
      current_lane <= '0;
    end else if (rec_valid && rec_ready && rec_type == rouen_pkg::REC_START) begin
      lane_known   <= 1'b1;
      current_lane <= start_lane;
    end
  end

endmodule

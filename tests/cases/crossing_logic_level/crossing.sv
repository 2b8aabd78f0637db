// ============================================================================
// crossing.sv : bank level from a comparator straight into reg_clk
// ============================================================================

module planted_crossing (
  input  logic       link_clk,
  input  logic       link_rst,
  input  logic       start,
  input  logic       reg_clk,
  input  logic       reg_rst,
  output logic [3:0] status
);

  // Bank hold and event count, link_clk
  logic [2:0] bank_hold;
  logic [2:0] event_count;
  logic       bank_busy;
  logic [2:0] event_gray;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      bank_hold   <= '0;
      event_count <= '0;
      event_gray  <= '0;
    end else begin
      if (start) bank_hold <= 3'd7;
      else if (bank_hold != 3'd0) bank_hold <= bank_hold - 1'b1;
      event_count <= event_count + 3'(start);
      event_gray  <= event_count ^ (event_count >> 1);
    end
  end

  // The comparator can dip to 0 while bank_hold steps from 4 to 3 or from
  // 2 to 1, and a reg_clk edge in the dip sees the bank idle.
  assign bank_busy = bank_hold != 3'd0;

  // Into reg_clk
  sync_bit busy_sync (.clk (reg_clk), .rst (reg_rst), .d (bank_busy), .q (status[0]));

  sync_bit #(.WIDTH(3)) gray_sync (.clk (reg_clk), .rst (reg_rst), .d (event_gray), .q (status[3:1]));

endmodule

// ============================================================================
// link_deskew.sv : per-lane symbol queue for lane deskew
// ============================================================================

module link_deskew (
  input  logic       clk,
  input  logic       flush,

  input  logic       write,
  input  logic [9:0] write_symbol,

  input  logic       pop,
  output logic       filled,
  output logic [9:0] head,
  output logic       overflow
);

  // Entries shift in at index 0, so the oldest one sits at level - 1
  logic [9:0] entry [4];
  logic [2:0] level;

  always_ff @(posedge clk) begin
    if (write) begin
      entry[0] <= write_symbol;
      for (int i = 1; i < 4; i++) entry[i] <= entry[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      level    <= 3'd0;
      overflow <= 1'b0;
    end else begin
      if (write && !(pop && filled)) begin
        if (level == 3'd4) overflow <= 1'b1;
        else level <= level + 3'd1;
      end else if (!write && pop && filled) begin
        level <= level - 3'd1;
      end
    end
  end

  assign filled = (level != 3'd0);

  always_comb begin
    case (level)
      3'd2:    head = entry[1];
      3'd3:    head = entry[2];
      3'd4:    head = entry[3];
      default: head = entry[0];
    endcase
  end

endmodule

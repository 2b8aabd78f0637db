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

  logic [9:0] storage [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] level;

  always_ff @(posedge clk) begin
    if (write) storage[write_pointer] <= write_symbol;
  end

  assign head   = storage[read_pointer];
  assign filled = (level != 3'd0);

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      level         <= 3'd0;
      overflow      <= 1'b0;
    end else begin
      if (write) write_pointer <= write_pointer + 2'd1;
      if (pop && filled) read_pointer <= read_pointer + 2'd1;
      if (write && !(pop && filled)) begin
        if (level == 3'd4) overflow <= 1'b1;
        else level <= level + 3'd1;
      end else if (!write && pop && filled) begin
        level <= level - 3'd1;
      end
    end
  end

endmodule

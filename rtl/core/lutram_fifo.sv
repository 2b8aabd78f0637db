// ============================================================================
// lutram_fifo.sv : small queue in distributed RAM
// ============================================================================

module lutram_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter int RESERVE    = 1      // places that must be free for space to be high
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             space
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] count;

  always_ff @(posedge clk) begin
    if (push) storage[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
  end

  assign head  = storage[read_pointer[DEPTH_LOG2-1:0]];
  assign count = write_pointer - read_pointer;
  assign empty = write_pointer == read_pointer;
  assign space = count <= (DEPTH_LOG2 + 1)'(DEPTH - RESERVE);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
    end
  end

endmodule

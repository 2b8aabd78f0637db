// ============================================================================
// lutram_fifo.sv : row queue in block RAM with a write bypass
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

  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2-1:0] read_next;
  logic [DEPTH_LOG2:0]   count;
  logic [WIDTH-1:0]      read_data;
  logic [WIDTH-1:0]      bypass_data;
  logic                  bypass;

  // The block reads the head of the next cycle, so a pop shows the next
  // entry at once. An entry written to that address in the same cycle is
  // not yet in the block output and is taken from the bypass register.
  // Every flag is chosen by push and pop from values formed a cycle
  // earlier, because pop comes late from the users.
  logic [DEPTH_LOG2-1:0] read_after;
  logic                  write_at_head;
  logic                  write_at_after;
  logic                  grow;
  logic                  shrink;

  assign read_after     = read_pointer + 1'b1;
  assign read_next      = pop ? read_after : read_pointer;
  assign write_at_head  = write_pointer == read_pointer;
  assign write_at_after = write_pointer == read_after;
  assign grow           = push && !pop;
  assign shrink         = pop && !push;

  always_ff @(posedge clk) begin
    if (push) storage[write_pointer] <= push_data;
    read_data <= storage[read_next];
  end

  always_ff @(posedge clk) begin
    bypass      <= push && (pop ? write_at_after : write_at_head);
    bypass_data <= push_data;
  end

  assign head = bypass ? bypass_data : read_data;

  // Flags
  logic empty_shrink;
  logic space_grow;
  logic space_shrink;

  assign empty_shrink = count == (DEPTH_LOG2 + 1)'(1);
  assign space_grow   = count <  (DEPTH_LOG2 + 1)'(DEPTH - RESERVE);
  assign space_shrink = count <= (DEPTH_LOG2 + 1)'(DEPTH - RESERVE + 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      empty         <= 1'b1;
      space         <= 1'b1;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_after;
      if (grow) begin
        count <= count + 1'b1;
        empty <= 1'b0;
        space <= space_grow;
      end else if (shrink) begin
        count <= count - 1'b1;
        empty <= empty_shrink;
        space <= space_shrink;
      end
    end
  end

endmodule

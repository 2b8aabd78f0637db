// ============================================================================
// boundary_receive.sv : receiving half of a credit link between regions
// ============================================================================

module boundary_receive #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  // Region side
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             link_credit,

  // Unit side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             entry_valid,
  output logic [WIDTH-1:0] entry_data
);

  // The queue holds the sender's 16 credits, so it never overflows
  localparam int DEPTH_LOG2 = 4;

  logic                  taken;
  logic [WIDTH-1:0]      taken_data;
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0]   count;
  logic                  pop;

  (* ram_style = "distributed" *) logic [WIDTH-1:0] queue [1 << DEPTH_LOG2];

  // Entry register
  always_ff @(posedge clk) begin
    if (rst) taken <= 1'b0;
    else     taken <= link_valid;
    taken_data <= link_data;
  end

  assign entry_valid = taken;
  assign entry_data  = taken_data;

  // Queue
  always_ff @(posedge clk) begin
    if (taken) queue[write_pointer] <= taken_data;
  end

  assign out_valid = count != '0;
  assign out_data  = queue[read_pointer];
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      link_credit   <= 1'b0;
    end else begin
      if (taken) write_pointer <= write_pointer + 1'b1;
      if (pop)   read_pointer  <= read_pointer + 1'b1;
      count       <= count + (DEPTH_LOG2 + 1)'(taken) - (DEPTH_LOG2 + 1)'(pop);
      link_credit <= pop;
    end
  end

endmodule

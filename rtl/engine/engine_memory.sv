// ============================================================================
// engine_memory.sv : one write port, one registered read port
// ============================================================================

module engine_memory #(
  parameter int WIDTH   = 36,
  parameter int ADDRESS = 7
) (
  input  logic               clk,

  input  logic               write,
  input  logic [ADDRESS-1:0] write_address,
  input  logic [WIDTH-1:0]   write_data,

  input  logic [ADDRESS-1:0] read_address,
  input  logic               read_clear,
  output logic [WIDTH-1:0]   read_data
);

  // Reads and writes of one address never meet in one cycle by schedule,
  // so the collision result is left open.
  (* no_rw_check *) logic [WIDTH-1:0] store [2**ADDRESS];

  always_ff @(posedge clk) begin
    if (write) store[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_clear) read_data <= '0;
    else            read_data <= store[read_address];
  end

endmodule

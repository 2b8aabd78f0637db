// ============================================================================
// skid_slice.sv : two-entry register slice with a registered ready
// ============================================================================

module skid_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  // clear drops the ready at once, stop from the next cycle
  input  logic             clear,
  input  logic             stop,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  // second entry, which waits behind the first
  output logic             skid_valid,
  output logic [WIDTH-1:0] skid_out
);

  logic             main_full;
  logic             skid_full;
  logic             skid_next;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;

  assign skid_valid = skid_full;
  assign skid_out   = skid_data;
  assign out_valid  = main_full;
  assign out_data   = main_data;
  assign push       = in_valid && in_ready;
  assign pop        = main_full && out_ready;
  assign skid_next  = pop ? 1'b0 : skid_full || (push && main_full);

  always_ff @(posedge clk) begin
    if (rst) begin
      main_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      if (pop) begin
        if (!skid_full && !push) main_full <= 1'b0;
      end else if (push) begin
        main_full <= 1'b1;
      end
      skid_full <= skid_next;
    end
  end

  // The ready is formed from the next state, so it leaves from a register.
  // The clear is asynchronous, as the domain's reset copies are, so the
  // input closes in the first cycle of a reset.
  always_ff @(posedge clk or posedge clear) begin
    if (clear)    in_ready <= 1'b0;
    else if (rst) in_ready <= !stop;
    else          in_ready <= !stop && !skid_next;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      main_data <= skid_full ? skid_data : in_data;
    end else if (push && !main_full) begin
      main_data <= in_data;
    end
    if (push && main_full && !pop) skid_data <= in_data;
  end

endmodule

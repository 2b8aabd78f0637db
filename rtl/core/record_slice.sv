// ============================================================================
// record_slice.sv : register slice of the event-record stream
// ============================================================================
// Two registers, so that the stream keeps one record a cycle while the
// ready towards the receive side comes from a register. The slice cuts the
// path from the receive side's record queue through the dispatcher into
// the builders, and adds one core_clk cycle to every record.

module record_slice #(
  parameter int WIDTH = 152
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,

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
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;

  // nothing is taken while the core is held in reset or holds its input
  assign in_ready   = !rst && !hold && !skid_full;
  assign skid_valid = skid_full;
  assign skid_out   = skid_data;
  assign out_valid = main_full;
  assign out_data  = main_data;
  assign push      = in_valid && in_ready;
  assign pop       = main_full && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      if (pop) begin
        if (skid_full) begin
          skid_full <= 1'b0;
        end else if (!push) begin
          main_full <= 1'b0;
        end
      end else if (push) begin
        if (main_full) skid_full <= 1'b1;
        else           main_full <= 1'b1;
      end
    end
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

// ============================================================================
// boundary_receive.sv : receiving half of a credit link between regions
// ============================================================================

module boundary_receive #(
  parameter int WIDTH = 8,
  // the queue's head is given from a register, one cycle later
  parameter bit HEAD_REGISTER = 1'b0,
  // the queue is a block RAM, read into the RAM's own register and from
  // there into the head register, two cycles later
  parameter bit BLOCK_RAM = 1'b0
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
  output logic [WIDTH-1:0] entry_data,
  output logic             held
);

  // The queue holds the sender's 16 credits, so it never overflows
  localparam int DEPTH_LOG2 = 4;

  logic                  taken;
  logic [WIDTH-1:0]      taken_data;
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0]   count;
  logic                  queue_valid;
  logic                  queue_pop;
  logic [WIDTH-1:0]      queue_head;
  logic                  pop;

  // Entry register
  always_ff @(posedge clk) begin
    if (rst) taken <= 1'b0;
    else     taken <= link_valid;
    taken_data <= link_data;
  end

  assign entry_valid = taken;
  assign entry_data  = taken_data;

  // Queue
  if (BLOCK_RAM) begin : block_gen
    (* ram_style = "block" *) logic [WIDTH-1:0] queue [1 << DEPTH_LOG2];

    always_ff @(posedge clk) begin
      if (taken) queue[write_pointer] <= taken_data;
    end

    assign queue_head = queue[read_pointer];
  end else begin : distributed_gen
    (* ram_style = "distributed" *) logic [WIDTH-1:0] queue [1 << DEPTH_LOG2];

    always_ff @(posedge clk) begin
      if (taken) queue[write_pointer] <= taken_data;
    end

    assign queue_head = queue[read_pointer];
  end

  assign queue_valid = count != '0;
  assign pop         = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      link_credit   <= 1'b0;
    end else begin
      if (taken)     write_pointer <= write_pointer + 1'b1;
      if (queue_pop) read_pointer  <= read_pointer + 1'b1;
      count       <= count + (DEPTH_LOG2 + 1)'(taken) - (DEPTH_LOG2 + 1)'(queue_pop);
      link_credit <= pop;
    end
  end

  // Head
  if (BLOCK_RAM) begin : staged_gen
    // The RAM's slow clock-to-output reaches only the head register, and
    // the unit's logic sees the head register alone.
    logic             read_full;
    logic [WIDTH-1:0] read_data;
    logic             head_full;
    logic [WIDTH-1:0] head_data;
    logic             advance;

    assign advance   = read_full && (!head_full || pop);
    assign queue_pop = queue_valid && (!read_full || advance);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_full <= 1'b0;
        head_full <= 1'b0;
      end else begin
        if (queue_pop)    read_full <= 1'b1;
        else if (advance) read_full <= 1'b0;
        if (advance)      head_full <= 1'b1;
        else if (pop)     head_full <= 1'b0;
      end
      if (queue_pop) read_data <= queue_head;
      if (advance)   head_data <= read_data;
    end

    assign out_valid = head_full;
    assign out_data  = head_data;
    assign held      = taken || queue_valid || read_full || head_full;
  end else if (HEAD_REGISTER) begin : head_gen
    logic             head_full;
    logic [WIDTH-1:0] head_data;

    assign queue_pop = queue_valid && (!head_full || pop);

    always_ff @(posedge clk) begin
      if (rst)            head_full <= 1'b0;
      else if (queue_pop) head_full <= 1'b1;
      else if (pop)       head_full <= 1'b0;
      if (queue_pop) head_data <= queue_head;
    end

    assign out_valid = head_full;
    assign out_data  = head_data;
    assign held      = taken || queue_valid || head_full;
  end else begin : direct_gen
    assign queue_pop = pop;
    assign out_valid = queue_valid;
    assign out_data  = queue_head;
    assign held      = taken || queue_valid;
  end

endmodule

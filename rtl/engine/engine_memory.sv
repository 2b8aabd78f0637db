// ============================================================================
// engine_memory.sv : engine block RAM stores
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
  (* no_rw_check, ram_style = "block" *) logic [WIDTH-1:0] store [2**ADDRESS];

  always_ff @(posedge clk) begin
    if (write) store[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_clear) read_data <= '0;
    else            read_data <= store[read_address];
  end

endmodule

// ============================================================================
// Weight store, both banks, and the copy reads
// ============================================================================
module engine_weights (
  input  logic         clk,
  input  logic         rst,

  input  logic         weight_valid,
  input  logic         weight_bank,
  input  logic [9:0]   weight_entry,
  input  logic [7:0]   weight_data,

  input  logic         array_request,
  input  logic [2:0]   array_layer,
  input  logic         array_bank,
  output logic         array_busy,
  output logic         array_done,

  input  logic         encoder_request,
  input  logic         encoder_bank,

  output logic         load_valid,
  output logic         load_encoder,
  output logic [2:0]   load_layer,
  output logic [5:0]   load_index,
  output logic [35:0]  load_data
);

  localparam int ENCODER_WORDS = 28;

  // ==========================================================================
  // Store, four entries to a word in 9-bit byte lanes
  // ==========================================================================
  (* no_rw_check *) logic [35:0] store [512];
  logic [8:0]  read_address;
  logic [35:0] read_data;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (weight_valid && weight_entry[1:0] == 2'(lane))
        store[{weight_bank, weight_entry[9:2]}][9*lane +: 9] <= {1'b0, weight_data};
  end

  always_ff @(posedge clk) begin
    read_data <= store[read_address];
  end

  // ==========================================================================
  // Array copies
  // ==========================================================================
  // Edge layer t: A[t] in 16 words, then bA[t] in 2. Node layer t: C[t] in
  // 32 words, then bC[t] in 2. Decoder: D, bD, w and b in 21 words.
  logic       array_active;
  logic [2:0] array_layer_q;
  logic       array_bank_q;
  logic [5:0] array_index;
  logic [5:0] array_last;
  logic [7:0] array_word;

  // the bases of the weight parts have zeros below the offsets added to
  // them, so the offsets are ORed in
  always_comb begin
    logic [1:0] t;
    t = array_layer_q[1:0] - (array_layer_q >= 3'd3 ? 2'd3 : 2'd0);
    if (array_layer_q < 3'd3) begin
      array_last = 6'd17;
      array_word = !array_index[4] ? {4'(4'h2 + {2'b0, t}), array_index[3:0]}
                                   : {4'h5, 1'b0, t, array_index[0]};
    end else if (array_layer_q < 3'd6) begin
      array_last = 6'd33;
      array_word = !array_index[5] ? {3'b011 + {1'b0, t}, array_index[4:0]}
                                   : {4'hC, 1'b0, t, array_index[0]};
    end else begin
      array_last = 6'd20;
      array_word = 8'hC8 + {3'b0, array_index[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (array_request) begin
      array_active  <= 1'b1;
      array_layer_q <= array_layer;
      array_bank_q  <= array_bank;
      array_index   <= '0;
    end else if (array_active) begin
      array_index <= array_index + 6'd1;
      if (array_index == array_last) array_active <= 1'b0;
    end
    if (rst) array_active <= 1'b0;
  end

  assign array_busy = array_active;

  // ==========================================================================
  // Encoder copy, in the cycles the array leaves free
  // ==========================================================================
  logic [5:0] encoder_index;
  logic       encoder_issue;

  assign encoder_issue = encoder_request && !array_active && encoder_index < 6'(ENCODER_WORDS);

  always_ff @(posedge clk) begin
    if (!encoder_request)   encoder_index <= '0;
    else if (encoder_issue) encoder_index <= encoder_index + 6'd1;
    if (rst) encoder_index <= '0;
  end

  // ==========================================================================
  // Read port
  // ==========================================================================
  logic       issue_valid;
  logic       issue_encoder;
  logic [2:0] issue_layer;
  logic [5:0] issue_index;
  logic       issue_last;

  assign read_address = array_active ? {array_bank_q, array_word}
                                     : {encoder_bank, 2'b0, encoder_index};

  always_ff @(posedge clk) begin
    issue_valid   <= array_active || encoder_issue;
    issue_encoder <= !array_active;
    issue_layer   <= array_layer_q;
    issue_index   <= array_active ? array_index : encoder_index;
    issue_last    <= array_active && array_index == array_last;
    load_valid    <= issue_valid;
    load_encoder  <= issue_encoder;
    load_layer    <= issue_layer;
    load_index    <= issue_index;
    load_data     <= read_data;
    array_done    <= issue_valid && issue_last;
    if (rst) begin
      issue_valid <= 1'b0;
      load_valid  <= 1'b0;
      array_done  <= 1'b0;
    end
  end

endmodule

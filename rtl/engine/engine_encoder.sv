// ============================================================================
// engine_encoder.sv : node and edge encoder datapath
// ============================================================================

module engine_encoder
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         weight_valid,
  input  logic         weight_bank,
  input  logic [9:0]   weight_entry,
  input  logic [7:0]   weight_data,

  input  logic         accept,
  input  logic         buffer,

  input  logic         node_valid,
  output logic         node_ready,
  input  logic         node_bank,
  input  logic [5:0]   node_slot,
  input  logic [95:0]  node_x,

  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic         edge_bank,
  input  logic [6:0]   edge_number,
  input  logic [47:0]  edge_f,

  output logic         node_write,
  output logic         node_write_buffer,
  output logic [5:0]   node_write_slot,
  output logic [63:0]  node_write_state,

  output logic         edge_write,
  output logic         edge_write_buffer,
  output logic [6:0]   edge_write_number,
  output logic [63:0]  edge_write_state,

  output logic [1:0]   busy
);

  // The 32 multipliers form 4 rows by 8 columns. A node takes two beats:
  // row r computes neuron 4 * beat + r, and column j always sees x[j]. An
  // edge takes one beat: columns 0 to 3 compute neuron r and columns 4 to 7
  // neuron 4 + r, with inputs f1, f0, f2, f3 in each group of four. Column 5
  // therefore sees only x5 and f0, which are multiples of 256 below 2,048,
  // and its four multipliers use bits 11:8 in logic instead of MULT18X18D.
  localparam int ROWS     = 4;
  localparam int COLUMNS  = 8;
  localparam int NARROW   = 5;
  localparam int STAGES   = 6;

  localparam logic KIND_NODE = 1'b0;
  localparam logic KIND_EDGE = 1'b1;

  // ==========================================================================
  // Weight write decode
  // ==========================================================================
  logic        write_valid;
  logic        write_bias;
  logic [2:0]  write_address;
  logic [7:0]  write_data;
  logic [3:0]  write_row;
  logic [7:0]  write_column;
  logic [1:0]  write_half;

  // The ranges are decoded from the bits above bit 3, so that no comparator
  // carry chain is built. The edge weights start at 0x048, so the row of an
  // entry is one less than its bits 4:3.
  always_ff @(posedge clk) begin
    logic [4:0] relative;
    logic       hit;
    logic       bias;
    logic [1:0] layer;
    logic [1:0] row;
    logic [2:0] column;
    logic       half;

    relative = {weight_entry[4] ^ !weight_entry[3], !weight_entry[3], weight_entry[2:0]};
    hit      = 1'b0;
    bias     = 1'b0;
    layer    = '0;
    row      = '0;
    column   = '0;
    half     = 1'b0;

    case (weight_entry[9:3])
      7'(ENTRY_WN / 8),     7'(ENTRY_WN / 8 + 1), 7'(ENTRY_WN / 8 + 2), 7'(ENTRY_WN / 8 + 3),
      7'(ENTRY_WN / 8 + 4), 7'(ENTRY_WN / 8 + 5), 7'(ENTRY_WN / 8 + 6), 7'(ENTRY_WN / 8 + 7): begin
        hit      = 1'b1;
        layer    = {1'b0, weight_entry[5]};
        row      = weight_entry[4:3];
        column   = weight_entry[2:0];
      end
      7'(ENTRY_BN / 8): begin
        hit      = 1'b1;
        bias     = 1'b1;
        layer    = {1'b0, weight_entry[2]};
        row      = weight_entry[1:0];
      end
      7'(ENTRY_WE / 8), 7'(ENTRY_WE / 8 + 1), 7'(ENTRY_WE / 8 + 2), 7'(ENTRY_WE / 8 + 3): begin
        hit      = 1'b1;
        layer    = 2'd2;
        row      = relative[3:2];
        column   = {relative[4], relative[1], relative[0] ^ ~relative[1]};
      end
      7'(ENTRY_BE / 8): begin
        hit      = 1'b1;
        bias     = 1'b1;
        layer    = 2'd2;
        row      = weight_entry[1:0];
        half     = weight_entry[2];
      end
      default: ;
    endcase

    write_valid   <= weight_valid && hit && !rst;
    write_bias    <= bias;
    write_address <= {weight_bank, layer};
    write_data    <= weight_data;
    write_row     <= 4'd1 << row;
    write_column  <= 8'd1 << column;
    write_half    <= half ? 2'b10 : 2'b01;
  end

  // ==========================================================================
  // Input arbitration
  // ==========================================================================
  logic        in_valid;
  logic        in_kind;
  logic        in_beat;
  logic        in_bank;
  logic        in_buffer;
  logic [6:0]  in_id;
  logic [95:0] in_data;
  logic        in_free;
  logic        prefer_edge;
  logic        take_node;
  logic        take_edge;

  assign in_free    = !in_valid || in_kind == KIND_EDGE || in_beat;
  assign node_ready = accept && in_free && (!edge_valid || !prefer_edge);
  assign edge_ready = accept && in_free && (!node_valid || prefer_edge);
  assign take_node  = node_valid && node_ready;
  assign take_edge  = edge_valid && edge_ready;

  always_ff @(posedge clk) begin
    if (in_free) begin
      in_valid <= take_node || take_edge;
      in_kind  <= take_edge ? KIND_EDGE : KIND_NODE;
      in_beat  <= 1'b0;
      in_bank  <= take_edge ? edge_bank : node_bank;
      in_id    <= take_edge ? edge_number : {1'b0, node_slot};
      in_data  <= take_edge ? {2{edge_f[47:24], edge_f[11:0], edge_f[23:12]}} : node_x;
      in_buffer <= buffer;
    end else begin
      in_beat <= 1'b1;
    end
    if (take_node) prefer_edge <= 1'b1;
    if (take_edge) prefer_edge <= 1'b0;
    if (rst) begin
      in_valid    <= 1'b0;
      prefer_edge <= 1'b0;
    end
  end

  // ==========================================================================
  // Tags
  // ==========================================================================
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_kind;
  logic [STAGES-1:0]      stage_beat;
  logic [3:0]             stage_bank;
  logic [STAGES-1:0]      stage_buffer;
  logic [STAGES-1:0][6:0] stage_id;

  always_ff @(posedge clk) begin
    stage_valid  <= {stage_valid[STAGES-2:0], in_valid};
    stage_kind   <= {stage_kind[STAGES-2:0], in_kind};
    stage_beat   <= {stage_beat[STAGES-2:0], in_beat};
    stage_bank   <= {stage_bank[2:0], in_bank};
    stage_buffer <= {stage_buffer[STAGES-2:0], in_buffer};
    stage_id     <= {stage_id[STAGES-2:0], in_id};
    if (rst) stage_valid <= '0;
  end

  always_comb begin
    busy = '0;
    if (in_valid) busy[in_buffer] = 1'b1;
    for (int s = 0; s < STAGES; s++)
      if (stage_valid[s]) busy[stage_buffer[s]] = 1'b1;
  end

  // ==========================================================================
  // Column inputs
  // ==========================================================================
  logic [2:0]                in_address;
  logic [COLUMNS-1:0][11:0]  column_in;

  assign in_address = {in_bank, in_kind == KIND_EDGE ? 2'd2 : {1'b0, in_beat}};

  // edge inputs are taken in already in column order, f1, f0, f2, f3 twice
  always_ff @(posedge clk) begin
    column_in <= in_data;
  end

  // ==========================================================================
  // Rows
  // ==========================================================================
  logic [ROWS-1:0][20:0] total_q;
  logic [ROWS-1:0][19:0] upper_q;
  logic [ROWS-1:0][7:0] bias_low;
  logic [ROWS-1:0][7:0] bias_high;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    wire [COLUMNS*18-1:0] products;

    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      logic [5:0]  store [8];
      logic [5:0]  weight;
      logic [17:0] product;

      always_ff @(posedge clk) begin
        if (write_valid && !write_bias && write_row[r] && write_column[j])
          store[write_address] <= write_data[5:0];
      end

      always_ff @(posedge clk) begin
        weight <= store[in_address];
      end

      if (j == NARROW) begin : g_narrow
        logic [7:0] weight_triple;

        always_ff @(posedge clk) begin
          logic [5:0] w;
          w = store[in_address];
          weight_triple <= 8'($signed(w)) + 8'($signed({w, 1'b0}));
          product       <= {product6x4(weight, column_in[j][11:8], weight_triple), 8'b0};
        end
      end else begin : g_wide
        always_ff @(posedge clk) begin
          product <= 18'($signed(weight) * $signed(column_in[j]));
        end
      end

      assign products[18*j +: 18] = product;
    end

    // bias store, one per output of the row
    logic [7:0] bias_store_0 [8];
    logic [7:0] bias_store_1 [8];

    always_ff @(posedge clk) begin
      if (write_valid && write_bias && write_row[r] && write_half[0])
        bias_store_0[write_address] <= write_data;
      if (write_valid && write_bias && write_row[r] && write_half[1])
        bias_store_1[write_address] <= write_data;
      bias_low[r]  <= bias_store_0[{stage_bank[3], stage_kind[3] == KIND_EDGE ? 2'd2 : {1'b0, stage_beat[3]}}];
      bias_high[r] <= bias_store_1[{stage_bank[3], 2'd2}];
    end

    // adder tree, one level per stage
    logic [3:0][18:0] level1;
    logic [1:0][19:0] level2;

    // The sums of one level share a carry chain. The column between two
    // fields holds the inverse of the stage's valid bit in both operands:
    // zero whenever the sums count, it stops the carry, and it is not a
    // constant, at which synthesis would split the chain.
    always_ff @(posedge clk) begin
      logic [79:0] left1;
      logic [79:0] right1;
      logic [79:0] sum1;
      logic [40:0] left2;
      logic [40:0] right2;
      logic [40:0] sum2;
      for (int h = 0; h < 4; h++) begin
        left1[20*h +: 20]  = {!stage_valid[1], 19'($signed(products[36*h +: 18]))};
        right1[20*h +: 20] = {!stage_valid[1], 19'($signed(products[36*h + 18 +: 18]))};
      end
      sum1 = left1 + right1;
      for (int h = 0; h < 4; h++) level1[h] <= sum1[20*h +: 19];
      left2  = {20'($signed(level1[2])), !stage_valid[2], 20'($signed(level1[0]))};
      right2 = {20'($signed(level1[3])), !stage_valid[2], 20'($signed(level1[1]))};
      sum2   = left2 + right2;
      level2[0] <= sum2[19:0];
      level2[1] <= 20'(sum2 >> 21);
      if (stage_kind[3] == KIND_NODE)
        total_q[r] <= 21'($signed(level2[0])) + 21'($signed(level2[1]));
      else
        total_q[r] <= 21'($signed(level2[0]));
      upper_q[r] <= level2[1];
    end
  end

  // ==========================================================================
  // Shift, bias and clamp
  // ==========================================================================
  logic [63:0] value;

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      logic [26:0] left;
      logic [26:0] right;
      logic [26:0] sum;
      if (stage_kind[4] == KIND_NODE)
        left[12:0] = 13'($signed(total_q[r]) >>> 9);
      else
        left[12:0] = 13'($signed(total_q[r]) >>> 8);
      right[12:0] = 13'($signed(bias_low[r]));
      left[13]    = !stage_valid[4];
      right[13]   = !stage_valid[4];
      left[26:14]  = 13'($signed(upper_q[r]) >>> 8);
      right[26:14] = 13'($signed(bias_high[r]));
      sum = left + right;
      value[8*r +: 8]      <= clamp13(sum[12:0]);
      value[8*r + 32 +: 8] <= clamp13(13'(sum >> 14));
    end
  end


  // ==========================================================================
  // Store writes
  // ==========================================================================
  logic [31:0] first_beat;

  always_ff @(posedge clk) begin
    if (stage_valid[5] && stage_kind[5] == KIND_NODE && !stage_beat[5])
      first_beat <= value[31:0];
  end

  assign node_write        = stage_valid[5] && stage_kind[5] == KIND_NODE && stage_beat[5];
  assign node_write_buffer = stage_buffer[5];
  assign node_write_slot   = stage_id[5][5:0];
  assign node_write_state  = {value[31:0], first_beat};

  assign edge_write        = stage_valid[5] && stage_kind[5] == KIND_EDGE;
  assign edge_write_buffer = stage_buffer[5];
  assign edge_write_number = stage_id[5];
  assign edge_write_state  = value;

endmodule

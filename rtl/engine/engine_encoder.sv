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

  output logic         load_request,
  output logic         load_bank,
  input  logic         load_valid,
  input  logic [5:0]   load_index,
  input  logic [35:0]  load_data,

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
  output logic [31:0]  node_write_state,

  output logic         edge_write,
  output logic         edge_write_buffer,
  output logic [6:0]   edge_write_number,
  output logic [31:0]  edge_write_state,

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
  // Weights of both banks
  // ==========================================================================
  // Words 0 to 15 hold Wn, 16 and 17 bn, 18 to 25 We and 26 and 27 be. A
  // bank is loaded after reset and after every host write to it, which the
  // bank rules allow only while no event uses it, so a set is never loaded
  // under an item that reads it and needs no shadow copy.
  logic [1:0] loaded;
  logic       loading;
  logic [4:0] load_next;

  // ==========================================================================
  // Input arbitration
  // ==========================================================================
  logic        in_valid;
  logic        in_kind;
  logic        in_bank;
  logic        in_beat;
  logic        in_buffer;
  logic [6:0]  in_id;
  logic [95:0] in_data;
  logic        in_free;
  logic        prefer_edge;
  logic        take_node;
  logic        take_edge;

  logic        node_bank_ok;
  logic        edge_bank_ok;

  assign in_free      = !in_valid || in_kind == KIND_EDGE || in_beat;
  assign node_bank_ok = loaded[node_bank];
  assign edge_bank_ok = loaded[edge_bank];
  assign node_ready   = accept && in_free && node_bank_ok && (!edge_valid || !prefer_edge);
  assign edge_ready   = accept && in_free && edge_bank_ok && (!node_valid || prefer_edge);
  assign take_node  = node_valid && node_ready;
  assign take_edge  = edge_valid && edge_ready;

  always_ff @(posedge clk) begin
    if (in_free) begin
      in_valid <= take_node || take_edge;
      in_kind  <= take_edge ? KIND_EDGE : KIND_NODE;
      in_bank  <= take_edge ? edge_bank : node_bank;
      in_beat  <= 1'b0;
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
  logic [STAGES-1:0]      stage_bank;
  logic [STAGES-1:0]      stage_beat;
  logic [STAGES-1:0]      stage_buffer;
  logic [STAGES-1:0][6:0] stage_id;

  always_ff @(posedge clk) begin
    stage_valid  <= {stage_valid[STAGES-2:0], in_valid};
    stage_kind   <= {stage_kind[STAGES-2:0], in_kind};
    stage_bank   <= {stage_bank[STAGES-2:0], in_bank};
    stage_beat   <= {stage_beat[STAGES-2:0], in_beat};
    stage_buffer <= {stage_buffer[STAGES-2:0], in_buffer};
    stage_id     <= {stage_id[STAGES-2:0], in_id};
    if (rst) stage_valid <= '0;
  end

  // Bank loads, a waiting transfer's bank first
  logic wanted_bank;

  always_comb begin
    if (node_valid && !node_bank_ok)      wanted_bank = node_bank;
    else if (edge_valid && !edge_bank_ok) wanted_bank = edge_bank;
    else                                  wanted_bank = loaded[0];
  end

  // A restarted load can still receive up to two words of the one it
  // replaced, so the load ends only on word 27 of an unbroken run from word 0.
  always_ff @(posedge clk) begin
    if (!loading && loaded != 2'b11) begin
      loading   <= 1'b1;
      load_bank <= wanted_bank;
      load_next <= '0;
    end
    if (loading && load_valid && load_index == 6'(load_next)) begin
      load_next <= load_next + 5'd1;
      if (load_next == 5'd27) begin
        loading           <= 1'b0;
        loaded[load_bank] <= 1'b1;
      end
    end
    if (weight_valid) loaded[weight_bank] <= 1'b0;
    if (weight_valid && weight_bank == load_bank) loading <= 1'b0;
    if (rst) begin
      loading <= 1'b0;
      loaded  <= '0;
    end
  end

  assign load_request = loading;

  always_comb begin
    busy = '0;
    if (in_valid) busy[in_buffer] = 1'b1;
    for (int s = 0; s < STAGES; s++)
      if (stage_valid[s]) busy[stage_buffer[s]] = 1'b1;
  end

  // ==========================================================================
  // Column inputs
  // ==========================================================================
  logic [COLUMNS-1:0][11:0]  column_in;

  // edge inputs are taken in already in column order, f1, f0, f2, f3 twice
  always_ff @(posedge clk) begin
    column_in <= in_data;
  end

  // ==========================================================================
  // Narrow column
  // ==========================================================================
  // The products of the narrow column are the multiple of w chosen by
  // x[1:0] plus four times the one chosen by x[3:2], in ones' complement
  // for x < 0. The four rows share carry chains: the column between two
  // fields holds the sign of x in both operands and passes it up as the
  // carry, and between the triples it holds the inverse of the valid bit.
  wire  [ROWS*6-1:0]  narrow_selected;
  wire  [ROWS*6-1:0]  narrow_weight;
  logic [ROWS*8-1:0]  narrow_triple;
  logic [ROWS*10-1:0] narrow_product;

  always_ff @(posedge clk) begin
    logic [35:0] left;
    logic [35:0] right;
    logic [35:0] sum;
    for (int r = 0; r < ROWS; r++) begin
      left[9*r +: 9]  = {!in_valid, 8'($signed(narrow_selected[6*r +: 6]))};
      right[9*r +: 9] = {!in_valid, 8'($signed({narrow_selected[6*r +: 6], 1'b0}))};
    end
    sum = left + right;
    for (int r = 0; r < ROWS; r++) narrow_triple[8*r +: 8] <= sum[9*r +: 8];
  end

  always_ff @(posedge clk) begin
    logic [3:0]  x;
    logic [43:0] left;
    logic [43:0] right;
    logic [43:0] sum;
    x = column_in[NARROW][11:8];
    for (int r = 0; r < ROWS; r++) begin
      logic [5:0] w;
      logic [7:0] w3;
      logic [9:0] low;
      logic [9:0] high;
      w  = narrow_weight[6*r +: 6];
      w3 = narrow_triple[8*r +: 8];
      case (x[1:0])
        2'd0:    low = '0;
        2'd1:    low = 10'($signed(w));
        2'd2:    low = 10'($signed({w, 1'b0}));
        default: low = 10'($signed(w3));
      endcase
      case (x[3:2])
        2'd0:    high = '0;
        2'd1:    high = 10'($signed({w, 2'b0}));
        2'd2:    high = ~10'($signed({w, 3'b0}));
        default: high = ~10'($signed({w, 2'b0}));
      endcase
      left[11*r +: 11]  = {x[3], low};
      right[11*r +: 11] = {x[3], high};
    end
    sum = left + right + 44'(x[3]);
    for (int r = 0; r < ROWS; r++) narrow_product[10*r +: 10] <= sum[11*r +: 10];
  end

  // ==========================================================================
  // Rows
  // ==========================================================================
  logic [ROWS*21-1:0]    total_q;
  logic [ROWS*40-1:0]    level2_all;
  logic [ROWS*20-1:0]    upper_q;
  logic [ROWS-1:0][7:0] bias_low;
  logic [ROWS-1:0][7:0] bias_high;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    wire [COLUMNS*18-1:0] products;

    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      // the edge inputs of a group of four are f1, f0, f2, f3
      localparam int EDGE_LANE = j % 4 == 0 ? 1 : j % 4 == 1 ? 0 : j % 4;

      // weights by bank, kind and beat, in distributed RAM
      logic [5:0]  weight_set [8];
      logic        set_write;
      logic [1:0]  set_item;
      logic [5:0]  set_data;
      logic [5:0]  selected;
      logic [5:0]  weight;
      logic [17:0] product;

      always_comb begin
        set_write = 1'b1;
        set_item  = 2'd0;
        set_data  = load_data[9*(j % 4) +: 6];
        if (load_index == 6'(8 + 2*r + j / 4)) begin
          set_item = 2'd1;
        end else if (load_index == 6'(18 + 4*(j / 4) + r)) begin
          set_item = 2'd2;
          set_data = load_data[9*EDGE_LANE +: 6];
        end else if (load_index != 6'(2*r + j / 4)) begin
          set_write = 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load_valid && set_write) weight_set[{load_bank, set_item}] <= set_data;
      end

      assign selected = weight_set[{in_bank, in_kind, in_beat}];

      always_ff @(posedge clk) begin
        weight <= selected;
      end

      if (j == NARROW) begin : g_narrow
        assign narrow_selected[6*r +: 6] = selected;
        assign narrow_weight[6*r +: 6]   = weight;
        assign product = {narrow_product[10*r +: 10], 8'b0};
      end else begin : g_wide
        always_ff @(posedge clk) begin
          product <= 18'($signed(weight) * $signed(column_in[j]));
        end
      end

      assign products[18*j +: 18] = product;
    end

    // bias of each output of the row
    logic [7:0] bias_node0 [2];
    logic [7:0] bias_node1 [2];
    logic [7:0] bias_edge0 [2];
    logic [7:0] bias_edge1 [2];

    always_ff @(posedge clk) begin
      if (load_valid && load_index == 6'd16) bias_node0[load_bank] <= load_data[9*r +: 8];
      if (load_valid && load_index == 6'd17) bias_node1[load_bank] <= load_data[9*r +: 8];
      if (load_valid && load_index == 6'd26) bias_edge0[load_bank] <= load_data[9*r +: 8];
      if (load_valid && load_index == 6'd27) bias_edge1[load_bank] <= load_data[9*r +: 8];
    end

    always_ff @(posedge clk) begin
      bias_low[r]  <= stage_kind[3] == KIND_EDGE ? bias_edge0[stage_bank[3]]
                    : stage_beat[3] ? bias_node1[stage_bank[3]] : bias_node0[stage_bank[3]];
      bias_high[r] <= bias_edge1[stage_bank[3]];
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
    end

    assign level2_all[40*r +: 40] = level2;
  end

  // ==========================================================================
  // Node total, shift, bias and clamp
  // ==========================================================================
  // The rows share carry chains, with the inverse of the valid bit between
  // the fields.
  logic [31:0] value;

  always_ff @(posedge clk) begin
    logic [87:0] left;
    logic [87:0] right;
    logic [87:0] sum;
    for (int r = 0; r < ROWS; r++) begin
      left[22*r +: 22]  = {!stage_valid[3], 21'($signed(level2_all[40*r +: 20]))};
      right[22*r +: 22] = {!stage_valid[3], stage_kind[3] == KIND_NODE
                                             ? 21'($signed(level2_all[40*r + 20 +: 20])) : 21'b0};
      upper_q[20*r +: 20] <= level2_all[40*r + 20 +: 20];
    end
    sum = left + right;
    for (int r = 0; r < ROWS; r++) total_q[21*r +: 21] <= sum[22*r +: 21];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < ROWS / 2; p++) begin
      logic [55:0] left;
      logic [55:0] right;
      logic [55:0] sum;
      for (int i = 0; i < 2; i++) begin
        int r;
        r = 2*p + i;
        if (stage_kind[4] == KIND_NODE)
          left[28*i +: 13] = 13'($signed(total_q[21*r +: 21]) >>> 9);
        else
          left[28*i +: 13] = 13'($signed(total_q[21*r +: 21]) >>> 8);
        right[28*i +: 13]      = 13'($signed(bias_low[r]));
        left[28*i + 13]        = !stage_valid[4];
        right[28*i + 13]       = !stage_valid[4];
        left[28*i + 14 +: 13]  = 13'($signed(upper_q[20*r +: 20]) >>> 8);
        right[28*i + 14 +: 13] = 13'($signed(bias_high[r]));
        left[28*i + 27]        = !stage_valid[4];
        right[28*i + 27]       = !stage_valid[4];
      end
      sum = left + right;
      for (int i = 0; i < 2; i++) begin
        value[4*(2*p + i) +: 4]      <= sat4(13'($signed(sum[28*i +: 13]) >>> 4));
        value[4*(2*p + i) + 16 +: 4] <= sat4(13'($signed(sum[28*i + 14 +: 13]) >>> 4));
      end
    end
  end


  // ==========================================================================
  // Store writes
  // ==========================================================================
  logic [15:0] first_beat;

  always_ff @(posedge clk) begin
    if (stage_valid[5] && stage_kind[5] == KIND_NODE && !stage_beat[5])
      first_beat <= value[15:0];
  end

  assign node_write        = stage_valid[5] && stage_kind[5] == KIND_NODE && stage_beat[5];
  assign node_write_buffer = stage_buffer[5];
  assign node_write_slot   = stage_id[5][5:0];
  assign node_write_state  = {value[15:0], first_beat};

  assign edge_write        = stage_valid[5] && stage_kind[5] == KIND_EDGE;
  assign edge_write_buffer = stage_buffer[5];
  assign edge_write_number = stage_id[5];
  assign edge_write_state  = value;

endmodule

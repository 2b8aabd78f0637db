// ============================================================================
// engine_output.sv : decoder output layer, two scores per cycle
// ============================================================================

module engine_output
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         weight_valid,
  input  logic         weight_bank,
  input  logic [9:0]   weight_entry,
  input  logic [7:0]   weight_data,

  input  logic [1:0]   in_valid,
  input  logic [11:0]  in_slot,
  input  logic         in_bank,
  input  logic [63:0]  in_a,
  input  logic [63:0]  in_b,

  output logic [1:0]   score_valid,
  output logic [11:0]  score_slot,
  output logic [15:0]  score_value
);

  localparam int STAGES = 5;

  // ==========================================================================
  // Weights
  // ==========================================================================
  // The Booth partial products are formed in ones' complement. Their +1
  // terms depend on the weights alone, so they are summed with 32 * b into
  // one offset per bank and added once per score.
  logic [95:0]          weight;
  logic [1:0][7:0]      bias;
  logic [1:0][13:0]     offset;
  logic [1:0][8:0]      corrections;
  logic [7:0][5:0]      active_weight;
  logic [13:0]          active_offset;
  logic                 write_weight;
  logic                 write_bias;
  logic [3:0]           write_index;
  logic [7:0]           write_data;

  always_ff @(posedge clk) begin
    write_weight <= weight_valid && weight_entry[9:3] == 7'(ENTRY_W >> 3);
    write_bias   <= weight_valid && weight_entry == 10'(ENTRY_B);
    write_index  <= {weight_bank, weight_entry[2:0]};
    write_data   <= weight_data;
    if (rst) begin
      write_weight <= 1'b0;
      write_bias   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++)
      if (write_weight && write_index == 4'(i)) weight[6*i +: 6] <= write_data[5:0];
    if (write_bias) bias[write_index[3]] <= write_data;
  end

  // offsets follow the weights two cycles later, long before any use
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic [3:0] digit0;
      logic [3:0] digit1;
      logic [3:0] digit2;
      digit0 = '0;
      digit1 = '0;
      digit2 = '0;
      for (int k = 0; k < 8; k++) begin
        digit0 = digit0 + {3'b0, weight[48*b + 6*k + 1]};
        digit1 = digit1 + {3'b0, weight[48*b + 6*k + 3]};
        digit2 = digit2 + {3'b0, weight[48*b + 6*k + 5]};
      end
      corrections[b] <= {digit2, 4'b0} + {3'b0, digit1, 2'b0} + {5'b0, digit0};
      offset[b]      <= 14'($signed({bias[b], 5'b0})) + {5'b0, corrections[b]};
    end
    active_weight <= in_bank ? weight[95:48] : weight[47:0];
    active_offset <= offset[in_bank];
  end

  // ==========================================================================
  // Tags
  // ==========================================================================
  logic [STAGES-1:0][1:0]  stage_valid;
  logic [STAGES-1:0][11:0] stage_slot;

  always_ff @(posedge clk) begin
    stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    stage_slot  <= {stage_slot[STAGES-2:0], in_slot};
    if (rst) stage_valid <= '0;
  end

  // ==========================================================================
  // Two nodes
  // ==========================================================================
  for (genvar n = 0; n < 2; n++) begin : g_node
    logic [63:0]           d;
    logic [7:0][12:0]      partial;
    logic [7:0][14:0]      upper;
    logic [7:0][14:0]      product;
    logic [3:0][15:0]      level1;
    logic [1:0][16:0]      level2;
    logic [7:0]            score;

    assign d = (n == 0) ? in_a : in_b;

    // partial products; the low bits below the shifted terms pass by, and
    // four sums share a carry chain. The column between two fields holds
    // the inverse of the valid bit in both operands, which stops the carry
    // and keeps synthesis from splitting the chain at a constant column.
    always_ff @(posedge clk) begin
      logic [47:0] left;
      logic [47:0] right;
      logic [47:0] sum;
      logic [7:0]  below;
      for (int h = 0; h < 2; h++) begin
        left  = '0;
        right = '0;
        for (int i = 0; i < 4; i++) begin
          logic [3:0]  w;
          logic [12:0] first;
          w     = 4'(active_weight[4*h + i]);
          first = 13'($signed(booth_partial({w[1:0], 1'b0}, d[8*(4*h + i) +: 8])));
          left[12*i +: 12]  = {!in_valid[n], first[12:2]};
          right[12*i +: 12] = {!in_valid[n],
                               11'($signed(booth_partial(w[3:1], d[8*(4*h + i) +: 8])))};
          below[2*i +: 2]   = first[1:0];
        end
        sum = left + right;
        for (int i = 0; i < 4; i++) partial[4*h + i] <= {sum[12*i +: 11], below[2*i +: 2]};
      end
      for (int k = 0; k < 8; k++) begin
        if (k == 0)
          upper[k] <= 15'($signed({booth_partial(3'(active_weight[k] >> 3), d[8*k +: 8]), 4'b0}))
                    + 15'($signed(active_offset));
        else
          upper[k] <= 15'($signed({booth_partial(3'(active_weight[k] >> 3), d[8*k +: 8]), 4'b0}));
      end
    end

    always_ff @(posedge clk) begin
      logic [47:0] left;
      logic [47:0] right;
      logic [47:0] sum;
      for (int h = 0; h < 2; h++) begin
        left  = '0;
        right = '0;
        for (int i = 0; i < 4; i++) begin
          if (h != 0 || i != 0) begin
            left[12*i +: 12]  = {!stage_valid[0][n], 11'($signed(partial[4*h + i]) >>> 4)};
            right[12*i +: 12] = {!stage_valid[0][n], 11'(upper[4*h + i] >> 4)};
          end
        end
        sum = left + right;
        for (int i = 0; i < 4; i++)
          if (h != 0 || i != 0) product[4*h + i] <= {sum[12*i +: 11], 4'(partial[4*h + i])};
      end
      // the first product carries the offset in all its bits
      product[0] <= 15'($signed(partial[0])) + upper[0];
    end

    always_ff @(posedge clk) begin
      logic [66:0] left;
      logic [66:0] right;
      logic [66:0] sum;
      left  = '0;
      right = '0;
      for (int h = 0; h < 4; h++) begin
        left[17*h +: 17]  = {!stage_valid[1][n], 16'($signed(product[2*h]))};
        right[17*h +: 17] = {!stage_valid[1][n], 16'($signed(product[2*h + 1]))};
      end
      sum = left + right;
      for (int h = 0; h < 4; h++) level1[h] <= sum[17*h +: 16];
    end

    always_ff @(posedge clk) begin
      logic [35:0] left;
      logic [35:0] right;
      logic [35:0] sum;
      left  = {18'($signed(level1[2])), 18'($signed(level1[0]))};
      right = {18'($signed(level1[3])), 18'($signed(level1[1]))};
      left[17]  = !stage_valid[2][n];
      right[17] = !stage_valid[2][n];
      sum   = left + right;
      for (int h = 0; h < 2; h++) level2[h] <= sum[18*h +: 17];
    end

    always_ff @(posedge clk) begin
      logic signed [17:0] total;
      total = 18'($signed(level2[0])) + 18'($signed(level2[1]));
      score <= clamp13(13'(total >>> 5));
    end

    assign score_value[8*n +: 8] = score;
  end

  assign score_valid = stage_valid[STAGES-1];
  assign score_slot  = stage_slot[STAGES-1];

endmodule

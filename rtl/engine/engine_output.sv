// ============================================================================
// engine_output.sv : decoder output layer, two scores per cycle
// ============================================================================

module engine_output
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         load_valid,
  input  logic [5:0]   load_index,
  input  logic [35:0]  load_data,

  input  logic [1:0]   in_valid,
  input  logic [11:0]  in_slot,
  input  logic [31:0]  in_a,
  input  logic [31:0]  in_b,

  output logic [1:0]   score_valid,
  output logic [11:0]  score_slot,
  output logic [15:0]  score_value
);

  localparam int STAGES = 5;

  // ==========================================================================
  // Weights
  // ==========================================================================
  // Words 18 and 19 of the decoder copy hold w, word 20 holds b. They are
  // written during the last node phase, when this unit is idle.
  logic [47:0] weight;
  logic [63:0] weight3;
  logic [7:0]  bias;

  always_ff @(posedge clk) begin
    if (load_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (load_index == 6'd18) weight[6*lane +: 6]       <= load_data[9*lane +: 6];
        if (load_index == 6'd19) weight[6*(4 + lane) +: 6] <= load_data[9*lane +: 6];
      end
      if (load_index == 6'd20) bias <= load_data[7:0];
    end
  end

  // 3 * w follows the weights, long before any use. The columns between
  // the fields hold the load valid bit, zero once the weights are in.
  always_ff @(posedge clk) begin
    logic [71:0] left;
    logic [71:0] right;
    logic [71:0] sum;
    for (int k = 0; k < 8; k++) begin
      left[9*k +: 9]  = {load_valid, 8'($signed(weight[6*k +: 6]))};
      right[9*k +: 9] = {load_valid, 8'($signed({weight[6*k +: 6], 1'b0}))};
    end
    sum = left + right;
    for (int k = 0; k < 8; k++) weight3[8*k +: 8] <= sum[9*k +: 8];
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
  // A product w * d is the multiple of w chosen by d[1:0] plus four times
  // the one chosen by d[3:2]. The sums of one stage share carry chains, and
  // the column between two fields holds the inverse of the valid bit in both
  // operands, which stops the carry and keeps synthesis from splitting the
  // chain at a constant column.
  for (genvar n = 0; n < 2; n++) begin : g_node
    logic [31:0]      d;
    logic [7:0][9:0]  product;
    logic [3:0][10:0] level1;
    logic [1:0][11:0] level2;
    logic [12:0]      total;
    logic [7:0]       score;

    assign d = (n == 0) ? in_a : in_b;

    always_ff @(posedge clk) begin
      for (int h = 0; h < 2; h++) begin
        logic [43:0] left;
        logic [43:0] right;
        logic [43:0] sum;
        for (int i = 0; i < 4; i++) begin
          int k;
          k = 4*h + i;
          left[11*i +: 11]  = {!in_valid[n], 10'($signed(multiple6(d[4*k +: 2], weight[6*k +: 6], weight3[8*k +: 8])))};
          right[11*i +: 11] = {!in_valid[n],
                               10'($signed({multiple6(d[4*k + 2 +: 2], weight[6*k +: 6], weight3[8*k +: 8]), 2'b0}))};
        end
        sum = left + right;
        for (int i = 0; i < 4; i++) product[4*h + i] <= sum[11*i +: 10];
      end
    end

    always_ff @(posedge clk) begin
      logic [47:0] left;
      logic [47:0] right;
      logic [47:0] sum;
      for (int h = 0; h < 4; h++) begin
        left[12*h +: 12]  = {!stage_valid[0][n], 11'($signed(product[2*h]))};
        right[12*h +: 12] = {!stage_valid[0][n], 11'($signed(product[2*h + 1]))};
      end
      sum = left + right;
      for (int h = 0; h < 4; h++) level1[h] <= sum[12*h +: 11];
    end

    always_ff @(posedge clk) begin
      logic [25:0] left;
      logic [25:0] right;
      logic [25:0] sum;
      left  = {!stage_valid[1][n], 12'($signed(level1[2])), !stage_valid[1][n], 12'($signed(level1[0]))};
      right = {!stage_valid[1][n], 12'($signed(level1[3])), !stage_valid[1][n], 12'($signed(level1[1]))};
      sum   = left + right;
      level2[0] <= sum[11:0];
      level2[1] <= sum[24:13];
    end

    always_ff @(posedge clk) begin
      total <= 13'($signed(level2[0])) + 13'($signed(level2[1]));
    end

    always_ff @(posedge clk) begin
      score <= clamp13(13'($signed(total) >>> 1) + 13'($signed(bias)));
    end

    assign score_value[8*n +: 8] = score;
  end

  assign score_valid = stage_valid[STAGES-1];
  assign score_slot  = stage_slot[STAGES-1];

endmodule

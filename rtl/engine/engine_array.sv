// ============================================================================
// engine_array.sv : main array of the message-passing engine
// ============================================================================

module engine_array
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         weight_valid,
  input  logic         weight_bank,
  input  logic [9:0]   weight_entry,
  input  logic [7:0]   weight_data,

  input  logic         in_valid,
  input  logic [1:0]   in_mode,
  input  logic [2:0]   in_layer,
  input  logic         in_bank,
  input  logic [63:0]  in_act_a,
  input  logic [63:0]  in_act_b,

  input  logic [63:0]  aux_l_a,
  input  logic [63:0]  aux_x_a,
  input  logic [63:0]  aux_l_b,
  input  logic [63:0]  aux_x_b,

  output logic         out_valid,
  output logic [1:0]   out_mode,
  output logic [63:0]  out_a,
  output logic [63:0]  out_b,
  output logic         state_valid,
  output logic [63:0]  state
);

  localparam int NEURONS = 8;
  localparam int TAPS    = 16;
  localparam int STAGES  = 7;

  // ==========================================================================
  // Weight write decode
  // ==========================================================================
  logic        write_valid;
  logic        write_bias;
  logic [3:0]  write_address;
  logic [7:0]  write_data;
  logic [7:0]  write_neuron;
  logic [15:0] write_taps;

  always_ff @(posedge clk) begin
    logic [8:0]  relative;
    logic        hit;
    logic        bias;
    logic [2:0]  layer;
    logic [2:0]  neuron;
    logic [15:0] taps;

    relative = '0;
    hit      = 1'b0;
    bias     = 1'b0;
    layer    = '0;
    neuron   = '0;
    taps     = '0;

    if (weight_entry >= 10'(ENTRY_A) && weight_entry < 10'(ENTRY_BA)) begin
      relative = 9'(weight_entry - 10'(ENTRY_A));
      hit      = 1'b1;
      layer    = {1'b0, relative[7:6]};
      neuron   = relative[5:3];
      taps     = (16'd1 << relative[2:0]) | (16'd1 << (4'd8 + 4'(relative[2:0])));
    end else if (weight_entry >= 10'(ENTRY_BA) && weight_entry < 10'(ENTRY_BA + 24)) begin
      relative = 9'(weight_entry - 10'(ENTRY_BA));
      hit      = 1'b1;
      bias     = 1'b1;
      layer    = {1'b0, relative[4:3]};
      neuron   = relative[2:0];
    end else if (weight_entry >= 10'(ENTRY_C) && weight_entry < 10'(ENTRY_BC)) begin
      relative = 9'(weight_entry - 10'(ENTRY_C));
      hit      = 1'b1;
      layer    = 3'd3 + {1'b0, relative[8:7]};
      neuron   = relative[6:4];
      taps     = 16'd1 << relative[3:0];
    end else if (weight_entry >= 10'(ENTRY_BC) && weight_entry < 10'(ENTRY_BC + 24)) begin
      relative = 9'(weight_entry - 10'(ENTRY_BC));
      hit      = 1'b1;
      bias     = 1'b1;
      layer    = 3'd3 + {1'b0, relative[4:3]};
      neuron   = relative[2:0];
    end else if (weight_entry >= 10'(ENTRY_D) && weight_entry < 10'(ENTRY_BD)) begin
      relative = 9'(weight_entry - 10'(ENTRY_D));
      hit      = 1'b1;
      layer    = LAYER_DECODE;
      neuron   = relative[5:3];
      taps     = (16'd1 << relative[2:0]) | (16'd1 << (4'd8 + 4'(relative[2:0])));
    end else if (weight_entry >= 10'(ENTRY_BD) && weight_entry < 10'(ENTRY_W)) begin
      relative = 9'(weight_entry - 10'(ENTRY_BD));
      hit      = 1'b1;
      bias     = 1'b1;
      layer    = LAYER_DECODE;
      neuron   = relative[2:0];
    end

    write_valid   <= weight_valid && hit && !rst;
    write_bias    <= bias;
    write_address <= {weight_bank, layer};
    write_data    <= weight_data;
    write_neuron  <= 8'd1 << neuron;
    write_taps    <= taps;
  end

  // ==========================================================================
  // Tags
  // ==========================================================================
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0][1:0] stage_mode;
  logic [3:0][3:0]        stage_tag;

  always_ff @(posedge clk) begin
    stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    stage_mode  <= {stage_mode[STAGES-2:0], in_mode};
    stage_tag   <= {stage_tag[2:0], in_bank, in_layer};
    if (rst) stage_valid <= '0;
  end

  // ==========================================================================
  // Activations and their triples
  // ==========================================================================
  logic [TAPS-1:0][7:0] act0;
  logic [TAPS-1:0][7:0] act1;
  logic [TAPS-1:0][9:0] triple1;

  always_ff @(posedge clk) begin
    act0 <= {in_act_b, in_act_a};
    for (int j = 0; j < TAPS; j++) begin
      act1[j]    <= act0[j];
      triple1[j] <= {2'b0, act0[j]} + {1'b0, act0[j], 1'b0};
    end
  end

  // ==========================================================================
  // End states, residual state and bias sums
  // ==========================================================================
  logic [63:0] aux_l_a_q;
  logic [63:0] aux_x_a_q;
  logic [63:0] aux_l_b_q;
  logic [63:0] aux_x_b_q;
  logic [63:0] residual4;
  logic [63:0] residual5;

  always_ff @(posedge clk) begin
    aux_l_a_q <= aux_l_a;
    aux_x_a_q <= aux_x_a;
    aux_l_b_q <= aux_l_b;
    aux_x_b_q <= aux_x_b;
    residual4 <= aux_l_a_q;
    residual5 <= residual4;
  end

  // ==========================================================================
  // Neurons
  // ==========================================================================
  logic [NEURONS-1:0][14:0] lane_sum_a;
  logic [NEURONS-1:0][14:0] lane_sum_b;
  logic [NEURONS-1:0][15:0] both_sum;
  logic [NEURONS-1:0][9:0]  addend_a;
  logic [NEURONS-1:0][9:0]  addend_b;
  logic [NEURONS-1:0][9:0]  state_bias;

  for (genvar k = 0; k < NEURONS; k++) begin : g_neuron

    // taps: weight store indexed by bank and layer, then the product
    wire [TAPS*12-1:0] products;

    for (genvar m = 0; m < TAPS; m++) begin : g_tap
      logic [3:0]  store [16];
      logic [3:0]  weight;
      logic [11:0] product;

      always_ff @(posedge clk) begin
        if (write_valid && !write_bias && write_neuron[k] && write_taps[m])
          store[write_address] <= write_data[3:0];
      end

      always_ff @(posedge clk) begin
        weight  <= store[stage_tag[0]];
        product <= product4x8(weight, act1[m], triple1[m]);
      end

      assign products[12*m +: 12] = product;
    end

    // bias store
    logic [7:0]        bias_store [16];
    logic signed [7:0] bias;

    always_ff @(posedge clk) begin
      if (write_valid && write_bias && write_neuron[k])
        bias_store[write_address] <= write_data;
      bias <= bias_store[stage_tag[3]];
    end

    // adder tree, one level per stage so that no carry-save logic is built
    logic [7:0][12:0] level1;
    logic [3:0][13:0] level2;

    always_ff @(posedge clk) begin
      for (int h = 0; h < 8; h++)
        level1[h] <= 13'($signed(products[24*h +: 12])) + 13'($signed(products[24*h + 12 +: 12]));
      for (int h = 0; h < 4; h++)
        level2[h] <= 14'($signed(level1[2*h])) + 14'($signed(level1[2*h + 1]));
      lane_sum_a[k] <= 15'($signed(level2[0])) + 15'($signed(level2[1]));
      lane_sum_b[k] <= 15'($signed(level2[2])) + 15'($signed(level2[3]));
      both_sum[k]   <= 16'($signed(lane_sum_a[k])) + 16'($signed(lane_sum_b[k]));
    end

    // addends: bias, plus the mean of the two end states for edges
    logic [8:0] ends_a;
    logic [8:0] ends_b;

    always_ff @(posedge clk) begin
      ends_a <= {1'b0, aux_l_a_q[8*k +: 8]} + {1'b0, aux_x_a_q[8*k +: 8]};
      ends_b <= {1'b0, aux_l_b_q[8*k +: 8]} + {1'b0, aux_x_b_q[8*k +: 8]};
      if (stage_mode[4] == MODE_EDGE) begin
        addend_a[k] <= 10'(($signed({2'b0, ends_a}) + 11'($signed({bias, 1'b0}))) >>> 1);
        addend_b[k] <= 10'(($signed({2'b0, ends_b}) + 11'($signed({bias, 1'b0}))) >>> 1);
      end else begin
        addend_a[k] <= 10'(bias);
        addend_b[k] <= 10'(bias);
      end
      state_bias[k] <= 10'({1'b0, residual4[8*k +: 8]}) + 10'(bias);
    end

  end

  // ==========================================================================
  // Shift, add and clamp for edges and the decoder
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEURONS; k++) begin
      logic signed [12:0] value_a;
      logic signed [12:0] value_b;
      if (stage_mode[5] == MODE_EDGE) begin
        value_a = 13'($signed(lane_sum_a[k]) >>> 3) + 13'($signed(addend_a[k]));
        value_b = 13'($signed(lane_sum_b[k]) >>> 3) + 13'($signed(addend_b[k]));
      end else begin
        value_a = 13'($signed(lane_sum_a[k]) >>> 4) + 13'($signed(addend_a[k]));
        value_b = 13'($signed(lane_sum_b[k]) >>> 4) + 13'($signed(addend_b[k]));
      end
      out_a[8*k +: 8] <= clamp13(value_a);
      out_b[8*k +: 8] <= clamp13(value_b);
    end
  end

  assign out_valid = stage_valid[6] && stage_mode[6] != MODE_NODE;
  assign out_mode  = stage_mode[6];

  // ==========================================================================
  // Node update with residual
  // ==========================================================================
  // h' = min(h + clamp(v), 255) is formed as v < 0 ? h : min(h + v, 255),
  // with h + bias summed ahead so that one adder level remains here.
  logic [NEURONS-1:0][9:0]  state_bias_q;
  logic [NEURONS-1:0][7:0]  bias_q;
  logic [63:0]              residual6;

  always_ff @(posedge clk) begin
    state_bias_q <= state_bias;
    for (int k = 0; k < NEURONS; k++) bias_q[k] <= 8'(addend_a[k]);
    residual6    <= residual5;
  end

  always_comb begin
    for (int k = 0; k < NEURONS; k++) begin
      logic signed [12:0] update;
      logic signed [12:0] total;
      update = 13'($signed(both_sum[k]) >>> 4) + 13'($signed(bias_q[k]));
      total  = 13'($signed(both_sum[k]) >>> 4) + 13'($signed(state_bias_q[k]));
      if (update < 0)        state[8*k +: 8] = residual6[8*k +: 8];
      else if (total > 255)  state[8*k +: 8] = 8'd255;
      else                   state[8*k +: 8] = total[7:0];
    end
  end

  assign state_valid = stage_valid[6] && stage_mode[6] == MODE_NODE;

endmodule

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
  input  logic         in_second,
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

  // taps on MULT18X18D: 0 to 3 of neurons 0 to 3, 0 to 2 of neurons 4 and 5
  localparam int MULTIPLIERS = 11;
  localparam logic [NEURONS*TAPS-1:0] MULTIPLIED = {32'h0, 32'h0007_0007, 64'h000F_000F_000F_000F};

  // ==========================================================================
  // Weight write decode
  // ==========================================================================
  logic        write_valid;
  logic        write_bias;
  logic [3:0]  write_address;
  logic [7:0]  write_data;
  logic [3:0]  write_code;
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
    write_code    <= weight_code(weight_data[3:0]);
    write_neuron  <= 8'd1 << neuron;
    write_taps    <= taps;
  end

  // ==========================================================================
  // Tags
  // ==========================================================================
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0][1:0] stage_mode;
  logic [3:0][3:0]        stage_tag;
  logic [2:0]             stage_second;

  always_ff @(posedge clk) begin
    stage_valid  <= {stage_valid[STAGES-2:0], in_valid};
    stage_mode   <= {stage_mode[STAGES-2:0], in_mode};
    stage_tag    <= {stage_tag[2:0], in_bank, in_layer};
    stage_second <= {stage_second[1:0], in_second};
    if (rst) stage_valid <= '0;
  end

  // ==========================================================================
  // Activations and their triples
  // ==========================================================================
  // Four triples share one carry chain. A column that holds the same value
  // in both operands stops the carry from below and passes that value up as
  // a carry. Such a column either tops an unsigned field, whose sum bit is
  // then the carry out, or separates two signed fields. Where no carry is
  // wanted, it holds the inverse of the stage's valid bit, which is zero for
  // every item that counts: synthesis splits a chain at a column that is
  // constant in both operands.
  logic [TAPS-1:0][7:0] act0;
  logic [TAPS-1:0][7:0] act1;
  wire  [TAPS*10-1:0]   triple1;

  // A missing second edge or node enters as zero, since its sums share
  // carry chains with those of the first.
  always_ff @(posedge clk) begin
    act0 <= {in_second ? in_act_b : 64'b0, in_act_a};
    act1 <= act0;
  end

  for (genvar g = 0; g < TAPS / 4; g++) begin : g_triple
    logic [39:0] once;
    logic [39:0] twice;
    logic [39:0] sum;
    logic [39:0] triple;

    always_comb begin
      once  = '0;
      twice = '0;
      for (int i = 0; i < 4; i++) begin
        once[10*i +: 10]  = {!stage_valid[0], 1'b0, act0[4*g + i]};
        twice[10*i +: 10] = {!stage_valid[0], act0[4*g + i], 1'b0};
      end
      sum = once + twice;
    end

    always_ff @(posedge clk) begin
      triple <= sum;
    end

    assign triple1[40*g +: 40] = triple;
  end

  // ==========================================================================
  // End states and residual state
  // ==========================================================================
  logic [63:0] aux_l_a_q;
  logic [63:0] aux_x_a_q;
  logic [63:0] aux_l_b_q;
  logic [63:0] aux_x_b_q;
  logic [63:0] residual4;
  logic [63:0] residual5;
  logic [63:0] residual6;

  // Inputs that the item does not use enter as zero, for the same reason.
  always_ff @(posedge clk) begin
    aux_l_a_q <= stage_mode[2] != MODE_DECODE ? aux_l_a : 64'b0;
    aux_x_a_q <= stage_mode[2] == MODE_EDGE ? aux_x_a : 64'b0;
    aux_l_b_q <= stage_mode[2] == MODE_EDGE && stage_second[2] ? aux_l_b : 64'b0;
    aux_x_b_q <= stage_mode[2] == MODE_EDGE && stage_second[2] ? aux_x_b : 64'b0;
    residual4 <= aux_l_a_q;
    residual5 <= residual4;
    residual6 <= residual5;
  end

  // ==========================================================================
  // Weight codes
  // ==========================================================================
  // A store per neuron and tap, indexed by bank and layer. Taps on the
  // multipliers below keep the weight itself.
  wire [NEURONS*TAPS*4-1:0] codes;

  for (genvar k = 0; k < NEURONS; k++) begin : g_store
    for (genvar m = 0; m < TAPS; m++) begin : g_tap
      logic [3:0] store [16];
      logic [3:0] tap_code;

      always_ff @(posedge clk) begin
        if (write_valid && !write_bias && write_neuron[k] && write_taps[m])
          store[write_address] <= MULTIPLIED[TAPS*k + m] ? write_data[3:0] : write_code;
        tap_code <= store[stage_tag[0]];
      end

      assign codes[4*(TAPS*k + m) +: 4] = tap_code;
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================
  // Each MULT18X18D forms the products of one activation with the weights of
  // two neurons, packed as 4096 * W_odd + W_even. The low 12 bits are the
  // even product, the next 12 the odd product less 1 when bit 11 is set.
  wire [MULTIPLIERS*26-1:0] multiplied;

  for (genvar q = 0; q < MULTIPLIERS; q++) begin : g_multiplier
    localparam int EVEN = 2 * (q / 4);
    localparam int TAP  = q % 4;

    logic [7:0]         activation;
    logic [3:0]         even_weight;
    logic [3:0]         odd_weight;
    logic [4:0]         upper;
    logic signed [25:0] result;

    // The multipliers sit in DSP columns away from the neurons, so each
    // takes its own copy of the activation. The copy is cleared between
    // items, which keeps synthesis from merging it with act1.
    always_ff @(posedge clk) begin
      activation <= stage_valid[0] ? act0[TAP] : 8'b0;
    end

    assign even_weight = codes[4*(TAPS*EVEN + TAP) +: 4];
    assign odd_weight  = codes[4*(TAPS*(EVEN + 1) + TAP) +: 4];

    // the odd weight less the borrow of the even weight, in logic
    always_comb begin
      logic borrow;
      borrow = even_weight[3];
      for (int i = 0; i < 5; i++) begin
        upper[i] = (i < 4 ? odd_weight[i] : odd_weight[3]) ^ borrow;
        borrow   = borrow & !(i < 4 ? odd_weight[i] : odd_weight[3]);
      end
    end

    always_ff @(posedge clk) begin
      result <= 26'($signed({1'b0, activation})
                  * $signed({upper, {8{even_weight[3]}}, even_weight}));
    end

    assign multiplied[26*q +: 26] = result;
  end

  // ==========================================================================
  // Neurons
  // ==========================================================================
  // A tap product is W * a - n, where n is 1 for a negative high digit and
  // for bit 11 of an odd multiplier product. The n of each tap is added back
  // as the carry into one adder of the tree, and those of taps 7 and 15 in
  // the free low bits of the scaled bias terms. The sums of one stage share
  // carry chains as the triples do.
  for (genvar k = 0; k < NEURONS; k++) begin : g_neuron
    wire [TAPS*4-1:0] code;
    assign code = codes[4*TAPS*k +: 4*TAPS];

    // products and their corrections
    wire [TAPS*12-1:0] product;
    wire [TAPS-1:0]    carry3;

    for (genvar m = 0; m < TAPS; m++) begin : g_carry
      if (MULTIPLIED[TAPS*k + m]) begin : g_multiplied
        localparam int Q = 4 * (k / 2) + m;
        if (k % 2 == 0) begin : g_even
          assign product[12*m +: 12] = multiplied[26*Q +: 12];
          assign carry3[m]           = !stage_valid[2];
        end else begin : g_odd
          assign product[12*m +: 12] = multiplied[26*Q + 12 +: 12];
          assign carry3[m]           = multiplied[26*Q + 11];
        end
      end else begin : g_logic
        logic sign;
        always_ff @(posedge clk) sign <= code[4*m + 3];
        assign carry3[m] = sign;
      end
    end

    // the corrections follow the sums down the tree
    logic [4:1][TAPS-1:0] negative;

    always_ff @(posedge clk) begin
      negative[1] <= carry3;
      for (int d = 2; d < 5; d++) negative[d] <= negative[d-1];
    end

    // products in logic, four taps to a carry chain
    for (genvar g = 0; g < TAPS / 4; g++) begin : g_product
      if (MULTIPLIED[TAPS*k + 4*g +: 4] == 4'b0000) begin : g_four
        logic [50:0] low;
        logic [50:0] high;
        logic [50:0] sum;
        logic [47:0] result;

        always_comb begin
          low  = '0;
          high = '0;
          for (int i = 0; i < 4; i++) begin
            low[13*i +: 12]  = row_low(code[4*(4*g + i) +: 2], act1[4*g + i]);
            high[13*i +: 12] = row_high(code[4*(4*g + i) + 2 +: 2], act1[4*g + i],
                                        triple1[10*(4*g + i) +: 10]);
            if (i < 3) begin
              low[13*i + 12]  = code[4*(4*g + i + 1) + 1];
              high[13*i + 12] = code[4*(4*g + i + 1) + 1];
            end
          end
          sum = low + high + 51'(code[4*(4*g) + 1]);
        end

        always_ff @(posedge clk) begin
          for (int i = 0; i < 4; i++) result[12*i +: 12] <= sum[13*i +: 12];
        end

        assign product[48*g +: 48] = result;
      end else if (MULTIPLIED[TAPS*k + 4*g +: 4] == 4'b0111) begin : g_one
        logic [11:0] result;

        always_ff @(posedge clk) begin
          result <= row_low(code[4*(4*g + 3) +: 2], act1[4*g + 3])
                  + row_high(code[4*(4*g + 3) + 2 +: 2], act1[4*g + 3], triple1[10*(4*g + 3) +: 10])
                  + 12'(code[4*(4*g + 3) + 1]);
        end

        assign product[12*(4*g + 3) +: 12] = result;
      end
    end

    // adder tree, one level per stage
    logic [7:0][12:0]  level1;
    logic [3:0][13:0]  level2;
    logic signed [14:0] lane_a;
    logic signed [14:0] lane_b;

    always_ff @(posedge clk) begin
      logic [110:0] left;
      logic [110:0] right;
      logic [110:0] sum;
      left  = '0;
      right = '0;
      for (int h = 0; h < 8; h++) begin
        left[14*h +: 13]  = 13'($signed(product[24*h +: 12]));
        right[14*h +: 13] = 13'($signed(product[24*h + 12 +: 12]));
        if (h < 7) begin
          left[14*h + 13]  = carry3[2*h + 2];
          right[14*h + 13] = carry3[2*h + 2];
        end
      end
      sum = left + right + 111'(carry3[0]);
      for (int h = 0; h < 8; h++) level1[h] <= sum[14*h +: 13];
    end

    always_ff @(posedge clk) begin
      logic [58:0] left;
      logic [58:0] right;
      logic [58:0] sum;
      left  = '0;
      right = '0;
      for (int h = 0; h < 4; h++) begin
        left[15*h +: 14]  = 14'($signed(level1[2*h]));
        right[15*h +: 14] = 14'($signed(level1[2*h + 1]));
        if (h < 3) begin
          left[15*h + 14]  = negative[1][4*h + 5];
          right[15*h + 14] = negative[1][4*h + 5];
        end
      end
      sum = left + right + 59'(negative[1][1]);
      for (int h = 0; h < 4; h++) level2[h] <= sum[15*h +: 14];
    end

    always_ff @(posedge clk) begin
      logic [30:0] left;
      logic [30:0] right;
      logic [30:0] sum;
      left  = {15'($signed(level2[2])), negative[2][11], 15'($signed(level2[0]))};
      right = {15'($signed(level2[3])), negative[2][11], 15'($signed(level2[1]))};
      sum   = left + right + 31'(negative[2][3]);
      lane_a <= sum[14:0];
      lane_b <= 15'(sum >> 16);
    end

    // bias store
    logic [7:0]        bias_store [16];
    logic signed [7:0] bias;

    always_ff @(posedge clk) begin
      if (write_valid && write_bias && write_neuron[k])
        bias_store[write_address] <= write_data;
      bias <= bias_store[stage_tag[3]];
    end

    // bias terms: the mean of the two end states plus the bias for edges,
    // scaled to the sum they are added to, and the residual plus the bias.
    // The decoder needs 16 * bias where an edge takes 8 * mean; its end
    // states are zero, so the same adder gives 2 * bias as the mean.
    logic [8:0]               ends_a;
    logic [8:0]               ends_b;
    logic signed [13:0]       scaled_a;
    logic signed [13:0]       scaled_b;
    logic signed [9:0]        state_bias;
    logic signed [7:0]        bias_6;

    always_ff @(posedge clk) begin
      logic [17:0] left;
      logic [17:0] right;
      logic [17:0] sum;
      left   = {!stage_valid[3], aux_l_b_q[8*k +: 8], !stage_valid[3], aux_l_a_q[8*k +: 8]};
      right  = {!stage_valid[3], aux_x_b_q[8*k +: 8], !stage_valid[3], aux_x_a_q[8*k +: 8]};
      sum    = left + right;
      ends_a <= sum[8:0];
      ends_b <= sum[17:9];
    end

    always_ff @(posedge clk) begin
      logic [33:0]        left;
      logic [33:0]        right;
      logic [33:0]        sum;
      logic signed [10:0] bias_term;
      logic signed [9:0]  mean_a;
      logic signed [9:0]  mean_b;
      bias_term = stage_mode[4] == MODE_EDGE ? 11'($signed({bias, 1'b0}))
                                             : 11'($signed({bias, 2'b0}));
      left   = {{2'b0, residual4[8*k +: 8]}, !stage_valid[4], {2'b0, ends_b}, !stage_valid[4],
                {2'b0, ends_a}};
      right  = {10'(bias), !stage_valid[4], bias_term, !stage_valid[4], bias_term};
      sum    = left + right;
      mean_a = 10'($signed(sum[10:0]) >>> 1);
      mean_b = 10'($signed(11'(sum >> 12)) >>> 1);
      scaled_a <= {mean_a[9], mean_a, 3'b0};
      scaled_b <= {mean_b[9], mean_b, 3'b0};
      state_bias <= 10'(sum >> 24);
      bias_6     <= bias;
    end

    // edge and decoder outputs, and the node sum
    logic [7:0]         result_a;
    logic [7:0]         result_b;
    logic signed [15:0] both;

    always_ff @(posedge clk) begin
      logic [49:0]        left;
      logic [49:0]        right;
      logic [49:0]        sum;
      logic signed [15:0] total_a;
      logic signed [15:0] total_b;
      left  = {16'(lane_a), negative[3][7], 16'(lane_b), !stage_valid[5], 16'(lane_a)};
      right = {16'(lane_b), negative[3][7], 16'($signed(scaled_b | 14'(negative[3][15]))),
               !stage_valid[5], 16'($signed(scaled_a | 14'(negative[3][7])))};
      sum     = left + right;
      total_a = sum[15:0];
      total_b = 16'(sum >> 17);
      if (stage_mode[5] == MODE_EDGE) begin
        result_a <= clamp13(13'(total_a >>> 3));
        result_b <= clamp13(13'(total_b >>> 3));
      end else begin
        result_a <= clamp13(13'(total_a >>> 4));
        result_b <= clamp13(13'(total_b >>> 4));
      end
      both <= 16'(sum >> 34);
    end

    assign out_a[8*k +: 8] = result_a;
    assign out_b[8*k +: 8] = result_b;

    // node update: h' = min(h + clamp(v), 255) is formed as v < 0 ? h :
    // min(h + v, 255), with h + bias summed ahead
    logic signed [9:0] state_bias_7;
    logic signed [7:0] bias_7;

    always_ff @(posedge clk) begin
      state_bias_7 <= state_bias;
      bias_7       <= bias_6;
    end

    // the correction of tap 15 reaches the shifted sum as a carry when the
    // four bits below the shift are all ones
    always_comb begin
      logic               carry;
      logic signed [12:0] update;
      logic [12:0]        total;
      carry  = negative[4][15] && both[3:0] == 4'hF;
      update = 13'(both >>> 4) + 13'(bias_7) + 13'(carry);
      total  = 13'(both >>> 4) + 13'(state_bias_7) + 13'(carry);
      if (update < 0)        state[8*k +: 8] = residual6[8*k +: 8];
      else if (|total[12:8]) state[8*k +: 8] = 8'd255;
      else                   state[8*k +: 8] = total[7:0];
    end

  end

  assign out_valid   = stage_valid[6] && stage_mode[6] != MODE_NODE;
  assign out_mode    = stage_mode[6];
  assign state_valid = stage_valid[6] && stage_mode[6] == MODE_NODE;

endmodule

// ============================================================================
// engine_array.sv : main array of the message-passing engine
// ============================================================================

module engine_array
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         load_valid,
  input  logic [2:0]   load_layer,
  input  logic [5:0]   load_index,
  input  logic [35:0]  load_data,
  input  logic         swap,

  input  logic         in_valid,
  input  logic [1:0]   in_mode,
  input  logic         in_second,
  input  logic [31:0]  in_act_a,
  input  logic [31:0]  in_act_b,

  input  logic [31:0]  aux_l_a,
  input  logic [31:0]  aux_x_a,
  input  logic [31:0]  aux_l_b,
  input  logic [31:0]  aux_x_b,

  output logic         out_valid,
  output logic [1:0]   out_mode,
  output logic [31:0]  out_a,
  output logic [31:0]  out_b,
  output logic         state_valid,
  output logic [31:0]  state
);

  localparam int NEURONS = 8;
  localparam int TAPS    = 16;
  localparam int STAGES  = 7;

  // taps on MULT18X18D: 0 to 3 of neurons 0 to 3, 0 to 2 of neurons 4 and 5
  localparam int MULTIPLIERS = 11;
  localparam logic [NEURONS*TAPS-1:0] MULTIPLIED = {32'h0, 32'h0007_0007, 64'h000F_000F_000F_000F};

  // ==========================================================================
  // Shadow weights
  // ==========================================================================
  // A node layer fills tap m of neuron k from entry 16k + m, an edge or
  // decoder layer fills taps j and 8 + j from entry 8k + j. Either way the
  // entry sits in byte lane m mod 4 of its word.
  logic            load_node;
  logic            load_edge;
  logic            load_taps;
  logic            load_bias;
  logic [3:0][3:0] lane_weight;
  logic [3:0][3:0] lane_code;
  logic [3:0][7:0] lane_bias_a;
  logic [3:0][7:0] lane_bias_b;

  always_comb begin
    load_node = load_layer >= LAYER_NODE0 && load_layer < LAYER_DECODE;
    load_edge = load_layer < LAYER_NODE0;
    load_taps = load_valid && (load_node ? !load_index[5] : load_index[5:4] == 2'b00);
    load_bias = load_valid && (load_node ? load_index[5:1] == 5'd16 : load_index[5:1] == 5'd8);
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] entry;
      entry             = load_data[9*lane +: 8];
      lane_weight[lane] = entry[3:0];
      lane_code[lane]   = weight_code(entry[3:0]);
      // the edge sum is formed at half scale, see the output stage
      lane_bias_a[lane] = load_edge ? {entry[7], entry[7:1]} : entry;
      lane_bias_b[lane] = load_node ? 8'd0 : lane_bias_a[lane];
    end
  end

  wire  [NEURONS-1:0][TAPS-1:0][3:0] shadow_code;
  wire  [NEURONS-1:0][7:0]           shadow_bias_a;
  wire  [NEURONS-1:0][7:0]           shadow_bias_b;
  logic [NEURONS-1:0][TAPS-1:0][3:0] code;
  logic [NEURONS-1:0][7:0]           bias_a;
  logic [NEURONS-1:0][7:0]           bias_b;

  for (genvar k = 0; k < NEURONS; k++) begin : g_shadow
    logic [TAPS-1:0][3:0] taps;
    logic [7:0]           first;
    logic [7:0]           second;

    always_ff @(posedge clk) begin
      for (int g = 0; g < TAPS / 4; g++)
        if (load_taps && (load_node ? load_index[4:0] == 5'(4*k + g)
                                    : load_index[3:0] == 4'(2*k + g % 2)))
          for (int i = 0; i < 4; i++)
            taps[4*g + i] <= MULTIPLIED[TAPS*k + 4*g + i] ? lane_weight[i] : lane_code[i];
      if (load_bias && load_index[0] == 1'(k / 4)) begin
        first  <= lane_bias_a[k % 4];
        second <= lane_bias_b[k % 4];
      end
    end

    assign shadow_code[k]   = taps;
    assign shadow_bias_a[k] = first;
    assign shadow_bias_b[k] = second;
  end

  // working weights take the shadow as the first item of a phase enters
  wire [NEURONS*8-1:0] biases_a;
  wire [NEURONS*8-1:0] biases_b;

  assign biases_a = bias_a;
  assign biases_b = bias_b;

  always_ff @(posedge clk) begin
    if (swap) begin
      code   <= shadow_code;
      bias_a <= shadow_bias_a;
      bias_b <= shadow_bias_b;
    end
  end

  // ==========================================================================
  // Tags
  // ==========================================================================
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0][1:0] stage_mode;

  always_ff @(posedge clk) begin
    stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    stage_mode  <= {stage_mode[STAGES-2:0], in_mode};
    if (rst) stage_valid <= '0;
  end

  // ==========================================================================
  // Activations
  // ==========================================================================
  // A missing second edge or node enters as zero, since its sums share
  // carry chains with those of the first.
  logic [TAPS-1:0][3:0] act0;
  logic [TAPS-1:0][5:0] triple0;

  always_ff @(posedge clk) begin
    act0 <= {in_second ? in_act_b : 32'b0, in_act_a};
  end

  always_comb begin
    for (int m = 0; m < TAPS; m++) triple0[m] = triple4(act0[m]);
  end

  // residual state of a node update
  logic [6:1][31:0] residual;

  always_ff @(posedge clk) begin
    residual <= {residual[5:1], act0[7:0]};
  end

  // ==========================================================================
  // End states
  // ==========================================================================
  // Inputs that the item does not use enter as zero, for the same reason.
  logic [31:0] ends_l_a;
  logic [31:0] ends_x_a;
  logic [31:0] ends_l_b;
  logic [31:0] ends_x_b;

  always_ff @(posedge clk) begin
    ends_l_a <= stage_mode[2] == MODE_EDGE ? aux_l_a : 32'b0;
    ends_x_a <= stage_mode[2] == MODE_EDGE ? aux_x_a : 32'b0;
    ends_l_b <= stage_mode[2] == MODE_EDGE ? aux_l_b : 32'b0;
    ends_x_b <= stage_mode[2] == MODE_EDGE ? aux_x_b : 32'b0;
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================
  // Each MULT18X18D forms the products of one activation with the weights of
  // two neurons, packed as 256 * W_odd + W_even. The low 8 bits are the even
  // product, the next 8 the odd product less 1 when bit 7 is set.
  wire [MULTIPLIERS*16-1:0] multiplied;

  for (genvar q = 0; q < MULTIPLIERS; q++) begin : g_multiplier
    localparam int EVEN = 2 * (q / 4);
    localparam int TAP  = q % 4;

    logic [3:0]         activation;
    logic [17:0]        packed_weight;
    logic signed [22:0] result;

    // The multipliers sit in DSP columns away from the neurons, so each
    // takes its own copy of the activation.
    always_ff @(posedge clk) begin
      activation <= in_valid ? in_act_a[4*TAP +: 4] : 4'b0;
    end

    // the odd weight less the borrow of the even weight, in logic
    always_comb begin
      logic       borrow;
      logic [9:0] odd;
      odd    = 10'($signed(code[EVEN + 1][TAP]));
      borrow = code[EVEN][TAP][3];
      for (int i = 0; i < 10; i++) begin
        packed_weight[8 + i] = odd[i] ^ borrow;
        borrow               = borrow & !odd[i];
      end
      packed_weight[7:0] = 8'($signed(code[EVEN][TAP]));
    end

    always_ff @(posedge clk) begin
      result <= 23'($signed({1'b0, activation}) * $signed(packed_weight));
    end

    assign multiplied[16*q +: 16] = result[15:0];
  end

  // ==========================================================================
  // Products
  // ==========================================================================
  // A tap product is W * a - n, where n is 1 for a negative high digit and
  // for bit 7 of an odd multiplier product. The n of each tap is added back
  // as the carry into one field of the tree, and those of taps 7 and 15 as
  // the carry of the bias terms.
  //
  // Independent sums of one stage share a carry chain. A column that holds
  // the same value in both operands stops the carry from below and passes
  // that value up as the carry into the next field. Where no carry is wanted
  // it holds the inverse of the stage's valid bit, since synthesis splits a
  // chain at a column that is constant in both operands.
  //
  // Vectors below are flat, indexed as field * (TAPS * k + m), for the
  // simulators that take no variable index into nested packed arrays.
  wire  [NEURONS*TAPS*4-1:0] codes;
  wire  [NEURONS*TAPS*8-1:0] product;
  wire  [NEURONS*TAPS-1:0]   carry1;
  logic [NEURONS*TAPS-1:0]   carry2;
  logic [NEURONS*TAPS-1:0]   carry3;

  assign codes = code;

  for (genvar k = 0; k < NEURONS; k++) begin : g_neuron
    // first tap in logic
    localparam int FIRST = k < 4 ? 4 : k < 6 ? 3 : 0;

    wire [TAPS*4-1:0] tap;
    assign tap = code[k];

    for (genvar m = 0; m < TAPS; m++) begin : g_carry
      if (MULTIPLIED[TAPS*k + m]) begin : g_multiplied
        localparam int Q = 4 * (k / 2) + m;
        if (k % 2 == 0) begin : g_even
          // no correction, but a constant would split the chains it enters
          assign product[8*(TAPS*k + m) +: 8] = multiplied[16*Q +: 8];
          assign carry1[TAPS*k + m] = !stage_valid[1];
        end else begin : g_odd
          assign product[8*(TAPS*k + m) +: 8] = multiplied[16*Q + 8 +: 8];
          assign carry1[TAPS*k + m] = multiplied[16*Q + 7];
        end
      end else begin : g_logic
        assign carry1[TAPS*k + m] = tap[4*m + 3];
      end
    end

    // products in logic, all taps of a neuron on one carry chain, or half of
    // them when all sixteen are in logic
    localparam int CHAINS = FIRST == 0 ? 2 : 1;

    for (genvar c = 0; c < CHAINS; c++) begin : g_chain
      localparam int START = FIRST + 8 * c;
      localparam int COUNT = CHAINS == 2 ? 8 : TAPS - FIRST;
      localparam int WIDTH = 9 * COUNT - 1;

      logic [WIDTH-1:0]   low;
      logic [WIDTH-1:0]   high;
      logic [WIDTH-1:0]   sum;
      logic [8*COUNT-1:0] result;

      always_comb begin
        low  = '0;
        high = '0;
        for (int i = 0; i < COUNT; i++) begin
          low[9*i +: 8]  = row_low(tap[4*(START + i) +: 2], act0[START + i]);
          high[9*i +: 8] = row_high(tap[4*(START + i) + 2 +: 2], act0[START + i], triple0[START + i]);
          if (i < COUNT - 1) begin
            low[9*i + 8]  = tap[4*(START + i) + 5];
            high[9*i + 8] = tap[4*(START + i) + 5];
          end
        end
        sum = low + high + WIDTH'(tap[4*START + 1]);
      end

      always_ff @(posedge clk) begin
        for (int i = 0; i < COUNT; i++) result[8*i +: 8] <= sum[9*i +: 8];
      end

      for (genvar i = 0; i < COUNT; i++) begin : g_result
        assign product[8*(TAPS*k + START + i) +: 8] = result[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    carry2 <= carry1;
    carry3 <= carry2;
  end

  // ==========================================================================
  // Adder tree, one level per stage
  // ==========================================================================
  logic [NEURONS*8*9-1:0]  level1;
  logic [NEURONS*4*10-1:0] level2;
  logic [NEURONS*2*11-1:0] lane;

  // eight taps of one neuron to a chain
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEURONS; k++) begin
      logic [79:0] left;
      logic [79:0] right;
      logic [79:0] sum;
      left  = '0;
      right = '0;
      for (int h = 0; h < 8; h++) begin
        left[10*h +: 9]  = 9'($signed(product[8*(TAPS*k + 2*h) +: 8]));
        right[10*h +: 9] = 9'($signed(product[8*(TAPS*k + 2*h + 1) +: 8]));
        if (h < 7) begin
          left[10*h + 9]  = carry1[TAPS*k + 2*h + 2];
          right[10*h + 9] = carry1[TAPS*k + 2*h + 2];
        end
      end
      sum = left + right + 80'(carry1[TAPS*k]);
      for (int h = 0; h < 8; h++) level1[9*(8*k + h) +: 9] <= sum[10*h +: 9];
    end
  end

  // two neurons to a chain
  always_ff @(posedge clk) begin
    for (int p = 0; p < NEURONS / 2; p++) begin
      logic [87:0] left;
      logic [87:0] right;
      logic [87:0] sum;
      left  = '0;
      right = '0;
      for (int f = 0; f < 8; f++) begin
        int k;
        int h;
        k = 2*p + f / 4;
        h = f % 4;
        left[11*f +: 10]  = 10'($signed(level1[9*(8*k + 2*h) +: 9]));
        right[11*f +: 10] = 10'($signed(level1[9*(8*k + 2*h + 1) +: 9]));
        if (f < 7) begin
          left[11*f + 10]  = h < 3 ? carry2[TAPS*k + 4*h + 5] : carry2[TAPS*(k + 1) + 1];
          right[11*f + 10] = h < 3 ? carry2[TAPS*k + 4*h + 5] : carry2[TAPS*(k + 1) + 1];
        end
      end
      sum = left + right + 88'(carry2[TAPS*2*p + 1]);
      for (int f = 0; f < 8; f++) level2[10*(4*(2*p + f / 4) + f % 4) +: 10] <= sum[11*f +: 10];
    end
  end

  // four neurons to a chain
  always_ff @(posedge clk) begin
    for (int p = 0; p < NEURONS / 4; p++) begin
      logic [95:0] left;
      logic [95:0] right;
      logic [95:0] sum;
      left  = '0;
      right = '0;
      for (int f = 0; f < 8; f++) begin
        int k;
        int h;
        k = 4*p + f / 2;
        h = f % 2;
        left[12*f +: 11]  = 11'($signed(level2[10*(4*k + 2*h) +: 10]));
        right[12*f +: 11] = 11'($signed(level2[10*(4*k + 2*h + 1) +: 10]));
        if (f < 7) begin
          left[12*f + 11]  = h == 0 ? carry3[TAPS*k + 11] : carry3[TAPS*(k + 1) + 3];
          right[12*f + 11] = h == 0 ? carry3[TAPS*k + 11] : carry3[TAPS*(k + 1) + 3];
        end
      end
      sum = left + right + 96'(carry3[TAPS*4*p + 3]);
      for (int f = 0; f < 8; f++) lane[11*(8*p + f) +: 11] <= sum[12*f +: 11];
    end
  end

  // ==========================================================================
  // Bias terms
  // ==========================================================================
  // 4 * (h[L] + h[X]) plus half the bias for an edge, the bias for the first
  // half of a node and for a decoder output, with the corrections of taps 7
  // and 15
  logic [NEURONS*2*9-1:0] term;

  always_ff @(posedge clk) begin
    logic [79:0] ends_left;
    logic [79:0] ends_right;
    logic [79:0] ends;
    // the spare column of each field returns its carry out
    for (int k = 0; k < NEURONS; k++) begin
      ends_left[10*k +: 10]  = {!stage_valid[3], ends_l_b[4*k +: 4], !stage_valid[3], ends_l_a[4*k +: 4]};
      ends_right[10*k +: 10] = {!stage_valid[3], ends_x_b[4*k +: 4], !stage_valid[3], ends_x_a[4*k +: 4]};
    end
    ends = ends_left + ends_right;
    for (int p = 0; p < NEURONS / 4; p++) begin
      logic [79:0] left;
      logic [79:0] right;
      logic [79:0] sum;
      for (int f = 0; f < 8; f++) begin
        int k;
        int h;
        logic carry;
        k = 4*p + f / 2;
        h = f % 2;
        left[10*f +: 9]  = 9'({ends[10*k + 5*h +: 5], 2'b0});
        right[10*f +: 9] = 9'($signed(h == 0 ? biases_a[8*k +: 8] : biases_b[8*k +: 8]));
        carry = h == 0 ? codes[4*(TAPS*k + 15) + 3] : f < 7 ? codes[4*(TAPS*(k + 1) + 7) + 3] : 1'b0;
        left[10*f + 9]  = carry;
        right[10*f + 9] = carry;
      end
      sum = left + right + 80'(codes[4*(TAPS*4*p + 7) + 3]);
      for (int f = 0; f < 8; f++) term[9*(8*p + f) +: 9] <= sum[10*f +: 9];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  logic [NEURONS*2*12-1:0] half;
  logic [NEURONS*12-1:0]   total;

  // both halves with their terms, four neurons to a chain
  always_ff @(posedge clk) begin
    for (int p = 0; p < NEURONS / 4; p++) begin
      logic [103:0] left;
      logic [103:0] right;
      logic [103:0] sum;
      for (int f = 0; f < 8; f++) begin
        left[13*f +: 13]  = {!stage_valid[4], 12'($signed(lane[11*(8*p + f) +: 11]))};
        right[13*f +: 13] = {!stage_valid[4], 12'($signed(term[9*(8*p + f) +: 9]))};
      end
      sum = left + right;
      for (int f = 0; f < 8; f++) half[12*(8*p + f) +: 12] <= sum[13*f +: 12];
    end
  end

  // Edge outputs are formed at half scale: (2s + t) >> 4 equals
  // (s + (t >> 1)) >> 3 for integers s and t.
  always_ff @(posedge clk) begin
    logic [103:0] left;
    logic [103:0] right;
    logic [103:0] sum;
    for (int k = 0; k < NEURONS; k++) begin
      logic signed [12:0] first;
      logic signed [12:0] second;
      first  = 13'($signed(half[12*(2*k) +: 12]));
      second = 13'($signed(half[12*(2*k + 1) +: 12]));
      if (stage_mode[5] == MODE_EDGE) begin
        out_a[4*k +: 4] <= sat4(first >>> 3);
        out_b[4*k +: 4] <= sat4(second >>> 3);
      end else begin
        out_a[4*k +: 4] <= sat4(first >>> 4);
        out_b[4*k +: 4] <= sat4(second >>> 4);
      end
      left[13*k +: 13]  = {!stage_valid[5], half[12*(2*k) +: 12]};
      right[13*k +: 13] = {!stage_valid[5], half[12*(2*k + 1) +: 12]};
    end
    sum = left + right;
    for (int k = 0; k < NEURONS; k++) total[12*k +: 12] <= sum[13*k +: 12];
  end

  // node update, h' = min(h + sat4(total >> 4), 15)
  wire [31:0] residual6;
  assign residual6 = residual[6];

  always_comb begin
    logic [39:0] left;
    logic [39:0] right;
    logic [39:0] sum;
    for (int k = 0; k < NEURONS; k++) begin
      left[5*k +: 5]  = {!stage_valid[6], residual6[4*k +: 4]};
      right[5*k +: 5] = {!stage_valid[6], sat4(13'($signed(total[12*k +: 12])) >>> 4)};
    end
    sum = left + right;
    for (int k = 0; k < NEURONS; k++)
      state[4*k +: 4] = sum[5*k + 4] ? 4'd15 : sum[5*k +: 4];
  end

  assign out_valid   = stage_valid[6] && stage_mode[6] != MODE_NODE;
  assign out_mode    = stage_mode[6];
  assign state_valid = stage_valid[6] && stage_mode[6] == MODE_NODE;

endmodule

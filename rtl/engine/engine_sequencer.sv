// ============================================================================
// engine_sequencer.sv : main array schedule and present-slot list
// ============================================================================

module engine_sequencer (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [7:0]   edges,
  input  logic [63:0]  nodes,
  output logic         done,

  output logic         phase_clear,

  output logic         edge_fetch,
  output logic [1:0]   edge_lanes,
  output logic [5:0]   edge_pair,
  output logic         edge_last,
  output logic [1:0]   edge_iteration,

  output logic         node_ahead,
  output logic [5:0]   node_ahead_slot,
  output logic         node_fetch,
  output logic [5:0]   node_slot,
  output logic [1:0]   node_iteration,

  output logic [1:0]   decode_fetch,
  output logic [11:0]  decode_slot
);

  // Each of the three iterations takes P + N + 16 local cycles, where
  // P = ceil(E/2): pair p is fetched in local cycle p and the node of list
  // entry i is read for its update in local cycle P + 9 + i. After the
  // iterations the nodes of list pair i are read for the decoder in local
  // cycle 2 + i. Done is
  // the last of 8 + 3 * (P + 8 + N + 8) + ceil(N/2) + 8 cycles counted from
  // the first edge fetch. The gaps follow from the pipeline depths: the sums
  // of an edge pair are stored 9 cycles after its fetch, a node state is
  // written 9 cycles after its read, and a score leaves 13 cycles after the
  // read of its state. Every output here comes one cycle after its local cycle.
  localparam int GAP_EDGE_NODE = 9;
  localparam int GAP_NODE_EDGE = 7;
  localparam int GAP_DECODE    = 2;
  localparam int TAIL          = 15;

  // ==========================================================================
  // Event sizes
  // ==========================================================================
  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) ones = ones + {3'b0, bits[i]};
  endfunction

  logic        running;
  logic [63:0] nodes_q;
  logic [7:0]  edge_count;
  logic [6:0]  pairs;
  logic [7:0][3:0] byte_count;
  logic [3:0][4:0] pair_count;
  logic [1:0][5:0] quad_count;
  logic [6:0]  node_count;
  logic [5:0]  node_pairs;
  logic [7:0]  period;

  always_ff @(posedge clk) begin
    if (start) begin
      edge_count <= edges;
      pairs      <= 7'((9'(edges) + 9'd1) >> 1);
    end
    for (int b = 0; b < 8; b++) byte_count[b] <= ones(nodes_q[8*b +: 8]);
    for (int p = 0; p < 4; p++) pair_count[p] <= 5'(byte_count[2*p]) + 5'(byte_count[2*p + 1]);
    for (int q = 0; q < 2; q++) quad_count[q] <= 6'(pair_count[2*q]) + 6'(pair_count[2*q + 1]);
    node_count <= 7'(quad_count[0]) + 7'(quad_count[1]);
    node_pairs <= 6'((8'(node_count) + 8'd1) >> 1);
    period     <= 8'(pairs) + 8'(node_count) + 8'(GAP_EDGE_NODE + GAP_NODE_EDGE);
  end

  // ==========================================================================
  // Present-slot list
  // ==========================================================================
  logic [63:0] remaining;
  logic [63:0] lowest;
  logic        lowest_valid;
  logic [5:0]  list_fill;
  logic [5:0]  list_even [32];
  logic [5:0]  list_odd  [32];

  logic [63:0] below;
  assign below = remaining - 64'd1;

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    encode = '0;
    for (int i = 0; i < 64; i++)
      if (one_hot[i]) encode = encode | 6'(i);
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      nodes_q      <= nodes;
      remaining    <= nodes;
      lowest_valid <= 1'b0;
      list_fill    <= '0;
    end else begin
      remaining    <= remaining & below;
      lowest       <= remaining & ~below;
      lowest_valid <= |remaining;
      if (lowest_valid) list_fill <= list_fill + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lowest_valid && !list_fill[0]) list_even[list_fill[5:1]] <= encode(lowest);
    if (lowest_valid &&  list_fill[0]) list_odd[list_fill[5:1]]  <= encode(lowest);
  end

  // ==========================================================================
  // Schedule
  // ==========================================================================
  logic [7:0]  local_cycle;
  logic [1:0]  iteration;
  logic        decoding;
  logic        in_edges;
  logic        in_nodes;
  logic        in_decode;
  logic [7:0]  node_index;
  logic [7:0]  decode_index;

  assign in_edges     = running && !decoding && local_cycle < 8'(pairs);
  // the list is read two cycles before the node read, for lookups ahead of it
  assign node_index   = local_cycle - 8'(pairs) - 8'(GAP_EDGE_NODE - 1);
  assign in_nodes     = running && !decoding && local_cycle >= 8'(pairs) + 8'(GAP_EDGE_NODE - 1)
                        && node_index < 8'(node_count);
  assign decode_index = local_cycle - 8'(GAP_DECODE);
  assign in_decode    = running && decoding && local_cycle >= 8'(GAP_DECODE)
                        && decode_index < 8'(node_pairs);

  always_ff @(posedge clk) begin
    done        <= 1'b0;
    phase_clear <= 1'b0;
    if (start) begin
      running     <= 1'b1;
      local_cycle <= '0;
      iteration   <= '0;
      decoding    <= 1'b0;
      phase_clear <= 1'b1;
    end else if (running) begin
      local_cycle <= local_cycle + 8'd1;
      if (!decoding && local_cycle == period - 8'd1) begin
        local_cycle <= '0;
        if (iteration == 2'd2) begin
          decoding <= 1'b1;
        end else begin
          iteration   <= iteration + 2'd1;
          phase_clear <= 1'b1;
        end
      end
      if (decoding && local_cycle == 8'(node_pairs) + 8'(TAIL)) begin
        done    <= 1'b1;
        running <= 1'b0;
      end
    end
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end
  end

  // ==========================================================================
  // Fetch outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    logic [5:0] even_slot;
    logic [5:0] odd_slot;

    edge_fetch     <= in_edges;
    edge_pair      <= local_cycle[5:0];
    edge_lanes     <= {8'({local_cycle[6:0], 1'b1}) < edge_count, 1'b1};
    edge_last      <= local_cycle == 8'(pairs) - 8'd1;
    edge_iteration <= iteration;

    even_slot      = list_even[node_index[5:1]];
    odd_slot       = list_odd[node_index[5:1]];
    node_ahead      <= in_nodes;
    node_ahead_slot <= node_index[0] ? odd_slot : even_slot;
    node_fetch      <= node_ahead;
    node_slot       <= node_ahead_slot;
    node_iteration  <= iteration;

    decode_fetch   <= {in_decode && {decode_index[6:0], 1'b1} < 8'(node_count), in_decode};
    decode_slot    <= {list_odd[decode_index[4:0]], list_even[decode_index[4:0]]};

    if (rst) begin
      edge_fetch   <= 1'b0;
      node_ahead   <= 1'b0;
      node_fetch   <= 1'b0;
      decode_fetch <= '0;
    end
  end

endmodule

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
  output logic         swap,
  output logic         copy,
  output logic [2:0]   copy_layer,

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
  // P = max(ceil(E/2), 27) and N = max(nodes, 16): pair p is fetched in local
  // cycle p and the node of list entry i is read for its update in local
  // cycle P + 9 + i. After the iterations the nodes of list pair i are read
  // for the decoder in local cycle 2 + i. Done is the last of
  // 8 + 3 * (P + 8 + N + 8) + ceil(nodes/2) + 8 cycles counted from the first
  // edge fetch. The gaps follow from the pipeline depths: the sums of an
  // edge pair are stored 9 cycles after its fetch, a node state is written 9
  // cycles after its read, and a score leaves 13 cycles after the read of its
  // state. Every output here comes one cycle after its local cycle.
  //
  // The floors on P and N give the weight copy of the next layer its time.
  // A copy starts with the swap of the phase before it and must end three
  // cycles ahead of the next swap: 34 words for a node layer, 18 for an edge
  // layer and 21 for the decoder.
  localparam int PAIRS_MIN     = 27;
  localparam int NODES_MIN     = 16;
  localparam int GAP_EDGE_NODE = 9;
  localparam int GAP_NODE_EDGE = 7;
  localparam int GAP_DECODE    = 2;
  localparam int TAIL          = 15;

  // ==========================================================================
  // Event sizes
  // ==========================================================================
  logic        running;
  logic [63:0] nodes_q;
  logic [7:0]  edge_count;
  logic [6:0]  pairs;
  logic [6:0]  node_count;
  logic [5:0]  node_pairs;
  logic [7:0]  period;
  logic [6:0]  edge_span;
  logic [6:0]  node_span;

  always_ff @(posedge clk) begin
    if (start) begin
      edge_count <= edges;
      pairs      <= 7'((9'(edges) + 9'd1) >> 1);
    end
    node_pairs <= 6'((8'(node_count) + 8'd1) >> 1);
    edge_span  <= pairs < 7'(PAIRS_MIN) ? 7'(PAIRS_MIN) : pairs;
    node_span  <= node_count < 7'(NODES_MIN) ? 7'(NODES_MIN) : node_count;
    period     <= 8'(edge_span) + 8'(node_span) + 8'(GAP_EDGE_NODE + GAP_NODE_EDGE);
  end

  // ==========================================================================
  // Present-slot list
  // ==========================================================================
  // The node mask is scanned two slots a cycle, so the list and its count
  // are complete 33 cycles after the start, before the first node read. An
  // entry at an even position goes to the even list, at an odd one to the
  // odd list, and a pair of entries goes to both.
  logic        scanning;
  logic [4:0]  scan;
  logic [5:0]  list_even [32];
  logic [5:0]  list_odd  [32];

  always_ff @(posedge clk) begin
    logic [1:0] found;
    found = nodes_q[2*scan +: 2];
    if (start) begin
      nodes_q    <= nodes;
      scanning   <= 1'b1;
      scan       <= '0;
      node_count <= '0;
    end else if (scanning) begin
      scan       <= scan + 5'd1;
      node_count <= node_count + 7'(found[0]) + 7'(found[1]);
      if (scan == 5'd31) scanning <= 1'b0;
    end
    if (rst) scanning <= 1'b0;
  end

  always_ff @(posedge clk) begin
    logic [1:0] found;
    logic [5:0] first;
    logic [5:0] second;
    found  = nodes_q[2*scan +: 2];
    first  = {scan, !found[0]};
    second = {scan, 1'b1};
    if (scanning && (node_count[0] ? found == 2'b11 : found != 2'b00))
      list_even[5'((node_count[5:0] + 6'd1) >> 1)] <= node_count[0] ? second : first;
    if (scanning && (node_count[0] ? found != 2'b00 : found == 2'b11))
      list_odd[node_count[5:1]] <= node_count[0] ? first : second;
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
  logic        edges_left;
  logic        last_pair;

  assign last_pair = local_cycle == 8'(pairs) - 8'd1;

  always_ff @(posedge clk) begin
    if (in_edges && last_pair) edges_left <= 1'b0;
    if (start) edges_left <= edges != 8'd0;
    if (running && !decoding && local_cycle == period - 8'd1) edges_left <= pairs != 7'd0;
    if (rst) edges_left <= 1'b0;
  end

  // the edge phase runs from local cycle 0 until the last pair is fetched
  assign in_edges     = running && !decoding && edges_left;
  // the list is read two cycles before the node read, for lookups ahead of it
  assign node_index   = local_cycle - 8'(edge_span) - 8'(GAP_EDGE_NODE - 1);
  assign in_nodes     = running && !decoding && local_cycle >= 8'(edge_span) + 8'(GAP_EDGE_NODE - 1)
                        && node_index < 8'(node_count);
  assign decode_index = local_cycle - 8'(GAP_DECODE);
  assign in_decode    = running && decoding && local_cycle >= 8'(GAP_DECODE)
                        && decode_index < 8'(node_pairs);

  // The working weights are swapped as the first item of a phase enters the
  // array, also when the phase has no items: local cycle 2 for edges,
  // P + 12 for nodes and 4 for the decoder.
  always_ff @(posedge clk) begin
    swap <= 1'b0;
    copy <= 1'b0;
    if (running && !decoding && local_cycle == 8'd1) begin
      swap       <= 1'b1;
      copy       <= 1'b1;
      copy_layer <= 3'd3 + {1'b0, iteration};
    end
    if (running && !decoding && local_cycle == 8'(edge_span) + 8'd11) begin
      swap       <= 1'b1;
      copy       <= 1'b1;
      copy_layer <= iteration == 2'd2 ? 3'd6 : {1'b0, iteration + 2'd1};
    end
    if (running && decoding && local_cycle == 8'd3) swap <= 1'b1;
    if (rst) begin
      swap <= 1'b0;
      copy <= 1'b0;
    end
  end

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
  // The node and decoder reads never meet, so they share one read port of
  // each list.
  logic [4:0] list_read;

  assign list_read = decoding ? decode_index[4:0] : node_index[5:1];

  always_ff @(posedge clk) begin
    logic [5:0] even_slot;
    logic [5:0] odd_slot;

    edge_fetch     <= in_edges;
    edge_pair      <= local_cycle[5:0];
    edge_lanes     <= {!(last_pair && edge_count[0]), 1'b1};
    edge_last      <= last_pair;
    edge_iteration <= iteration;

    even_slot      = list_even[list_read];
    odd_slot       = list_odd[list_read];
    node_ahead      <= in_nodes;
    node_ahead_slot <= node_index[0] ? odd_slot : even_slot;
    node_fetch      <= node_ahead;
    node_slot       <= node_ahead_slot;
    node_iteration  <= iteration;

    decode_fetch   <= {in_decode && {decode_index[6:0], 1'b1} < 8'(node_count), in_decode};
    decode_slot    <= {odd_slot, even_slot};

    if (rst) begin
      edge_fetch   <= 1'b0;
      node_ahead   <= 1'b0;
      node_fetch   <= 1'b0;
      decode_fetch <= '0;
    end
  end

endmodule

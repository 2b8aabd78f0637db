// ============================================================================
// graph_builder.sv : nodes, edges, labels and event record of one lane
// ============================================================================

module graph_builder (
  input  logic         clk,
  input  logic         rst,

  // Records of this lane's events
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [1:0]   rec_type,
  input  logic [149:0] rec_data,

  // Candidate writes into the shared stores
  output logic         candidate_write,
  output logic         fill_buffer,

  // Stub table
  output logic         lookup_request,
  output logic         edges_done,
  output logic [63:0]  present,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [5:0]   result_slot,
  input  logic [35:0]  result_owners,
  input  logic         lookup_finished,
  input  logic         lookup_cut,
  input  logic         table_released,

  // Feature store, one cycle latency
  output logic         feature_read,
  output logic [5:0]   feature_read_l,
  output logic [5:0]   feature_read_x,
  input  logic [35:0]  features_l,
  input  logic [35:0]  features_x,

  // Engine
  output logic         node_valid,
  input  logic         node_ready,
  output logic         node_bank,
  output logic [5:0]   node_slot,
  output logic [95:0]  node_x,
  output logic         edge_valid,
  input  logic         edge_ready,
  output logic         edge_bank,
  output logic [6:0]   edge_number,
  output logic [5:0]   edge_l,
  output logic [5:0]   edge_x,
  output logic [47:0]  edge_f,
  output logic         graph_valid,
  input  logic         graph_ready,
  output logic [59:0]  graph_info,
  output logic [7:0]   graph_edges,
  output logic [63:0]  graph_nodes,
  output logic [383:0] graph_labels,

  // Event record for the arbitration, buffer 0 in the low bits
  output logic [15:0]  record_threshold,
  output logic [19:0]  record_age,
  input  logic         record_release,
  input  logic         record_release_buffer,
  input  logic         label_read_buffer,
  input  logic [11:0]  label_read_slot,
  output logic [11:0]  label_read_label,
  output logic [1:0]   bank_in_use
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] ARRIVE = 3'd1;
  localparam logic [2:0] BUILD  = 3'd2;
  localparam logic [2:0] GRAPH  = 3'd3;
  localparam logic [2:0] COPY   = 3'd4;

  localparam logic [9:0] AGE_LIMIT = 10'd1023;

  logic [2:0]   state;
  logic [1:0]   buffer_busy;
  logic [59:0]  info_0;
  logic [59:0]  info_1;
  logic [59:0]  info;
  logic [9:0]   age_0;
  logic [9:0]   age_1;
  logic [383:0] labels;
  logic [5:0]   x_label;
  logic [7:0]   edge_count;
  logic         overflow;
  logic         finished;
  logic         released;
  logic         cut;
  logic [3:0]   copy_index;
  logic         copy_done;
  logic [5:0]   record_read_0 [4];
  logic [5:0]   record_read_1 [4];

  logic         take;
  logic         take_start;
  logic         take_candidate;
  logic         take_end;
  logic         node_free;
  logic         pipeline_empty;
  logic         merge_valid;
  logic         event_clear;

  // ==========================================================================
  // Record input
  // ==========================================================================
  assign node_free = !node_valid || node_ready;

  always_comb begin
    case (state)
      IDLE:    rec_ready = rec_type != rouen_pkg::REC_START || !buffer_busy[fill_buffer];
      ARRIVE:  rec_ready = rec_type == rouen_pkg::REC_END || (rec_type == rouen_pkg::REC_CAND && node_free);
      default: rec_ready = 1'b0;
    endcase
  end

  assign take           = rec_valid && rec_ready;
  assign take_start     = take && state == IDLE && rec_type == rouen_pkg::REC_START;
  assign take_candidate = take && state == ARRIVE && rec_type == rouen_pkg::REC_CAND;
  assign take_end       = take && state == ARRIVE && rec_type == rouen_pkg::REC_END;

  assign candidate_write = take_candidate;

  // ==========================================================================
  // Nodes as candidates arrive
  // ==========================================================================
  logic [95:0] arriving_x;

  node_features arriving_features (
    .candidate (rec_data[139:0]),
    .node_x    (arriving_x)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid <= 1'b0;
    end else if (take_candidate) begin
      node_valid <= 1'b1;
      node_slot  <= rec_data[149:144];
      node_x     <= arriving_x;
    end else if (node_ready) begin
      node_valid <= 1'b0;
    end
  end

  assign node_bank = info[16];

  // ==========================================================================
  // Edge former
  // ==========================================================================
  // Stage A picks the edges of one slot, B merges labels and reads features,
  // C holds the features, D forms the edge inputs. All stages hold together
  // while the engine does not take an edge.
  logic        a_valid;
  logic        a_first;
  logic [5:0]  a_slot;
  logic [35:0] a_owners;
  logic [17:0] a_counts;
  logic [5:0]  a_remaining;
  logic        a_emit;
  logic        a_drop;
  logic        a_free;
  logic [5:0]  a_low_bit;
  logic        a_last;
  logic [5:0]  a_owner;
  logic [2:0]  a_count;

  logic        b_valid;
  logic        b_first;
  logic [5:0]  b_l;
  logic [5:0]  b_x;
  logic [2:0]  b_count;
  logic [6:0]  b_number;

  logic        c_valid;
  logic [5:0]  c_l;
  logic [5:0]  c_x;
  logic [2:0]  c_count;
  logic [6:0]  c_number;

  logic        d_valid;
  logic [5:0]  d_l;
  logic [5:0]  d_x;
  logic [2:0]  d_count;
  logic [6:0]  d_number;
  logic [35:0] d_features_l;
  logic [35:0] d_features_x;
  logic [47:0] d_edge_f;

  logic        stall;

  logic [5:0]  incoming_owner [6];
  logic [5:0]  incoming_first;
  logic [2:0]  incoming_count [6];
  logic [17:0] incoming_counts;

  // Distinct owners, each first found at its lowest stub, with the number of stubs that found it
  always_comb begin
    for (int j = 0; j < 6; j++) incoming_owner[j] = result_owners[6*j +: 6];
    for (int j = 0; j < 6; j++) begin
      incoming_first[j] = incoming_owner[j] != result_slot;
      incoming_count[j] = '0;
      for (int k = 0; k < 6; k++) begin
        if (incoming_owner[k] == incoming_owner[j] && incoming_owner[k] != result_slot) begin
          incoming_count[j] = incoming_count[j] + 1'b1;
          if (k < j) incoming_first[j] = 1'b0;
        end
      end
      incoming_counts[3*j +: 3] = incoming_count[j];
    end
  end

  assign stall = edge_valid && !edge_ready;

  // Lowest remaining edge, with its owner and count
  always_comb begin
    a_low_bit = '0;
    a_owner   = '0;
    a_count   = '0;
    for (int j = 5; j >= 0; j--) begin
      if (a_remaining[j]) begin
        a_low_bit = 6'd1 << j;
        a_owner   = a_owners[6*j +: 6];
        a_count   = a_counts[3*j +: 3];
      end
    end
  end

  // Once 128 edges are numbered, every later edge is dropped without a cycle of its own
  assign a_last       = a_remaining == a_low_bit;
  assign a_drop       = a_valid && edge_count[7];
  assign a_emit       = a_valid && !edge_count[7] && !stall;
  assign a_free       = !a_valid || a_drop || (a_emit && a_last);
  assign result_ready = state == BUILD && a_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (result_valid && result_ready) begin
      a_valid     <= incoming_first != '0 && !edge_count[7];
      a_first     <= 1'b1;
      a_slot      <= result_slot;
      a_owners    <= result_owners;
      a_counts    <= incoming_counts;
      a_remaining <= incoming_first;
    end else if (a_drop) begin
      a_valid <= 1'b0;
    end else if (a_emit) begin
      a_first     <= 1'b0;
      a_remaining <= a_remaining & ~a_low_bit;
      if (a_last) a_valid <= 1'b0;
    end
  end

  assign feature_read   = b_valid && !stall;
  assign feature_read_l = b_l;
  assign feature_read_x = b_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid    <= 1'b0;
      c_valid    <= 1'b0;
      d_valid    <= 1'b0;
      edge_valid <= 1'b0;
    end else if (!stall) begin
      b_valid  <= a_emit;
      b_first  <= a_first;
      b_l      <= a_owner;
      b_x      <= a_slot;
      b_count  <= a_count;
      b_number <= edge_count[6:0];

      c_valid  <= b_valid;
      c_l      <= b_l;
      c_x      <= b_x;
      c_count  <= b_count;
      c_number <= b_number;

      d_valid      <= c_valid;
      d_l          <= c_l;
      d_x          <= c_x;
      d_count      <= c_count;
      d_number     <= c_number;
      d_features_l <= features_l;
      d_features_x <= features_x;

      edge_valid  <= d_valid;
      edge_l      <= d_l;
      edge_x      <= d_x;
      edge_number <= d_number;
      edge_f      <= d_edge_f;
    end
  end

  edge_features pair_features (
    .features_l (d_features_l),
    .features_x (d_features_x),
    .count      (d_count),
    .edge_f     (d_edge_f)
  );

  assign edge_bank      = info[16];
  assign pipeline_empty = !a_valid && !b_valid && !c_valid && !d_valid && !edge_valid && !merge_valid;
  assign edges_done     = finished && pipeline_empty;

  // ==========================================================================
  // Labels: the larger label of a new edge is rewritten to the smaller one
  // ==========================================================================
  // Stage B decides the merge and the rewrite of all 64 labels follows one
  // cycle later. The next edge's read forwards that pending rewrite, which
  // keeps the wide read multiplexer out of the rewrite compare.
  logic [383:0] label_planes;
  logic [5:0]   label_read;
  logic [5:0]   label_of_l;
  logic [5:0]   label_of_x;
  logic [5:0]   label_low;
  logic [5:0]   label_high;
  logic [5:0]   merge_low;
  logic [5:0]   merge_high;
  logic         b_merge;
  logic         label_forward;
  logic         read_below;
  logic         forward_below;
  logic         l_below;

  // Bit planes make the read six 64-way single-bit multiplexers
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      for (int k = 0; k < 6; k++) label_planes[64*k + s] = labels[6*s + k];
    end
    for (int k = 0; k < 6; k++) label_read[k] = label_planes[{3'(k), b_l}];
  end

  // The later end has its own slot as label until its first edge. Both
  // orderings are compared while the forwarding is decided.
  assign label_forward = merge_valid && label_read == merge_high;
  assign label_of_l    = label_forward ? merge_low : label_read;
  assign label_of_x    = b_first ? b_x : x_label;
  assign read_below    = label_read < label_of_x;
  assign forward_below = merge_low < label_of_x;
  assign l_below       = label_forward ? forward_below : read_below;
  assign label_low     = l_below ? label_of_l : label_of_x;
  assign label_high    = l_below ? label_of_x : label_of_l;
  assign b_merge       = b_valid && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= b_merge && label_low != label_high;
      merge_low   <= label_low;
      merge_high  <= label_high;
    end
  end

  always_ff @(posedge clk) begin
    if (b_merge) x_label <= label_low;
  end

  always_ff @(posedge clk) begin
    if (event_clear) begin
      for (int s = 0; s < 64; s++) labels[6*s +: 6] <= 6'(s);
    end else if (state == COPY) begin
      labels[359:0] <= labels[383:24];
    end else if (merge_valid) begin
      for (int s = 0; s < 64; s++) begin
        if (labels[6*s +: 6] == merge_high) labels[6*s +: 6] <= merge_low;
      end
    end
  end

  // ==========================================================================
  // Event sequence
  // ==========================================================================
  // The state of an event is cleared when it ends, not at the next START,
  // so that the START record does not fan out to every per-event register.
  assign event_clear = rst || (state == COPY && copy_done && released);

  always_ff @(posedge clk) begin
    if (event_clear) begin
      present    <= '0;
      edge_count <= '0;
      overflow   <= 1'b0;
      finished   <= 1'b0;
      released   <= 1'b0;
      cut        <= 1'b0;
    end else begin
      if (take_candidate) present[rec_data[149:144]] <= 1'b1;
      if (a_emit)         edge_count <= edge_count + 1'b1;
      if (a_drop)         overflow   <= 1'b1;
      if (result_valid && result_ready && incoming_first != '0 && edge_count[7]) overflow <= 1'b1;
      if (take_end && present == '0) begin
        finished <= 1'b1;
        released <= 1'b1;
      end
      if (lookup_finished) begin
        finished <= 1'b1;
        cut      <= lookup_cut;
      end
      if (table_released) released <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      fill_buffer    <= 1'b0;
      lookup_request <= 1'b0;
      graph_valid    <= 1'b0;
      copy_index     <= '0;
      copy_done      <= 1'b0;
    end else begin
      if (table_released) lookup_request <= 1'b0;

      case (state)
        IDLE: begin
          if (take_start) state <= ARRIVE;
        end

        ARRIVE: begin
          if (take_end) begin
            state          <= BUILD;
            lookup_request <= present != '0;
          end
        end

        BUILD: begin
          if (finished && pipeline_empty && !node_valid) begin
            state       <= GRAPH;
            graph_valid <= 1'b1;
          end
        end

        GRAPH: begin
          if (graph_ready) begin
            state       <= COPY;
            graph_valid <= 1'b0;
            copy_index  <= '0;
            copy_done   <= 1'b0;
          end
        end

        default: begin
          if (!copy_done) begin
            copy_index <= copy_index + 1'b1;
            if (copy_index == 4'd15) copy_done <= 1'b1;
          end
          if (copy_done && released) begin
            state       <= IDLE;
            fill_buffer <= !fill_buffer;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Event info and buffer ownership
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= '0;
    end else begin
      if (take_start)     buffer_busy[fill_buffer]           <= 1'b1;
      if (record_release) buffer_busy[record_release_buffer] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      if (fill_buffer) info_1 <= {35'd0, rec_data[24:0]};
      else             info_0 <= {35'd0, rec_data[24:0]};
    end else if (take_end) begin
      if (fill_buffer) {info_1[58], info_1[56:25]} <= {rec_data[32], rec_data[31:0]};
      else             {info_0[58], info_0[56:25]} <= {rec_data[32], rec_data[31:0]};
    end else if (state == BUILD && finished && pipeline_empty && !node_valid) begin
      if (fill_buffer) {info_1[59], info_1[57]} <= {cut, overflow};
      else             {info_0[59], info_0[57]} <= {cut, overflow};
    end
  end

  assign info = fill_buffer ? info_1 : info_0;

  always_ff @(posedge clk) begin
    if (take_start && !fill_buffer) age_0 <= '0;
    else if (age_0 != AGE_LIMIT)    age_0 <= age_0 + 1'b1;
    if (take_start && fill_buffer)  age_1 <= '0;
    else if (age_1 != AGE_LIMIT)    age_1 <= age_1 + 1'b1;
  end

  assign bank_in_use[0] = (buffer_busy[0] && !info_0[16]) || (buffer_busy[1] && !info_1[16]);
  assign bank_in_use[1] = (buffer_busy[0] && info_0[16]) || (buffer_busy[1] && info_1[16]);

  assign record_threshold = {info_1[24:17], info_0[24:17]};
  assign record_age       = {age_1, age_0};

  // ==========================================================================
  // Graph bundle
  // ==========================================================================
  assign graph_info   = info;
  assign graph_edges  = edge_count;
  assign graph_nodes  = present;
  assign graph_labels = labels;

  // ==========================================================================
  // Label record, four labels a cycle, one copy per score lane
  // ==========================================================================
  // The copy takes 16 cycles after the engine took the graph, far less than
  // the engine needs before its first score.
  for (genvar r = 0; r < 4; r++) begin : record_gen
    logic [5:0] record_labels_0 [32];
    logic [5:0] record_labels_1 [32];

    always_ff @(posedge clk) begin
      if (state == COPY && !copy_done) begin
        record_labels_0[{fill_buffer, copy_index}] <= labels[6*r +: 6];
        record_labels_1[{fill_buffer, copy_index}] <= labels[6*r +: 6];
      end
    end

    assign record_read_0[r] = record_labels_0[{label_read_buffer, label_read_slot[5:2]}];
    assign record_read_1[r] = record_labels_1[{label_read_buffer, label_read_slot[11:8]}];
  end

  assign label_read_label[5:0]  = record_read_0[label_read_slot[1:0]];
  assign label_read_label[11:6] = record_read_1[label_read_slot[7:6]];

endmodule

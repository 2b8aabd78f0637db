// ============================================================================
// builder_pair.sv : two lane builders sharing stub table and edge former
// ============================================================================

module builder_pair (
  input  logic          clk,
  input  logic          rst,
  output logic          sweeping,

  // Records, builder 0 in the low bits
  input  logic [1:0]    rec_valid,
  output logic [1:0]    rec_ready,
  input  logic [1:0]    rec_type,
  input  logic [149:0]  rec_data,

  // Candidate writes into the track store
  output logic [1:0]    candidate_write,
  output logic [1:0]    fill_buffer,

  // Engines
  output logic [1:0]    node_valid,
  input  logic [1:0]    node_ready,
  output logic [1:0]    node_bank,
  output logic [11:0]   node_slot,
  output logic [191:0]  node_x,
  output logic [1:0]    edge_valid,
  input  logic [1:0]    edge_ready,
  output logic [1:0]    edge_bank,
  output logic [13:0]   edge_number,
  output logic [11:0]   edge_l,
  output logic [11:0]   edge_x,
  output logic [95:0]   edge_f,
  output logic [1:0]    graph_valid,
  input  logic [1:0]    graph_ready,
  output logic [119:0]  graph_info,
  output logic [15:0]   graph_edges,
  output logic [127:0]  graph_nodes,
  output logic [767:0]  graph_labels,

  // Event records for the arbitration units
  output logic [31:0]   record_threshold,
  output logic [39:0]   record_age,
  input  logic [1:0]    record_release,
  input  logic [1:0]    record_release_buffer,
  input  logic [1:0]    label_read_buffer,
  input  logic [23:0]   label_read_slot,
  output logic [23:0]   label_read_label,
  output logic [3:0]    bank_in_use
);

  logic [1:0]   lookup_request;
  logic         lookup_client;
  logic         table_released;
  logic [63:0]  present [2];
  logic [7:0]   row_released [2];
  logic [5:0]   stub_read_slot;
  logic         stub_read_enable;
  logic [106:0] stub_data;
  logic         row_valid;
  logic         row_client;
  logic         row_marker;
  logic         row_cut;
  logic         row_overflow;
  logic [5:0]   row_slot;
  logic [35:0]  row_owners;
  logic [5:0]   row_first;
  logic [17:0]  row_counts;
  logic         row_pop;
  logic [1:0]   hold;
  logic [1:0]   copying;
  logic [3:0]   copy_index [2];
  logic [1:0]   event_clear;
  logic [1:0]   lane_edge_bank;
  logic         former_busy;
  logic         former_owner;
  logic         finished;
  logic         cut;
  logic         overflow;
  logic         former_done;
  logic [7:0]   edge_count;
  logic [383:0] labels;
  logic [23:0]  label_group;

  // ==========================================================================
  // Stub and feature stores, rows by builder and slot
  // ==========================================================================
  // The record stream carries one candidate a cycle for all lanes, so the
  // two builders never write in the same cycle. Each stub is stored as bank
  // and address, with its valid and repeat bits and the number of earlier
  // valid stubs of its bank, which keeps the decode off the slow block
  // output.
  logic         store_write;
  logic [6:0]   store_row;
  logic [106:0] store_data;
  logic [13:0]  stub_id [6];
  logic [2:0]   stub_bank [6];
  logic [5:0]   stub_valid;
  logic [5:0]   stub_repeat;
  logic [2:0]   stub_prefix [6];
  // The stub row of a slot is read into the table's decode stage, so the
  // store is block RAM with the read register as its output.
  (* ram_style = "block", no_rw_check *) logic [106:0] stub_store [128];

  assign store_write = |candidate_write;
  assign store_row   = {candidate_write[1], rec_data[149:144]};

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      stub_id[j]             = rec_data[14*j +: 14];
      stub_valid[j]          = stub_id[j] != 14'h3FFF;
      stub_bank[j]           = stub_id[j][2:0] ^ stub_id[j][5:3] ^ stub_id[j][8:6] ^ stub_id[j][11:9] ^
                               {1'b0, stub_id[j][13:12]};
      store_data[14*j +: 14] = {stub_bank[j], stub_id[j][13:3]};
    end
    for (int j = 0; j < 6; j++) begin
      stub_repeat[j] = 1'b0;
      stub_prefix[j] = '0;
      for (int k = 0; k < j; k++) begin
        if (stub_valid[k] && stub_id[k] == stub_id[j])     stub_repeat[j] = 1'b1;
        if (stub_valid[k] && stub_bank[k] == stub_bank[j]) stub_prefix[j] = stub_prefix[j] + 1'b1;
      end
    end
    store_data[95:84]  = {stub_repeat, stub_valid};
    store_data[106:96] = {stub_prefix[5], stub_prefix[4], stub_prefix[3][1:0], stub_prefix[2][1:0],
                          stub_prefix[1][0]};
  end

  always_ff @(posedge clk) begin
    if (store_write) stub_store[store_row] <= store_data;
  end

  always_ff @(posedge clk) begin
    if (stub_read_enable) stub_data <= stub_store[{lookup_client, stub_read_slot}];
  end

  // Features of both lanes, two copies so that the earlier and the later end
  // of an edge have a read port each. A slot is never read while it is
  // written, so the stores are block RAM without a collision bypass.
  (* ram_style = "block", no_rw_check *) logic [35:0] feature_store_l [128];
  (* ram_style = "block", no_rw_check *) logic [35:0] feature_store_x [128];

  always_ff @(posedge clk) begin
    if (store_write) begin
      feature_store_l[store_row] <= rec_data[131:96];
      feature_store_x[store_row] <= rec_data[131:96];
    end
  end

  // ==========================================================================
  // Stub table
  // ==========================================================================
  stub_table lookup_table (
    .clk              (clk),
    .rst              (rst),
    .sweeping         (sweeping),
    .lookup_request   (lookup_request),
    .lookup_client    (lookup_client),
    .table_released   (table_released),
    .present          (present[lookup_client]),
    .row_released     (row_released[lookup_client]),
    .stub_read_slot   (stub_read_slot),
    .stub_read_enable (stub_read_enable),
    .stub_data        (stub_data),
    .row_valid        (row_valid),
    .row_client       (row_client),
    .row_marker       (row_marker),
    .row_cut          (row_cut),
    .row_overflow     (row_overflow),
    .row_slot         (row_slot),
    .row_owners       (row_owners),
    .row_first        (row_first),
    .row_counts       (row_counts),
    .row_pop          (row_pop)
  );

  // ==========================================================================
  // Builders
  // ==========================================================================
  for (genvar i = 0; i < 2; i++) begin : builder_gen
    graph_builder builder (
      .clk                   (clk),
      .rst                   (rst),
      .rec_valid             (rec_valid[i]),
      .rec_ready             (rec_ready[i]),
      .rec_type              (rec_type),
      .rec_data              (rec_data),
      .candidate_write       (candidate_write[i]),
      .fill_buffer           (fill_buffer[i]),
      .lookup_request        (lookup_request[i]),
      .present               (present[i]),
      .row_released          (row_released[i]),
      .table_released        (table_released && lookup_client == i[0]),
      .former_finished       (finished && former_busy && former_owner == i[0]),
      .former_done           (former_done),
      .former_cut            (cut),
      .former_overflow       (overflow),
      .label_group           (label_group),
      .hold                  (hold[i]),
      .copying               (copying[i]),
      .copy_index            (copy_index[i]),
      .event_clear           (event_clear[i]),
      .node_valid            (node_valid[i]),
      .node_ready            (node_ready[i]),
      .node_bank             (node_bank[i]),
      .node_slot             (node_slot[6*i +: 6]),
      .node_x                (node_x[96*i +: 96]),
      .edge_bank             (lane_edge_bank[i]),
      .graph_valid           (graph_valid[i]),
      .graph_ready           (graph_ready[i]),
      .graph_info            (graph_info[60*i +: 60]),
      .graph_nodes           (graph_nodes[64*i +: 64]),
      .record_threshold      (record_threshold[16*i +: 16]),
      .record_age            (record_age[20*i +: 20]),
      .record_release        (record_release[i]),
      .record_release_buffer (record_release_buffer[i]),
      .label_read_buffer     (label_read_buffer[i]),
      .label_read_slot       (label_read_slot[12*i +: 12]),
      .label_read_label      (label_read_label[12*i +: 12]),
      .bank_in_use           (bank_in_use[2*i +: 2])
    );
  end

  // ==========================================================================
  // Edge former, shared by the two builders
  // ==========================================================================
  // A lane holds the former from its first row until its label record is
  // copied, and the rows of the other lane wait in the row queue until then.
  // The lanes of a pair end their events 300 cycles apart, so a lane waits
  // only when the engine of its partner is slow to take the partner's graph.
  logic release_former;

  assign release_former = event_clear[former_owner];

  always_ff @(posedge clk) begin
    if (rst) begin
      former_busy  <= 1'b0;
      former_owner <= 1'b0;
    end else if (release_former) begin
      former_busy <= 1'b0;
    end else if (row_pop && !former_busy) begin
      former_busy  <= 1'b1;
      former_owner <= row_client;
    end
  end

  // Stage A picks the edges of one slot and addresses the feature stores, B
  // reads the label of the earlier end, C merges labels and forms the edge
  // inputs. All stages hold together while the engine does not take an edge.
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
  logic        c_first;
  logic [5:0]  c_label;
  logic [5:0]  label_read;
  logic [5:0]  c_l;
  logic [5:0]  c_x;
  logic [2:0]  c_count;
  logic [6:0]  c_number;

  logic [35:0] stored_l;
  logic [35:0] stored_x;
  logic [35:0] features_l;
  logic [35:0] features_x;
  logic [47:0] c_edge_f;

  logic        out_valid;
  logic [6:0]  out_number;
  logic [5:0]  out_l;
  logic [5:0]  out_x;
  logic [47:0] out_f;

  logic        stall;
  logic        row_take;
  logic        row_allowed;

  assign stall = out_valid && !edge_ready[former_owner];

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
  assign a_last      = a_remaining == a_low_bit;
  assign a_drop      = a_valid && edge_count[7];
  assign a_emit      = a_valid && !edge_count[7] && !stall && !hold[former_owner];
  assign a_free      = !a_valid || a_drop || (a_emit && a_last);
  assign row_allowed = !former_busy || row_client == former_owner;
  assign row_pop     = row_valid && row_allowed && a_free;
  assign row_take    = row_pop && !row_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (row_take) begin
      a_valid     <= row_first != '0 && !edge_count[7];
      a_first     <= 1'b1;
      a_slot      <= row_slot;
      a_owners    <= row_owners;
      a_counts    <= row_counts;
      a_remaining <= row_first;
    end else if (a_drop) begin
      a_valid <= 1'b0;
    end else if (a_emit) begin
      a_first     <= 1'b0;
      a_remaining <= a_remaining & ~a_low_bit;
      if (a_last) a_valid <= 1'b0;
    end
  end

  // The stores are addressed from stage A and their output is registered
  // once more in stage B, so the slow block output does not reach the edge
  // inputs
  always_ff @(posedge clk) begin
    if (!stall) begin
      stored_l   <= feature_store_l[{former_owner, a_owner}];
      stored_x   <= feature_store_x[{former_owner, a_slot}];
      features_l <= stored_l;
      features_x <= stored_x;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid   <= 1'b0;
      c_valid   <= 1'b0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      b_valid  <= a_emit;
      b_first  <= a_first;
      b_l      <= a_owner;
      b_x      <= a_slot;
      b_count  <= a_count;
      b_number <= edge_count[6:0];

      c_valid  <= b_valid;
      c_first  <= b_first;
      c_label  <= label_read;
      c_l      <= b_l;
      c_x      <= b_x;
      c_count  <= b_count;
      c_number <= b_number;

      out_valid  <= c_valid;
      out_l      <= c_l;
      out_x      <= c_x;
      out_number <= c_number;
      out_f      <= c_edge_f;
    end
  end

  edge_features pair_features (
    .features_l (features_l),
    .features_x (features_x),
    .count      (c_count),
    .edge_f     (c_edge_f)
  );

  assign former_done = !a_valid && !b_valid && !c_valid && (!out_valid || edge_ready[former_owner]);

  for (genvar i = 0; i < 2; i++) begin : edge_gen
    assign edge_valid[i]           = out_valid && former_owner == i[0];
    assign edge_bank[i]            = lane_edge_bank[i];
    assign edge_number[7*i +: 7]   = out_number;
    assign edge_l[6*i +: 6]        = out_l;
    assign edge_x[6*i +: 6]        = out_x;
    assign edge_f[48*i +: 48]      = out_f;
    assign graph_edges[8*i +: 8]   = edge_count;
    assign graph_labels[384*i +: 384] = labels;
  end

  // ==========================================================================
  // Labels: the larger label of a new edge is rewritten to the smaller one
  // ==========================================================================
  // The label of the earlier end is read in stage B and registered, which
  // keeps the wide read multiplexer away from the merge decision. Stage C
  // decides, and the rewrite of all 64 labels follows one cycle later, so
  // the read has not yet seen the two latest decisions. Both are kept and
  // applied to the read value in stage C.
  logic [3:0]   group_select;
  logic [5:0]   label_step;
  logic [5:0]   label_of_l;
  logic [5:0]   label_of_x;
  logic [5:0]   label_low;
  logic [5:0]   label_high;
  logic [5:0]   x_label;
  logic         merge_valid;
  logic [5:0]   merge_low;
  logic [5:0]   merge_high;
  logic         latest_valid;
  logic [5:0]   latest_low;
  logic [5:0]   latest_high;
  logic         older_valid;
  logic [5:0]   older_low;
  logic [5:0]   older_high;
  logic         c_merge;
  logic         l_below;

  // One set of group multiplexers serves the edge read and the record copy
  assign group_select = copying[former_owner] ? copy_index[former_owner] : b_l[5:2];
  assign label_group  = labels[24*group_select +: 24];
  assign label_read   = label_group[6*b_l[1:0] +: 6];

  // The later end has its own slot as label until its first edge
  assign label_step = older_valid && c_label == older_high ? older_low : c_label;
  assign label_of_l = latest_valid && label_step == latest_high ? latest_low : label_step;
  assign label_of_x = c_first ? c_x : x_label;
  assign l_below    = label_of_l < label_of_x;
  assign label_low  = l_below ? label_of_l : label_of_x;
  assign label_high = l_below ? label_of_x : label_of_l;
  assign c_merge    = c_valid && !stall;

  // The two decisions are dropped with the event, so that the first edges
  // of the next event read its fresh labels
  always_ff @(posedge clk) begin
    if (rst || release_former) begin
      merge_valid  <= 1'b0;
      latest_valid <= 1'b0;
      older_valid  <= 1'b0;
    end else begin
      merge_valid <= c_merge && label_low != label_high;
      merge_low   <= label_low;
      merge_high  <= label_high;
      if (c_merge) begin
        latest_valid <= label_low != label_high;
        latest_low   <= label_low;
        latest_high  <= label_high;
        older_valid  <= latest_valid;
        older_low    <= latest_low;
        older_high   <= latest_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_merge) x_label <= label_low;
  end

  // Each label loads the shared smaller label through its clock enable. A
  // label never exceeds its own slot, so label s keeps only the bits that s
  // needs and the upper bits read as 0. The rewrite then also requires the
  // upper bits of the larger label to be 0.
  logic [6:0] high_zero_above;

  always_comb begin
    for (int w = 0; w < 7; w++) high_zero_above[w] = (merge_high >> w) == '0;
  end

  for (genvar s = 0; s < 64; s++) begin : label_gen
    localparam int WIDTH = s < 2 ? 1 : $clog2(s + 1);

    logic [WIDTH-1:0] label;

    always_ff @(posedge clk) begin
      if (rst || release_former)
        label <= WIDTH'(s);
      else if (merge_valid && high_zero_above[WIDTH] && label == merge_high[WIDTH-1:0])
        label <= merge_low[WIDTH-1:0];
    end

    assign labels[6*s +: 6] = 6'(label);
  end

  // ==========================================================================
  // Edge count and end flags of the held event
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst || release_former) begin
      edge_count <= '0;
      overflow   <= 1'b0;
      finished   <= 1'b0;
      cut        <= 1'b0;
    end else begin
      if (a_emit) edge_count <= edge_count + 1'b1;
      if (a_drop) overflow   <= 1'b1;
      if (row_take && row_first != '0 && edge_count[7]) overflow <= 1'b1;
      if (row_pop && row_marker) begin
        finished <= 1'b1;
        cut      <= row_cut;
        if (row_overflow) overflow <= 1'b1;
      end
    end
  end

endmodule

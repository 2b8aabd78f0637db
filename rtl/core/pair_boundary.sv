// ============================================================================
// pair_boundary.sv : builder pair with the registers of its region
// ============================================================================

module pair_boundary (
  input  logic                clk,
  input  logic                rst,
  output logic                sweeping,

  // Record link from the dispatcher, lane bit, type and data
  input  logic                record_valid,
  input  logic [152:0]        record_data,
  output logic                record_credit,

  // Track words of the candidates taken, builder 0 in the low bits, with
  // the record buffer and bit 2 of the event number of each builder
  output logic [1:0]          track_write,
  output logic [1:0]          track_fill,
  output logic [1:0]          track_event,
  output logic [5:0]          track_slot,
  output logic [55:0]         track_word,

  // Node and edge links to the engines, builder 0 in the low bits. A
  // transfer is a node {0, bank, slot, x} or an edge with 1 on top and
  // {bank, number, L, X, f} in its low 68 bits.
  output logic [1:0]          item_valid,
  output logic [1:0][103:0]   item_data,
  input  logic [1:0]          item_credit,

  // Graph bundles, held from the offer until the engine's taken pulse
  output logic [1:0]          graph_offer,
  input  logic [1:0]          graph_taken,
  output logic [119:0]        graph_info,
  output logic [15:0]         graph_edges,
  output logic [127:0]        graph_nodes,
  output logic [767:0]        graph_labels,

  // Event records for the arbitration units
  output logic [31:0]         record_threshold,
  output logic [39:0]         record_age,
  input  logic [1:0]          record_release,
  input  logic [1:0]          record_release_buffer,
  input  logic [1:0]          label_read_buffer,
  input  logic [23:0]         label_read_slot,
  output logic [23:0]         label_read_label,

  output logic [1:0]          bank_level
);

  // ==========================================================================
  // Record link
  // ==========================================================================
  logic         head_valid;
  logic         head_ready;
  logic [152:0] head;
  logic         entry_valid;
  logic [152:0] entry;
  logic [1:0]   rec_valid;
  logic [1:0]   rec_ready;
  logic         unit_sweeping;

  // The record's head is registered, because the stub row formed from it
  // reaches the stub store's write port in the same cycle
  boundary_receive #(.WIDTH (153), .HEAD_REGISTER (1'b1)) record_link (
    .clk         (clk),
    .rst         (rst),
    .link_valid  (record_valid),
    .link_data   (record_data),
    .link_credit (record_credit),
    .out_valid   (head_valid),
    .out_ready   (head_ready),
    .out_data    (head),
    .entry_valid (entry_valid),
    .entry_data  (entry),
    .held        ()
  );

  assign rec_valid  = head_valid ? {head[152], !head[152]} : 2'b00;
  assign head_ready = (rec_valid & rec_ready) != 2'b00;

  always_ff @(posedge clk) begin
    if (rst) sweeping <= 1'b1;
    else     sweeping <= unit_sweeping;
  end

  // ==========================================================================
  // Builder pair
  // ==========================================================================
  logic [1:0]   unit_node_valid;
  logic [1:0]   unit_node_ready;
  logic [1:0]   unit_node_bank;
  logic [11:0]  unit_node_slot;
  logic [191:0] unit_node_x;
  logic [1:0]   unit_edge_valid;
  logic [1:0]   unit_edge_ready;
  logic [1:0]   unit_edge_bank;
  logic [13:0]  unit_edge_number;
  logic [11:0]  unit_edge_l;
  logic [11:0]  unit_edge_x;
  logic [95:0]  unit_edge_f;
  logic [1:0]   unit_graph_valid;
  logic [1:0]   taken_seen;
  logic [1:0]   release_seen;
  logic [1:0]   release_buffer_seen;
  logic [1:0]   read_buffer_seen;
  logic [23:0]  read_slot_seen;
  logic [23:0]  read_label;
  logic [3:0]   unit_bank_in_use;
  logic [1:0]   candidate_write;
  logic [1:0]   fill_buffer;

  builder_pair unit (
    .clk                   (clk),
    .rst                   (rst),
    .sweeping              (unit_sweeping),
    .rec_valid             (rec_valid),
    .rec_ready             (rec_ready),
    .rec_type              (head[151:150]),
    .rec_data              (head[149:0]),
    .candidate_write       (candidate_write),
    .fill_buffer           (fill_buffer),
    .node_valid            (unit_node_valid),
    .node_ready            (unit_node_ready),
    .node_bank             (unit_node_bank),
    .node_slot             (unit_node_slot),
    .node_x                (unit_node_x),
    .edge_valid            (unit_edge_valid),
    .edge_ready            (unit_edge_ready),
    .edge_bank             (unit_edge_bank),
    .edge_number           (unit_edge_number),
    .edge_l                (unit_edge_l),
    .edge_x                (unit_edge_x),
    .edge_f                (unit_edge_f),
    .graph_valid           (unit_graph_valid),
    .graph_ready           (taken_seen),
    .graph_info            (graph_info),
    .graph_edges           (graph_edges),
    .graph_nodes           (graph_nodes),
    .graph_labels          (graph_labels),
    .record_threshold      (record_threshold),
    .record_age            (record_age),
    .record_release        (release_seen),
    .record_release_buffer (release_buffer_seen),
    .label_read_buffer     (read_buffer_seen),
    .label_read_slot       (read_slot_seen),
    .label_read_label      (read_label),
    .bank_in_use           (unit_bank_in_use)
  );

  // ==========================================================================
  // Track words, registered as they leave
  // ==========================================================================
  // The event buffer of a word is the event number modulo 8. The lane
  // gives its low bits, and bit 2 is taken from the START of the builder.
  logic [1:0] event_bit;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rec_valid[b] && rec_ready[b] && head[151:150] == rouen_pkg::REC_START) event_bit[b] <= head[2];
    end
    if (rst) track_write <= '0;
    else     track_write <= candidate_write;
    track_fill  <= fill_buffer;
    track_event <= event_bit;
    track_slot  <= head[149:144];
    track_word  <= head[139:84];
  end

  // ==========================================================================
  // Node, edge and graph links of each lane
  // ==========================================================================
  for (genvar b = 0; b < 2; b++) begin : lane_gen
    // Nodes go first, as the builder holds its edges while it offers a node.
    // The node bits above the edge's 68 are sent with an edge as well, where
    // the engine ignores them, which saves their multiplexers.
    logic         item_ready;
    logic [102:0] node;
    logic [67:0]  edge_item;
    logic [103:0] item;

    assign node      = {unit_node_bank[b], unit_node_slot[6*b +: 6], unit_node_x[96*b +: 96]};
    assign edge_item = {unit_edge_bank[b], unit_edge_number[7*b +: 7], unit_edge_l[6*b +: 6],
                        unit_edge_x[6*b +: 6], unit_edge_f[48*b +: 48]};
    assign item      = {!unit_node_valid[b], node[102:68], unit_node_valid[b] ? node[67:0] : edge_item};

    assign unit_node_ready[b] = item_ready;
    assign unit_edge_ready[b] = item_ready && !unit_node_valid[b];

    boundary_send #(.WIDTH (104)) item_link (
      .clk         (clk),
      .rst         (rst),
      .in_valid    (unit_node_valid[b] || unit_edge_valid[b]),
      .in_ready    (item_ready),
      .in_data     (item),
      .link_valid  (item_valid[b]),
      .link_data   (item_data[b]),
      .link_credit (item_credit[b])
    );

    // The offer drops once the taken pulse is seen, and the builder leaves
    // its graph state on the same pulse. The offer is a register of its own,
    // so that synthesis names it in this region and not after the port of
    // the engine that it drives.
    logic offer;

    always_ff @(posedge clk) begin
      if (rst) begin
        offer         <= 1'b0;
        taken_seen[b] <= 1'b0;
      end else begin
        offer         <= unit_graph_valid[b] && !taken_seen[b];
        taken_seen[b] <= graph_taken[b];
      end
    end

    assign graph_offer[b] = offer;
  end

  // ==========================================================================
  // Arbitration side
  // ==========================================================================
  // The label record is read from registered requests, and its answer is
  // registered before it leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      release_seen <= '0;
    end else begin
      release_seen <= record_release;
    end
    release_buffer_seen <= record_release_buffer;
    read_buffer_seen    <= label_read_buffer;
    read_slot_seen      <= label_read_slot;
    label_read_label    <= read_label;
  end

  // ==========================================================================
  // Banks held by the pair, its record queue included
  // ==========================================================================
  logic [4:0] queued_starts [2];
  logic [1:0] entry_start;
  logic [1:0] head_start;

  always_comb begin
    entry_start = '0;
    head_start  = '0;
    if (entry_valid && entry[151:150] == rouen_pkg::REC_START) entry_start[entry[16]] = 1'b1;
    if (head_valid && head_ready && head[151:150] == rouen_pkg::REC_START) head_start[head[16]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) queued_starts[k] <= '0;
      else     queued_starts[k] <= queued_starts[k] + 5'(entry_start[k]) - 5'(head_start[k]);
    end
    if (rst) begin
      bank_level <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        bank_level[k] <= entry_start[k] || queued_starts[k] != '0 || unit_bank_in_use[k] || unit_bank_in_use[2 + k];
      end
    end
  end

endmodule

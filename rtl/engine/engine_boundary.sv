// ============================================================================
// engine_boundary.sv : engine with the registers of its region
// ============================================================================

module engine_boundary (
  input  logic         clk,
  input  logic         rst,

  // Node and edge link from the builder pair
  input  logic         item_valid,
  input  logic [103:0] item_data,
  output logic         item_credit,

  // Graph bundle, held by the builder from the offer until taken
  input  logic         graph_offer,
  output logic         graph_taken,
  input  logic [59:0]  graph_info,
  input  logic [7:0]   graph_edges,
  input  logic [63:0]  graph_nodes,
  input  logic [383:0] graph_labels,

  // Host weight writes
  input  logic         weight_valid,
  input  logic         weight_bank,
  input  logic [9:0]   weight_entry,
  input  logic [7:0]   weight_data,
  output logic [1:0]   bank_level,

  // Scores, from the engine's output registers
  output logic [1:0]   score_valid,
  output logic [11:0]  score_slot,
  output logic [15:0]  score_value,
  output logic         done_valid,
  output logic [59:0]  done_info
);

  // ==========================================================================
  // Node and edge link
  // ==========================================================================
  // Nodes and edges share one queue, and the head goes to the encoder's
  // node or edge input by its flag
  logic         head_valid;
  logic         head_ready;
  logic [103:0] head;
  logic         entry;
  logic         held;
  logic         node_ready;
  logic         edge_ready;

  boundary_receive #(.WIDTH (104), .BLOCK_RAM (1'b1)) item_link (
    .clk         (clk),
    .rst         (rst),
    .link_valid  (item_valid),
    .link_data   (item_data),
    .link_credit (item_credit),
    .out_valid   (head_valid),
    .out_ready   (head_ready),
    .out_data    (head),
    .entry_valid (entry),
    .entry_data  (),
    .held        (held)
  );

  assign head_ready = head[103] ? edge_ready : node_ready;

  // ==========================================================================
  // Graph handshake
  // ==========================================================================
  // The graph is taken once per offer, and only when every node and edge
  // of its event has left the link. The edge count and bank enter the
  // engine's logic at the take, so they are registered here. The rest of
  // the bundle goes straight into the engine's waiting registers.
  logic       offer_seen;
  logic       armed;
  logic       links_empty;
  logic       unit_graph_valid;
  logic       unit_graph_ready;
  logic [7:0] edges_seen;
  logic       bank_seen;

  assign links_empty      = !held;
  assign unit_graph_valid = offer_seen && armed && links_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_seen  <= 1'b0;
      armed       <= 1'b0;
      graph_taken <= 1'b0;
    end else begin
      offer_seen  <= graph_offer;
      graph_taken <= unit_graph_valid && unit_graph_ready;
      if (unit_graph_valid && unit_graph_ready) armed <= 1'b0;
      else if (!offer_seen)                     armed <= 1'b1;
    end
    edges_seen <= graph_edges;
    bank_seen  <= graph_info[16];
  end

  // ==========================================================================
  // Weight port and bank level
  // ==========================================================================
  logic        weight_valid_in;
  logic        weight_bank_in;
  logic [9:0]  weight_entry_in;
  logic [7:0]  weight_data_in;
  logic [1:0]  unit_bank_in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid_in <= 1'b0;
      bank_level      <= '0;
    end else begin
      weight_valid_in <= weight_valid;
      bank_level      <= unit_bank_in_use;
    end
    weight_bank_in  <= weight_bank;
    weight_entry_in <= weight_entry;
    weight_data_in  <= weight_data;
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  engine unit (
    .clk          (clk),
    .rst          (rst),
    .node_valid   (head_valid && !head[103]),
    .node_ready   (node_ready),
    .node_bank    (head[102]),
    .node_slot    (head[101:96]),
    .node_x       (head[95:0]),
    .edge_valid   (head_valid && head[103]),
    .edge_ready   (edge_ready),
    .edge_bank    (head[67]),
    .edge_number  (head[66:60]),
    .edge_l       (head[59:54]),
    .edge_x       (head[53:48]),
    .edge_f       (head[47:0]),
    .graph_valid  (unit_graph_valid),
    .graph_ready  (unit_graph_ready),
    .graph_info   ({graph_info[59:17], bank_seen, graph_info[15:0]}),
    .graph_edges  (edges_seen),
    .graph_nodes  (graph_nodes),
    .graph_labels (graph_labels),
    .weight_valid (weight_valid_in),
    .weight_bank  (weight_bank_in),
    .weight_entry (weight_entry_in),
    .weight_data  (weight_data_in),
    .bank_in_use  (unit_bank_in_use),
    .score_valid  (score_valid),
    .score_slot   (score_slot),
    .score_value  (score_value),
    .done_valid   (done_valid),
    .done_info    (done_info),
    .done_nodes   (),
    .done_labels  ()
  );

endmodule

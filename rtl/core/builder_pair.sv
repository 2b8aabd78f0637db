// ============================================================================
// builder_pair.sv : two lane builders sharing one stub table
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
  logic [1:0]   edges_done;
  logic         lookup_busy;
  logic         lookup_client;
  logic [63:0]  present [2];
  logic         stub_read;
  logic [5:0]   stub_read_slot;
  logic [83:0]  stub_data;
  logic         result_valid;
  logic [1:0]   result_ready;
  logic [5:0]   result_slot;
  logic [35:0]  result_owners;
  logic         lookup_finished;
  logic         lookup_cut;
  logic         table_released;

  logic [1:0]   feature_read;
  logic [5:0]   feature_read_l [2];
  logic [5:0]   feature_read_x [2];
  logic [35:0]  features_l;
  logic [35:0]  features_x;

  // ==========================================================================
  // Shared stores
  // ==========================================================================
  // The record stream carries one candidate a cycle for all lanes, so the
  // two builders never write in the same cycle.
  logic         store_write;
  logic [6:0]   store_row;

  logic [83:0]  stub_store      [128];
  logic [35:0]  feature_store_l [128];
  logic [35:0]  feature_store_x [128];

  assign store_write = |candidate_write;
  assign store_row   = {candidate_write[1], rec_data[149:144]};

  always_ff @(posedge clk) begin
    if (store_write) stub_store[store_row] <= rec_data[83:0];
  end

  always_ff @(posedge clk) begin
    if (stub_read) stub_data <= stub_store[{lookup_client, stub_read_slot}];
  end

  // Two copies give the earlier and the later end of an edge a read port each
  always_ff @(posedge clk) begin
    if (store_write) begin
      feature_store_l[store_row] <= rec_data[131:96];
      feature_store_x[store_row] <= rec_data[131:96];
    end
  end

  always_ff @(posedge clk) begin
    if (feature_read[lookup_client]) begin
      features_l <= feature_store_l[{lookup_client, feature_read_l[lookup_client]}];
      features_x <= feature_store_x[{lookup_client, feature_read_x[lookup_client]}];
    end
  end

  // ==========================================================================
  // Stub table
  // ==========================================================================
  stub_table lookup_table (
    .clk             (clk),
    .rst             (rst),
    .sweeping        (sweeping),
    .lookup_request  (lookup_request),
    .client_done     (edges_done[lookup_client]),
    .lookup_busy     (lookup_busy),
    .lookup_client   (lookup_client),
    .present         (present[lookup_client]),
    .stub_read       (stub_read),
    .stub_read_slot  (stub_read_slot),
    .stub_data       (stub_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready[lookup_client]),
    .result_slot     (result_slot),
    .result_owners   (result_owners),
    .lookup_finished (lookup_finished),
    .lookup_cut      (lookup_cut),
    .table_released  (table_released)
  );

  // ==========================================================================
  // Builders
  // ==========================================================================
  for (genvar i = 0; i < 2; i++) begin : builder_gen
    logic client;

    assign client = lookup_busy && lookup_client == i[0];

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
      .edges_done            (edges_done[i]),
      .present               (present[i]),
      .result_valid          (result_valid && client),
      .result_ready          (result_ready[i]),
      .result_slot           (result_slot),
      .result_owners         (result_owners),
      .lookup_finished       (lookup_finished && client),
      .lookup_cut            (lookup_cut),
      .table_released        (table_released && lookup_client == i[0]),
      .feature_read          (feature_read[i]),
      .feature_read_l        (feature_read_l[i]),
      .feature_read_x        (feature_read_x[i]),
      .features_l            (features_l),
      .features_x            (features_x),
      .node_valid            (node_valid[i]),
      .node_ready            (node_ready[i]),
      .node_bank             (node_bank[i]),
      .node_slot             (node_slot[6*i +: 6]),
      .node_x                (node_x[96*i +: 96]),
      .edge_valid            (edge_valid[i]),
      .edge_ready            (edge_ready[i]),
      .edge_bank             (edge_bank[i]),
      .edge_number           (edge_number[7*i +: 7]),
      .edge_l                (edge_l[6*i +: 6]),
      .edge_x                (edge_x[6*i +: 6]),
      .edge_f                (edge_f[48*i +: 48]),
      .graph_valid           (graph_valid[i]),
      .graph_ready           (graph_ready[i]),
      .graph_info            (graph_info[60*i +: 60]),
      .graph_edges           (graph_edges[8*i +: 8]),
      .graph_nodes           (graph_nodes[64*i +: 64]),
      .graph_labels          (graph_labels[384*i +: 384]),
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

endmodule

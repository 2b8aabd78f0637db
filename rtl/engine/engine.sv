// ============================================================================
// engine.sv : message-passing engine with aggregation crossbar
// ============================================================================

module engine
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         node_valid,
  output logic         node_ready,
  input  logic         node_bank,
  input  logic [5:0]   node_slot,
  input  logic [95:0]  node_x,
  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic         edge_bank,
  input  logic [6:0]   edge_number,
  input  logic [5:0]   edge_l,
  input  logic [5:0]   edge_x,
  input  logic [47:0]  edge_f,
  input  logic         graph_valid,
  output logic         graph_ready,
  input  logic [59:0]  graph_info,
  input  logic [7:0]   graph_edges,
  input  logic [63:0]  graph_nodes,
  input  logic [383:0] graph_labels,
  input  logic         weight_valid,
  input  logic         weight_bank,
  input  logic [9:0]   weight_entry,
  input  logic [7:0]   weight_data,
  output logic [1:0]   bank_in_use,
  output logic [1:0]   score_valid,
  output logic [11:0]  score_slot,
  output logic [15:0]  score_value,
  output logic         done_valid,
  output logic [59:0]  done_info,
  output logic [63:0]  done_nodes,
  output logic [383:0] done_labels
);

  // ==========================================================================
  // Weight port
  // ==========================================================================
  logic        weight_valid_q;
  logic        weight_bank_q;
  logic [9:0]  weight_entry_q;
  logic [7:0]  weight_data_q;

  always_ff @(posedge clk) begin
    weight_valid_q <= weight_valid && !rst;
    weight_bank_q  <= weight_bank;
    weight_entry_q <= weight_entry;
    weight_data_q  <= weight_data;
  end

  // ==========================================================================
  // Event queue
  // ==========================================================================
  // An event is held in the waiting stage from its graph transfer until the
  // array takes it, then in the active stage until done. Its node and edge
  // inputs sit in the buffer it was filled into.
  logic         fill_buffer;
  logic         waiting_valid;
  logic         waiting_buffer;
  logic [59:0]  waiting_info;
  logic [7:0]   waiting_edges;
  logic [63:0]  waiting_nodes;
  logic [383:0] waiting_labels;
  logic         active_valid;
  logic         active_buffer;
  logic [59:0]  active_info;
  logic [63:0]  active_nodes;
  logic [383:0] active_labels;
  logic         take_graph;
  logic         start;
  logic         done;
  logic [1:0]   encoder_busy;
  logic [1:0]   banks_0;
  logic [1:0]   banks_1;
  logic         preloaded;
  logic         preload_bank;
  logic         clearing;

  assign graph_ready = !waiting_valid && !rst;
  assign take_graph  = graph_valid && graph_ready;
  assign start       = waiting_valid && !active_valid && !encoder_busy[waiting_buffer]
                       && preloaded && preload_bank == waiting_info[16] && !clearing;

  always_ff @(posedge clk) begin
    if (take_graph) begin
      waiting_valid  <= 1'b1;
      waiting_buffer <= fill_buffer;
      waiting_info   <= graph_info;
      waiting_edges  <= graph_edges;
      waiting_nodes  <= graph_nodes;
      waiting_labels <= graph_labels;
      fill_buffer    <= !fill_buffer;
    end else if (start) begin
      waiting_valid  <= 1'b0;
    end
    if (start) begin
      active_valid   <= 1'b1;
      active_buffer  <= waiting_buffer;
      active_info    <= waiting_info;
      active_nodes   <= waiting_nodes;
      active_labels  <= waiting_labels;
    end else if (done) begin
      active_valid   <= 1'b0;
    end
    if (rst) begin
      fill_buffer   <= 1'b0;
      waiting_valid <= 1'b0;
      active_valid  <= 1'b0;
    end
  end

  assign done_valid  = done;
  assign done_info   = active_info;
  assign done_nodes  = active_nodes;
  assign done_labels = active_labels;

  // banks named by the transfers and the info of each buffer's event
  logic [1:0] named;

  always_comb begin
    named = '0;
    if (node_valid && node_ready) named[node_bank] = 1'b1;
    if (edge_valid && edge_ready) named[edge_bank] = 1'b1;
    if (take_graph)               named[graph_info[16]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    banks_0 <= (done && !active_buffer ? 2'b00 : banks_0) | (fill_buffer ? 2'b00 : named);
    banks_1 <= (done &&  active_buffer ? 2'b00 : banks_1) | (fill_buffer ? named : 2'b00);
    if (rst) begin
      banks_0 <= '0;
      banks_1 <= '0;
    end
  end

  assign bank_in_use = banks_0 | banks_1;

  // ==========================================================================
  // Weight store and copies
  // ==========================================================================
  logic         swap;
  logic         copy;
  logic [2:0]   copy_layer;
  logic         decoding_weights;
  logic         preloading;
  logic         fill_named;
  logic         fill_bank;
  logic         next_known;
  logic         next_bank;
  logic         preload;
  logic         array_request;
  logic [2:0]   array_layer;
  logic         array_bank;
  logic         array_busy;
  logic         array_done;
  logic         encoder_request;
  logic         encoder_bank;
  logic         load_valid;
  logic         load_encoder;
  logic [2:0]   load_layer;
  logic [5:0]   load_index;
  logic [35:0]  load_data;

  // The first edge layer of the next event is copied into the shadow
  // registers once the current event no longer needs them, from the swap
  // of its decoder layer on, and the event starts only when it is in.
  assign next_known = waiting_valid || fill_named;
  assign next_bank  = waiting_valid ? waiting_info[16] : fill_bank;
  assign preload    = !preloading && !array_busy && (!active_valid || decoding_weights)
                      && next_known && !(preloaded && preload_bank == next_bank);

  always_ff @(posedge clk) begin
    if (take_graph) fill_named <= 1'b0;
    if (node_valid && node_ready) begin
      fill_named <= 1'b1;
      fill_bank  <= node_bank;
    end
    if (edge_valid && edge_ready) begin
      fill_named <= 1'b1;
      fill_bank  <= edge_bank;
    end
    if (swap && !copy) decoding_weights <= 1'b1;
    if (start)         decoding_weights <= 1'b0;
    if (preload) begin
      preloading   <= 1'b1;
      preloaded    <= 1'b0;
      preload_bank <= next_bank;
    end
    if (preloading && array_done) begin
      preloading <= 1'b0;
      preloaded  <= 1'b1;
    end
    if (start) preloaded <= 1'b0;
    // a write to the bank being copied drops the copy, which then starts again
    if (weight_valid_q && weight_bank_q == preload_bank) begin
      preloaded  <= 1'b0;
      preloading <= 1'b0;
    end
    if (rst) begin
      fill_named       <= 1'b0;
      decoding_weights <= 1'b0;
      preloading       <= 1'b0;
      preloaded        <= 1'b0;
    end
  end

  logic load_encoder_valid;
  logic load_array_valid;
  logic load_output_valid;

  assign load_encoder_valid = load_valid && load_encoder;
  assign load_array_valid   = load_valid && !load_encoder;
  assign load_output_valid  = load_array_valid && load_layer == LAYER_DECODE;

  assign array_request = preload || (swap && copy);
  assign array_layer   = preload ? 3'd0 : copy_layer;
  assign array_bank    = preload ? next_bank : active_info[16];

  engine_weights u_weights (
    .clk             (clk),
    .rst             (rst),
    .weight_valid    (weight_valid_q),
    .weight_bank     (weight_bank_q),
    .weight_entry    (weight_entry_q),
    .weight_data     (weight_data_q),
    .array_request   (array_request),
    .array_layer     (array_layer),
    .array_bank      (array_bank),
    .array_busy      (array_busy),
    .array_done      (array_done),
    .encoder_request (encoder_request),
    .encoder_bank    (encoder_bank),
    .load_valid      (load_valid),
    .load_encoder    (load_encoder),
    .load_layer      (load_layer),
    .load_index      (load_index),
    .load_data       (load_data)
  );

  // ==========================================================================
  // Encoder
  // ==========================================================================
  logic         node_write;
  logic         node_write_buffer;
  logic [5:0]   node_write_slot;
  logic [31:0]  node_write_state;
  logic         edge_write;
  logic         edge_write_buffer;
  logic [6:0]   edge_write_number;
  logic [31:0]  edge_write_state;

  engine_encoder u_encoder (
    .clk                (clk),
    .rst                (rst),
    .weight_valid       (weight_valid_q),
    .weight_bank        (weight_bank_q),
    .load_request       (encoder_request),
    .load_bank          (encoder_bank),
    .load_valid         (load_encoder_valid),
    .load_index         (load_index),
    .load_data          (load_data),
    .accept             (!(waiting_valid && active_valid) && !rst),
    .buffer             (fill_buffer),
    .node_valid         (node_valid),
    .node_ready         (node_ready),
    .node_bank          (node_bank),
    .node_slot          (node_slot),
    .node_x             (node_x),
    .edge_valid         (edge_valid),
    .edge_ready         (edge_ready),
    .edge_bank          (edge_bank),
    .edge_number        (edge_number),
    .edge_f             (edge_f),
    .node_write         (node_write),
    .node_write_buffer  (node_write_buffer),
    .node_write_slot    (node_write_slot),
    .node_write_state   (node_write_state),
    .edge_write         (edge_write),
    .edge_write_buffer  (edge_write_buffer),
    .edge_write_number  (edge_write_number),
    .edge_write_state   (edge_write_state),
    .busy               (encoder_busy)
  );

  // ==========================================================================
  // Edge ends, written a pair at a time
  // ==========================================================================
  logic        ends_write;
  logic [6:0]  ends_write_address;
  logic [23:0] ends_write_data;
  logic [11:0] ends_held;

  always_ff @(posedge clk) begin
    ends_write <= 1'b0;
    if (edge_valid && edge_ready) begin
      if (!edge_number[0]) begin
        ends_held <= {edge_x, edge_l};
      end else begin
        ends_write         <= 1'b1;
        ends_write_address <= {fill_buffer, edge_number[6:1]};
        ends_write_data    <= {edge_x, edge_l, ends_held};
      end
    end
    // an odd last edge is written alone, also when it comes with the graph
    if (take_graph && graph_edges[0]) begin
      ends_write         <= 1'b1;
      ends_write_address <= {fill_buffer, 6'(graph_edges[7:1])};
      ends_write_data    <= {12'b0, edge_valid && edge_ready ? {edge_x, edge_l} : ends_held};
    end
    if (rst) ends_write <= 1'b0;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic         phase_clear;
  logic         edge_fetch;
  logic [1:0]   edge_lanes;
  logic [5:0]   edge_pair;
  logic         edge_last;
  logic [1:0]   edge_iteration;
  logic         node_ahead;
  logic [5:0]   node_ahead_slot;
  logic         node_fetch;
  logic [5:0]   node_fetch_slot;
  logic [1:0]   node_iteration;
  logic [1:0]   decode_fetch;
  logic [11:0]  decode_slot;

  engine_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .edges           (waiting_edges),
    .nodes           (waiting_nodes),
    .done            (done),
    .phase_clear     (phase_clear),
    .swap            (swap),
    .copy            (copy),
    .copy_layer      (copy_layer),
    .edge_fetch      (edge_fetch),
    .edge_lanes      (edge_lanes),
    .edge_pair       (edge_pair),
    .edge_last       (edge_last),
    .edge_iteration  (edge_iteration),
    .node_ahead      (node_ahead),
    .node_ahead_slot (node_ahead_slot),
    .node_fetch      (node_fetch),
    .node_slot       (node_fetch_slot),
    .node_iteration  (node_iteration),
    .decode_fetch    (decode_fetch),
    .decode_slot     (decode_slot)
  );

  // ==========================================================================
  // Edge front end
  // ==========================================================================
  // fetch (F): edge stores and ends are read
  // F+1: edge states enter the array, ends are held
  // F+3: node states of both ends are read
  // F+4: node states enter the array as end states
  // F+5: earlier-end slots go to the crossbar, F+6: accumulators are read
  // F+8: updated edge states are written and summed
  logic [7:0]      edge_stage_valid;
  logic [7:0][1:0] edge_stage_lanes;
  logic [7:0][5:0] edge_stage_pair;
  logic [8:0]      edge_stage_last;
  logic [3:0]      edge_stage_first;
  logic [23:0]     ends_1;
  logic [5:0][23:0] ends_stage;

  always_ff @(posedge clk) begin
    edge_stage_valid <= {edge_stage_valid[6:0], edge_fetch};
    edge_stage_lanes <= {edge_stage_lanes[6:0], edge_lanes};
    edge_stage_pair  <= {edge_stage_pair[6:0], edge_pair};
    edge_stage_last  <= {edge_stage_last[7:0], edge_fetch && edge_last};
    edge_stage_first <= {edge_stage_first[2:0], edge_iteration == 2'd0};
    ends_stage       <= {ends_stage[4:0], ends_1};
    if (rst) begin
      edge_stage_valid <= '0;
      edge_stage_last  <= '0;
    end
  end

  // ==========================================================================
  // Node and decoder front ends
  // ==========================================================================
  // node read (R): accumulators, later-end sums and the state are read
  // R+1: pair sums, state held
  // R+2: state and rescaled sums enter the array
  // R+9: updated state is written
  // decoder read (D): two states are read, D+1: they enter the array,
  // D+8: the first decoder layer leaves the array
  logic [4:0]       node_stage_valid;
  logic [8:0][5:0]  node_stage_slot;
  logic             node_stage_first;
  logic [7:0][1:0]  decode_stage_valid;
  logic [7:0][11:0] decode_stage_slot;
  logic [31:0]      node_state_1;

  always_ff @(posedge clk) begin
    node_stage_valid   <= {node_stage_valid[3:0], node_fetch};
    node_stage_slot    <= {node_stage_slot[7:0], node_fetch_slot};
    node_stage_first   <= node_iteration == 2'd0;
    decode_stage_valid <= {decode_stage_valid[6:0], decode_fetch};
    decode_stage_slot  <= {decode_stage_slot[6:0], decode_slot};
    if (rst) begin
      node_stage_valid   <= '0;
      decode_stage_valid <= '0;
    end
  end

  // ==========================================================================
  // Encoder node store, four copies, both buffers
  // ==========================================================================
  logic [3:0][6:0]  encoded_read_address;
  logic [3:0][31:0] encoded_state;

  always_comb begin
    encoded_read_address[0] = {active_buffer, node_fetch ? node_fetch_slot : ends_stage[0][5:0]};
    encoded_read_address[1] = {active_buffer, ends_stage[0][11:6]};
    encoded_read_address[2] = {active_buffer, ends_stage[0][17:12]};
    encoded_read_address[3] = {active_buffer, ends_stage[0][23:18]};
  end

  for (genvar c = 0; c < 4; c++) begin : g_encoded
    engine_memory #(.WIDTH(32), .ADDRESS(7)) u_store (
      .clk           (clk),
      .write         (node_write),
      .write_address ({node_write_buffer, node_write_slot}),
      .write_data    (node_write_state),
      .read_address  (encoded_read_address[c]),
      .read_clear    (1'b0),
      .read_data     (encoded_state[c])
    );
  end

  // ==========================================================================
  // Working node store, five words of 32 bits
  // ==========================================================================
  // Region 0 holds the state in every word, region 1 the two later-end
  // sums. Word 4 keeps the state readable while words 0 to 3 return the
  // sums.
  //   word  region 0  region 1
  //   0     h         later sum A[31:0]
  //   1     h         later sum A[63:32]
  //   2     h         later sum B[31:0]
  //   3     h         later sum B[63:32]
  //   4     h         unused
  logic [1:0]       later_write;
  logic [11:0]      later_slot;
  logic [127:0]     later_sum;
  logic [1:0]       later_present;
  logic             state_valid;
  logic [31:0]      state;
  logic [4:0][6:0]  work_read_address;
  logic [4:0]       work_read_clear;
  logic [4:0]       work_write;
  logic [4:0][6:0]  work_write_address;
  logic [4:0][31:0] work_write_data;
  logic [4:0][31:0] work_read_data;

  always_comb begin
    logic [5:0] state_slot;
    state_slot = node_stage_slot[8];

    // reads
    for (int w = 0; w < 4; w++) work_read_address[w] = {1'b0, ends_stage[0][6*w +: 6]};
    work_read_address[4] = {1'b0, node_fetch_slot};
    work_read_clear      = '0;
    if (node_fetch) begin
      for (int w = 0; w < 4; w++) work_read_address[w] = {1'b1, node_fetch_slot};
      work_read_clear = {1'b0, {2{!later_present[1]}}, {2{!later_present[0]}}};
    end
    if (decode_fetch[0]) begin
      work_read_address[4] = {1'b0, decode_slot[5:0]};
      work_read_address[0] = {1'b0, decode_slot[11:6]};
    end

    // writes
    if (state_valid) begin
      work_write         = '1;
      work_write_address = {5{1'b0, state_slot}};
      work_write_data    = {5{state}};
    end else begin
      work_write         = {1'b0, {2{later_write[1]}}, {2{later_write[0]}}};
      work_write_address = {7'b0, {2{1'b1, later_slot[11:6]}}, {2{1'b1, later_slot[5:0]}}};
      work_write_data    = {32'b0, later_sum[127:96], later_sum[95:64], later_sum[63:32], later_sum[31:0]};
    end
  end

  for (genvar w = 0; w < 5; w++) begin : g_work
    engine_memory #(.WIDTH(32), .ADDRESS(7)) u_store (
      .clk           (clk),
      .write         (work_write[w]),
      .write_address (work_write_address[w]),
      .write_data    (work_write_data[w]),
      .read_address  (work_read_address[w]),
      .read_clear    (work_read_clear[w]),
      .read_data     (work_read_data[w])
    );
  end

  // ==========================================================================
  // Edge stores and ends
  // ==========================================================================
  logic [1:0][31:0] encoded_edge;
  logic [1:0][31:0] work_edge;
  logic [23:0]      ends_read;
  logic [1:0][31:0] edge_message;

  for (genvar lane = 0; lane < 2; lane++) begin : g_edge
    engine_memory #(.WIDTH(32), .ADDRESS(7)) u_encoded (
      .clk           (clk),
      .write         (edge_write && edge_write_number[0] == lane[0]),
      .write_address ({edge_write_buffer, edge_write_number[6:1]}),
      .write_data    (edge_write_state),
      .read_address  ({active_buffer, edge_pair}),
      .read_clear    (1'b0),
      .read_data     (encoded_edge[lane])
    );

    engine_memory #(.WIDTH(32), .ADDRESS(6)) u_work (
      .clk           (clk),
      .write         (edge_stage_valid[7] && edge_stage_lanes[7][lane]),
      .write_address (edge_stage_pair[7]),
      .write_data    (edge_message[lane]),
      .read_address  (edge_pair),
      .read_clear    (1'b0),
      .read_data     (work_edge[lane])
    );
  end

  engine_memory #(.WIDTH(24), .ADDRESS(7)) u_ends (
    .clk           (clk),
    .write         (ends_write),
    .write_address (ends_write_address),
    .write_data    (ends_write_data),
    .read_address  ({active_buffer, edge_pair}),
    .read_clear    (1'b0),
    .read_data     (ends_read)
  );

  always_ff @(posedge clk) begin
    ends_1 <= ends_read;
  end

  // ==========================================================================
  // Array inputs
  // ==========================================================================
  logic             array_valid;
  logic             array_second;
  logic [1:0]       array_mode;
  logic [31:0]      array_act_a;
  logic [31:0]      array_act_b;
  logic [31:0]      rescaled;
  logic [3:0][31:0] end_state;

  always_comb begin
    array_valid  = edge_stage_valid[0];
    array_second = edge_stage_lanes[0][1];
    array_mode   = MODE_EDGE;
    array_act_a  = edge_stage_first[0] ? encoded_edge[0] : work_edge[0];
    array_act_b  = edge_stage_first[0] ? encoded_edge[1] : work_edge[1];
    if (node_stage_valid[1]) begin
      array_valid  = 1'b1;
      array_second = 1'b1;
      array_mode   = MODE_NODE;
      array_act_a  = node_state_1;
      array_act_b  = rescaled;
    end
    if (decode_stage_valid[0][0]) begin
      array_valid  = 1'b1;
      array_second = decode_stage_valid[0][1];
      array_mode   = MODE_DECODE;
      array_act_a  = work_read_data[4];
      array_act_b  = work_read_data[0];
    end
  end

  // node state read for the update
  always_ff @(posedge clk) begin
    node_state_1 <= node_stage_first ? encoded_state[0] : work_read_data[4];
  end

  // end states of the edge pair
  assign end_state = edge_stage_first[3] ? encoded_state : work_read_data[3:0];

  // ==========================================================================
  // Main array
  // ==========================================================================
  logic        out_valid;
  logic [1:0]  out_mode;
  logic [31:0] out_a;
  logic [31:0] out_b;

  engine_array u_array (
    .clk           (clk),
    .rst           (rst),
    .load_valid    (load_array_valid),
    .load_layer    (load_layer),
    .load_index    (load_index),
    .load_data     (load_data),
    .swap          (swap),
    .in_valid      (array_valid),
    .in_mode       (array_mode),
    .in_second     (array_second),
    .in_act_a      (array_act_a),
    .in_act_b      (array_act_b),
    .aux_l_a       (end_state[0]),
    .aux_x_a       (end_state[1]),
    .aux_l_b       (end_state[2]),
    .aux_x_b       (end_state[3]),
    .out_valid     (out_valid),
    .out_mode      (out_mode),
    .out_a         (out_a),
    .out_b         (out_b),
    .state_valid   (state_valid),
    .state         (state)
  );

  assign edge_message[0] = out_a;
  assign edge_message[1] = out_b;

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  // later end of each lane against the item one cycle ahead, a cycle early,
  // and against the item one cycle behind, for the base of the next sum
  logic [1:0] later_same;
  logic [1:0] later_next;
  logic [1:0] early_valid;

  // earlier ends go to the crossbar a cycle before the accumulators are read
  assign early_valid = edge_stage_valid[4] ? edge_stage_lanes[4] : 2'b00;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      later_same[lane] <= edge_stage_valid[7] && edge_stage_lanes[7][lane]
                          && ends_stage[5][12*lane + 6 +: 6] == ends_stage[4][12*lane + 6 +: 6];
      later_next[lane] <= edge_stage_valid[5] && edge_stage_lanes[5][lane]
                          && ends_stage[4][12*lane + 6 +: 6] == ends_stage[3][12*lane + 6 +: 6];
    end
  end

  engine_crossbar u_crossbar (
    .clk            (clk),
    .rst            (rst),
    .phase_clear    (phase_clear),
    .clearing       (clearing),
    .early_valid    (early_valid),
    .early_slot     ({ends_stage[2][17:12], ends_stage[2][5:0]}),
    .message_valid  (edge_stage_valid[7] ? edge_stage_lanes[7] : 2'b00),
    .message_same   (later_same),
    .message_next   (later_next),
    .message_later  ({ends_stage[5][23:18], ends_stage[5][11:6]}),
    .message        ({out_b, out_a}),
    .flush          (edge_stage_last[8]),
    .later_write    (later_write),
    .later_slot     (later_slot),
    .later_sum      (later_sum),
    .node_read      (node_ahead),
    .node_slot      (node_ahead_slot),
    .later_present  (later_present),
    .later_read     ({work_read_data[3], work_read_data[2], work_read_data[1], work_read_data[0]}),
    .rescaled       (rescaled)
  );

  // ==========================================================================
  // Output unit
  // ==========================================================================
  logic [1:0] decoded;
  assign decoded = out_valid && out_mode == MODE_DECODE ? decode_stage_valid[7] : 2'b00;

  engine_output u_output (
    .clk           (clk),
    .rst           (rst),
    .load_valid    (load_output_valid),
    .load_index    (load_index),
    .load_data     (load_data),
    .in_valid      (decoded),
    .in_slot       (decode_stage_slot[7]),
    .in_a          (out_a),
    .in_b          (out_b),
    .score_valid   (score_valid),
    .score_slot    (score_slot),
    .score_value   (score_value)
  );

endmodule

// ============================================================================
// core.sv : four processing lanes on the core clock
// ============================================================================

module core (
  input  logic         core_clk,
  input  logic         core_rst,

  // Event records from link_side
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [1:0]   rec_type,
  input  logic [149:0] rec_data,

  // Host weight writes, broadcast to all engines
  input  logic         weight_valid,
  input  logic         weight_bank,
  input  logic [9:0]   weight_entry,
  input  logic [7:0]   weight_data,
  output logic [1:0]   bank_in_use,

  // Result buffer write port, two word lanes
  input  logic         result_ready,
  output logic [1:0]   result_valid,
  output logic [1:0]   result_lane,
  output logic [13:0]  result_index,
  output logic [127:0] result_word,
  output logic         result_commit,
  output logic [15:0]  result_event
);

  localparam int LANES = 4;

  logic        clk;
  logic        rst;

  assign clk = core_clk;

  // ==========================================================================
  // Local resets
  // ==========================================================================
  // Each unit takes its own register copy of core_rst, placed by the unit,
  // so no path of the core starts at the domain's one reset register. The
  // units enter reset with core_rst and leave it one cycle after it.
  logic [1:0]       pair_rst;
  logic [LANES-1:0] engine_rst;
  logic [LANES-1:0] arbitration_rst;

  reset_copy front_reset (.clk (clk), .rst_in (core_rst), .rst (rst));

  for (genvar p = 0; p < 2; p++) begin : pair_reset_gen
    reset_copy copy (.clk (clk), .rst_in (core_rst), .rst (pair_rst[p]));
  end

  for (genvar n = 0; n < LANES; n++) begin : lane_reset_gen
    reset_copy engine_copy      (.clk (clk), .rst_in (core_rst), .rst (engine_rst[n]));
    reset_copy arbitration_copy (.clk (clk), .rst_in (core_rst), .rst (arbitration_rst[n]));
  end

  // ==========================================================================
  // Record slice
  // ==========================================================================
  // The records reach the dispatcher, the builders and the track store
  // through a register slice, one cycle after the receive side offers them.
  logic [1:0]   sweeping;
  logic         slice_valid;
  logic         slice_ready;
  logic [1:0]   slice_type;
  logic [149:0] slice_data;
  logic         slice_waiting;
  logic [151:0] slice_next;
  logic [1:0]   slice_bank_in_use;

  record_slice #(.WIDTH (152)) front_slice (
    .clk        (clk),
    .rst        (rst),
    .hold       (sweeping != '0),
    .in_valid   (rec_valid),
    .in_ready   (rec_ready),
    .in_data    ({rec_type, rec_data}),
    .out_valid  (slice_valid),
    .out_ready  (slice_ready),
    .out_data   ({slice_type, slice_data}),
    .skid_valid (slice_waiting),
    .skid_out   (slice_next)
  );

  // An event holds its weight bank from the moment the slice takes its START
  always_comb begin
    slice_bank_in_use = '0;
    if (slice_valid && slice_type == rouen_pkg::REC_START) slice_bank_in_use[slice_data[16]] = 1'b1;
    if (slice_waiting && slice_next[151:150] == rouen_pkg::REC_START) slice_bank_in_use[slice_next[16]] = 1'b1;
  end

  // ==========================================================================
  // Dispatcher
  // ==========================================================================
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] candidate_write;
  logic [LANES-1:0] fill_buffer;

  record_dispatch dispatcher (
    .clk        (clk),
    .rst        (rst),
    .hold       (sweeping != '0),
    .rec_valid  (slice_valid),
    .rec_ready  (slice_ready),
    .rec_type   (slice_type),
    .rec_mark   (slice_data[rouen_pkg::REC_MARK_FLAG]),
    .start_lane (slice_data[1:0]),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready)
  );

  // ==========================================================================
  // Builder pairs: lanes 0 and 2 share a stub table, lanes 1 and 3 the other
  // ==========================================================================
  logic [LANES-1:0]   node_valid;
  logic [LANES-1:0]   node_ready;
  logic [LANES-1:0]   node_bank;
  logic [5:0]         node_slot [LANES];
  logic [95:0]        node_x [LANES];
  logic [LANES-1:0]   edge_valid;
  logic [LANES-1:0]   edge_ready;
  logic [LANES-1:0]   edge_bank;
  logic [6:0]         edge_number [LANES];
  logic [5:0]         edge_l [LANES];
  logic [5:0]         edge_x [LANES];
  logic [47:0]        edge_f [LANES];
  logic [LANES-1:0]   graph_valid;
  logic [LANES-1:0]   graph_ready;
  logic [59:0]        graph_info [LANES];
  logic [7:0]         graph_edges [LANES];
  logic [63:0]        graph_nodes [LANES];
  logic [383:0]       graph_labels [LANES];

  logic [15:0]        record_threshold [LANES];
  logic [19:0]        record_age [LANES];
  logic [LANES-1:0]   record_release;
  logic [LANES-1:0]   record_release_buffer;
  logic [LANES-1:0]   score_buffer;
  logic [11:0]        label_read_slot [LANES];
  logic [11:0]        label_read_label [LANES];
  logic [1:0]         builder_bank_in_use [LANES];

  for (genvar p = 0; p < 2; p++) begin : pair_gen
    // Builder b of pair p serves lane p + 2b
    logic [1:0]   pair_rec_valid;
    logic [1:0]   pair_rec_ready;
    logic [1:0]   pair_candidate_write;
    logic [1:0]   pair_fill_buffer;
    logic [1:0]   pair_node_valid;
    logic [1:0]   pair_node_bank;
    logic [11:0]  pair_node_slot;
    logic [191:0] pair_node_x;
    logic [1:0]   pair_edge_valid;
    logic [1:0]   pair_edge_bank;
    logic [13:0]  pair_edge_number;
    logic [11:0]  pair_edge_l;
    logic [11:0]  pair_edge_x;
    logic [95:0]  pair_edge_f;
    logic [1:0]   pair_graph_valid;
    logic [119:0] pair_graph_info;
    logic [15:0]  pair_graph_edges;
    logic [127:0] pair_graph_nodes;
    logic [767:0] pair_graph_labels;
    logic [31:0]  pair_record_threshold;
    logic [39:0]  pair_record_age;
    logic [23:0]  pair_label_read_label;
    logic [3:0]   pair_bank_in_use;

    assign pair_rec_valid = {lane_valid[p + 2], lane_valid[p]};
    assign lane_ready[p]     = pair_rec_ready[0];
    assign lane_ready[p + 2] = pair_rec_ready[1];

    builder_pair pair (
      .clk                   (clk),
      .rst                   (pair_rst[p]),
      .sweeping              (sweeping[p]),
      .rec_valid             (pair_rec_valid),
      .rec_ready             (pair_rec_ready),
      .rec_type              (slice_type),
      .rec_data              (slice_data),
      .candidate_write       (pair_candidate_write),
      .fill_buffer           (pair_fill_buffer),
      .node_valid            (pair_node_valid),
      .node_ready            ({node_ready[p + 2], node_ready[p]}),
      .node_bank             (pair_node_bank),
      .node_slot             (pair_node_slot),
      .node_x                (pair_node_x),
      .edge_valid            (pair_edge_valid),
      .edge_ready            ({edge_ready[p + 2], edge_ready[p]}),
      .edge_bank             (pair_edge_bank),
      .edge_number           (pair_edge_number),
      .edge_l                (pair_edge_l),
      .edge_x                (pair_edge_x),
      .edge_f                (pair_edge_f),
      .graph_valid           (pair_graph_valid),
      .graph_ready           ({graph_ready[p + 2], graph_ready[p]}),
      .graph_info            (pair_graph_info),
      .graph_edges           (pair_graph_edges),
      .graph_nodes           (pair_graph_nodes),
      .graph_labels          (pair_graph_labels),
      .record_threshold      (pair_record_threshold),
      .record_age            (pair_record_age),
      .record_release        ({record_release[p + 2], record_release[p]}),
      .record_release_buffer ({record_release_buffer[p + 2], record_release_buffer[p]}),
      .label_read_buffer     ({score_buffer[p + 2], score_buffer[p]}),
      .label_read_slot       ({label_read_slot[p + 2], label_read_slot[p]}),
      .label_read_label      (pair_label_read_label),
      .bank_in_use           (pair_bank_in_use)
    );

    for (genvar b = 0; b < 2; b++) begin : lane_gen
      localparam int LANE = p + 2 * b;

      assign candidate_write[LANE]     = pair_candidate_write[b];
      assign fill_buffer[LANE]         = pair_fill_buffer[b];
      assign node_valid[LANE]          = pair_node_valid[b];
      assign node_bank[LANE]           = pair_node_bank[b];
      assign node_slot[LANE]           = pair_node_slot[6*b +: 6];
      assign node_x[LANE]              = pair_node_x[96*b +: 96];
      assign edge_valid[LANE]          = pair_edge_valid[b];
      assign edge_bank[LANE]           = pair_edge_bank[b];
      assign edge_number[LANE]         = pair_edge_number[7*b +: 7];
      assign edge_l[LANE]              = pair_edge_l[6*b +: 6];
      assign edge_x[LANE]              = pair_edge_x[6*b +: 6];
      assign edge_f[LANE]              = pair_edge_f[48*b +: 48];
      assign graph_valid[LANE]         = pair_graph_valid[b];
      assign graph_info[LANE]          = pair_graph_info[60*b +: 60];
      assign graph_edges[LANE]         = pair_graph_edges[8*b +: 8];
      assign graph_nodes[LANE]         = pair_graph_nodes[64*b +: 64];
      assign graph_labels[LANE]        = pair_graph_labels[384*b +: 384];
      assign record_threshold[LANE]    = pair_record_threshold[16*b +: 16];
      assign record_age[LANE]          = pair_record_age[20*b +: 20];
      assign label_read_label[LANE]    = pair_label_read_label[12*b +: 12];
      assign builder_bank_in_use[LANE] = pair_bank_in_use[2*b +: 2];
    end
  end

  // ==========================================================================
  // Track store of all lanes, rows by lane, event buffer and slot
  // ==========================================================================
  // One candidate enters per cycle and only the lane holding the result port
  // reads, two slots a cycle, so one copy per word lane serves the four lanes.
  logic [1:0]       write_lane;
  logic [LANES-1:0] result_request;
  logic [LANES-1:0] result_buffer;
  logic [11:0]      result_slot [LANES];
  logic             granted;
  logic [1:0]       granted_lane;
  logic [1:0][55:0] track_word;

  always_comb begin
    write_lane = '0;
    for (int n = 0; n < LANES; n++) begin
      if (candidate_write[n]) write_lane = 2'(n);
    end
  end

  // Candidates are written only into a free record buffer, never into the
  // one being copied, so a read never meets a write and is left undefined.
  // The write is registered first: the store is shared by the four lanes
  // and sits away from the builders, and the copy reads a slot long after
  // its candidate was written.
  for (genvar l = 0; l < 2; l++) begin : track_gen
    logic [55:0] track_store [512];
    logic        write_enable;
    logic [8:0]  write_address;
    logic [55:0] write_data;
    logic [8:0]  read_address;

    assign read_address = {granted_lane, result_buffer[granted_lane], result_slot[granted_lane][6*l +: 6]};

    always_ff @(posedge clk) begin
      write_enable  <= !rst && candidate_write != '0;
      write_address <= {write_lane, fill_buffer[write_lane], slice_data[149:144]};
      write_data    <= slice_data[139:84];
    end

    always_ff @(posedge clk) begin
      if (write_enable) track_store[write_address] <= write_data;
      track_word[l] <= write_enable && write_address == read_address ? 'x : track_store[read_address];
    end
  end

  // ==========================================================================
  // Engines and arbitration units
  // ==========================================================================
  logic [1:0]       engine_bank_in_use [LANES];
  logic [1:0]       lane_result_valid [LANES];
  logic [LANES-1:0] lane_result_header;
  logic [13:0]      lane_result_index [LANES];
  logic [15:0]      lane_result_score [LANES];
  logic [LANES-1:0] lane_result_commit;
  logic [15:0]      lane_result_event [LANES];
  logic [63:0]      lane_header_word [LANES];

  for (genvar n = 0; n < LANES; n++) begin : lane_gen
    logic [1:0]   score_valid;
    logic [11:0]  score_slot;
    logic [15:0]  score_value;
    logic         done_valid;
    logic [59:0]  done_info;
    logic [63:0]  done_nodes;
    logic [383:0] done_labels;

    engine lane_engine (
      .clk          (clk),
      .rst          (engine_rst[n]),
      .node_valid   (node_valid[n]),
      .node_ready   (node_ready[n]),
      .node_bank    (node_bank[n]),
      .node_slot    (node_slot[n]),
      .node_x       (node_x[n]),
      .edge_valid   (edge_valid[n]),
      .edge_ready   (edge_ready[n]),
      .edge_bank    (edge_bank[n]),
      .edge_number  (edge_number[n]),
      .edge_l       (edge_l[n]),
      .edge_x       (edge_x[n]),
      .edge_f       (edge_f[n]),
      .graph_valid  (graph_valid[n]),
      .graph_ready  (graph_ready[n]),
      .graph_info   (graph_info[n]),
      .graph_edges  (graph_edges[n]),
      .graph_nodes  (graph_nodes[n]),
      .graph_labels (graph_labels[n]),
      .weight_valid (weight_valid),
      .weight_bank  (weight_bank),
      .weight_entry (weight_entry),
      .weight_data  (weight_data),
      .bank_in_use  (engine_bank_in_use[n]),
      .score_valid  (score_valid),
      .score_slot   (score_slot),
      .score_value  (score_value),
      .done_valid   (done_valid),
      .done_info    (done_info),
      .done_nodes   (done_nodes),
      .done_labels  (done_labels)
    );

    arbitration lane_arbitration (
      .clk                   (clk),
      .rst                   (arbitration_rst[n]),
      .score_valid           (score_valid),
      .score_slot            (score_slot),
      .score_value           (score_value),
      .done_valid            (done_valid),
      .done_info             (done_info),
      .record_threshold      (record_threshold[n]),
      .record_age            (record_age[n]),
      .score_buffer          (score_buffer[n]),
      .label_read_slot       (label_read_slot[n]),
      .label_read_label      (label_read_label[n]),
      .record_release        (record_release[n]),
      .record_release_buffer (record_release_buffer[n]),
      .result_request        (result_request[n]),
      .result_grant          (granted && granted_lane == 2'(n)),
      .result_ready          (result_ready),
      .result_valid          (lane_result_valid[n]),
      .result_header         (lane_result_header[n]),
      .result_index          (lane_result_index[n]),
      .result_slot           (result_slot[n]),
      .result_score          (lane_result_score[n]),
      .result_buffer         (result_buffer[n]),
      .result_commit         (lane_result_commit[n]),
      .result_event          (lane_result_event[n]),
      .header_word           (lane_header_word[n])
    );
  end

  // ==========================================================================
  // Result port, one lane from its header to its commit
  // ==========================================================================
  // The beat of the granted lane reads its track words in the first stage,
  // and the words are formed in the second.
  logic [1:0]  beat_valid;
  logic        beat_header;
  logic [1:0]  beat_lane;
  logic [13:0] beat_index;
  logic [15:0] beat_score;
  logic        beat_commit;
  logic [15:0] beat_event;
  logic [63:0] beat_header_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted      <= 1'b0;
      granted_lane <= '0;
    end else if (!granted) begin
      for (int n = LANES - 1; n >= 0; n--) begin
        if (result_request[n]) begin
          granted      <= 1'b1;
          granted_lane <= 2'(n);
        end
      end
    end else if (!result_request[granted_lane]) begin
      granted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid    <= '0;
      beat_commit   <= 1'b0;
      result_valid  <= '0;
      result_commit <= 1'b0;
    end else begin
      beat_valid    <= granted ? lane_result_valid[granted_lane] : 2'b00;
      beat_commit   <= granted && lane_result_commit[granted_lane];
      result_valid  <= beat_valid;
      result_commit <= beat_commit;
    end
    beat_header      <= lane_result_header[granted_lane];
    beat_lane        <= granted_lane;
    beat_index       <= lane_result_index[granted_lane];
    beat_score       <= lane_result_score[granted_lane];
    beat_event       <= lane_result_event[granted_lane];
    beat_header_word <= lane_header_word[granted_lane];

    result_lane          <= beat_lane;
    result_index         <= beat_index;
    result_event         <= beat_event;
    result_word[63:0]    <= beat_header ? beat_header_word : {beat_score[7:0], track_word[0]};
    result_word[127:64]  <= {beat_score[15:8], track_word[1]};
  end

  // ==========================================================================
  // Weight banks held by any event in the core
  // ==========================================================================
  always_comb begin
    bank_in_use = slice_bank_in_use;
    for (int n = 0; n < LANES; n++) begin
      bank_in_use = bank_in_use | engine_bank_in_use[n] | builder_bank_in_use[n];
    end
  end

endmodule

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

  // Result buffer writes, by event buffer and slot
  output logic         track_valid,
  output logic [2:0]   track_buffer,
  output logic [5:0]   track_slot,
  output logic [55:0]  track_word,
  output logic [1:0]   result_score_valid,
  output logic [2:0]   result_score_buffer,
  output logic [11:0]  result_score_slot,
  output logic [15:0]  result_score_value,
  output logic         commit_word_valid,
  output logic [2:0]   commit_word_buffer,
  output logic [1:0]   commit_word_index,
  output logic [63:0]  commit_word,
  output logic         commit,
  output logic [15:0]  commit_event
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
  // The records reach the dispatcher through a register slice, one cycle
  // after the receive side offers them. Its ready is a register, which the
  // domain reset clears at once, as it sets the reset copies.
  logic [1:0]   sweeping;
  logic         hold;
  logic         slice_valid;
  logic         slice_ready;
  logic [1:0]   slice_type;
  logic [149:0] slice_data;
  logic         slice_waiting;
  logic [151:0] slice_next;
  logic [1:0]   slice_bank_in_use;

  skid_slice #(.WIDTH (152)) front_slice (
    .clk        (clk),
    .rst        (rst),
    .clear      (core_rst),
    .stop       (hold),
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
  logic [LANES-1:0]  lane_valid;
  logic [LANES-1:0]  lane_ready;
  logic [1:0]        record_valid;
  logic [1:0][152:0] record_data;
  logic [1:0]        record_credit;
  logic [1:0]        dispatch_bank_level;

  record_dispatch dispatcher (
    .clk        (clk),
    .rst        (rst),
    .hold       (hold),
    .rec_valid  (slice_valid),
    .rec_ready  (slice_ready),
    .rec_type   (slice_type),
    .rec_mark   (slice_data[rouen_pkg::REC_MARK_FLAG]),
    .start_lane (slice_data[1:0]),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready)
  );

  dispatch_boundary dispatch_link (
    .clk               (clk),
    .rst               (rst),
    .sweeping          (sweeping),
    .hold              (hold),
    .lane_valid        (lane_valid),
    .lane_ready        (lane_ready),
    .rec_type          (slice_type),
    .rec_data          (slice_data),
    .link_valid        (record_valid),
    .link_data         (record_data),
    .link_credit       (record_credit),
    .slice_bank_in_use (slice_bank_in_use),
    .bank_level        (dispatch_bank_level)
  );

  // ==========================================================================
  // Builder pairs: lanes 0 and 2 share a stub table, lanes 1 and 3 the other
  // ==========================================================================
  logic [LANES-1:0]   item_valid;
  logic [103:0]       item_data [LANES];
  logic [LANES-1:0]   item_credit;
  logic [LANES-1:0]   graph_offer;
  logic [LANES-1:0]   graph_taken;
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
  logic [1:0][1:0]    pair_track_write;
  logic [1:0][1:0]    pair_track_fill;
  logic [1:0][1:0]    pair_track_event;
  logic [1:0][5:0]    pair_track_slot;
  logic [1:0][55:0]   pair_track_word;
  logic [1:0]         pair_bank_level [2];

  for (genvar p = 0; p < 2; p++) begin : pair_gen
    // Builder b of pair p serves lane p + 2b
    logic [1:0]         pair_item_valid;
    logic [1:0][103:0]  pair_item_data;
    logic [1:0]         pair_graph_offer;
    logic [119:0]       pair_graph_info;
    logic [15:0]        pair_graph_edges;
    logic [127:0]       pair_graph_nodes;
    logic [767:0]       pair_graph_labels;
    logic [31:0]        pair_record_threshold;
    logic [39:0]        pair_record_age;
    logic [23:0]        pair_label_read_label;

    pair_boundary pair (
      .clk                   (clk),
      .rst                   (pair_rst[p]),
      .sweeping              (sweeping[p]),
      .record_valid          (record_valid[p]),
      .record_data           (record_data[p]),
      .record_credit         (record_credit[p]),
      .track_write           (pair_track_write[p]),
      .track_fill            (pair_track_fill[p]),
      .track_event           (pair_track_event[p]),
      .track_slot            (pair_track_slot[p]),
      .track_word            (pair_track_word[p]),
      .item_valid            (pair_item_valid),
      .item_data             (pair_item_data),
      .item_credit           ({item_credit[p + 2], item_credit[p]}),
      .graph_offer           (pair_graph_offer),
      .graph_taken           ({graph_taken[p + 2], graph_taken[p]}),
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
      .bank_level            (pair_bank_level[p])
    );

    for (genvar b = 0; b < 2; b++) begin : lane_gen
      localparam int LANE = p + 2 * b;

      assign item_valid[LANE]       = pair_item_valid[b];
      assign item_data[LANE]        = pair_item_data[b];
      assign graph_offer[LANE]      = pair_graph_offer[b];
      assign graph_info[LANE]       = pair_graph_info[60*b +: 60];
      assign graph_edges[LANE]      = pair_graph_edges[8*b +: 8];
      assign graph_nodes[LANE]      = pair_graph_nodes[64*b +: 64];
      assign graph_labels[LANE]     = pair_graph_labels[384*b +: 384];
      assign record_threshold[LANE] = pair_record_threshold[16*b +: 16];
      assign record_age[LANE]       = pair_record_age[20*b +: 20];
      assign label_read_label[LANE] = pair_label_read_label[12*b +: 12];
    end
  end

  // ==========================================================================
  // Engines and arbitration units
  // ==========================================================================
  logic [1:0]             engine_bank_in_use [LANES];
  logic [LANES-1:0][1:0]  lane_score_valid;
  logic [LANES-1:0][11:0] lane_score_slot;
  logic [LANES-1:0][15:0] lane_score_value;
  logic [LANES-1:0]       lane_score_buffer;
  logic [LANES-1:0]       lane_commit_request;
  logic [LANES-1:0]       lane_commit_grant;
  logic [LANES-1:0]       lane_commit_valid;
  logic [LANES-1:0][1:0]  lane_commit_index;
  logic [LANES-1:0][63:0] lane_commit_word;
  logic [LANES-1:0][15:0] lane_commit_event;
  logic [LANES-1:0]       lane_commit_last;
  logic [LANES-1:0]       lane_commit_drop;

  for (genvar n = 0; n < LANES; n++) begin : lane_gen
    logic [1:0]   score_valid;
    logic [11:0]  score_slot;
    logic [15:0]  score_value;
    logic         done_valid;
    logic [59:0]  done_info;

    engine_boundary lane_engine (
      .clk          (clk),
      .rst          (engine_rst[n]),
      .item_valid   (item_valid[n]),
      .item_data    (item_data[n]),
      .item_credit  (item_credit[n]),
      .graph_offer  (graph_offer[n]),
      .graph_taken  (graph_taken[n]),
      .graph_info   (graph_info[n]),
      .graph_edges  (graph_edges[n]),
      .graph_nodes  (graph_nodes[n]),
      .graph_labels (graph_labels[n]),
      .weight_valid (weight_valid),
      .weight_bank  (weight_bank),
      .weight_entry (weight_entry),
      .weight_data  (weight_data),
      .bank_level   (engine_bank_in_use[n]),
      .score_valid  (score_valid),
      .score_slot   (score_slot),
      .score_value  (score_value),
      .done_valid   (done_valid),
      .done_info    (done_info)
    );

    arbitration_boundary lane_arbitration (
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
      .score_out_valid       (lane_score_valid[n]),
      .score_out_slot        (lane_score_slot[n]),
      .score_out_value       (lane_score_value[n]),
      .score_out_buffer      (lane_score_buffer[n]),
      .commit_request        (lane_commit_request[n]),
      .commit_grant          (lane_commit_grant[n]),
      .commit_valid          (lane_commit_valid[n]),
      .commit_index          (lane_commit_index[n]),
      .commit_word           (lane_commit_word[n]),
      .commit_event          (lane_commit_event[n]),
      .commit_last           (lane_commit_last[n]),
      .commit_drop           (lane_commit_drop[n])
    );
  end

  // ==========================================================================
  // Result path, scores and commits of the four lanes
  // ==========================================================================
  logic result_rst;

  reset_copy result_reset (.clk (clk), .rst_in (core_rst), .rst (result_rst));

  result_path results (
    .clk               (clk),
    .rst               (result_rst),
    .lane_score_valid  (lane_score_valid),
    .lane_score_slot   (lane_score_slot),
    .lane_score_value  (lane_score_value),
    .lane_score_buffer (lane_score_buffer),
    .pair_track_write  (pair_track_write),
    .pair_track_fill   (pair_track_fill),
    .pair_track_event  (pair_track_event),
    .pair_track_slot   (pair_track_slot),
    .pair_track_word   (pair_track_word),
    .track_valid       (track_valid),
    .track_buffer      (track_buffer),
    .track_slot        (track_slot),
    .track_word        (track_word),
    .commit_request    (lane_commit_request),
    .commit_grant      (lane_commit_grant),
    .lane_commit_valid (lane_commit_valid),
    .lane_commit_index (lane_commit_index),
    .lane_commit_word  (lane_commit_word),
    .lane_commit_event (lane_commit_event),
    .lane_commit_last  (lane_commit_last),
    .lane_commit_drop  (lane_commit_drop),
    .score_valid       (result_score_valid),
    .score_buffer      (result_score_buffer),
    .score_slot        (result_score_slot),
    .score_value       (result_score_value),
    .commit_valid      (commit_word_valid),
    .commit_buffer     (commit_word_buffer),
    .commit_index      (commit_word_index),
    .commit_word       (commit_word),
    .commit            (commit),
    .commit_event      (commit_event)
  );

  // ==========================================================================
  // Weight banks held by any event in the core
  // ==========================================================================
  // Every unit sends its level from a register, which is taken here into a
  // register of its own before the levels are combined and registered once
  // more for the host.
  logic [13:0] bank_from_units;
  logic [1:0]  bank_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_from_units <= '0;
      bank_held       <= '0;
    end else begin
      bank_from_units <= {engine_bank_in_use[3], engine_bank_in_use[2], engine_bank_in_use[1],
                          engine_bank_in_use[0], pair_bank_level[1], pair_bank_level[0],
                          dispatch_bank_level};
      bank_held       <= bank_from_units[13:12] | bank_from_units[11:10] | bank_from_units[9:8] |
                         bank_from_units[7:6] | bank_from_units[5:4] | bank_from_units[3:2] |
                         bank_from_units[1:0];
    end
  end

  assign bank_in_use = bank_held;

endmodule

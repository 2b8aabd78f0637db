// ============================================================================
// tb_core.sv : self-checking test of the core against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_core;

  localparam int STIMULUS_DEPTH = 8192;
  localparam int STREAM_DEPTH   = 8192;
  localparam int GRAPH_DEPTH    = 256;
  localparam int SWEEP_LIMIT    = 1024;
  localparam int DRAIN_LIMIT    = 40000;
  // Builder bounds of the specification at 128 edges, from the record
  // input, which is up to 6 cycles ahead of the builder. The last edge is
  // counted where the engine takes it, 5 cycles behind the pair.
  localparam int GRAPH_BOUND_START = 357;
  localparam int EDGE_BOUND_START  = 361;
  localparam int GRAPH_BOUND_END   = 206;
  localparam int EDGE_BOUND_END    = 210;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [1:0]   rec_type = '0;
  logic [149:0] rec_data = '0;
  logic [1:0]   bank_in_use;
  logic         track_valid;
  logic [2:0]   track_buffer;
  logic [5:0]   track_slot;
  logic [55:0]  track_word;
  logic [1:0]   score_valid;
  logic [2:0]   score_buffer;
  logic [11:0]  score_slot;
  logic [15:0]  score_value;
  logic         record_valid;
  logic [2:0]   record_buffer;
  logic [1:0]   record_index;
  logic [63:0]  record_word;
  logic         result_commit;
  logic [15:0]  result_event;

  always #6.667 clk = !clk;

  core dut (
    .core_clk      (clk),
    .core_rst      (rst),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_type      (rec_type),
    .rec_data      (rec_data),
    .weight_valid  (1'b0),
    .weight_bank   (1'b0),
    .weight_entry  (10'd0),
    .weight_data   (8'd0),
    .bank_in_use   (bank_in_use),
    .track_valid         (track_valid),
    .track_buffer        (track_buffer),
    .track_slot          (track_slot),
    .track_word          (track_word),
    .result_score_valid  (score_valid),
    .result_score_buffer (score_buffer),
    .result_score_slot   (score_slot),
    .result_score_value  (score_value),
    .commit_word_valid   (record_valid),
    .commit_word_buffer  (record_buffer),
    .commit_word_index   (record_index),
    .commit_word         (record_word),
    .commit              (result_commit),
    .commit_event        (result_event)
  );

  // ==========================================================================
  // Result buffer
  // ==========================================================================
  // The writes are kept as the transmit side's buffer keeps them, and each
  // commit is read back as the formatter reads it: the header, then the
  // kept slots in slot order with the score of the lane the mask names.
  logic [55:0] buffer_track [8][64];
  logic [7:0]  buffer_score [8][2][64];
  logic [63:0] buffer_record [8][4];

  always @(posedge clk) begin
    if (track_valid) buffer_track[track_buffer][track_slot] <= track_word;
    for (int l = 0; l < 2; l++)
      if (score_valid[l]) buffer_score[score_buffer][l][score_slot[6*l +: 6]] <= score_value[8*l +: 8];
    if (record_valid) buffer_record[record_buffer][record_index] <= record_word;
  end

  logic        commit_seen = 1'b0;
  logic [15:0] commit_seen_event;

  always @(posedge clk) begin
    commit_seen       <= !rst && result_commit;
    commit_seen_event <= result_event;
  end

  function automatic logic [63:0] kept_word(input logic [2:0] buffer, input integer index);
    integer found;
    logic [63:0] keep;
    logic [63:0] lanes;
    keep  = buffer_record[buffer][1];
    lanes = buffer_record[buffer][2];
    found = 0;
    for (int s = 0; s < 64; s++) begin
      if (keep[s]) begin
        found = found + 1;
        if (found == index) return {buffer_score[buffer][lanes[s]][s], buffer_track[buffer][s]};
      end
    end
    return 'x;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string        folder;
  logic [179:0] stimulus [STIMULUS_DEPTH];
  integer       errors = 0;
  integer       cycle = 0;
  integer       epoch = 0;
  integer       reset_release = 0;
  event         final_check;

  always @(posedge clk) cycle <= cycle + 1;


  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("tb_core: cycle %0d: %s", cycle, message);
  endfunction

  logic bound_check = 1'b0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "";
    // The bounds assume an encoder that takes an edge every cycle
    if ($test$plusargs("bound_check") && $test$plusargs("stall_every=0")) bound_check = 1'b1;
  end

  // ==========================================================================
  // Lane monitors
  // ==========================================================================
  // Entries carry a marker bit, the epoch (resets before them) and an optional
  // bit for events that a reset may cut.
  for (genvar n = 0; n < 4; n++) begin : lane_check
    logic [127:0] expected_nodes [STREAM_DEPTH];
    logic [127:0] expected_edges [STREAM_DEPTH];
    logic [527:0] expected_graphs [GRAPH_DEPTH];
    logic [127:0] expected_results [STREAM_DEPTH];
    logic [63:0]  expected_bounds [GRAPH_DEPTH];
    integer       node_at = 0;
    integer       edge_at = 0;
    integer       graph_at = 0;
    integer       result_at = 0;
    integer       results_needed = 0;
    integer       results_seen = 0;
    integer       end_cycle = 0;
    integer       start_cycle = 0;
    integer       nodes_seen = 0;
    integer       last_edge = 0;
    integer       graph_rise = 0;
    integer       last_score = 0;
    logic         graph_seen = 1'b0;
    logic         complete;

    initial begin
      string lane_folder;
      if (!$value$plusargs("vectors=%s", lane_folder)) lane_folder = "";
      $readmemh($sformatf("%s/nodes_%0d.hex", lane_folder, n), expected_nodes);
      $readmemh($sformatf("%s/edges_%0d.hex", lane_folder, n), expected_edges);
      $readmemh($sformatf("%s/graphs_%0d.hex", lane_folder, n), expected_graphs);
      $readmemh($sformatf("%s/results_%0d.hex", lane_folder, n), expected_results);
      $readmemh($sformatf("%s/bounds_%0d.hex", lane_folder, n), expected_bounds);
      for (int i = 0; i < STREAM_DEPTH; i++) begin
        if (expected_results[i][127] === 1'b1 && expected_results[i][122] !== 1'b1)
          results_needed = results_needed + 1;
      end
    end

    assign complete = results_seen == results_needed;

    // An entry of an earlier epoch may only be passed over when it belonged to a cut event
    function automatic integer skip_nodes(input integer at);
      while (at < STREAM_DEPTH && expected_nodes[at][127] === 1'b1 && expected_nodes[at][126:123] < 4'(epoch)) begin
        if (expected_nodes[at][122] !== 1'b1) fail($sformatf("lane %0d node %0d missed before a reset", n, at));
        at = at + 1;
      end
      return at;
    endfunction

    function automatic integer skip_edges(input integer at);
      while (at < STREAM_DEPTH && expected_edges[at][127] === 1'b1 && expected_edges[at][126:123] < 4'(epoch)) begin
        if (expected_edges[at][122] !== 1'b1) fail($sformatf("lane %0d edge %0d missed before a reset", n, at));
        at = at + 1;
      end
      return at;
    endfunction

    function automatic integer skip_graphs(input integer at);
      while (at < GRAPH_DEPTH && expected_graphs[at][527] === 1'b1 && expected_graphs[at][526:523] < 4'(epoch)) begin
        if (expected_graphs[at][522] !== 1'b1) fail($sformatf("lane %0d graph %0d missed before a reset", n, at));
        at = at + 1;
      end
      return at;
    endfunction

    function automatic integer skip_results(input integer at);
      while (at < STREAM_DEPTH && expected_results[at][127] === 1'b1 && expected_results[at][126:123] < 4'(epoch)) begin
        if (expected_results[at][122] !== 1'b1) fail($sformatf("lane %0d result %0d missed before a reset", n, at));
        at = at + 1;
      end
      return at;
    endfunction

    always @(posedge clk) begin
      if (rst) nodes_seen = 0;
      if (!rst && dut.lane_gen[n].lane_engine.unit.node_valid && dut.lane_gen[n].lane_engine.unit.node_ready) begin
        node_at = skip_nodes(node_at);
        if (expected_nodes[node_at][127] !== 1'b1) begin
          fail($sformatf("lane %0d unexpected node %0d", n, dut.lane_gen[n].lane_engine.unit.node_slot));
        end else if (expected_nodes[node_at][101:0] !== {dut.lane_gen[n].lane_engine.unit.node_slot, dut.lane_gen[n].lane_engine.unit.node_x}) begin
          fail($sformatf("lane %0d node %0d: slot %0d x %h, expected slot %0d x %h", n, node_at,
                         dut.lane_gen[n].lane_engine.unit.node_slot, dut.lane_gen[n].lane_engine.unit.node_x, expected_nodes[node_at][101:96],
                         expected_nodes[node_at][95:0]));
        end
        node_at = node_at + 1;
        nodes_seen = nodes_seen + 1;
      end

      if (!rst && dut.lane_gen[n].lane_engine.unit.edge_valid && dut.lane_gen[n].lane_engine.unit.edge_ready) begin
        edge_at = skip_edges(edge_at);
        if (expected_edges[edge_at][127] !== 1'b1) begin
          fail($sformatf("lane %0d unexpected edge %0d (%0d, %0d)", n, dut.lane_gen[n].lane_engine.unit.edge_number,
                         dut.lane_gen[n].lane_engine.unit.edge_l, dut.lane_gen[n].lane_engine.unit.edge_x));
        end else if (expected_edges[edge_at][66:0] !==
                     {dut.lane_gen[n].lane_engine.unit.edge_number, dut.lane_gen[n].lane_engine.unit.edge_l, dut.lane_gen[n].lane_engine.unit.edge_x, dut.lane_gen[n].lane_engine.unit.edge_f}) begin
          fail($sformatf("lane %0d edge %0d: (%0d, %0d) f %h, expected %0d (%0d, %0d) f %h", n,
                         dut.lane_gen[n].lane_engine.unit.edge_number, dut.lane_gen[n].lane_engine.unit.edge_l, dut.lane_gen[n].lane_engine.unit.edge_x, dut.lane_gen[n].lane_engine.unit.edge_f,
                         expected_edges[edge_at][66:60], expected_edges[edge_at][59:54],
                         expected_edges[edge_at][53:48], expected_edges[edge_at][47:0]));
        end
        edge_at = edge_at + 1;
        last_edge = cycle;
      end

      if (!rst && dut.pair_gen[n % 2].pair.unit_graph_valid[n / 2] && !graph_seen) begin
        graph_seen = 1'b1;
        graph_rise = cycle;
      end

      if (!rst && dut.lane_gen[n].lane_engine.unit.graph_valid && dut.lane_gen[n].lane_engine.unit.graph_ready) begin
        graph_at = skip_graphs(graph_at);
        if (expected_graphs[graph_at][527] !== 1'b1) begin
          fail($sformatf("lane %0d unexpected graph of event %0d", n, dut.lane_gen[n].lane_engine.unit.graph_info[15:0]));
        end else begin
          if (expected_graphs[graph_at][515:456] !== dut.lane_gen[n].lane_engine.unit.graph_info)
            fail($sformatf("lane %0d graph info %h, expected %h", n, dut.lane_gen[n].lane_engine.unit.graph_info,
                           expected_graphs[graph_at][515:456]));
          if (expected_graphs[graph_at][455:448] !== dut.lane_gen[n].lane_engine.unit.graph_edges)
            fail($sformatf("lane %0d graph edges %0d, expected %0d", n, dut.lane_gen[n].lane_engine.unit.graph_edges,
                           expected_graphs[graph_at][455:448]));
          if (expected_graphs[graph_at][447:384] !== dut.lane_gen[n].lane_engine.unit.graph_nodes)
            fail($sformatf("lane %0d graph nodes %h, expected %h", n, dut.lane_gen[n].lane_engine.unit.graph_nodes,
                           expected_graphs[graph_at][447:384]));
          if (expected_graphs[graph_at][383:0] !== dut.lane_gen[n].lane_engine.unit.graph_labels)
            fail($sformatf("lane %0d graph labels differ for event %0d", n, dut.lane_gen[n].lane_engine.unit.graph_info[15:0]));
        end
        // Times from the START and END records to graph done and to the last edge taken
        $display("tb_core: lane %0d event %5d: %2d nodes %3d edges, graph %3d and last edge %3d cycles after START, %3d and %3d after END, taken %0d after graph done",
                 n, dut.lane_gen[n].lane_engine.unit.graph_info[15:0], nodes_seen, dut.lane_gen[n].lane_engine.unit.graph_edges, graph_rise - start_cycle,
                 dut.lane_gen[n].lane_engine.unit.graph_edges == 0 ? 0 : last_edge - start_cycle, graph_rise - end_cycle,
                 dut.lane_gen[n].lane_engine.unit.graph_edges == 0 ? 0 : last_edge - end_cycle, cycle - graph_rise);
        if (bound_check) begin
          if (graph_rise - start_cycle > GRAPH_BOUND_START)
            fail($sformatf("lane %0d event %0d: graph %0d cycles after START, bound %0d", n,
                           dut.lane_gen[n].lane_engine.unit.graph_info[15:0], graph_rise - start_cycle, GRAPH_BOUND_START));
          if (dut.lane_gen[n].lane_engine.unit.graph_edges != 0 && last_edge - start_cycle > EDGE_BOUND_START)
            fail($sformatf("lane %0d event %0d: last edge %0d cycles after START, bound %0d", n,
                           dut.lane_gen[n].lane_engine.unit.graph_info[15:0], last_edge - start_cycle, EDGE_BOUND_START));
          if (graph_rise - end_cycle > GRAPH_BOUND_END)
            fail($sformatf("lane %0d event %0d: graph %0d cycles after END, bound %0d", n,
                           dut.lane_gen[n].lane_engine.unit.graph_info[15:0], graph_rise - end_cycle, GRAPH_BOUND_END));
          if (dut.lane_gen[n].lane_engine.unit.graph_edges != 0 && last_edge - end_cycle > EDGE_BOUND_END)
            fail($sformatf("lane %0d event %0d: last edge %0d cycles after END, bound %0d", n,
                           dut.lane_gen[n].lane_engine.unit.graph_info[15:0], last_edge - end_cycle, EDGE_BOUND_END));

          // The bound of this event from its own record times
          if (expected_bounds[graph_at][63] !== 1'b1)
            fail($sformatf("lane %0d event %0d: no bound of its own", n, dut.lane_gen[n].lane_engine.unit.graph_info[15:0]));
          else if (graph_rise - start_cycle > integer'(expected_bounds[graph_at][47:36]) ||
                   graph_rise - end_cycle > integer'(expected_bounds[graph_at][23:12]))
            fail($sformatf("lane %0d event %0d: graph %0d after START and %0d after END, own bounds %0d and %0d",
                           n, dut.lane_gen[n].lane_engine.unit.graph_info[15:0], graph_rise - start_cycle, graph_rise - end_cycle,
                           expected_bounds[graph_at][47:36], expected_bounds[graph_at][23:12]));
          else if (dut.lane_gen[n].lane_engine.unit.graph_edges != 0 &&
                   (last_edge - start_cycle > integer'(expected_bounds[graph_at][35:24]) ||
                    last_edge - end_cycle > integer'(expected_bounds[graph_at][11:0])))
            fail($sformatf("lane %0d event %0d: last edge %0d after START and %0d after END, own bounds %0d and %0d",
                           n, dut.lane_gen[n].lane_engine.unit.graph_info[15:0], last_edge - start_cycle, last_edge - end_cycle,
                           expected_bounds[graph_at][35:24], expected_bounds[graph_at][11:0]));
        end
        graph_at = graph_at + 1;
        nodes_seen = 0;
        graph_seen = 1'b0;
      end

      if (!rst && dut.lane_gen[n].score_valid != 2'b00) last_score = cycle;

      // The header and the kept tracks as the formatter would send them, read
      // one cycle after the commit, whose last word is written with it
      if (!rst && commit_seen && commit_seen_event[1:0] == 2'(n)) begin
        logic [63:0] header;
        header = buffer_record[commit_seen_event[2:0]][0];
        $display("tb_core: lane %0d event %5d: commit %0d cycles after the last score, %0d tracks",
                 n, commit_seen_event, cycle - 1 - last_score, header[22:16]);
        check_result(1'b0, 7'd0, header);
        for (int i = 1; i <= 64; i++) begin
          if (i <= integer'(header[22:16])) check_result(1'b0, 7'(i), kept_word(commit_seen_event[2:0], i));
        end
        check_result(1'b1, 7'd0, 64'd0);
      end
    end

    task automatic check_result(input logic commit, input logic [6:0] index, input logic [63:0] word);
      result_at = skip_results(result_at);
      if (expected_results[result_at][127] !== 1'b1) begin
        fail($sformatf("lane %0d unexpected result (commit %0d index %0d) of event %0d", n, commit, index, commit_seen_event));
      end else begin
        if (commit !== expected_results[result_at][88] ||
            commit_seen_event !== expected_results[result_at][79:64] ||
            (!commit && (index !== expected_results[result_at][87:81] || word !== expected_results[result_at][63:0])))
          fail($sformatf("lane %0d result: commit %0d event %0d index %0d word %h, expected commit %0d event %0d index %0d word %h",
                         n, commit, commit_seen_event, index, word,
                         expected_results[result_at][88], expected_results[result_at][79:64],
                         expected_results[result_at][87:81], expected_results[result_at][63:0]));
        if (expected_results[result_at][122] !== 1'b1) results_seen = results_seen + 1;
      end
      result_at = result_at + 1;
    endtask

    always @(final_check) begin
      node_at = skip_nodes(node_at);
      edge_at = skip_edges(edge_at);
      graph_at = skip_graphs(graph_at);
      result_at = skip_results(result_at);
      if (expected_nodes[node_at][127] === 1'b1 && expected_nodes[node_at][122] !== 1'b1)
        fail($sformatf("lane %0d: node %0d never came", n, node_at));
      if (expected_edges[edge_at][127] === 1'b1 && expected_edges[edge_at][122] !== 1'b1)
        fail($sformatf("lane %0d: edge %0d never came", n, edge_at));
      if (expected_graphs[graph_at][527] === 1'b1 && expected_graphs[graph_at][522] !== 1'b1)
        fail($sformatf("lane %0d: graph %0d never came", n, graph_at));
      if (expected_results[result_at][127] === 1'b1 && expected_results[result_at][122] !== 1'b1)
        fail($sformatf("lane %0d: result %0d never came", n, result_at));
    end
  end

  // ==========================================================================
  // Reset and input checks
  // ==========================================================================
  // The input stays closed while either table is swept, and the sweep ends
  // within its limit
  logic [1:0] table_sweeping;

  assign table_sweeping = {dut.pair_gen[1].pair.unit_sweeping, dut.pair_gen[0].pair.unit_sweeping};

  always @(posedge clk) begin
    if (rst && rec_ready) fail("record input ready during reset");
    if (!rst && rec_valid && rec_ready && table_sweeping != '0)
      fail($sformatf("record taken %0d cycles after reset, during the table sweep", cycle - reset_release));
    if (!rst && table_sweeping != '0 && cycle == reset_release + SWEEP_LIMIT)
      fail($sformatf("table sweep longer than %0d cycles", SWEEP_LIMIT));
  end

  // Every event holds its weight bank from its START to its commit, which
  // leaves the core one cycle after the event's buffer is freed. The level
  // reaches the core's output through the registers of the region
  // boundaries, BANK_LEVEL_DELAY cycles after the START is taken.
  localparam int BANK_LEVEL_DELAY = 3;

  logic [1:0]   bank_in_use_before = '0;
  logic [255:0] bank_held = '0;
  logic [255:0] bank_of = '0;
  integer       start_cycle [256];
  logic         bank_check = 1'b1;

  initial if ($test$plusargs("no_bank_check")) bank_check = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      bank_held = '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (bank_check && bank_held[i] && cycle - start_cycle[i] > BANK_LEVEL_DELAY &&
            !bank_in_use[bank_of[i]] && !bank_in_use_before[bank_of[i]])
          fail($sformatf("bank %0d of event %0d not shown in use", bank_of[i], i));
      end
      if (rec_valid && rec_ready && rec_type == 2'd0) begin
        bank_held[rec_data[7:0]]   = 1'b1;
        bank_of[rec_data[7:0]]     = rec_data[16];
        start_cycle[rec_data[7:0]] = cycle;
      end
      // 876 cycles from START at the builder, up to 6 cycles behind the input
      if (result_commit && cycle - start_cycle[result_event[7:0]] > 882)
        fail($sformatf("event %0d committed %0d cycles after its START", result_event,
                       cycle - start_cycle[result_event[7:0]]));
      if (result_commit) bank_held[result_event[7:0]] = 1'b0;
    end
    bank_in_use_before = bank_in_use;
  end

  // Score queues of the result path never take a beat when full
  integer queue_most = 0;

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      integer filled;
      filled = 7'(dut.results.write_pointer[n] - dut.results.read_pointer[n]);
      if (filled > queue_most) queue_most = filled;
      if (!rst && filled >= 64 && dut.results.in_score_valid[n] != 2'b00)
        fail($sformatf("lane %0d score queue full with %0d beats", n, filled));
    end
  end

  // Lookup timing of each event, measured from its END record
  for (genvar p = 0; p < 2; p++) begin : pair_timing
    always @(posedge clk) begin
      if (!rst && dut.pair_gen[p].pair.unit.lookup_table.table_released) begin
        $display("tb_core: lane %0d table released %3d cycles after END",
                 p + 2 * dut.pair_gen[p].pair.unit.lookup_table.lookup_client,
                 dut.pair_gen[p].pair.unit.lookup_table.lookup_client ? cycle - lane_check[p + 2].end_cycle
                                                                 : cycle - lane_check[p].end_cycle);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  integer current_lane = 0;

  task automatic apply_reset(input integer cycles);
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #1 rst = 1'b0;
    reset_release = cycle;
    epoch = epoch + 1;
  endtask

  initial begin
    integer at;
    integer stall_every;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("tb_core: FAIL: no +vectors=folder");
      $finish;
    end
    $readmemh($sformatf("%s/stimulus.hex", folder), stimulus);
    if (stimulus[0][179] !== 1'b1) begin
      $display("tb_core: FAIL: no stimulus in %s", folder);
      $finish;
    end

    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    reset_release = cycle;

    at = 0;
    while (at < STIMULUS_DEPTH && stimulus[at][179] === 1'b1) begin
      while (cycle < stimulus[at][178:155]) @(posedge clk);
      #1;
      if (stimulus[at][154:152] == 3'd2) begin
        apply_reset(integer'(stimulus[at][15:0]));
      end else begin
        rec_valid = 1'b1;
        rec_type  = stimulus[at][151:150];
        rec_data  = stimulus[at][149:0];
        @(posedge clk);
        while (!rec_ready) begin
          @(posedge clk);
          if (cycle > integer'(stimulus[at][178:155]) + DRAIN_LIMIT) begin
            $display("tb_core: FAIL %s: record %0d not taken by cycle %0d", folder, at, cycle);
            $finish;
          end
        end
        if (rec_type == 2'd0) begin
          current_lane = integer'(rec_data[1:0]);
          case (current_lane)
            0: lane_check[0].start_cycle = cycle;
            1: lane_check[1].start_cycle = cycle;
            2: lane_check[2].start_cycle = cycle;
            default: lane_check[3].start_cycle = cycle;
          endcase
        end
        if (rec_type == 2'd2) begin
          case (current_lane)
            0: lane_check[0].end_cycle = cycle;
            1: lane_check[1].end_cycle = cycle;
            2: lane_check[2].end_cycle = cycle;
            default: lane_check[3].end_cycle = cycle;
          endcase
        end
        #1 rec_valid = 1'b0;
      end
      at = at + 1;
    end

    // Drain until every expected result has come
    begin : drain
      integer waited;
      waited = 0;
      while (waited < DRAIN_LIMIT && !(lane_check[0].complete && lane_check[1].complete &&
                                      lane_check[2].complete && lane_check[3].complete)) begin
        @(posedge clk);
        waited = waited + 1;
      end
      repeat (200) @(posedge clk);
    end

    -> final_check;
    @(posedge clk);
    if (!$value$plusargs("stall_every=%d", stall_every)) stall_every = 0;
    $display("tb_core: at most %0d beats in a score queue", queue_most);
    if (errors == 0) $display("tb_core: PASS %s (%0d cycles, engine stall every %0d)", folder, cycle, stall_every);
    else             $display("tb_core: FAIL %s: %0d errors", folder, errors);
    $finish;
  end

endmodule

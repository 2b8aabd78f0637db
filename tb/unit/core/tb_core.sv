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
  // Builder bounds of the specification, from the record input, which is
  // one or two cycles ahead of the builder
  localparam int GRAPH_BOUND_START = 357;
  localparam int EDGE_BOUND_START  = 356;
  localparam int GRAPH_BOUND_END   = 206;
  localparam int EDGE_BOUND_END    = 205;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [1:0]   rec_type = '0;
  logic [149:0] rec_data = '0;
  logic [1:0]   bank_in_use;
  logic [1:0]   result_valid;
  logic [1:0]   result_lane;
  logic [13:0]  result_index;
  logic [127:0] result_word;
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
    .result_ready  (1'b1),
    .result_valid  (result_valid),
    .result_lane   (result_lane),
    .result_index  (result_index),
    .result_word   (result_word),
    .result_commit (result_commit),
    .result_event  (result_event)
  );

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
      if (!rst && dut.node_valid[n] && dut.node_ready[n]) begin
        node_at = skip_nodes(node_at);
        if (expected_nodes[node_at][127] !== 1'b1) begin
          fail($sformatf("lane %0d unexpected node %0d", n, dut.node_slot[n]));
        end else if (expected_nodes[node_at][101:0] !== {dut.node_slot[n], dut.node_x[n]}) begin
          fail($sformatf("lane %0d node %0d: slot %0d x %h, expected slot %0d x %h", n, node_at,
                         dut.node_slot[n], dut.node_x[n], expected_nodes[node_at][101:96],
                         expected_nodes[node_at][95:0]));
        end
        node_at = node_at + 1;
        nodes_seen = nodes_seen + 1;
      end

      if (!rst && dut.edge_valid[n] && dut.edge_ready[n]) begin
        edge_at = skip_edges(edge_at);
        if (expected_edges[edge_at][127] !== 1'b1) begin
          fail($sformatf("lane %0d unexpected edge %0d (%0d, %0d)", n, dut.edge_number[n],
                         dut.edge_l[n], dut.edge_x[n]));
        end else if (expected_edges[edge_at][66:0] !==
                     {dut.edge_number[n], dut.edge_l[n], dut.edge_x[n], dut.edge_f[n]}) begin
          fail($sformatf("lane %0d edge %0d: (%0d, %0d) f %h, expected %0d (%0d, %0d) f %h", n,
                         dut.edge_number[n], dut.edge_l[n], dut.edge_x[n], dut.edge_f[n],
                         expected_edges[edge_at][66:60], expected_edges[edge_at][59:54],
                         expected_edges[edge_at][53:48], expected_edges[edge_at][47:0]));
        end
        edge_at = edge_at + 1;
        last_edge = cycle;
      end

      if (!rst && dut.graph_valid[n] && !graph_seen) begin
        graph_seen = 1'b1;
        graph_rise = cycle;
      end

      if (!rst && dut.graph_valid[n] && dut.graph_ready[n]) begin
        graph_at = skip_graphs(graph_at);
        if (expected_graphs[graph_at][527] !== 1'b1) begin
          fail($sformatf("lane %0d unexpected graph of event %0d", n, dut.graph_info[n][15:0]));
        end else begin
          if (expected_graphs[graph_at][515:456] !== dut.graph_info[n])
            fail($sformatf("lane %0d graph info %h, expected %h", n, dut.graph_info[n],
                           expected_graphs[graph_at][515:456]));
          if (expected_graphs[graph_at][455:448] !== dut.graph_edges[n])
            fail($sformatf("lane %0d graph edges %0d, expected %0d", n, dut.graph_edges[n],
                           expected_graphs[graph_at][455:448]));
          if (expected_graphs[graph_at][447:384] !== dut.graph_nodes[n])
            fail($sformatf("lane %0d graph nodes %h, expected %h", n, dut.graph_nodes[n],
                           expected_graphs[graph_at][447:384]));
          if (expected_graphs[graph_at][383:0] !== dut.graph_labels[n])
            fail($sformatf("lane %0d graph labels differ for event %0d", n, dut.graph_info[n][15:0]));
        end
        // Times from the START and END records to graph done and to the last edge taken
        $display("tb_core: lane %0d event %5d: %2d nodes %3d edges, graph %3d and last edge %3d cycles after START, %3d and %3d after END",
                 n, dut.graph_info[n][15:0], nodes_seen, dut.graph_edges[n], graph_rise - start_cycle,
                 dut.graph_edges[n] == 0 ? 0 : last_edge - start_cycle, graph_rise - end_cycle,
                 dut.graph_edges[n] == 0 ? 0 : last_edge - end_cycle);
        if (bound_check) begin
          if (graph_rise - start_cycle > GRAPH_BOUND_START)
            fail($sformatf("lane %0d event %0d: graph %0d cycles after START, bound %0d", n,
                           dut.graph_info[n][15:0], graph_rise - start_cycle, GRAPH_BOUND_START));
          if (dut.graph_edges[n] != 0 && last_edge - start_cycle > EDGE_BOUND_START)
            fail($sformatf("lane %0d event %0d: last edge %0d cycles after START, bound %0d", n,
                           dut.graph_info[n][15:0], last_edge - start_cycle, EDGE_BOUND_START));
          if (graph_rise - end_cycle > GRAPH_BOUND_END)
            fail($sformatf("lane %0d event %0d: graph %0d cycles after END, bound %0d", n,
                           dut.graph_info[n][15:0], graph_rise - end_cycle, GRAPH_BOUND_END));
          if (dut.graph_edges[n] != 0 && last_edge - end_cycle > EDGE_BOUND_END)
            fail($sformatf("lane %0d event %0d: last edge %0d cycles after END, bound %0d", n,
                           dut.graph_info[n][15:0], last_edge - end_cycle, EDGE_BOUND_END));

          // The bound of this event from its own record times
          if (expected_bounds[graph_at][63] !== 1'b1)
            fail($sformatf("lane %0d event %0d: no bound of its own", n, dut.graph_info[n][15:0]));
          else if (graph_rise - start_cycle > integer'(expected_bounds[graph_at][47:36]) ||
                   graph_rise - end_cycle > integer'(expected_bounds[graph_at][23:12]))
            fail($sformatf("lane %0d event %0d: graph %0d after START and %0d after END, own bounds %0d and %0d",
                           n, dut.graph_info[n][15:0], graph_rise - start_cycle, graph_rise - end_cycle,
                           expected_bounds[graph_at][47:36], expected_bounds[graph_at][23:12]));
          else if (dut.graph_edges[n] != 0 &&
                   (last_edge - start_cycle > integer'(expected_bounds[graph_at][35:24]) ||
                    last_edge - end_cycle > integer'(expected_bounds[graph_at][11:0])))
            fail($sformatf("lane %0d event %0d: last edge %0d after START and %0d after END, own bounds %0d and %0d",
                           n, dut.graph_info[n][15:0], last_edge - start_cycle, last_edge - end_cycle,
                           expected_bounds[graph_at][35:24], expected_bounds[graph_at][11:0]));
        end
        graph_at = graph_at + 1;
        nodes_seen = 0;
        graph_seen = 1'b0;
      end

      // Up to two words a cycle, lower index first, then the commit
      if (!rst && (result_valid != 2'b00 || result_commit) && result_lane == 2'(n)) begin
        integer first;
        first = result_valid == 2'b11 && result_index[13:7] < result_index[6:0] ? 1 : 0;
        for (int k = 0; k < 2; k++) begin
          integer l;
          l = k == 0 ? first : 1 - first;
          if (result_valid[l]) begin
            if (result_index[7*l] !== 1'(l))
              fail($sformatf("lane %0d word %0d on word lane %0d", n, result_index[7*l +: 7], l));
            check_result(1'b0, result_index[7*l +: 7], result_word[64*l +: 64]);
          end
        end
        if (result_commit) check_result(1'b1, 7'd0, 64'd0);
      end
    end

    task automatic check_result(input logic commit, input logic [6:0] index, input logic [63:0] word);
      result_at = skip_results(result_at);
      if (expected_results[result_at][127] !== 1'b1) begin
        fail($sformatf("lane %0d unexpected result (commit %0d index %0d) of event %0d", n, commit, index, result_event));
      end else begin
        if (commit !== expected_results[result_at][88] ||
            result_event !== expected_results[result_at][79:64] ||
            (!commit && (index !== expected_results[result_at][87:81] || word !== expected_results[result_at][63:0])))
          fail($sformatf("lane %0d result: commit %0d event %0d index %0d word %h, expected commit %0d event %0d index %0d word %h",
                         n, commit, result_event, index, word,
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
  always @(posedge clk) begin
    if (rst && rec_ready) fail("record input ready during reset");
    if (!rst && rec_valid && rec_ready && dut.sweeping != '0)
      fail($sformatf("record taken %0d cycles after reset, during the table sweep", cycle - reset_release));
    if (!rst && dut.sweeping != '0 && cycle == reset_release + SWEEP_LIMIT)
      fail($sformatf("table sweep longer than %0d cycles", SWEEP_LIMIT));
  end

  // Every event holds its weight bank from its START to its commit, which
  // leaves the core one cycle after the event's buffer is freed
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
        if (bank_check && bank_held[i] && !bank_in_use[bank_of[i]] && !bank_in_use_before[bank_of[i]])
          fail($sformatf("bank %0d of event %0d not shown in use", bank_of[i], i));
      end
      if (rec_valid && rec_ready && rec_type == 2'd0) begin
        bank_held[rec_data[7:0]]   = 1'b1;
        bank_of[rec_data[7:0]]     = rec_data[16];
        start_cycle[rec_data[7:0]] = cycle;
      end
      if (result_commit && cycle - start_cycle[result_event[7:0]] > 880)
        fail($sformatf("event %0d committed %0d cycles after its START", result_event,
                       cycle - start_cycle[result_event[7:0]]));
      if (result_commit) bank_held[result_event[7:0]] = 1'b0;
    end
    bank_in_use_before = bank_in_use;
  end

  // Lookup timing of each event, measured from its END record
  for (genvar p = 0; p < 2; p++) begin : pair_timing
    always @(posedge clk) begin
      if (!rst && dut.pair_gen[p].pair.lookup_table.table_released) begin
        $display("tb_core: lane %0d table released %3d cycles after END",
                 p + 2 * dut.pair_gen[p].pair.lookup_table.lookup_client,
                 dut.pair_gen[p].pair.lookup_table.lookup_client ? cycle - lane_check[p + 2].end_cycle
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
    if (errors == 0) $display("tb_core: PASS %s (%0d cycles, engine stall every %0d)", folder, cycle, stall_every);
    else             $display("tb_core: FAIL %s: %0d errors", folder, errors);
    $finish;
  end

endmodule

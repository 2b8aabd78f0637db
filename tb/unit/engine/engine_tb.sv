// ============================================================================
// engine_tb.sv : engine unit test against reference model vectors
// ============================================================================

`timescale 1ns / 1ps

module engine_tb;

  localparam int MAX_LINES  = 8192;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_SCORES = 64 * MAX_EVENTS;
  localparam int MAX_WRITES = 8192;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [1:0]   transfer_kind   [MAX_LINES];    // 0 node, 1 edge, 2 graph, 3 bank write
  logic         transfer_bank   [MAX_LINES];
  logic [6:0]   transfer_id     [MAX_LINES];
  logic [5:0]   transfer_low    [MAX_LINES];
  logic [5:0]   transfer_high   [MAX_LINES];
  logic [95:0]  transfer_data   [MAX_LINES];
  logic [31:0]  transfer_state  [MAX_LINES];
  logic [59:0]  transfer_info   [MAX_LINES];
  logic [7:0]   transfer_edges  [MAX_LINES];
  logic [63:0]  transfer_nodes  [MAX_LINES];
  logic [383:0] transfer_labels [MAX_LINES];
  int           transfer_count;
  logic [7:0]  weight_image [2][1024];
  int          rewrite_count;
  int          rewrite_mode  [MAX_EVENTS];
  int          rewrite_delay [MAX_EVENTS];
  int          rewrite_first [MAX_EVENTS];
  int          rewrite_size  [MAX_EVENTS];
  logic [9:0]  write_entry   [MAX_WRITES];
  logic [7:0]  write_value   [MAX_WRITES];
  int          write_count;
  logic [5:0]  expected_slot  [MAX_SCORES];
  logic [7:0]  expected_score [MAX_SCORES];
  int          expected_count;
  logic [59:0]  expected_info   [MAX_EVENTS];
  logic [63:0]  expected_nodes  [MAX_EVENTS];
  logic [383:0] expected_labels [MAX_EVENTS];
  int           expected_cycles [MAX_EVENTS];
  int           event_count;

  string vector_file;
  int    wrong_entry;
  int    wrong_bank;
  int    extra_delay;
  int    load_bound;

  initial begin
    int    fd;
    int    code;
    string kind;
    int    bank;
    int    entry;
    int    value;
    logic [6:0]   id;
    logic [5:0]   low;
    logic [5:0]   high;
    logic [95:0]  data;
    logic [31:0]  state;
    int           mode;
    int           delay;
    logic [59:0]  info;
    logic [7:0]   edges;
    logic [63:0]  nodes;
    logic [383:0] labels;
    int           cycles;

    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "vectors.txt";
    if (!$value$plusargs("wrong_weight=%h", wrong_entry)) wrong_entry = -1;
    if (!$value$plusargs("wrong_bank=%d", wrong_bank)) wrong_bank = 0;
    if (!$value$plusargs("write_delay=%d", extra_delay)) extra_delay = 0;
    if (!$value$plusargs("load_bound=%d", load_bound)) load_bound = 0;
    fd = $fopen(vector_file, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", vector_file);
      $finish;
    end
    transfer_count = 0;
    rewrite_count  = 0;
    write_count    = 0;
    expected_count = 0;
    event_count    = 0;
    forever begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1) begin
        $display("FAIL vector file ends without Q");
        $finish;
      end
      if (kind == "#") begin
        void'($fgets(kind, fd));
      end else if (kind == "W") begin
        code = $fscanf(fd, "%d %h %h", bank, entry, value);
        weight_image[bank][entry] = 8'(value);
      end else if (kind == "R") begin
        // a later host write of the X entries that follow, made once no
        // event uses the bank: mode 0 at once and ahead of all later
        // transfers, mode 1 the delay after the next node-layer copy of
        // the array starts, mode 2 the delay after a load of the bank starts
        code = $fscanf(fd, "%d %d %d", bank, mode, delay);
        transfer_kind[transfer_count] = 2'd3;
        transfer_bank[transfer_count] = bank[0];
        transfer_id[transfer_count]   = 7'(rewrite_count);
        rewrite_mode[rewrite_count]   = mode;
        rewrite_delay[rewrite_count]  = delay;
        rewrite_first[rewrite_count]  = write_count;
        rewrite_size[rewrite_count]   = 0;
        transfer_count++;
        rewrite_count++;
      end else if (kind == "X") begin
        code = $fscanf(fd, "%h %h", entry, value);
        write_entry[write_count] = 10'(entry);
        write_value[write_count] = 8'(value);
        write_count++;
        rewrite_size[rewrite_count - 1]++;
      end else if (kind == "N") begin
        code = $fscanf(fd, "%d %h %h %h", bank, id, data, state);
        transfer_kind[transfer_count]  = 2'd0;
        transfer_bank[transfer_count]  = bank[0];
        transfer_id[transfer_count]    = id;
        transfer_data[transfer_count]  = data;
        transfer_state[transfer_count] = state;
        transfer_count++;
      end else if (kind == "E") begin
        code = $fscanf(fd, "%d %h %h %h %h %h", bank, id, low, high, data, state);
        transfer_kind[transfer_count]  = 2'd1;
        transfer_bank[transfer_count]  = bank[0];
        transfer_id[transfer_count]    = id;
        transfer_low[transfer_count]   = low;
        transfer_high[transfer_count]  = high;
        transfer_data[transfer_count]  = data;
        transfer_state[transfer_count] = state;
        transfer_count++;
      end else if (kind == "G") begin
        code = $fscanf(fd, "%h %h %h %h", info, edges, nodes, labels);
        transfer_kind[transfer_count]   = 2'd2;
        transfer_info[transfer_count]   = info;
        transfer_edges[transfer_count]  = edges;
        transfer_nodes[transfer_count]  = nodes;
        transfer_labels[transfer_count] = labels;
        transfer_count++;
      end else if (kind == "S") begin
        code = $fscanf(fd, "%h %h", low, value);
        expected_slot[expected_count]  = low;
        expected_score[expected_count] = 8'(value);
        expected_count++;
      end else if (kind == "D") begin
        code = $fscanf(fd, "%h %h %h %h", info, nodes, labels, cycles);
        expected_info[event_count]   = info;
        expected_nodes[event_count]  = nodes;
        expected_labels[event_count] = labels;
        expected_cycles[event_count] = cycles;
        event_count++;
      end else if (kind == "Q") begin
        break;
      end else begin
        $display("FAIL unknown vector line %s", kind);
        $finish;
      end
    end
    $fclose(fd);
    $display("vectors: %0d transfers, %0d events, %0d scores", transfer_count, event_count,
             expected_count);
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         node_valid;
  logic         node_ready;
  logic         node_bank;
  logic [5:0]   node_slot;
  logic [95:0]  node_x;
  logic         edge_valid;
  logic         edge_ready;
  logic         edge_bank;
  logic [6:0]   edge_number;
  logic [5:0]   edge_l;
  logic [5:0]   edge_x;
  logic [47:0]  edge_f;
  logic         graph_valid;
  logic         graph_ready;
  logic [59:0]  graph_info;
  logic [7:0]   graph_edges;
  logic [63:0]  graph_nodes;
  logic [383:0] graph_labels;
  logic         weight_valid;
  logic         weight_bank;
  logic [9:0]   weight_entry;
  logic [7:0]   weight_data;
  logic [1:0]   bank_in_use;
  logic [1:0]   score_valid;
  logic [11:0]  score_slot;
  logic [15:0]  score_value;
  logic         done_valid;
  logic [59:0]  done_info;
  logic [63:0]  done_nodes;
  logic [383:0] done_labels;

  always #5 clk = !clk;

  engine dut (.*);

  // Block RAMs hold zero after configuration. The unused lane of an odd
  // last edge pair reads entries that no event has written, and in a
  // four-state simulator the packed adders would spread their unknown
  // value to the used lane, so the stores start at zero as on the device.
  initial begin
    for (int i = 0; i < 128; i++) begin
      dut.g_encoded[0].u_store.store[i] = '0;
      dut.g_encoded[1].u_store.store[i] = '0;
      dut.g_encoded[2].u_store.store[i] = '0;
      dut.g_encoded[3].u_store.store[i] = '0;
      dut.g_work[0].u_store.store[i]    = '0;
      dut.g_work[1].u_store.store[i]    = '0;
      dut.g_work[2].u_store.store[i]    = '0;
      dut.g_work[3].u_store.store[i]    = '0;
      dut.g_work[4].u_store.store[i]    = '0;
      dut.g_edge[0].u_encoded.store[i]  = '0;
      dut.g_edge[1].u_encoded.store[i]  = '0;
      dut.u_ends.store[i]               = '0;
    end
    for (int i = 0; i < 64; i++) begin
      dut.g_edge[0].u_work.store[i] = '0;
      dut.g_edge[1].u_work.store[i] = '0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int  next_node;
  int  next_edge;
  int  event_end;
  int  cycle;
  bit  stimulus_done;
  int  gap_percent;
  bit  node_taken;
  bit  edge_taken;
  bit  graph_taken;
  bit  write_pending [2];
  bit  images_loaded;
  int  write_queue   [MAX_EVENTS];
  int  write_queued;

  // first transfer after the current event's graph
  function automatic int graph_of(int from);
    for (int i = from; i < transfer_count; i++)
      if (transfer_kind[i] == 2'd2) return i;
    return transfer_count;
  endfunction

  function automatic int next_of(int from, logic [1:0] kind, int limit);
    for (int i = from; i < limit; i++)
      if (transfer_kind[i] == kind) return i;
    return limit;
  endfunction

  // one host write of the listed entries, a word per cycle from a falling edge
  task automatic host_write(int id, int bank);
    for (int i = rewrite_first[id]; i < rewrite_first[id] + rewrite_size[id]; i++) begin
      weight_valid = 1'b1;
      weight_bank  = bank[0];
      weight_entry = write_entry[i];
      weight_data  = write_value[i] ^ 8'((bank == wrong_bank || wrong_bank == 2)
                                         && int'(write_entry[i]) == wrong_entry);
      @(negedge clk);
    end
    weight_valid = 1'b0;
  endtask

  // timed writes run beside the stimulus, and transfers on their bank wait
  initial begin
    int done_writes;
    int id;
    int bank;
    done_writes = 0;
    write_queued = 0;
    forever begin
      wait (write_queued > done_writes);
      @(negedge clk);
      id   = write_queue[done_writes];
      bank = int'(transfer_bank[id]);
      id   = int'(transfer_id[id]);
      while (bank_in_use[bank]) @(negedge clk);
      if (rewrite_mode[id] == 1) begin
        while (!(dut.array_request && dut.array_layer >= 3'd3 && dut.array_layer <= 3'd5))
          @(negedge clk);
      end else begin
        while (!(dut.u_encoder.loading && dut.u_encoder.load_bank == bank[0])) @(negedge clk);
      end
      repeat (rewrite_delay[id] + extra_delay) @(negedge clk);
      host_write(id, bank);
      write_pending[bank] = 1'b0;
      done_writes++;
    end
  end

  initial begin
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 30;
    node_valid    = 1'b0;
    edge_valid    = 1'b0;
    graph_valid   = 1'b0;
    weight_valid  = 1'b0;
    stimulus_done = 1'b0;
    write_pending[0] = 1'b0;
    write_pending[1] = 1'b0;
    images_loaded    = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // both weight banks
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < 1024; entry++) begin
        weight_valid <= 1'b1;
        weight_bank  <= bank[0];
        weight_entry <= 10'(entry);
        weight_data  <= ((bank == wrong_bank || wrong_bank == 2) && entry == wrong_entry)
                        ? weight_image[bank][entry] ^ 8'h01 : weight_image[bank][entry];
        @(posedge clk);
      end
    end
    weight_valid <= 1'b0;
    @(posedge clk);
    images_loaded = 1'b1;

    // events, nodes and edges on their own channels, then the graph; a
    // valid stays up until it is taken. Inputs change on the falling edge.
    event_end = graph_of(0);
    next_node = next_of(0, 2'd0, event_end);
    next_edge = next_of(0, 2'd1, event_end);
    while (event_end < transfer_count) begin
      @(negedge clk);
      if (node_taken) next_node = next_of(next_node + 1, 2'd0, event_end);
      if (edge_taken) next_edge = next_of(next_edge + 1, 2'd1, event_end);
      if (graph_taken) begin
        int previous;
        previous  = event_end;
        event_end = graph_of(previous + 1);
        next_node = next_of(previous + 1, 2'd0, event_end);
        next_edge = next_of(previous + 1, 2'd1, event_end);
        for (int i = previous + 1; i < event_end; i++) begin
          if (transfer_kind[i] == 2'd3 && rewrite_mode[transfer_id[i]] == 0) begin
            node_valid  = 1'b0;
            edge_valid  = 1'b0;
            graph_valid = 1'b0;
            while (bank_in_use[transfer_bank[i]] || write_pending[transfer_bank[i]]) @(negedge clk);
            host_write(int'(transfer_id[i]), int'(transfer_bank[i]));
          end else if (transfer_kind[i] == 2'd3) begin
            write_pending[transfer_bank[i]] = 1'b1;
            write_queue[write_queued] = i;
            write_queued++;
          end
        end
      end
      if (event_end >= transfer_count) break;
      node_valid  = next_node < event_end && !write_pending[transfer_bank[next_node]]
                    && ((node_valid && !node_taken) || $urandom_range(99) >= 32'(gap_percent));
      edge_valid  = next_edge < event_end && !write_pending[transfer_bank[next_edge]]
                    && ((edge_valid && !edge_taken) || $urandom_range(99) >= 32'(gap_percent));
      graph_valid = next_node >= event_end && next_edge >= event_end
                    && !write_pending[transfer_info[event_end][16]];
      if (next_node < event_end) begin
        node_bank = transfer_bank[next_node];
        node_slot = transfer_id[next_node][5:0];
        node_x    = transfer_data[next_node];
      end
      if (next_edge < event_end) begin
        edge_bank   = transfer_bank[next_edge];
        edge_number = transfer_id[next_edge];
        edge_l      = transfer_low[next_edge];
        edge_x      = transfer_high[next_edge];
        edge_f      = transfer_data[next_edge][47:0];
      end
      graph_info   = transfer_info[event_end];
      graph_edges  = transfer_edges[event_end];
      graph_nodes  = transfer_nodes[event_end];
      graph_labels = transfer_labels[event_end];
    end
    @(negedge clk);
    node_valid    = 1'b0;
    edge_valid    = 1'b0;
    graph_valid   = 1'b0;
    stimulus_done = 1'b1;
  end

  always @(posedge clk) begin
    node_taken  <= node_valid && node_ready;
    edge_taken  <= edge_valid && edge_ready;
    graph_taken <= graph_valid && graph_ready;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int score_index;
  int done_index;
  int errors;
  int start_cycle;

  int overlap;

  always_ff @(posedge clk) cycle <= rst ? 0 : cycle + 1;

  // cycles with one event in the array and the next one complete behind it
  always_ff @(posedge clk) overlap <= rst ? 0 : overlap + int'(dut.waiting_valid && dut.active_valid);

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.start) start_cycle = cycle;
      for (int lane = 0; lane < 2; lane++) begin
        if (score_valid[lane]) begin
          if (score_index >= expected_count) begin
            errors++;
            $display("FAIL extra score slot %0d", score_slot[6*lane +: 6]);
          end else if (score_slot[6*lane +: 6] !== expected_slot[score_index]
                       || score_value[8*lane +: 8] !== expected_score[score_index]) begin
            errors++;
            if (errors < 20)
              $display("FAIL score %0d: slot %0d value %0d, expected slot %0d value %0d",
                       score_index, score_slot[6*lane +: 6], score_value[8*lane +: 8],
                       expected_slot[score_index], expected_score[score_index]);
          end
          score_index++;
        end
      end
      if (done_valid) begin
        if (done_index >= event_count) begin
          errors++;
          $display("FAIL extra done");
        end else begin
          if (done_info !== expected_info[done_index] || done_nodes !== expected_nodes[done_index]
              || done_labels !== expected_labels[done_index]) begin
            errors++;
            $display("FAIL done %0d fields", done_index);
          end
          if (!bank_in_use[expected_info[done_index][16]]) begin
            errors++;
            $display("FAIL done %0d with its bank %0d not in use", done_index,
                     expected_info[done_index][16]);
          end
          // array cycles run from the first edge fetch, two after start
          if (cycle - start_cycle - 1 != expected_cycles[done_index]) begin
            errors++;
            $display("FAIL done %0d after %0d array cycles, expected %0d", done_index,
                     cycle - start_cycle - 1, expected_cycles[done_index]);
          end
        end
        done_index++;
      end
    end
  end

  // ==========================================================================
  // Encoder states
  // ==========================================================================
  // Both encoder outputs leave in the order their transfers were taken, so
  // each is checked against the model's h0 or e0 of that transfer. Biases
  // that only move e0 by one step are seen here even where no score moves.
  int node_expect [MAX_LINES];
  int edge_expect [MAX_LINES];
  int node_pushed;
  int edge_pushed;
  int node_checked;
  int edge_checked;

  always @(posedge clk) begin
    if (rst) begin
      node_pushed  = 0;
      edge_pushed  = 0;
      node_checked = 0;
      edge_checked = 0;
    end else begin
      if (node_valid && node_ready) node_expect[node_pushed++] = next_node;
      if (edge_valid && edge_ready) edge_expect[edge_pushed++] = next_edge;
      if (dut.node_write) begin
        if (dut.node_write_state !== transfer_state[node_expect[node_checked]]) begin
          errors++;
          if (errors < 20)
            $display("FAIL h0 of slot %0d: %08h, expected %08h", dut.node_write_slot,
                     dut.node_write_state, transfer_state[node_expect[node_checked]]);
        end
        node_checked++;
      end
      if (dut.edge_write) begin
        if (dut.edge_write_state !== transfer_state[edge_expect[edge_checked]]) begin
          errors++;
          if (errors < 20)
            $display("FAIL e0 of edge %0d: %08h, expected %08h", dut.edge_write_number,
                     dut.edge_write_state, transfer_state[edge_expect[edge_checked]]);
        end
        edge_checked++;
      end
    end
  end

  // ==========================================================================
  // Bank loads
  // ==========================================================================
  // A load runs from the cycle its request rises to the cycle its bank is
  // marked loaded. Loads cut short by a host write are counted apart.
  int  load_start;
  int  load_longest;
  int  loads_done;
  int  loads_cut;
  int  held_cycles;
  int  writes_met;
  int  writes_on_last;
  bit  was_loading;
  logic [1:0] was_loaded;

  always @(posedge clk) begin
    if (rst) begin
      load_longest = 0;
      loads_done   = 0;
      loads_cut    = 0;
      held_cycles  = 0;
      writes_met     = 0;
      writes_on_last = 0;
      was_loading  = 1'b0;
    end else begin
      if (dut.u_encoder.loading && !was_loading) load_start = cycle;
      if (!dut.u_encoder.loading && was_loading) begin
        if (dut.u_encoder.loaded[dut.u_encoder.load_bank] && !was_loaded[dut.u_encoder.load_bank]) begin
          loads_done++;
          if (cycle - load_start > load_longest) load_longest = cycle - load_start;
          if (load_bound > 0 && cycle - load_start > load_bound) begin
            errors++;
            $display("FAIL load of bank %0d took %0d cycles, bound %0d", dut.u_encoder.load_bank,
                     cycle - load_start, load_bound);
          end
        end else begin
          loads_cut++;
        end
      end
      // later host writes that reach the encoder while their bank loads,
      // and those that come with the load's last word
      if (images_loaded && dut.weight_valid_q && dut.u_encoder.loading
          && dut.weight_bank_q == dut.u_encoder.load_bank) begin
        writes_met++;
        if (dut.u_encoder.load_valid && dut.u_encoder.load_next == 5'd27
            && dut.u_encoder.load_index == 6'd27)
          writes_on_last++;
      end
      if ((node_valid && !dut.u_encoder.node_bank_ok) || (edge_valid && !dut.u_encoder.edge_bank_ok))
        held_cycles++;
      was_loading = dut.u_encoder.loading;
      was_loaded  = dut.u_encoder.loaded;
    end
  end

  // internal states for comparison with the model trace
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && !rst) begin
      if (node_valid && node_ready) $display("TRACE takenode %0d", node_slot);
      if (edge_valid && edge_ready) $display("TRACE takeedge %0d", edge_number);
      if (dut.node_write)
        $display("TRACE h0 %0d %016h", dut.node_write_slot, dut.node_write_state);
      if (dut.edge_write)
        $display("TRACE e0 %0d %016h", dut.edge_write_number, dut.edge_write_state);
      if (dut.state_valid)
        $display("TRACE h %0d %016h", dut.node_stage_slot[8], dut.state);
      if (dut.decoded[0])
        $display("TRACE d %0d %08h", dut.decode_stage_slot[7][5:0], dut.out_a);
      if (dut.decoded[1])
        $display("TRACE d %0d %08h", dut.decode_stage_slot[7][11:6], dut.out_b);
      for (int lane = 0; lane < 2; lane++)
        if (dut.edge_stage_valid[7] && dut.edge_stage_lanes[7][lane])
          $display("TRACE e %0d %016h", 2 * dut.edge_stage_pair[7] + lane, dut.edge_message[lane]);
    end
  end

  initial begin
    score_index = 0;
    done_index  = 0;
    errors      = 0;
    wait (!rst);
    fork
      wait (stimulus_done && done_index == event_count);
      begin
        repeat (200000) @(posedge clk);
        errors++;
        $display("FAIL timeout");
      end
    join_any
    repeat (20) @(posedge clk);
    if (score_index != expected_count) begin
      errors++;
      $display("FAIL %0d scores received, %0d expected", score_index, expected_count);
    end
    if (bank_in_use !== 2'b00) begin
      errors++;
      $display("FAIL bank_in_use %b after the last event", bank_in_use);
    end
    if (node_checked != node_pushed || edge_checked != edge_pushed) begin
      errors++;
      $display("FAIL encoder wrote %0d of %0d nodes and %0d of %0d edges", node_checked,
               node_pushed, edge_checked, edge_pushed);
    end
    $display("loads: %0d done, %0d cut by a write, longest %0d cycles, transfers held %0d cycles",
             loads_done, loads_cut, load_longest, held_cycles);
    $display("host writes into a load of their bank: %0d, with its last word: %0d", writes_met,
             writes_on_last);
    if (errors == 0) $display("PASS %0d events, %0d scores, %0d cycles, %0d with two events held",
                              done_index, score_index, cycle, overlap);
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule

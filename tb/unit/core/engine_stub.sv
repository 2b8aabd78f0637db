// ============================================================================
// engine_stub.sv : behavioural engine stand-in for the core unit test
// ============================================================================

// Test fixture only. It keeps the port list of the real engine, takes two
// events at most, and scores each present slot with the low byte of x0 after
// a fixed delay, two scores a cycle in descending slot order.
module engine #(
  parameter int SCORE_DELAY = 40,
  parameter int STALL_EVERY = 0     // input readies low one cycle in this many, 0 never
) (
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

  logic [7:0]   score_of [2][64];
  logic [1:0]   held;
  logic [59:0]  held_info [2];
  logic [63:0]  held_nodes [2];
  logic [383:0] held_labels [2];
  logic         fill;
  logic         drain;
  logic [63:0]  remaining;
  logic         scoring;
  integer       wait_cycles;
  integer       cycle;
  logic         stall_now;
  integer       stall_every;
  integer       score_delay;
  logic         open_event;
  logic         open_bank;
  logic [7:0]   next_edge;

  initial begin
    if (!$value$plusargs("stall_every=%d", stall_every)) stall_every = STALL_EVERY;
    if (!$value$plusargs("score_delay=%d", score_delay)) score_delay = SCORE_DELAY;
  end

  assign stall_now   = stall_every != 0 && (cycle % stall_every) == 0;
  assign node_ready  = !rst && !held[fill] && !stall_now;
  assign edge_ready  = !rst && !held[fill] && !stall_now;
  assign graph_ready = !rst && !held[fill];

  always_comb begin
    bank_in_use = '0;
    for (int b = 0; b < 2; b++) begin
      if (held[b]) bank_in_use[held_info[b][16]] = 1'b1;
    end
    if (open_event) bank_in_use[open_bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // ==========================================================================
  // Input side
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= '0;
      fill       <= 1'b0;
      open_event <= 1'b0;
      next_edge  <= '0;
    end else begin
      if (node_valid && node_ready) begin
        score_of[fill][node_slot] <= node_x[7:0];
        open_event                <= 1'b1;
        open_bank                 <= node_bank;
      end
      if (edge_valid && edge_ready) next_edge <= next_edge + 1'b1;
      if (graph_valid && graph_ready) begin
        held[fill]        <= 1'b1;
        held_info[fill]   <= graph_info;
        held_nodes[fill]  <= graph_nodes;
        held_labels[fill] <= graph_labels;
        fill              <= !fill;
        open_event        <= 1'b0;
        next_edge         <= '0;
      end
      if (done_valid) held[!drain] <= 1'b0;
    end
  end

  // The unit test checks the traffic itself; these only flag a broken stand-in
  always @(posedge clk) begin
    if (!rst && edge_valid && edge_ready && ({1'b0, edge_number} != next_edge || edge_l >= edge_x))
      $display("engine_stub: edge %0d (%0d, %0d) out of order", edge_number, edge_l, edge_x);
    if (!rst && graph_valid && graph_ready && next_edge != graph_edges)
      $display("engine_stub: graph with %0d edges after %0d", graph_edges, next_edge);
  end

  // ==========================================================================
  // Scores
  // ==========================================================================
  logic [5:0] first_slot;
  logic [5:0] second_slot;
  logic       first_found;
  logic       second_found;

  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    first_slot   = '0;
    second_slot  = '0;
    for (int s = 63; s >= 0; s--) begin
      if (remaining[s] && !first_found) begin
        first_found = 1'b1;
        first_slot  = 6'(s);
      end else if (remaining[s] && !second_found) begin
        second_found = 1'b1;
        second_slot  = 6'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain       <= 1'b0;
      scoring     <= 1'b0;
      wait_cycles <= 0;
      score_valid <= '0;
      done_valid  <= 1'b0;
    end else begin
      score_valid <= '0;
      done_valid  <= 1'b0;
      if (!scoring && held[drain] && !done_valid) begin
        if (wait_cycles >= score_delay) begin
          scoring     <= 1'b1;
          remaining   <= held_nodes[drain];
          wait_cycles <= 0;
        end else begin
          wait_cycles <= wait_cycles + 1;
        end
      end else if (scoring) begin
        if (first_found) begin
          score_valid[0]    <= 1'b1;
          score_slot[5:0]   <= first_slot;
          score_value[7:0]  <= score_of[drain][first_slot];
          remaining[first_slot] <= 1'b0;
        end
        if (second_found) begin
          score_valid[1]    <= 1'b1;
          score_slot[11:6]  <= second_slot;
          score_value[15:8] <= score_of[drain][second_slot];
          remaining[second_slot] <= 1'b0;
        end
        if (!first_found) begin
          scoring     <= 1'b0;
          done_valid  <= 1'b1;
          done_info   <= held_info[drain];
          done_nodes  <= held_nodes[drain];
          done_labels <= held_labels[drain];
          drain       <= !drain;
        end
      end
    end
  end

endmodule

// ============================================================================
// graph_builder.sv : nodes, event sequence and label record of one lane
// ============================================================================

module graph_builder (
  input  logic         clk,
  input  logic         rst,

  // Records of this lane's events
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [1:0]   rec_type,
  input  logic [149:0] rec_data,

  // Candidate writes into the shared stores
  output logic         candidate_write,
  output logic         fill_buffer,

  // Stub table
  output logic         lookup_request,
  output logic [63:0]  present,
  output logic [7:0]   row_released,
  input  logic         table_released,

  // Shared edge former, valid while this lane holds it
  input  logic         former_finished,
  input  logic         former_done,
  input  logic         former_cut,
  input  logic         former_overflow,
  input  logic [23:0]  label_group,
  output logic         hold,
  output logic         copying,
  output logic [3:0]   copy_index,
  output logic         event_clear,

  // Engine
  output logic         node_valid,
  input  logic         node_ready,
  output logic         node_bank,
  output logic [5:0]   node_slot,
  output logic [95:0]  node_x,
  output logic         edge_bank,
  output logic         graph_valid,
  input  logic         graph_ready,
  output logic [59:0]  graph_info,
  output logic [63:0]  graph_nodes,

  // Event record for the arbitration, buffer 0 in the low bits
  output logic [15:0]  record_threshold,
  output logic [19:0]  record_age,
  input  logic         record_release,
  input  logic         record_release_buffer,
  input  logic         label_read_buffer,
  input  logic [11:0]  label_read_slot,
  output logic [11:0]  label_read_label,
  output logic [1:0]   bank_in_use
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] ARRIVE = 3'd1;
  localparam logic [2:0] BUILD  = 3'd2;
  localparam logic [2:0] GRAPH  = 3'd3;
  localparam logic [2:0] COPY   = 3'd4;

  localparam logic [9:0] AGE_LIMIT = 10'd1023;

  logic [2:0]   state;
  logic [1:0]   buffer_busy;
  logic [59:0]  info;
  logic [7:0]   threshold [2];
  logic [1:0]   buffer_bank;
  logic [9:0]   age_0;
  logic [9:0]   age_1;
  logic         end_seen;
  logic         took_candidate;
  logic         copy_done;
  logic         graph_finish;

  logic         take;
  logic         take_start;
  logic         take_candidate;
  logic         take_end;
  logic         take_mark;
  logic [63:0]  marked;
  logic         node_free;

  // ==========================================================================
  // Record input
  // ==========================================================================
  assign node_free = !node_valid || node_ready;

  always_comb begin
    case (state)
      IDLE:    rec_ready = rec_type != rouen_pkg::REC_START || !buffer_busy[fill_buffer];
      ARRIVE:  rec_ready = rec_type == rouen_pkg::REC_END || rec_type == rouen_pkg::REC_MARK ||
                           (rec_type == rouen_pkg::REC_CAND && node_free && !took_candidate);
      default: rec_ready = 1'b0;
    endcase
  end

  assign take           = rec_valid && rec_ready;
  assign take_start     = take && state == IDLE && rec_type == rouen_pkg::REC_START;
  assign take_candidate = take && state == ARRIVE && rec_type == rouen_pkg::REC_CAND;
  assign take_end       = take && state == ARRIVE && rec_type == rouen_pkg::REC_END;
  assign take_mark      = take && state == ARRIVE && rec_type == rouen_pkg::REC_MARK;

  assign candidate_write = take_candidate;

  // At most one candidate every 2 cycles, the rate the encoder takes nodes
  always_ff @(posedge clk) begin
    if (rst) took_candidate <= 1'b0;
    else     took_candidate <= take_candidate;
  end

  // ==========================================================================
  // Row release
  // ==========================================================================
  // Position row p is released once each of its eight slots has arrived or
  // is marked as not coming, and every earlier row is released, or at END.
  // A later row never overtakes an earlier one, so the lookups run in slot
  // order whatever the arrival.
  logic [63:0] settled;
  logic [7:0]  row_full;

  assign settled = present | marked;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_full[r]     = &settled[8*r +: 8];
      row_released[r] = end_seen || (row_full | (8'hFF << (r + 1))) == 8'hFF;
    end
  end

  // ==========================================================================
  // Nodes as candidates arrive
  // ==========================================================================
  logic [95:0] arriving_x;

  node_features arriving_features (
    .candidate (rec_data[139:0]),
    .node_x    (arriving_x)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid <= 1'b0;
    end else if (take_candidate) begin
      node_valid <= 1'b1;
      node_slot  <= rec_data[149:144];
      node_x     <= arriving_x;
    end else if (node_ready) begin
      node_valid <= 1'b0;
    end
  end

  assign node_bank = info[16];
  assign edge_bank = info[16];

  // Edges wait while a candidate is offered, so that the encoder takes the
  // nodes at its full rate and the record queue never fills
  assign hold = state == ARRIVE && (rec_valid || node_valid);

  // ==========================================================================
  // Event sequence
  // ==========================================================================
  // The state of an event is cleared when it ends, not at the next START,
  // so that the START record does not fan out to every per-event register.
  assign event_clear = rst || (state == COPY && copy_done);

  always_ff @(posedge clk) begin
    if (event_clear) begin
      present  <= '0;
      marked   <= '0;
      end_seen <= 1'b0;
    end else begin
      if (take_candidate) present[rec_data[149:144]] <= 1'b1;
      if (take_mark)      marked <= marked | rec_data[63:0];
      if (take_end)       end_seen <= 1'b1;
    end
  end

  assign graph_finish = state == BUILD && former_finished && former_done && !node_valid;
  assign copying      = state == COPY && !copy_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      fill_buffer    <= 1'b0;
      lookup_request <= 1'b0;
      graph_valid    <= 1'b0;
      copy_index     <= '0;
      copy_done      <= 1'b0;
    end else begin
      if (table_released) lookup_request <= 1'b0;

      case (state)
        IDLE: begin
          if (take_start) begin
            state          <= ARRIVE;
            lookup_request <= 1'b1;
          end
        end

        ARRIVE: begin
          if (take_end) state <= BUILD;
        end

        // The graph is offered in the cycle after the last edge is taken. The
        // last label rewrite lands on the same clock edge.
        BUILD: begin
          if (graph_finish) begin
            state       <= GRAPH;
            graph_valid <= 1'b1;
          end
        end

        GRAPH: begin
          if (graph_ready) begin
            state       <= COPY;
            graph_valid <= 1'b0;
            copy_index  <= '0;
            copy_done   <= 1'b0;
          end
        end

        default: begin
          if (!copy_done) begin
            copy_index <= copy_index + 1'b1;
            if (copy_index == 4'd15) copy_done <= 1'b1;
          end
          if (copy_done) begin
            state       <= IDLE;
            fill_buffer <= !fill_buffer;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Event info and buffer ownership
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= '0;
    end else begin
      if (take_start)     buffer_busy[fill_buffer]           <= 1'b1;
      if (record_release) buffer_busy[record_release_buffer] <= 1'b0;
    end
  end

  // The record of the current event stays in one register, and each buffer
  // keeps only its threshold and bank for the arbitration
  always_ff @(posedge clk) begin
    if (take_start) begin
      info <= {35'd0, rec_data[24:0]};
      threshold[fill_buffer]   <= rec_data[24:17];
      buffer_bank[fill_buffer] <= rec_data[16];
    end else if (take_end) begin
      {info[58], info[56:25]} <= {rec_data[32], rec_data[31:0]};
    end else if (graph_finish) begin
      {info[59], info[57]} <= {former_cut, former_overflow};
    end
  end

  always_ff @(posedge clk) begin
    if (take_start && !fill_buffer) age_0 <= '0;
    else if (age_0 != AGE_LIMIT)    age_0 <= age_0 + 1'b1;
    if (take_start && fill_buffer)  age_1 <= '0;
    else if (age_1 != AGE_LIMIT)    age_1 <= age_1 + 1'b1;
  end

  assign bank_in_use[0] = (buffer_busy[0] && !buffer_bank[0]) || (buffer_busy[1] && !buffer_bank[1]);
  assign bank_in_use[1] = (buffer_busy[0] && buffer_bank[0]) || (buffer_busy[1] && buffer_bank[1]);

  assign record_threshold = {threshold[1], threshold[0]};
  assign record_age       = {age_1, age_0};

  // ==========================================================================
  // Graph bundle
  // ==========================================================================
  assign graph_info  = info;
  assign graph_nodes = present;

  // ==========================================================================
  // Label record, four labels a cycle, one copy per score lane
  // ==========================================================================
  // The copy takes 16 cycles after the engine took the graph, far less than
  // the engine needs before its first score.
  for (genvar r = 0; r < 2; r++) begin : record_gen
    logic [23:0] record_groups [32];
    logic [23:0] record_group;
    logic [5:0]  read_slot;

    always_ff @(posedge clk) begin
      if (copying) record_groups[{fill_buffer, copy_index}] <= label_group;
    end

    assign read_slot                  = label_read_slot[6*r +: 6];
    assign record_group               = record_groups[{label_read_buffer, read_slot[5:2]}];
    assign label_read_label[6*r +: 6] = record_group[6*read_slot[1:0] +: 6];
  end

endmodule

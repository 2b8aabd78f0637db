// ============================================================================
// result_path.sv : score queues and commit port of the four lanes
// ============================================================================

module result_path (
  input  logic                 clk,
  input  logic                 rst,

  // Arbitration units
  input  logic [3:0][1:0]      lane_score_valid,
  input  logic [3:0][11:0]     lane_score_slot,
  input  logic [3:0][15:0]     lane_score_value,
  input  logic [3:0]           lane_score_buffer,
  input  logic [3:0]           commit_request,
  output logic [3:0]           commit_grant,
  input  logic [3:0]           lane_commit_valid,
  input  logic [3:0][1:0]      lane_commit_index,
  input  logic [3:0][63:0]     lane_commit_word,
  input  logic [3:0][15:0]     lane_commit_event,
  input  logic [3:0]           lane_commit_last,
  input  logic [3:0]           lane_commit_drop,

  // Track words of the builder pairs, builder b of pair p in bit p + 2b
  input  logic [1:0][1:0]      pair_track_write,
  input  logic [1:0][1:0]      pair_track_fill,
  input  logic [1:0][1:0]      pair_track_event,
  input  logic [1:0][5:0]      pair_track_slot,
  input  logic [1:0][55:0]     pair_track_word,

  // Result buffer
  output logic                 track_valid,
  output logic [2:0]           track_buffer,
  output logic [5:0]           track_slot,
  output logic [55:0]          track_word,
  output logic [1:0]           score_valid,
  output logic [2:0]           score_buffer,
  output logic [11:0]          score_slot,
  output logic [15:0]          score_value,
  output logic                 commit_valid,
  output logic [2:0]           commit_buffer,
  output logic [1:0]           commit_index,
  output logic [63:0]          commit_word,
  output logic                 commit,
  output logic [15:0]          commit_event
);

  localparam int LANES = 4;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic [LANES-1:0][1:0]  in_score_valid;
  logic [LANES-1:0][11:0] in_score_slot;
  logic [LANES-1:0][15:0] in_score_value;
  logic [LANES-1:0]       in_score_buffer;
  logic [LANES-1:0]       in_request;
  logic [LANES-1:0]       in_commit_valid;
  logic [LANES-1:0][1:0]  in_commit_index;
  logic [LANES-1:0][63:0] in_commit_word;
  logic [LANES-1:0][15:0] in_commit_event;
  logic [LANES-1:0]       in_commit_last;
  logic [LANES-1:0]       in_commit_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_score_valid  <= '0;
      in_request      <= '0;
      in_commit_valid <= '0;
    end else begin
      in_score_valid  <= lane_score_valid;
      in_request      <= commit_request;
      in_commit_valid <= lane_commit_valid;
    end
    in_score_slot   <= lane_score_slot;
    in_score_value  <= lane_score_value;
    in_score_buffer <= lane_score_buffer;
    in_commit_index <= lane_commit_index;
    in_commit_word  <= lane_commit_word;
    in_commit_event <= lane_commit_event;
    in_commit_last  <= lane_commit_last;
    in_commit_drop  <= lane_commit_drop;
  end

  // ==========================================================================
  // Track words
  // ==========================================================================
  // A lane takes at most one candidate every 2 cycles and only one lane of
  // a pair takes candidates at a time, so a write of pair 1 that meets one
  // of pair 0 waits one cycle and never meets another. Each lane notes the
  // event bit of its record buffers, where the scores find it.
  logic [1:0][1:0]       in_track_write;
  logic [1:0][1:0]       in_track_fill;
  logic [1:0][1:0]       in_track_event;
  logic [1:0][5:0]       in_track_slot;
  logic [1:0][55:0]      in_track_word;
  logic [1:0]            pair_write;
  logic [1:0][8:0]       pair_tag;
  logic                  track_waiting;
  logic [8:0]            waiting_tag;
  logic [55:0]           waiting_word;
  logic [LANES-1:0][1:0] lane_event_bit;

  always_ff @(posedge clk) begin
    if (rst) in_track_write <= '0;
    else     in_track_write <= pair_track_write;
    in_track_fill  <= pair_track_fill;
    in_track_event <= pair_track_event;
    in_track_slot  <= pair_track_slot;
    in_track_word  <= pair_track_word;
  end

  for (genvar p = 0; p < 2; p++) begin : pair_gen
    logic b;

    assign b           = in_track_write[p][1];
    assign pair_write[p] = in_track_write[p] != 2'b00;
    assign pair_tag[p]   = {in_track_event[p][b], b, 1'(p), in_track_slot[p]};

    for (genvar k = 0; k < 2; k++) begin : lane_gen
      always_ff @(posedge clk) begin
        if (in_track_write[p][k]) lane_event_bit[p + 2 * k][in_track_fill[p][k]] <= in_track_event[p][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid   <= 1'b0;
      track_waiting <= 1'b0;
    end else begin
      track_valid   <= track_waiting || pair_write != 2'b00;
      track_waiting <= !track_waiting && pair_write == 2'b11;
    end
    {track_buffer, track_slot} <= track_waiting ? waiting_tag : pair_write[0] ? pair_tag[0] : pair_tag[1];
    track_word                 <= track_waiting ? waiting_word :
                                  pair_write[0] ? in_track_word[0] : in_track_word[1];
    waiting_tag                <= pair_tag[1];
    waiting_word               <= in_track_word[1];
  end

  // ==========================================================================
  // Score queues, 64 beats a lane
  // ==========================================================================
  // A lane's queue holds the beats of at most two of its events, 32 each,
  // because an engine gives its scores in pairs.
  logic [1:0]             first_lane;
  logic [LANES-1:0]       filled;
  logic [LANES-1:0][30:0] head;
  logic [LANES-1:0][6:0]  write_pointer;
  logic [LANES-1:0][6:0]  read_pointer;
  logic [LANES-1:0]       take;

  // Each queue is a block RAM read every cycle at its read pointer, so the
  // head of a queue is seen one cycle after the pointer moves.
  for (genvar n = 0; n < LANES; n++) begin : queue_gen
    (* ram_style = "block" *) logic [30:0] beats [64];

    always_ff @(posedge clk) begin
      if (in_score_valid[n] != 2'b00)
        beats[write_pointer[n][5:0]] <= {in_score_buffer[n], in_score_value[n], in_score_slot[n], in_score_valid[n]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[n] <= '0;
        read_pointer[n]  <= '0;
      end else begin
        if (in_score_valid[n] != 2'b00) write_pointer[n] <= write_pointer[n] + 1'b1;
        if (take[n])                    read_pointer[n]  <= read_pointer[n] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      head[n] <= beats[read_pointer[n][5:0]];
    end

    assign filled[n] = write_pointer[n] != read_pointer[n];
  end

  // ==========================================================================
  // Score port
  // ==========================================================================
  // The lanes are served from the lane after the last one to commit, which
  // holds the oldest event in the core.
  logic       picked;
  logic [1:0] picked_lane;

  always_comb begin
    picked      = 1'b0;
    picked_lane = first_lane;
    for (int k = 0; k < LANES; k++) begin
      if (!picked && filled[2'(first_lane + 2'(k))]) begin
        picked      = 1'b1;
        picked_lane = 2'(first_lane + 2'(k));
      end
    end
    take = picked ? 4'b0001 << picked_lane : 4'b0000;
  end

  logic       picked_held;
  logic [1:0] picked_lane_held;

  always_ff @(posedge clk) begin
    picked_held      <= !rst && picked;
    picked_lane_held <= picked_lane;
  end

  always_ff @(posedge clk) begin
    logic [30:0] beat;
    logic [1:0]  event_bits;

    beat       = head[picked_lane_held];
    event_bits = lane_event_bit[picked_lane_held];
    score_valid  <= rst || !picked_held ? 2'b00 : beat[1:0];
    score_slot   <= beat[13:2];
    score_value  <= beat[29:14];
    score_buffer <= {event_bits[beat[30]], picked_lane_held};
  end

  // ==========================================================================
  // Commit port
  // ==========================================================================
  // A request marks the queue's write pointer, and the lane is granted once
  // every beat before the mark has left. The request stays high for two
  // cycles after the grant, so a lane is not marked again until its last
  // word has passed.
  logic                   port_busy;
  logic [1:0]             port_lane;
  logic [LANES-1:0]       marked;
  logic [LANES-1:0][6:0]  mark;
  logic [LANES-1:0]       eligible;
  logic                   chosen;
  logic [1:0]             chosen_lane;
  logic                   port_last;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic [6:0] behind;
      behind      = read_pointer[n] - (marked[n] ? mark[n] : write_pointer[n]);
      eligible[n] = in_request[n] && !(port_busy && port_lane == 2'(n)) && !behind[6];
    end

    chosen      = 1'b0;
    chosen_lane = first_lane;
    for (int k = 0; k < LANES; k++) begin
      if (!chosen && eligible[2'(first_lane + 2'(k))]) begin
        chosen      = 1'b1;
        chosen_lane = 2'(first_lane + 2'(k));
      end
    end
  end

  assign port_last = port_busy && in_commit_valid[port_lane] && in_commit_last[port_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      port_busy    <= 1'b0;
      port_lane    <= '0;
      first_lane   <= '0;
      marked       <= '0;
      commit_grant <= '0;
    end else begin
      commit_grant <= '0;

      for (int n = 0; n < LANES; n++) begin
        if (in_request[n] && !marked[n] && !(port_busy && port_lane == 2'(n))) begin
          marked[n] <= 1'b1;
          mark[n]   <= write_pointer[n];
        end
      end

      if (port_last) begin
        port_busy  <= 1'b0;
        first_lane <= port_lane + 1'b1;
      end else if (!port_busy && chosen) begin
        port_busy                 <= 1'b1;
        port_lane                 <= chosen_lane;
        marked[chosen_lane]       <= 1'b0;
        commit_grant[chosen_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] port_event;

    port_event = in_commit_event[port_lane];
    if (rst) begin
      commit_valid <= 1'b0;
      commit       <= 1'b0;
    end else begin
      commit_valid <= port_busy && in_commit_valid[port_lane] && !in_commit_drop[port_lane];
      commit       <= port_last && !in_commit_drop[port_lane];
    end
    commit_buffer <= port_event[2:0];
    commit_index  <= in_commit_index[port_lane];
    commit_word   <= in_commit_word[port_lane];
    commit_event  <= port_event;
  end

endmodule

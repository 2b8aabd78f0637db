// ============================================================================
// stub_table.sv : event-tagged stub table with slot-order lookups
// ============================================================================

module stub_table (
  input  logic         clk,
  input  logic         rst,
  output logic         sweeping,

  // Ownership by one of two builders
  input  logic [1:0]   lookup_request,
  output logic         lookup_client,
  output logic         table_released,

  // Arrival state of the client
  input  logic [63:0]  present,
  input  logic [7:0]   row_released,
  output logic [5:0]   stub_read_slot,
  output logic         stub_read_enable,
  input  logic [106:0] stub_data,

  // Owner rows and end markers, in slot order
  output logic         row_valid,
  output logic         row_client,
  output logic         row_marker,
  output logic         row_cut,
  output logic         row_overflow,
  output logic [5:0]   row_slot,
  output logic [35:0]  row_owners,
  output logic [5:0]   row_first,
  output logic [17:0]  row_counts,
  input  logic         row_pop
);

  localparam int BANKS      = 8;
  localparam int STUBS      = 6;
  localparam int BUDGET     = 96;
  localparam int ROUND_CAP  = 55;
  localparam int ROW_WIDTH  = 3 + 6 + 6 * STUBS + 4 * STUBS;

  localparam logic [1:0] SWEEP = 2'd0;
  localparam logic [1:0] IDLE  = 2'd1;
  localparam logic [1:0] BUSY  = 2'd2;
  localparam logic [1:0] CLOSE = 2'd3;

  logic [1:0]          state;
  logic [9:0]          sweep_pointer;
  /* verilator lint_off PROCASSINIT */
  logic                reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic                sweep_write;
  logic [2:0]          tag_low;
  logic [3:0]          tag_high;
  logic [5:0]          round_events;
  logic                last_client;
  logic                lookup_start;
  logic                front_go;
  logic                queue_space;
  logic                cut;
  logic                grant_choice;

  // ==========================================================================
  // Walker: present slots of released rows, in slot order
  // ==========================================================================
  logic [3:0] walk_row;
  logic [7:0] walk_taken;
  logic [7:0] walk_left;
  logic [7:0] walk_pick;
  logic       walk_ready;
  logic       walk_read;
  logic       walk_done;

  assign walk_done  = walk_row[3];
  assign walk_left  = present[8*walk_row[2:0] +: 8] & ~walk_taken;

  always_comb begin
    for (int i = 0; i < 8; i++) walk_pick[i] = walk_left[i] && (walk_left & ((8'd1 << i) - 8'd1)) == '0;
  end

  assign walk_ready = state == BUSY && !walk_done && row_released[walk_row[2:0]];
  assign walk_read  = walk_ready && walk_left != '0 && front_go;

  always_comb begin
    stub_read_slot = {walk_row[2:0], 3'd0};
    for (int i = 0; i < 8; i++) begin
      if (walk_pick[i]) stub_read_slot[2:0] = 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lookup_start) begin
      walk_row   <= '0;
      walk_taken <= '0;
    end else if (walk_ready && walk_left == '0) begin
      walk_row   <= walk_row + 1'b1;
      walk_taken <= '0;
    end else if (walk_read) begin
      walk_taken <= walk_taken | walk_pick;
    end
  end

  // ==========================================================================
  // Front: stub row, decode, budget
  // ==========================================================================
  logic         e_valid;
  logic [5:0]   e_slot;
  wire  [106:0] e_stubs;

  // the stub row is registered in the store's block RAM on the same enable
  assign stub_read_enable = front_go;
  assign e_stubs          = stub_data;

  logic         d_valid;
  logic [5:0]   d_slot;
  logic [5:0]   d_stub_valid;
  logic [5:0]   d_repeat;
  logic [2:0]   d_bank [STUBS];
  logic [10:0]  d_address [STUBS];
  logic [2:0]   d_prefix [STUBS];

  always_ff @(posedge clk) begin
    if (rst || lookup_start) begin
      e_valid <= 1'b0;
      d_valid <= 1'b0;
    end else if (front_go) begin
      e_valid <= walk_read;
      d_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_go) begin
      e_slot  <= stub_read_slot;
    end
  end

  // Earlier valid stubs of the same bank, as stored
  logic [2:0]   prefix_next [STUBS];

  always_comb begin
    prefix_next[0] = '0;
    prefix_next[1] = {2'd0, e_stubs[96]};
    prefix_next[2] = {1'b0, e_stubs[98:97]};
    prefix_next[3] = {1'b0, e_stubs[100:99]};
    prefix_next[4] = e_stubs[103:101];
    prefix_next[5] = e_stubs[106:104];
  end

  always_ff @(posedge clk) begin
    if (front_go) begin
      d_slot       <= e_slot;
      d_stub_valid <= e_stubs[89:84];
      d_repeat     <= e_stubs[95:90];
      for (int j = 0; j < STUBS; j++) begin
        d_bank[j]    <= e_stubs[14*j+11 +: 3];
        d_address[j] <= e_stubs[14*j +: 11];
        d_prefix[j]  <= prefix_next[j];
      end
    end
  end

  // Budget in slot order, then stub order. A candidate has at most five
  // earlier stubs in a bank, so the accept test only needs the remaining
  // count limited to 7, which is kept beside it.
  logic [6:0] remaining [BANKS];
  logic [2:0] headroom [BANKS];
  logic [2:0] headroom_next [BANKS];
  logic [5:0] accept;
  logic [6:0] remaining_next [BANKS];
  logic [7:0] difference [BANKS];
  logic [2:0] bank_total [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_total[b] = '0;
      for (int j = 0; j < STUBS; j++) begin
        if (d_stub_valid[j] && d_bank[j] == b[2:0]) bank_total[b] = bank_total[b] + 1'b1;
      end
    end
    for (int j = 0; j < STUBS; j++) begin
      accept[j] = d_stub_valid[j] && headroom[d_bank[j]] > d_prefix[j];
    end
    for (int b = 0; b < BANKS; b++) begin
      difference[b]     = {1'b0, remaining[b]} - {5'd0, bank_total[b]};
      remaining_next[b] = difference[b][6:0] & {7{!difference[b][7]}};
      headroom_next[b]  = remaining_next[b][2:0] | {3{remaining_next[b][6:3] != '0}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lookup_start) begin
      for (int b = 0; b < BANKS; b++) begin
        remaining[b] <= 7'(BUDGET);
        headroom[b]  <= 3'd7;
      end
      cut <= 1'b0;
    end else if (front_go && d_valid) begin
      for (int b = 0; b < BANKS; b++) begin
        remaining[b] <= remaining_next[b];
        headroom[b]  <= headroom_next[b];
      end
      if ((d_stub_valid & ~accept) != '0) cut <= 1'b1;
    end
  end

  // ==========================================================================
  // Issue: two lookups a cycle, lanes 0 and 1 on ports A and B
  // ==========================================================================
  // A repeated stub is never issued, because its second lookup always finds
  // the candidate itself. The two lookups of a cycle are therefore distinct
  // entries and may share a bank.
  logic        q_valid;
  logic        q_first;
  logic [5:0]  q_slot;
  logic [5:0]  q_pending;
  logic [2:0]  q_bank [STUBS];
  logic [10:0] q_address [STUBS];
  logic [5:0]  q_pick [2];
  logic [5:0]  q_left;
  logic        q_more;

  // Lowest and second lowest pending stub, and whether a third is left
  always_comb begin
    logic [2:0] below;
    logic [2:0] count;
    count = '0;
    for (int j = 0; j < STUBS; j++) begin
      below = '0;
      for (int k = 0; k < j; k++) below = below + 3'(q_pending[k]);
      q_pick[0][j] = q_pending[j] && below == 3'd0;
      q_pick[1][j] = q_pending[j] && below == 3'd1;
      count = count + 3'(q_pending[j]);
    end
    q_left = q_pending & ~q_pick[0];
    q_more = count > 3'd2;
  end

  assign front_go = (!q_valid || !q_more) && queue_space;

  always_ff @(posedge clk) begin
    if (rst || lookup_start) begin
      q_valid <= 1'b0;
    end else if (front_go) begin
      q_valid   <= d_valid;
      q_first   <= 1'b1;
      q_slot    <= d_slot;
      q_pending <= d_valid ? accept & ~d_repeat : '0;
      for (int j = 0; j < STUBS; j++) begin
        q_bank[j]    <= d_bank[j];
        q_address[j] <= d_address[j];
      end
    end else begin
      if (!q_more) q_valid <= 1'b0;
      q_first   <= 1'b0;
      q_pending <= q_left & ~q_pick[1];
    end
  end

  // ==========================================================================
  // Table banks
  // ==========================================================================
  // An entry is the owner slot with the low three tag bits in the bank's
  // block, 2,048 by 9, and the high four tag bits in a block of 4,096 by 4
  // shared by two banks. Lane 0 uses port A and lane 1 port B of both. The
  // sweep writes only the low part, and a low tag of 0 is never current, so
  // the high blocks need no sweep.
  // A: lane requests, T: block outputs, V: entries of the two lanes, then the
  // owner row. A port that is not read gives 0, so the lanes gather the block
  // outputs with an OR, and nothing else follows the slow outputs.
  logic              a_valid;
  logic              a_first;
  logic              a_last;
  logic              a_sweep;
  logic [5:0]        a_slot;
  logic [1:0]        a_go;
  logic [5:0]        a_stub [2];
  logic [2:0]        a_bank [2];
  logic [10:0]       a_address [2];

  logic              t_valid;
  logic              t_first;
  logic              t_last;
  logic [5:0]        t_slot;
  logic [1:0]        t_go;
  logic [5:0]        t_stub [2];
  logic [8:0]        t_low [2][BANKS];
  logic [3:0]        t_high [2][BANKS/2];
  logic [12:0]       t_entry [2];

  logic              v_valid;
  logic              v_first;
  logic              v_last;
  logic [5:0]        v_slot;
  logic [1:0]        v_go;
  logic [5:0]        v_stub [2];
  logic [12:0]       v_entry [2];

  logic [2:0]        lane_bank [2];
  logic [10:0]       lane_address [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      lane_bank[n]    = '0;
      lane_address[n] = '0;
      for (int j = 0; j < STUBS; j++) begin
        lane_bank[n]    = lane_bank[n]    | ({3{q_pick[n][j]}}  & q_bank[j]);
        lane_address[n] = lane_address[n] | ({11{q_pick[n][j]}} & q_address[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lookup_start) begin
      a_valid <= 1'b0;
      t_valid <= 1'b0;
      v_valid <= 1'b0;
    end else begin
      a_valid <= q_valid;
      t_valid <= a_valid;
      v_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_first <= q_first;
    a_last  <= !q_more;
    a_slot  <= q_slot;
    a_sweep <= sweep_write;
    for (int n = 0; n < 2; n++) begin
      a_go[n]      <= q_valid && q_pick[n] != '0;
      a_stub[n]    <= q_pick[n];
      a_bank[n]    <= lane_bank[n];
      a_address[n] <= sweep_write ? {1'(n), sweep_pointer} : lane_address[n];
    end

    t_first <= a_first;
    t_last  <= a_last;
    t_slot  <= a_slot;
    t_go    <= a_go;

    v_first <= t_first;
    v_last  <= t_last;
    v_slot  <= t_slot;
    v_go    <= t_go;
    for (int n = 0; n < 2; n++) begin
      t_stub[n]  <= a_stub[n];
      v_stub[n]  <= t_stub[n];
      v_entry[n] <= t_entry[n];
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      t_entry[n] = '0;
      for (int b = 0; b < BANKS; b++)     t_entry[n][8:0]  = t_entry[n][8:0] | t_low[n][b];
      for (int k = 0; k < BANKS / 2; k++) t_entry[n][12:9] = t_entry[n][12:9] | t_high[n][k];
    end
  end

  // Low blocks: owner and low tag, swept on both ports
  logic [8:0] low_write;

  assign low_write = a_sweep ? '0 : {tag_low, a_slot};

  for (genvar b = 0; b < BANKS; b++) begin : low_gen
    logic       enable_a;
    logic       enable_b;
    logic [8:0] read_a;
    logic [8:0] read_b;

    // Both ports read before they write. The two ports never meet on one
    // address, so the collision behaviour between them is of no concern.
    (* no_rw_check *) logic [8:0] entries [2048];

    assign enable_a = a_sweep || (a_go[0] && a_bank[0] == b[2:0]);
    assign enable_b = a_sweep || (a_go[1] && a_bank[1] == b[2:0]);

    always_ff @(posedge clk) begin
      if (enable_a) begin
        read_a                <= entries[a_address[0]];
        entries[a_address[0]] <= low_write;
      end else begin
        read_a <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (enable_b) begin
        read_b                <= entries[a_address[1]];
        entries[a_address[1]] <= low_write;
      end else begin
        read_b <= '0;
      end
    end

    assign t_low[0][b] = read_a;
    assign t_low[1][b] = read_b;
  end

  // High blocks: high tag, banks 2k and 2k + 1
  for (genvar k = 0; k < BANKS / 2; k++) begin : high_gen
    logic       enable_a;
    logic       enable_b;
    logic [3:0] read_a;
    logic [3:0] read_b;

    (* no_rw_check *) logic [3:0] entries [4096];

    assign enable_a = a_go[0] && a_bank[0][2:1] == k[1:0];
    assign enable_b = a_go[1] && a_bank[1][2:1] == k[1:0];

    always_ff @(posedge clk) begin
      if (enable_a) begin
        read_a                               <= entries[{a_bank[0][0], a_address[0]}];
        entries[{a_bank[0][0], a_address[0]}] <= tag_high;
      end else begin
        read_a <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (enable_b) begin
        read_b                               <= entries[{a_bank[1][0], a_address[1]}];
        entries[{a_bank[1][0], a_address[1]}] <= tag_high;
      end else begin
        read_b <= '0;
      end
    end

    assign t_high[0][k] = read_a;
    assign t_high[1][k] = read_b;
  end

  // ==========================================================================
  // Owner rows
  // ==========================================================================
  // An entry with another tag is empty, and a stub that found nothing keeps
  // the candidate's own slot, which makes no edge.
  logic [5:0]  owner [2];
  logic [35:0] row;
  logic [35:0] row_next;
  logic        found;
  logic        found_next;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      owner[n] = v_entry[n][12:6] == {tag_high, tag_low} ? v_entry[n][5:0] : v_slot;
    end
    row_next   = v_first ? {STUBS{v_slot}} : row;
    found_next = v_first ? 1'b0 : found;
    for (int n = 0; n < 2; n++) begin
      for (int j = 0; j < STUBS; j++) begin
        if (v_go[n] && v_stub[n][j]) row_next[6*j +: 6] = owner[n];
      end
      if (v_go[n] && owner[n] != v_slot) found_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (v_valid) begin
      row   <= row_next;
      found <= found_next;
    end
  end

  // ==========================================================================
  // Row queue, shared by both clients in grant order
  // ==========================================================================
  // Rows without an edge are not queued. Once a row has taken the client
  // past 128 edges, no later row can keep an edge, so the rest are not
  // queued either and the end marker carries the overflow. This keeps the
  // queue from holding rows that the builder would drop one a cycle.
  // Space is kept for every candidate between the walker and the queue and
  // for the end marker. The builders read the cut and overflow bits only
  // from a marker and the other fields only from a row, so neither kind
  // clears the fields of the other.
  logic                 w_valid;
  logic [5:0]           w_slot;
  logic [35:0]          w_row;
  logic [5:0]           w_first;
  logic [17:0]          w_counts;
  logic [2:0]           w_edges;
  logic [7:0]           found_edges;
  logic                 over;
  logic                 queue_push;
  logic                 queue_write;
  logic                 queue_empty;
  logic                 marker_push;
  logic [ROW_WIDTH-1:0] queue_data;
  logic [ROW_WIDTH-1:0] queue_head;
  logic                 pipeline_empty;

  always_ff @(posedge clk) begin
    if (rst || lookup_start) w_valid <= 1'b0;
    else                     w_valid <= v_valid && v_last && found_next;
    w_slot <= v_slot;
    w_row  <= row_next;
  end

  // Distinct owners of the row, each at the stub that found it first, with
  // the number of stubs that found it
  always_comb begin
    w_edges = '0;
    for (int j = 0; j < STUBS; j++) begin
      w_first[j]        = w_row[6*j +: 6] != w_slot;
      w_counts[3*j +: 3] = '0;
      for (int k = 0; k < STUBS; k++) begin
        if (w_row[6*k +: 6] == w_row[6*j +: 6]) begin
          w_counts[3*j +: 3] = w_counts[3*j +: 3] + 1'b1;
          if (k < j) w_first[j] = 1'b0;
        end
      end
      w_edges = w_edges + 3'(w_first[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lookup_start) begin
      found_edges <= '0;
      over        <= 1'b0;
    end else if (w_valid) begin
      if (found_edges[7]) over <= 1'b1;
      else                found_edges <= found_edges + {5'd0, w_edges};
    end
  end

  assign pipeline_empty = !e_valid && !d_valid && !q_valid && !a_valid && !t_valid && !v_valid && !w_valid;
  assign marker_push    = state == CLOSE;
  assign queue_push     = marker_push || (w_valid && !found_edges[7]);
  assign queue_data     = {marker_push, cut, over, w_slot, w_row, w_first, w_counts};

  // A row pushed into an empty queue is offered at once and only stored
  // when it is not taken in the same cycle
  assign queue_write = queue_push && !(queue_empty && row_pop);

  lutram_fifo #(.WIDTH(ROW_WIDTH), .DEPTH_LOG2(6), .RESERVE(9)) row_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (queue_write),
    .push_data (queue_data),
    .pop       (row_pop && !queue_empty),
    .head      (queue_head),
    .empty     (queue_empty),
    .space     (queue_space)
  );

  logic [ROW_WIDTH-1:0] row_offered;

  assign row_offered  = queue_empty ? queue_data : queue_head;
  assign row_valid    = !queue_empty || queue_push;
  assign row_marker   = row_offered[ROW_WIDTH-1];
  assign row_cut      = row_offered[ROW_WIDTH-2];
  assign row_overflow = row_offered[ROW_WIDTH-3];
  assign row_slot     = row_offered[65:60];
  assign row_owners   = row_offered[59:24];
  assign row_first    = row_offered[23:18];
  assign row_counts   = row_offered[17:0];

  // Clients of the events in the queue, oldest first. The client of the head
  // row is kept apart from the block RAM, because the pop depends on it and
  // the block output is slow. A builder asks for the table only after its
  // end marker has left, so at most two events are held.
  logic [1:0] client_count;
  logic       client_second;
  logic       marker_pop;

  assign marker_pop = row_pop && row_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      client_count <= '0;
    end else if (lookup_start && marker_pop) begin
      row_client    <= client_count == 2'd1 ? grant_choice : client_second;
      client_second <= grant_choice;
    end else if (lookup_start) begin
      if (client_count == 2'd0) row_client <= grant_choice;
      client_second <= grant_choice;
      client_count  <= client_count + 1'b1;
    end else if (marker_pop) begin
      row_client   <= client_second;
      client_count <= client_count - 1'b1;
    end
  end

  // ==========================================================================
  // Sequence: reset sweep, grant, lookups, end marker
  // ==========================================================================
  // The tag steps through 112 values with a low part of 1 to 7. No event is
  // granted once 55 have been granted within one sweep round of 1,024
  // cycles, so every entry is swept within two rounds, before its tag comes
  // round again.
  assign grant_choice = lookup_request[0] && lookup_request[1] ? !last_client : lookup_request[1];
  // A request still high in the release cycle is the old one
  assign lookup_start = state == IDLE && lookup_request != '0 && !table_released &&
                        round_events != 6'(ROUND_CAP);
  assign sweep_write  = state == SWEEP || (state == IDLE && !lookup_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      // The pointer rests at row 0 for the first reset cycle, where row 0
      // is cleared, and at row 1 after it, so the sweep after the release
      // starts at row 1 when the reset lasts three cycles or more; the
      // builder pair's reset lasts at least four.
      state          <= SWEEP;
      sweep_pointer  <= {9'd0, reset_seen};
      reset_seen     <= 1'b1;
      tag_low        <= 3'd1;
      tag_high       <= '0;
      round_events   <= '0;
      lookup_client  <= 1'b0;
      last_client    <= 1'b1;
      table_released <= 1'b0;
    end else begin
      reset_seen     <= 1'b0;
      table_released <= 1'b0;

      if (sweep_write) begin
        sweep_pointer <= sweep_pointer + 1'b1;
        if (sweep_pointer == '1) begin
          round_events <= '0;
          if (state == SWEEP) state <= IDLE;
        end
      end

      case (state)
        IDLE: begin
          if (lookup_start) begin
            state         <= BUSY;
            lookup_client <= grant_choice;
            round_events  <= round_events + 1'b1;
          end
        end

        BUSY: begin
          if (walk_done && pipeline_empty && queue_space) state <= CLOSE;
        end

        CLOSE: begin
          state          <= IDLE;
          last_client    <= lookup_client;
          table_released <= 1'b1;
          tag_low        <= tag_low == 3'd7 ? 3'd1 : tag_low + 1'b1;
          if (tag_low == 3'd7) tag_high <= tag_high + 1'b1;
        end

        default: ;
      endcase
    end
  end

  assign sweeping = state == SWEEP;

endmodule

// ============================================================================
// output_formatter.sv : output event schedule and word slot stream
// ============================================================================

module output_formatter #(
  parameter int PREFETCH_DELAY = 1190   // tx_clk cycles from t0 arrival to header prefetch
) (
  input  logic        clk,              // tx_clk
  input  logic        rst,

  // Timebase, already in tx_clk
  input  logic        t0,
  input  logic [5:0]  t0_age,           // cycles the t0 pulse comes after the true t0
  input  logic [15:0] event_number,
  input  logic        timebase_valid,
  input  logic [2:0]  grid,             // cycles since the true t0, modulo 5

  // Commits from the result buffer
  input  logic        commit_valid,
  input  logic [15:0] commit_event,

  // Result buffer read ports, data one cycle after the address
  output logic        track_read_enable,
  output logic [8:0]  track_read_address,   // {event[2:0], slot}
  input  logic [71:0] track_read_data,      // scores of lanes 1 and 0, track word
  output logic        record_read_enable,
  output logic [4:0]  record_read_address,  // {event[2:0], word}
  input  logic [63:0] record_read_data,

  // Slot stream to the lanes
  output logic [2:0]  phase,            // gearbox phase of the current cycle, 0 to 4
  output logic [63:0] slot_word,
  output logic        slot_idle,

  // Event outcome, one cycle each
  output logic        sent_complete,
  output logic        sent_incomplete,
  output logic        dropped
);

  localparam int SLOTS      = 80;
  localparam int MAX_TRACKS = 64;
  localparam int SCHEDULE   = 16;

  // ==========================================================================
  // Cycle counter and schedule
  // ==========================================================================
  // Deadlines are taken at t0 arrival and come out in arrival order, so a
  // FIFO head compare is enough. A pending event is never older than the
  // prefetch delay, far below the counter wrap. The compare is made one cycle
  // ahead and registered, because the head is read from LUT RAM, and so is
  // the head's commit state. A head whose deadline has passed, which only a
  // restart can cause, is removed.
  logic [15:0] now;
  logic [2:0]  now_grid;                // now modulo 5
  logic [15:0] schedule_event    [SCHEDULE];
  logic [15:0] schedule_deadline [SCHEDULE];
  logic [2:0]  schedule_grid     [SCHEDULE];
  logic [4:0]  schedule_write;
  logic [4:0]  schedule_read;
  logic        schedule_valid;
  logic        schedule_full;
  logic        schedule_due;
  logic        schedule_late;
  logic [15:0] head_deadline;

  assign schedule_valid = (schedule_write != schedule_read);
  assign schedule_full  = (schedule_write[3:0] == schedule_read[3:0]) &&
                          (schedule_write[4] != schedule_read[4]);
  assign head_deadline  = schedule_deadline[schedule_read[3:0]];

  // ==========================================================================
  // Buffer state, one entry per buffer {event[2], lane}
  // ==========================================================================
  // A commit is kept with its event number until the event is decided or the
  // buffer is armed for another event, so a commit repeated after a restart
  // may arrive before its event is scheduled again.
  logic [7:0]  armed;
  logic [7:0]  committed;
  logic [15:0] committed_event [8];
  logic        head_committed;

  // ==========================================================================
  // Sending state
  // ==========================================================================
  logic        sending;
  logic [6:0]  slot;
  logic [2:0]  send_buffer;
  logic [6:0]  track_count;
  logic [63:0] header;
  logic        header_fetch;
  logic        mask_fetch;
  logic        lanes_fetch;
  logic [63:0] pending;
  logic [63:0] below;
  logic [63:0] lane_mask;
  logic [5:0]  kept_slot;
  logic        read_lane;
  logic        track_read;
  logic        header_complete;
  logic [15:0] header_event;

  logic [15:0] due_event;
  logic [2:0]  due_buffer;
  logic        deciding;
  logic        last_decision;
  logic        start;
  logic        overlap;
  logic        push;
  logic [15:0] push_event;
  logic [15:0] push_deadline;
  logic [2:0]  push_grid;
  logic [2:0]  arm_buffer;
  logic        arm_busy;
  logic [2:0]  commit_buffer;
  logic        commit_taken;
  logic [15:0] commit_number;

  // ==========================================================================
  // Symbol grid
  // ==========================================================================
  // The header must start a symbol at phase 0 of the prefetch cycle. Events
  // of one timebase share the grid, since 200 cycles hold exactly 80 symbols.
  // After a new timebase the grid is moved as soon as no event is being
  // sent, which cuts one idle symbol and leaves the correlator many commas
  // to realign on before the next header.
  localparam logic [2:0] GRID_OFFSET = 3'(PREFETCH_DELAY % 5);

  logic [2:0] age_grid;
  logic [3:0] grid_sum;
  logic [2:0] arm_grid;
  logic [2:0] head_grid;
  logic [2:0] target_phase;
  logic       regrid;

  function automatic logic [2:0] next_phase(input logic [2:0] value);
    return (value == 3'd4) ? 3'd0 : value + 1'b1;
  endfunction

  // t0_age modulo 5 from a table, because a divider chain here set the
  // tx_clk limit
  function automatic logic [191:0] residue_table();
    for (int value = 0; value < 64; value++) residue_table[3*value +: 3] = 3'(value % 5);
  endfunction

  localparam logic [191:0] AGE_RESIDUE = residue_table();

  // In reset the phase follows the grid, so the header of the first event
  // after a restart finds the lanes' symbol boundary already in place.
  logic [3:0] reset_sum;
  logic [2:0] reset_phase;

  assign reset_sum   = {1'b0, grid} + 4'd6 - {1'b0, GRID_OFFSET};
  assign reset_phase = (reset_sum >= 4'd10) ? 3'(reset_sum - 4'd10) :
                       (reset_sum >= 4'd5)  ? 3'(reset_sum - 4'd5)  : reset_sum[2:0];

  assign age_grid     = AGE_RESIDUE[3*t0_age +: 3];
  assign grid_sum     = {1'b0, now_grid} + {1'b0, GRID_OFFSET} + 4'd5 - {1'b0, age_grid};
  assign arm_grid     = (grid_sum >= 4'd10) ? 3'(grid_sum - 4'd10) :
                        (grid_sum >= 4'd5)  ? 3'(grid_sum - 4'd5)  : grid_sum[2:0];
  assign head_grid    = schedule_grid[schedule_read[3:0]];
  assign target_phase = (now_grid >= head_grid) ? now_grid - head_grid : now_grid + 3'd5 - head_grid;
  assign regrid       = schedule_valid && !sending && (phase != target_phase);

  assign due_event     = schedule_event[schedule_read[3:0]];
  assign due_buffer    = due_event[2:0];
  assign deciding      = (phase == 3'd3) || (phase == 3'd0);
  assign last_decision = sending && deciding && (slot == 7'(SLOTS - 1));

  // the previous event must have decided its last slot by the prefetch cycle
  assign overlap = sending && !last_decision;
  assign start   = schedule_due && !overlap;

  assign arm_buffer    = push_event[2:0];
  assign arm_busy      = armed[arm_buffer] || (sending && send_buffer == arm_buffer) ||
                         schedule_full;
  assign commit_buffer = commit_number[2:0];

  // ==========================================================================
  // Events already under way at a restart
  // ==========================================================================
  // After a reset of this domain alone the timebase keeps running, and the
  // send times of the five events before the first t0 seen follow from it,
  // 200 cycles apart. They are scheduled ahead of that t0's own event, so the
  // schedule stays in deadline order. Their copies are sent if committed.
  localparam int BACKFILL = rouen_pkg::LATENCY_CYCLES / rouen_pkg::EVENT_CYCLES - 1;

  logic        first_t0;
  logic        tracking;
  logic [1:0]  settle;
  logic        backfill_start;
  logic [2:0]  backfill_left;
  logic [15:0] backfill_event;
  logic [15:0] backfill_deadline;
  logic [2:0]  backfill_grid;

  assign backfill_start = t0 && first_t0 && tracking;

  always_comb begin
    push          = 1'b0;
    push_event    = event_number;
    push_deadline = now + 16'(PREFETCH_DELAY) - 16'(t0_age);
    push_grid     = arm_grid;
    if (backfill_left != 3'd0) begin
      push          = 1'b1;
      push_event    = backfill_event;
      push_deadline = backfill_deadline;
      push_grid     = backfill_grid;
    end else if (t0 && !backfill_start) begin
      push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now             <= '0;
      now_grid        <= '0;
      commit_taken    <= 1'b0;
      commit_number   <= '0;
      schedule_due    <= 1'b0;
      schedule_late   <= 1'b0;
      schedule_write  <= '0;
      schedule_read   <= '0;
      armed           <= '0;
      committed       <= '0;
      head_committed  <= 1'b0;
      sending         <= 1'b0;
      slot            <= '0;
      send_buffer     <= '0;
      track_count     <= '0;
      header          <= '0;
      header_fetch    <= 1'b0;
      mask_fetch      <= 1'b0;
      lanes_fetch     <= 1'b0;
      header_complete <= 1'b0;
      header_event    <= '0;
      phase           <= reset_phase;
      slot_word       <= '0;
      slot_idle       <= 1'b1;
      sent_complete   <= 1'b0;
      sent_incomplete <= 1'b0;
      dropped         <= 1'b0;
      first_t0        <= 1'b1;
      tracking        <= 1'b1;
      settle          <= '0;
      backfill_left   <= '0;
    end else begin
      now             <= now + 1'b1;
      now_grid        <= next_phase(now_grid);

      // due next cycle, or already past; never for the entry leaving now
      schedule_due    <= schedule_valid && !schedule_due && !schedule_late &&
                         (head_deadline == now + 16'd1);
      schedule_late   <= schedule_valid && !schedule_due && !schedule_late &&
                         (16'(now - head_deadline) < 16'h8000);
      head_committed  <= committed[due_buffer] && (committed_event[due_buffer] == due_event);
      phase           <= next_phase(regrid ? target_phase : phase);
      mask_fetch      <= 1'b0;
      header_fetch    <= mask_fetch;
      lanes_fetch     <= header_fetch;
      sent_complete   <= 1'b0;
      sent_incomplete <= 1'b0;
      dropped         <= 1'b0;

      // commit of a finished result, registered first to cut the path from
      // the FIFO's LUT RAM
      commit_taken  <= commit_valid;
      commit_number <= commit_event;

      // slot decision
      if (deciding) begin
        slot_idle <= 1'b1;
        if (sending) begin
          if (slot == 7'd0) begin
            slot_word <= header;
            slot_idle <= 1'b0;
          end else if (slot <= track_count) begin
            slot_word <= {read_lane ? track_read_data[71:64] : track_read_data[63:56], track_read_data[55:0]};
            slot_idle <= 1'b0;
          end
          slot <= slot + 1'b1;
          if (slot == 7'(SLOTS - 1)) sending <= 1'b0;
        end
      end

      // keep mask and header prefetch, three and two cycles ahead of the
      // header decision
      if (schedule_late) begin
        schedule_read     <= schedule_read + 1'b1;
        armed[due_buffer] <= 1'b0;
        dropped           <= 1'b1;
      end

      if (schedule_due) begin
        schedule_read        <= schedule_read + 1'b1;
        armed[due_buffer]    <= 1'b0;
        committed[due_buffer] <= 1'b0;
        if (start) begin
          sending         <= 1'b1;
          slot            <= '0;
          send_buffer     <= due_buffer;
          mask_fetch      <= 1'b1;
          header_complete <= head_committed;
          header_event    <= due_event;
          phase           <= 3'd1;
        end else begin
          dropped <= 1'b1;
        end
      end

      if (header_fetch) begin
        if (header_complete) begin
          header          <= record_read_data;
          track_count     <= (record_read_data[22:16] > 7'(MAX_TRACKS)) ? 7'(MAX_TRACKS) : record_read_data[22:16];
          sent_complete   <= 1'b1;
        end else begin
          header          <= {4'hA, 1'b1, 43'd0, header_event};
          track_count     <= '0;
          sent_incomplete <= 1'b1;
        end
      end

      // backfill after a restart, only while the timebase has not changed;
      // the first cycles are skipped because the handoff is still refilling
      if (settle != 2'd3) settle <= settle + 1'b1;
      else tracking <= tracking && timebase_valid;
      if (t0) first_t0 <= 1'b0;
      if (backfill_start) begin
        backfill_left     <= 3'(BACKFILL + 1);
        backfill_event    <= event_number - 16'(BACKFILL);
        backfill_deadline <= now + 16'(PREFETCH_DELAY - BACKFILL * rouen_pkg::EVENT_CYCLES) -
                             16'(t0_age);
        backfill_grid     <= arm_grid;
      end else if (backfill_left != 3'd0) begin
        backfill_left     <= backfill_left - 1'b1;
        backfill_event    <= backfill_event + 1'b1;
        backfill_deadline <= backfill_deadline + 16'(rouen_pkg::EVENT_CYCLES);
      end

      // arming
      if (push) begin
        if (arm_busy) begin
          dropped <= 1'b1;
        end else begin
          armed[arm_buffer] <= 1'b1;
          if (committed_event[arm_buffer] != push_event) committed[arm_buffer] <= 1'b0;
          schedule_event[schedule_write[3:0]]    <= push_event;
          schedule_deadline[schedule_write[3:0]] <= push_deadline;
          schedule_grid[schedule_write[3:0]]     <= push_grid;
          schedule_write <= schedule_write + 1'b1;
        end
      end

      // commit, after the clears above, since the decision compares the
      // event number anyway
      if (commit_taken) committed[commit_buffer] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_taken) committed_event[commit_buffer] <= commit_number;
  end

  // ==========================================================================
  // Kept slots
  // ==========================================================================
  // The keep mask arrives in the cycle after the prefetch, the header in the
  // next and the score-lane mask in the third. The lowest kept slot not yet
  // sent is isolated with a decrement and encoded into a register, and a
  // read clears it. An incomplete header has no track reads, so its mask is
  // never used. Reads are at least two cycles apart, so the next slot is
  // ready in time. The block RAM drives its data late in the cycle, so every
  // word read from it goes straight into a register.
  function automatic logic [5:0] encode(input logic [63:0] onehot);
    for (int b = 0; b < 6; b++) begin
      encode[b] = 1'b0;
      for (int s = 0; s < 64; s++) if (s[b]) encode[b] = encode[b] | onehot[s];
    end
  endfunction

  assign track_read = sending && (phase == 3'd2 || phase == 3'd4) && slot != 7'd0 && slot <= track_count;
  assign below      = pending - 1'b1;

  always_ff @(posedge clk) begin
    if (mask_fetch)      pending <= record_read_data;
    else if (track_read) pending <= pending & below;
    if (lanes_fetch) lane_mask <= record_read_data;
    kept_slot <= encode(pending & ~below);
    if (track_read) read_lane <= lane_mask[kept_slot];
  end

  // ==========================================================================
  // Buffer read ports
  // ==========================================================================
  // Tracks are read in the cycle before their decision, at phases 2 and 4.
  assign track_read_enable  = track_read;
  assign track_read_address = {send_buffer, kept_slot};

  always_comb begin
    record_read_enable  = start || mask_fetch || header_fetch;
    record_read_address = {send_buffer, 2'd2};
    if (start)           record_read_address = {due_buffer, 2'd1};
    else if (mask_fetch) record_read_address = {send_buffer, 2'd0};
  end

endmodule

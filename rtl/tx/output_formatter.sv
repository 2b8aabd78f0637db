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
  input  logic [15:0] event_number,

  // Commits from the result buffer
  input  logic        commit_valid,
  input  logic [15:0] commit_event,

  // Result buffer read port, data one cycle after the address
  output logic        read_enable,
  output logic [9:0]  read_address,     // {event[2:0], word index}
  input  logic [63:0] read_data,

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
  // prefetch delay, far below the counter wrap.
  logic [15:0] now;
  logic [15:0] schedule_event    [SCHEDULE];
  logic [15:0] schedule_deadline [SCHEDULE];
  logic [4:0]  schedule_write;
  logic [4:0]  schedule_read;
  logic        schedule_full;
  logic        schedule_due;

  assign schedule_full = (schedule_write[3:0] == schedule_read[3:0]) &&
                         (schedule_write[4] != schedule_read[4]);
  assign schedule_due  = (schedule_write != schedule_read) &&
                         (schedule_deadline[schedule_read[3:0]] == now);

  // ==========================================================================
  // Buffer state, one entry per buffer {event[2], lane}
  // ==========================================================================
  logic [7:0]  armed;
  logic [7:0]  complete;
  logic [15:0] armed_event [8];

  // ==========================================================================
  // Sending state
  // ==========================================================================
  logic        sending;
  logic [6:0]  slot;
  logic [2:0]  send_buffer;
  logic [6:0]  track_count;
  logic [63:0] header;
  logic        header_fetch;
  logic        header_complete;
  logic [15:0] header_event;

  logic [15:0] due_event;
  logic [2:0]  due_buffer;
  logic        deciding;
  logic        last_decision;
  logic        start;
  logic        overlap;
  logic [2:0]  arm_buffer;
  logic        arm_busy;
  logic [2:0]  commit_buffer;

  assign due_event     = schedule_event[schedule_read[3:0]];
  assign due_buffer    = due_event[2:0];
  assign deciding      = (phase == 3'd3) || (phase == 3'd0);
  assign last_decision = sending && deciding && (slot == 7'(SLOTS - 1));

  // the previous event must have decided its last slot by the prefetch cycle
  assign overlap = sending && !last_decision;
  assign start   = schedule_due && !overlap;

  assign arm_buffer    = event_number[2:0];
  assign arm_busy      = armed[arm_buffer] || (sending && send_buffer == arm_buffer) ||
                         schedule_full;
  assign commit_buffer = commit_event[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      now             <= '0;
      schedule_write  <= '0;
      schedule_read   <= '0;
      armed           <= '0;
      complete        <= '0;
      sending         <= 1'b0;
      slot            <= '0;
      send_buffer     <= '0;
      track_count     <= '0;
      header          <= '0;
      header_fetch    <= 1'b0;
      header_complete <= 1'b0;
      header_event    <= '0;
      phase           <= '0;
      slot_word       <= '0;
      slot_idle       <= 1'b1;
      sent_complete   <= 1'b0;
      sent_incomplete <= 1'b0;
      dropped         <= 1'b0;
    end else begin
      now             <= now + 1'b1;
      phase           <= (phase == 3'd4) ? 3'd0 : phase + 1'b1;
      header_fetch    <= 1'b0;
      sent_complete   <= 1'b0;
      sent_incomplete <= 1'b0;
      dropped         <= 1'b0;

      // commit of a finished result
      if (commit_valid && armed[commit_buffer] && armed_event[commit_buffer] == commit_event) begin
        complete[commit_buffer] <= 1'b1;
      end

      // slot decision
      if (deciding) begin
        slot_idle <= 1'b1;
        if (sending) begin
          if (slot == 7'd0) begin
            slot_word <= header;
            slot_idle <= 1'b0;
          end else if (slot <= track_count) begin
            slot_word <= read_data;
            slot_idle <= 1'b0;
          end
          slot <= slot + 1'b1;
          if (slot == 7'(SLOTS - 1)) sending <= 1'b0;
        end
      end

      // header prefetch, three cycles ahead of the header decision
      if (schedule_due) begin
        schedule_read        <= schedule_read + 1'b1;
        armed[due_buffer]    <= 1'b0;
        if (start) begin
          sending         <= 1'b1;
          slot            <= '0;
          send_buffer     <= due_buffer;
          header_fetch    <= 1'b1;
          header_complete <= complete[due_buffer];
          header_event    <= due_event;
          phase           <= 3'd1;
        end else begin
          dropped <= 1'b1;
        end
      end

      if (header_fetch) begin
        if (header_complete) begin
          header          <= read_data;
          track_count     <= (read_data[22:16] > 7'(MAX_TRACKS)) ? 7'(MAX_TRACKS) : read_data[22:16];
          sent_complete   <= 1'b1;
        end else begin
          header          <= {4'hA, 1'b1, 43'd0, header_event};
          track_count     <= '0;
          sent_incomplete <= 1'b1;
        end
      end

      // arming at t0
      if (t0) begin
        if (arm_busy) begin
          dropped <= 1'b1;
        end else begin
          armed[arm_buffer]       <= 1'b1;
          complete[arm_buffer]    <= 1'b0;
          armed_event[arm_buffer] <= event_number;
          schedule_event[schedule_write[3:0]]    <= event_number;
          schedule_deadline[schedule_write[3:0]] <= now + 16'(PREFETCH_DELAY);
          schedule_write <= schedule_write + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Buffer read port
  // ==========================================================================
  // Tracks are read in the cycle before their decision, at phases 2 and 4.
  // The prefetch falls at phase 0 of the aligned grid, so the two never meet.
  always_comb begin
    read_enable  = 1'b0;
    read_address = {send_buffer, slot};
    if (start) begin
      read_enable  = 1'b1;
      read_address = {due_buffer, 7'd0};
    end else if (sending && (phase == 3'd2 || phase == 3'd4) &&
                 slot != 7'd0 && slot <= track_count) begin
      read_enable = 1'b1;
    end
  end

endmodule

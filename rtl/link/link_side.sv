// ============================================================================
// link_side.sv : receive side, timebase and event collection
// ============================================================================

module link_side (
  // Receive pins and clocks
  input  logic [23:0]  rx_lane,
  input  logic [1:0]   rx_eclk,
  input  logic         link_clk,
  input  logic         link_rst,
  input  logic         power_rst,
  input  logic         rx_io_rst,

  // Configuration
  input  logic [47:0]  nominal_offset,
  input  logic [7:0]   source_enable,
  input  logic         active_bank,
  input  logic [7:0]   threshold,

  // Timebase
  output logic         t0,
  output logic [5:0]   t0_age,
  output logic [15:0]  event_number,
  output logic         timebase_valid,

  // Status
  output logic [7:0]   source_aligned,
  output logic [7:0]   source_lost,
  output logic [7:0]   window_error,
  output logic [7:0]   frame_error,
  output logic [63:0]  code_errors,

  // Event records
  input  logic         core_clk,
  input  logic         core_rst,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [1:0]   rec_type,
  output logic [149:0] rec_data
);

  import rouen_pkg::*;

  // ==========================================================================
  // Sources
  // ==========================================================================
  logic         period;
  logic         t0_now;
  logic         acquire;
  logic         sof_open;
  logic         sof_early;
  logic         window_open;
  logic         close;
  logic         record_block;
  logic         collecting;

  logic [7:0]   ready;
  logic [7:0]   sof;
  logic [7:0]   offset_half;
  logic [3:0]   sof_lag [SOURCES];
  logic [7:0]   sof_advance;
  logic [7:0]   present;
  logic [7:0]   late;
  logic [7:0]   lost;
  logic [7:0]   error;
  logic [7:0]   truncation;
  logic [7:0]   deadline_open;
  logic [7:0]   missing [SOURCES];
  logic [7:0]   hold_valid;
  logic [149:0] hold_record [SOURCES];
  logic [7:0]   hold_taken;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    // each source takes its own register copy of link_rst, see reset_copy
    logic source_rst;

    reset_copy source_reset (.clk (link_clk), .rst_in (link_rst), .rst (source_rst));

    link_source #(.SOURCE(s)) source (
      .clk                (link_clk),
      .rst                (source_rst),
      .io_rst             (rx_io_rst),
      .eclk               (rx_eclk[s / 4]),
      .pins               (rx_lane[3*s +: 3]),
      .enable             (source_enable[s]),
      .offset_half        (offset_half[s]),
      .period             (period),
      .t0                 (t0_now),
      .acquire            (acquire),
      .sof_open           (sof_open),
      .sof_early          (sof_early),
      .deadline_open      (deadline_open[s]),
      .window_open        (window_open),
      .close              (close),
      .record_block       (record_block),
      .record_open        (collecting),
      .ready              (ready[s]),
      .sof                (sof[s]),
      .sof_lag            (sof_lag[s]),
      .sof_advance        (sof_advance[s]),
      .present            (present[s]),
      .late               (late[s]),
      .lost               (lost[s]),
      .error              (error[s]),
      .truncation         (truncation[s]),
      .missing            (missing[s]),
      .aligned            (source_aligned[s]),
      .lost_next          (source_lost[s]),
      .window_error_pulse (window_error[s]),
      .frame_error_pulse  (frame_error[s]),
      .code_error_gray    (code_errors[8*s +: 8]),
      .hold_valid         (hold_valid[s]),
      .hold_record        (hold_record[s]),
      .hold_taken         (hold_taken[s])
    );
  end

  // ==========================================================================
  // Timebase
  // ==========================================================================
  // t0 is counted at the collection input, where the SOF of a source at
  // offset o[s] without lane skew finds the counter at o[s]. A SOF seen up
  // to two cycles before t0 is held for the coming event, because the
  // gearbox phase can show a source of offset 0 one cycle ahead of the
  // reference.
  localparam logic [7:0] CLOSE_PHASE = 8'(WINDOW_CLOSE);
  localparam int HOLD_OFF_CYCLES = 1400;

  logic [7:0]  phase;
  logic        valid;
  logic [15:0] number;
  logic [15:0] next_number;
  logic [15:0] t0_number;
  logic        first_sof;
  logic [5:0]  first_offset;
  logic [3:0]  first_lag;
  logic        first_advance;
  logic [5:0]  acquire_phase;
  logic        acquire_advance;
  logic        send_advance;
  logic [10:0] hold_off;
  logic        held_off;

  // No timebase is taken within 14 us of a link reset, so every event that
  // the reset cut has passed its deadline before the next event starts
  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      hold_off <= 11'(HOLD_OFF_CYCLES - 1);
      held_off <= 1'b1;
    end else begin
      if (hold_off != 11'd0) hold_off <= hold_off - 11'd1;
      held_off <= (hold_off != 11'd0);
    end
  end

  always_comb begin
    first_sof     = 1'b0;
    first_offset  = 6'd0;
    first_lag     = 4'd0;
    first_advance = 1'b0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (sof[s] && ready[s]) begin
        first_sof     = !valid && !acquire && !held_off;
        first_offset  = nominal_offset[6*s +: 6];
        first_lag     = sof_lag[s];
        first_advance = sof_advance[s];
      end
    end
  end

  // Offset registers that hold an odd number of symbols, rounded down by
  // half a cycle
  function automatic logic [63:0] half_table();
    for (int value = 0; value < 64; value++) half_table[value] = (value % 5 == 2);
  endfunction

  localparam logic [63:0] HALF_CYCLE = half_table();

  for (genvar s = 0; s < SOURCES; s++) begin : g_half
    assign offset_half[s] = HALF_CYCLE[nominal_offset[6*s +: 6]];
  end

  // The timebase is taken one cycle after the first SOF. In the cycle of
  // that SOF the counter stood at o[s] plus the source's lag.
  always_ff @(posedge link_clk) begin
    if (link_rst) acquire <= 1'b0;
    else acquire <= first_sof;
    acquire_phase   <= first_offset + 6'(first_lag);
    acquire_advance <= first_advance;
  end

  // The window decodes are registered from the next phase, so that no
  // comparator sits between the counter and the eight sources
  logic [7:0]  phase_next;
  logic        at_zero;
  logic        in_early;
  logic        in_window;
  logic        at_close;

  always_comb begin
    if (acquire) phase_next = {2'b00, acquire_phase} + 8'd2;
    else if (phase == 8'(EVENT_CYCLES - 1)) phase_next = 8'd0;
    else phase_next = phase + 8'd1;
  end

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      phase     <= 8'd0;
      valid     <= 1'b0;
      number    <= 16'd0;
      at_zero   <= 1'b1;
      in_early  <= 1'b0;
      in_window <= 1'b1;
      at_close  <= 1'b0;
    end else begin
      phase     <= phase_next;
      at_zero   <= (phase_next == 8'd0);
      in_early  <= (phase_next >= 8'(EVENT_CYCLES - 2));
      in_window <= (phase_next < CLOSE_PHASE);
      at_close  <= (phase_next == CLOSE_PHASE);
      if (acquire) valid <= 1'b1;
      if (t0_now) number <= t0_number;
    end
  end

  // A new timebase continues the numbering from the last t0 before the link
  // reset or the reference loss, so next_number has the power-up reset only
  assign t0_number = acquire ? next_number : number + 16'd1;

  always_ff @(posedge link_clk) begin
    if (power_rst) next_number <= 16'd0;
    else if (t0_now) next_number <= t0_number + 16'd1;
  end

  // Start-of-frame deadline of each source, o[s] + 11 cycles after t0. The
  // phase less 11 is formed once, so that each source only compares it with
  // its 6-bit offset.
  localparam int DEADLINE_CYCLES = 11;

  logic [8:0] deadline_phase;

  assign deadline_phase = {1'b0, phase_next} - 9'(DEADLINE_CYCLES);

  for (genvar s = 0; s < SOURCES; s++) begin : g_deadline
    always_ff @(posedge link_clk) begin
      if (link_rst) deadline_open[s] <= 1'b1;
      else deadline_open[s] <= deadline_phase[8] ||
                               (deadline_phase[7:6] == 2'b00 && deadline_phase[5:0] <= nominal_offset[6*s +: 6]);
    end
  end

  assign period      = at_zero;
  assign t0_now      = (valid && at_zero) || acquire;
  assign sof_open    = (valid && in_window) || acquire;
  assign sof_early   = valid && in_early;
  assign window_open = valid && in_window;
  assign close       = valid && at_close;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      t0             <= 1'b0;
      t0_age         <= 6'd0;
      send_advance   <= 1'b0;
      event_number   <= 16'd0;
      timebase_valid <= 1'b0;
    end else begin
      t0             <= t0_now;
      if (acquire) send_advance <= acquire_advance;
      t0_age         <= acquire ? acquire_phase + 6'd1 + 6'(acquire_advance) : 6'(send_advance);
      timebase_valid <= valid || acquire;
      if (t0_now) event_number <= t0_number;
    end
  end

  // ==========================================================================
  // Record path state
  // ==========================================================================
  // After a reset of either side the path is closed. One FILL record is
  // written, which the core discards once its record input is open, and the
  // path opens when the read side has seen it go. An event is written only
  // if its START can go at its t0 behind the END of the event before, so
  // every event reaches the core whole or not at all. A skipped event is
  // sent as an incomplete header.
  logic         record_rst;
  logic         core_open;
  logic         path_open;
  logic         fill_pending;
  logic         start_pending;
  logic [24:0]  start_data;
  logic         end_pending;
  logic [32:0]  end_data;
  logic         select_fill;
  logic         select_start;
  logic         select_end;
  logic         select_candidate;
  logic         select_mark;
  logic         write_ready;
  logic         write_valid;
  logic [151:0] write_data;

  sync_bit core_open_sync (
    .clk (link_clk),
    .rst (record_rst),
    .d   (core_open),
    .q   (path_open)
  );

  always_ff @(posedge link_clk) begin
    if (record_rst) begin
      fill_pending  <= 1'b1;
      start_pending <= 1'b0;
      end_pending   <= 1'b0;
      collecting    <= 1'b0;
    end else begin
      if (select_fill && write_ready) fill_pending <= 1'b0;

      if (t0_now) begin
        collecting    <= path_open && !end_pending && !start_pending && write_ready;
        start_pending <= path_open && !end_pending && !start_pending && write_ready;
        start_data    <= {threshold, active_bank, t0_number};
      end else if (select_start && write_ready) begin
        start_pending <= 1'b0;
      end

      if (close && collecting) begin
        end_pending <= 1'b1;
        end_data    <= {|truncation, error, lost, late, present};
      end else if (select_end && write_ready) begin
        end_pending <= 1'b0;
      end
    end
  end

  assign record_block = start_pending || end_pending;

  // ==========================================================================
  // Slots that will not arrive
  // ==========================================================================
  // The sources' masks are gathered by slot into one register, and a MARK
  // is due while it holds a slot that the last MARK did not. Changes that
  // come while a MARK waits go out with it.
  logic [63:0] mark_mask;
  logic [63:0] mark_sent;
  logic        mark_due;

  always_ff @(posedge link_clk) begin
    if (record_rst || t0_now) begin
      mark_mask <= 64'd0;
      mark_sent <= 64'd0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < 8; p++) mark_mask[8*p + s] <= missing[s][p];
      end
      if (select_mark && write_ready) mark_sent <= mark_mask;
    end
  end

  assign mark_due = (mark_mask & ~mark_sent) != 64'd0;

  // ==========================================================================
  // Record arbitration
  // ==========================================================================
  // END waits for every held candidate of its event, and no candidate is
  // taken while a START or END is pending. Candidates still held when the
  // path closes are dropped.
  //
  // A candidate is chosen two cycles before it is offered. The choice is
  // registered and then loads the source's bus register while the other
  // bus registers are cleared, so the record multiplexer is an OR of eight
  // registers and the 150-bit clears are driven from flip-flops. The choice
  // passes over the sources in flight and on offer, taken or not, so a
  // candidate that is not taken is offered again three cycles later at the
  // earliest.
  logic         granted;
  logic [7:0]   open_held;
  logic [7:0]   next_select;
  logic [7:0]   chosen;
  logic [7:0]   candidate_select;
  logic [149:0] bus_record [SOURCES];
  logic [149:0] candidate_record;

  assign open_held = hold_valid & ~chosen & ~candidate_select;

  always_comb begin
    next_select = 8'd0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (open_held[s]) next_select = 8'(1) << s;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      chosen           <= 8'd0;
      candidate_select <= 8'd0;
      granted          <= 1'b0;
    end else begin
      chosen           <= next_select;
      candidate_select <= chosen;
      granted          <= |chosen;
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_bus
    always_ff @(posedge link_clk) begin
      if (chosen[s]) bus_record[s] <= hold_record[s];
      else bus_record[s] <= 150'd0;
    end
  end

  always_comb begin
    candidate_record = 150'd0;
    for (int s = 0; s < SOURCES; s++) candidate_record = candidate_record | bus_record[s];
  end

  // A grant always finds its candidate still held, which rules out END, so
  // select_candidate leaves out the wide test of hold_valid
  assign select_fill      = fill_pending;
  assign select_end       = !fill_pending && end_pending && (hold_valid == 8'd0);
  assign select_start     = !fill_pending && start_pending && !end_pending;
  assign select_candidate = !fill_pending && !select_start && granted;
  assign select_mark      = !fill_pending && !start_pending && !end_pending && !granted &&
                            !t0_now && collecting && window_open && mark_due;
  assign write_valid      = select_fill || select_end || select_start || select_mark ||
                            (select_candidate && collecting);

  always_comb begin
    if (select_fill)           write_data = {REC_FILL, 150'd0};
    else if (select_mark)      write_data = {REC_MARK, 1'b1, 85'd0, mark_mask};
    else if (select_candidate) write_data = {REC_CAND, candidate_record};
    else if (select_start)     write_data = {REC_START, 125'd0, start_data};
    else                       write_data = {REC_END, 117'd0, end_data};
  end

  assign hold_taken = candidate_select & {8{select_candidate && (write_ready || !collecting)}};

  // ==========================================================================
  // Record crossing to core_clk
  // ==========================================================================
  // Both sides of the record queue are reset together, so a reset of one
  // domain alone leaves no stale pointer on the other side.
  // The core takes a candidate every 2 core_clk cycles, 0.375 a link_clk
  // cycle, while eight sources in step deliver 8 every 15 cycles, so up to
  // 22 records queue by the last candidate. The queue is 32 deep for that,
  // in block RAM.
  logic         core_rst_seen;
  logic         link_rst_seen;
  logic         read_rst;
  logic         read_valid;
  logic         read_ready;
  logic [151:0] read_data;

  sync_bit core_reset_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  sync_bit link_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (link_rst),
    .q   (link_rst_seen)
  );

  assign record_rst = link_rst || core_rst_seen;
  assign read_rst   = core_rst || link_rst_seen;

  async_fifo_block #(
    .WIDTH      (152),
    .DEPTH_LOG2 (5)
  ) record_fifo (
    .write_clk   (link_clk),
    .write_rst   (record_rst),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (write_data),
    .read_clk    (core_clk),
    .read_rst    (read_rst),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_data   (read_data)
  );

  // ==========================================================================
  // Read side, core_clk
  // ==========================================================================
  // A link reset flushes the queue, which can leave the core with a START
  // whose END never comes. The core waits for that END, so an empty one is
  // given ahead of the next START. It comes after the event's deadline, as
  // the next START follows the 14 us hold-off of the new timebase, so the
  // event still leaves as an incomplete header.
  logic event_open;
  logic close_event;

  assign close_event = read_valid && (read_data[151:150] == REC_START) && event_open;

  assign rec_valid  = read_valid;
  assign rec_type   = close_event ? REC_END : read_data[151:150];
  assign rec_data   = {read_data[149:33], close_event ? 33'd0 : read_data[32:0]};
  assign read_ready = rec_ready && !close_event;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_open <= 1'b0;
    end else if (rec_valid && rec_ready) begin
      if (rec_type == REC_START) event_open <= 1'b1;
      else if (rec_type == REC_END) event_open <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_rst) core_open <= 1'b0;
    else if (rec_valid && rec_ready && rec_type == REC_FILL && !rec_data[REC_MARK_FLAG]) core_open <= 1'b1;
  end

endmodule

// ============================================================================
// link_side.sv : receive side, timebase and event collection
// ============================================================================

module link_side (
  // Receive pins and clocks
  input  logic [23:0]  rx_lane,
  input  logic [1:0]   rx_eclk,
  input  logic         link_clk,
  input  logic         link_rst,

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
  logic         sof_open;
  logic         window_open;
  logic         close;
  logic         record_block;

  logic [7:0]   ready;
  logic [7:0]   sof;
  logic [7:0]   present;
  logic [7:0]   late;
  logic [7:0]   lost;
  logic [7:0]   error;
  logic [7:0]   truncation;
  logic [7:0]   hold_valid;
  logic [149:0] hold_record [SOURCES];
  logic [7:0]   hold_taken;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    link_source #(.SOURCE(s)) source (
      .clk                (link_clk),
      .rst                (link_rst),
      .eclk               (rx_eclk[s / 4]),
      .pins               (rx_lane[3*s +: 3]),
      .enable             (source_enable[s]),
      .period             (period),
      .t0                 (t0_now),
      .sof_open           (sof_open),
      .window_open        (window_open),
      .close              (close),
      .record_block       (record_block),
      .ready              (ready[s]),
      .sof                (sof[s]),
      .present            (present[s]),
      .late               (late[s]),
      .lost               (lost[s]),
      .error              (error[s]),
      .truncation         (truncation[s]),
      .aligned            (source_aligned[s]),
      .lost_next          (source_lost[s]),
      .window_error_pulse (window_error[s]),
      .frame_error_pulse  (frame_error[s]),
      .hold_valid         (hold_valid[s]),
      .hold_record        (hold_record[s]),
      .hold_taken         (hold_taken[s])
    );
  end

  // ==========================================================================
  // Timebase
  // ==========================================================================
  // The SOF event comes one cycle after its symbol has been popped, which is
  // taken as two cycles after the symbol began, so a frame of offset o[s]
  // puts the counter at o[s] + 2.
  logic [7:0]  phase;
  logic        valid;
  logic [15:0] number;
  logic        acquire;
  logic [5:0]  acquire_offset;

  always_comb begin
    acquire        = 1'b0;
    acquire_offset = 6'd0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (sof[s] && ready[s]) begin
        acquire        = !valid;
        acquire_offset = nominal_offset[6*s +: 6];
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      phase  <= 8'd0;
      valid  <= 1'b0;
      number <= 16'd0;
    end else begin
      if (acquire) begin
        phase  <= {2'b00, acquire_offset} + 8'd3;
        valid  <= 1'b1;
        number <= 16'd0;
      end else begin
        phase <= (phase == 8'(EVENT_CYCLES - 1)) ? 8'd0 : phase + 8'd1;
        if (t0_now) number <= number + 16'd1;
      end
    end
  end

  assign period      = (phase == 8'd0);
  assign t0_now      = (valid && period) || acquire;
  assign sof_open    = (valid && (phase >= 8'd2) && (phase < 8'(WINDOW_CLOSE + 2))) || acquire;
  assign window_open = (valid && (phase < 8'(WINDOW_CLOSE))) || acquire;
  assign close       = valid && (phase == 8'(WINDOW_CLOSE));

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      t0             <= 1'b0;
      t0_age         <= 6'd0;
      event_number   <= 16'd0;
      timebase_valid <= 1'b0;
    end else begin
      t0             <= t0_now;
      t0_age         <= acquire ? acquire_offset + 6'd2 : 6'd0;
      timebase_valid <= valid || acquire;
      if (acquire) event_number <= 16'd0;
      else if (t0_now) event_number <= number + 16'd1;
    end
  end

  // ==========================================================================
  // Record staging
  // ==========================================================================
  logic         select_start;
  logic         select_end;
  logic         select_candidate;
  logic [2:0]   candidate_source;
  logic         write_ready;
  logic         write_valid;
  logic [151:0] write_data;
  logic        start_pending;
  logic [24:0] start_data;
  logic        end_pending;
  logic [32:0] end_data;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      start_pending <= 1'b0;
      end_pending   <= 1'b0;
    end else begin
      if (t0_now) begin
        start_pending <= 1'b1;
        start_data    <= {threshold, active_bank, acquire ? 16'd0 : number + 16'd1};
      end else if (select_start && write_ready) begin
        start_pending <= 1'b0;
      end

      if (close) begin
        end_pending <= 1'b1;
        end_data    <= {|truncation, error, lost, late, present};
      end else if (select_end && write_ready) begin
        end_pending <= 1'b0;
      end
    end
  end

  assign record_block = start_pending || end_pending;

  // ==========================================================================
  // Record arbitration
  // ==========================================================================
  // END waits for every held candidate of its event. START waits for the END
  // before it, and no candidate is taken while either is pending.

  always_comb begin
    candidate_source = 3'd0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (hold_valid[s]) candidate_source = 3'(s);
    end
  end

  assign select_end       = end_pending && (hold_valid == 8'd0);
  assign select_start     = start_pending && !end_pending;
  assign select_candidate = !select_end && !select_start && (hold_valid != 8'd0);
  assign write_valid      = select_end || select_start || select_candidate;

  always_comb begin
    if (select_candidate)  write_data = {REC_CAND, hold_record[candidate_source]};
    else if (select_start) write_data = {REC_START, 125'd0, start_data};
    else                   write_data = {REC_END, 117'd0, end_data};
  end

  always_comb begin
    hold_taken = 8'd0;
    hold_taken[candidate_source] = select_candidate && write_ready;
  end

  // ==========================================================================
  // Record crossing to core_clk
  // ==========================================================================
  logic [151:0] read_data;

  async_fifo #(
    .WIDTH      (152),
    .DEPTH_LOG2 (4)
  ) record_fifo (
    .write_clk   (link_clk),
    .write_rst   (link_rst),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (write_data),
    .read_clk    (core_clk),
    .read_rst    (core_rst),
    .read_valid  (rec_valid),
    .read_ready  (rec_ready),
    .read_data   (read_data)
  );

  assign rec_type = read_data[151:150];
  assign rec_data = read_data[149:0];

endmodule

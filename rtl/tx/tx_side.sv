// ============================================================================
// tx_side.sv : transmit side, result buffer to the eight output lanes
// ============================================================================

module tx_side #(
  parameter int RECEIVE_LATENCY = 0     // link_clk cycles from the pins to the collection stage
) (
  // Timebase, link_clk
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic        t0,
  input  logic [5:0]  t0_age,
  input  logic [15:0] event_number,
  input  logic        timebase_valid,

  // Transmit clocks
  input  logic        tx_eclk,
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_io_rst,

  // Result buffer writes, core_clk
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        track_valid,
  input  logic [2:0]  track_buffer,
  input  logic [5:0]  track_slot,
  input  logic [55:0] track_word,
  input  logic [1:0]  score_valid,
  input  logic [2:0]  score_buffer,
  input  logic [11:0] score_slot,
  input  logic [15:0] score_value,
  input  logic        record_valid,
  input  logic [2:0]  record_buffer,
  input  logic [1:0]  record_index,
  input  logic [63:0] record_word,
  input  logic        commit_in,
  input  logic [15:0] commit_in_event,

  // Pins
  output logic [7:0]  tx_lane,

  // Event outcome, tx_clk, one cycle each
  output logic        sent_complete,
  output logic        sent_incomplete,
  output logic        dropped,
  output logic        commit_pulse,     // a commit reached tx_clk
  output logic [15:0] commit_number,

  // Output slots for the spy buffer
  output logic [2:0]  slot_phase,
  output logic [63:0] slot_word,
  output logic        slot_idle
);

  // ==========================================================================
  // Send time
  // ==========================================================================
  // The header of an event leaves PREFETCH_DELAY + 11.5 cycles after its t0
  // pulse, less the pulse's t0_age:
  //   link launch register                 1
  //   handoff to tx_clk                    1.5, at a capture phase of 5 ns
  //   prefetch to header decision          3
  //   decision, lane register, encoder,
  //   gearbox, ODDRX2F                     6
  // RECEIVE_LATENCY runs from the pins to the end of the t0 pulse's cycle,
  // so the count from the start of that cycle gains one cycle. The first bit
  // then reaches the pins 1,200 cycles after the event's first input word
  // plus the handoff's capture phase (2.5 to 7.5 ns), within the spread of
  // the receive path.
  localparam int HANDOFF_CYCLES  = 2;
  localparam int PIPELINE_CYCLES = 3 + 6;
  localparam int PREFETCH_DELAY  = rouen_pkg::LATENCY_CYCLES - (RECEIVE_LATENCY - 1) -
                                   HANDOFF_CYCLES - PIPELINE_CYCLES;

  // ==========================================================================
  // t0 handoff, link_clk to tx_clk
  // ==========================================================================
  // The capture edge is the first tx_clk edge after the launch, 2.5 to 7.5 ns
  // later, which the crossing check holds on every routed run.
  logic        t0_launch;
  logic [5:0]  age_launch;
  logic [15:0] number_launch;
  logic        valid_launch;
  logic        t0_tx;
  logic [5:0]  age_tx;
  logic [15:0] number_tx;
  logic        valid_tx;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      t0_launch     <= 1'b0;
      age_launch    <= '0;
      number_launch <= '0;
      valid_launch  <= 1'b0;
    end else begin
      t0_launch     <= t0;
      age_launch    <= t0_age;
      number_launch <= event_number;
      valid_launch  <= timebase_valid;
    end
  end

  sync_bit #(.WIDTH(24)) t0_handoff (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   ({t0_launch, age_launch, valid_launch, number_launch}),
    .q   ({t0_tx, age_tx, valid_tx, number_tx})
  );

  // Symbol grid, cycles since the true t0 modulo 5. Its handoff has no reset,
  // so the formatter takes the grid while it is still in reset and the lanes
  // keep one symbol boundary from the end of a transmit reset.
  logic [2:0] grid_count;
  logic [2:0] grid_now;
  logic [2:0] grid_launch;
  logic [2:0] grid_tx;

  function automatic logic [191:0] residue_table();
    for (int value = 0; value < 64; value++) residue_table[3*value +: 3] = 3'(value % 5);
  endfunction

  localparam logic [191:0] AGE_RESIDUE = residue_table();

  assign grid_now = t0 ? AGE_RESIDUE[3*t0_age +: 3] : grid_count;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      grid_count  <= '0;
      grid_launch <= '0;
    end else begin
      grid_count  <= (grid_now == 3'd4) ? 3'd0 : grid_now + 3'd1;
      grid_launch <= grid_now;
    end
  end

  sync_bit #(.WIDTH(3)) grid_handoff (
    .clk (tx_clk),
    .rst (1'b0),
    .d   (grid_launch),
    .q   (grid_tx)
  );

  // ==========================================================================
  // Result buffer
  // ==========================================================================
  logic        track_read_enable;
  logic [8:0]  track_read_address;
  logic [71:0] track_read_data;
  logic        record_read_enable;
  logic [4:0]  record_read_address;
  logic [63:0] record_read_data;
  logic        commit_valid;
  logic [15:0] commit_event;

  result_buffer buffer (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .track_valid         (track_valid),
    .track_buffer        (track_buffer),
    .track_slot          (track_slot),
    .track_word          (track_word),
    .score_valid         (score_valid),
    .score_buffer        (score_buffer),
    .score_slot          (score_slot),
    .score_value         (score_value),
    .record_valid        (record_valid),
    .record_buffer       (record_buffer),
    .record_index        (record_index),
    .record_word         (record_word),
    .commit_in           (commit_in),
    .commit_in_event     (commit_in_event),
    .tx_clk              (tx_clk),
    .tx_rst              (tx_rst),
    .track_read_enable   (track_read_enable),
    .track_read_address  (track_read_address),
    .track_read_data     (track_read_data),
    .record_read_enable  (record_read_enable),
    .record_read_address (record_read_address),
    .record_read_data    (record_read_data),
    .commit_valid        (commit_valid),
    .commit_event        (commit_event)
  );

  assign commit_pulse  = commit_valid;
  assign commit_number = commit_event;

  // ==========================================================================
  // Formatter
  // ==========================================================================

  output_formatter #(
    .PREFETCH_DELAY  (PREFETCH_DELAY)
  ) formatter (
    .clk             (tx_clk),
    .rst             (tx_rst),
    .t0              (t0_tx),
    .t0_age          (age_tx),
    .event_number    (number_tx),
    .timebase_valid  (valid_tx),
    .grid            (grid_tx),
    .commit_valid    (commit_valid),
    .commit_event    (commit_event),
    .track_read_enable   (track_read_enable),
    .track_read_address  (track_read_address),
    .track_read_data     (track_read_data),
    .record_read_enable  (record_read_enable),
    .record_read_address (record_read_address),
    .record_read_data    (record_read_data),
    .phase           (slot_phase),
    .slot_word       (slot_word),
    .slot_idle       (slot_idle),
    .sent_complete   (sent_complete),
    .sent_incomplete (sent_incomplete),
    .dropped         (dropped)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    tx_lane output_lane (
      .tx_clk    (tx_clk),
      .tx_eclk   (tx_eclk),
      .tx_rst    (tx_rst),
      .tx_io_rst (tx_io_rst),
      .phase     (slot_phase),
      .slot_byte (slot_word[8 * lane +: 8]),
      .slot_idle (slot_idle),
      .pin       (tx_lane[lane])
    );
  end

endmodule

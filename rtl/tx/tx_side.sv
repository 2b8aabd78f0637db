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
  //   handoff to tx_clk                    1.5, tx_clk runs 5 ns behind link_clk
  //   prefetch to header decision          3
  //   decision, lane register, encoder,
  //   gearbox, ODDRX2F                     6
  // so the first bit reaches the pins 5 ns after link_clk cycle 1200 less
  // RECEIVE_LATENCY, counted from the true t0.
  localparam int HANDOFF_CYCLES  = 2;
  localparam int PIPELINE_CYCLES = 3 + 6;
  localparam int PREFETCH_DELAY  = rouen_pkg::LATENCY_CYCLES - RECEIVE_LATENCY -
                                   HANDOFF_CYCLES - PIPELINE_CYCLES;

  // ==========================================================================
  // t0 handoff, link_clk to tx_clk
  // ==========================================================================
  // tx_clk is aligned by the clock sequencer to rise 5 ns after link_clk, so
  // this crossing has a fixed latency and half a cycle of margin both ways.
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

// ============================================================================
// rouen_top.sv : board top level, LFE5U-85F
// ============================================================================

module rouen_top #(
  parameter int RECEIVE_LATENCY = 14    // link_clk cycles, pins to the collection stage t0 pulse
) (
  input  logic [23:0] rx_lane,
  input  logic        ref_clk,
  output logic [7:0]  tx_lane,

  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  input  logic        osc_clk
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic [1:0] rx_eclk;
  logic       link_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       link_io_rst;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       tx_eclk;
  logic       tx_clk;
  logic       tx_io_rst;
  logic       core_clk;
  logic       host_clk;
  logic       reg_clk;
  logic       osc_rst;
  logic       power_reset_request;
  logic       link_reset_request;
  logic       tx_reset_request;
  logic       core_reset_request;
  logic       host_reset_request;
  logic       link_rst;
  logic       tx_rst;
  logic       core_rst;
  logic       host_rst;
  logic       reg_rst;
  logic [2:0] hold_reset;
  logic [6:0] clock_status;
  logic       reference_lost;

  clock_reset clocks (
    .ref_clk             (ref_clk),
    .osc_clk             (osc_clk),
    .hold_reset          (hold_reset),
    .rx_eclk             (rx_eclk),
    .link_clk            (link_clk),
    .link_io_rst         (link_io_rst),
    .tx_eclk             (tx_eclk),
    .tx_clk              (tx_clk),
    .tx_io_rst           (tx_io_rst),
    .core_clk            (core_clk),
    .host_clk            (host_clk),
    .reg_clk             (reg_clk),
    .osc_rst             (osc_rst),
    .power_reset_request (power_reset_request),
    .link_reset_request  (link_reset_request),
    .tx_reset_request    (tx_reset_request),
    .core_reset_request  (core_reset_request),
    .host_reset_request  (host_reset_request),
    .clock_status        (clock_status),
    .reference_lost      (reference_lost)
  );

  reset_sync link_reset_sync (
    .clk           (link_clk),
    .reset_request (link_reset_request),
    .rst           (link_rst)
  );

  // The power-up reset of the link domain clears only what a link reset
  // keeps, the event number
  logic link_power_rst;

  reset_sync link_power_reset_sync (
    .clk           (link_clk),
    .reset_request (power_reset_request),
    .rst           (link_power_rst)
  );

  reset_sync tx_reset_sync (
    .clk           (tx_clk),
    .reset_request (tx_reset_request),
    .rst           (tx_rst)
  );

  reset_sync core_reset_sync (
    .clk           (core_clk),
    .reset_request (core_reset_request),
    .rst           (core_rst)
  );

  // one request for both halves of the host port
  reset_sync host_reset_sync (
    .clk           (host_clk),
    .reset_request (host_reset_request),
    .rst           (host_rst)
  );

  reset_sync reg_reset_sync (
    .clk           (reg_clk),
    .reset_request (host_reset_request),
    .rst           (reg_rst)
  );

  // the event counters keep their totals across every reset but the power-up
  logic reg_power_rst;

  reset_sync reg_power_reset_sync (
    .clk           (reg_clk),
    .reset_request (power_reset_request),
    .rst           (reg_power_rst)
  );

  // ==========================================================================
  // Receive side
  // ==========================================================================
  logic [47:0]  nominal_offset;
  logic [7:0]   source_enable;
  logic         active_bank;
  logic [7:0]   threshold;
  logic         t0;
  logic [5:0]   t0_age;
  logic [15:0]  event_number;
  logic         timebase_valid;
  logic [7:0]   source_aligned;
  logic [7:0]   source_lost;
  logic [7:0]   window_error;
  logic [7:0]   frame_error;
  logic [63:0]  code_errors;
  logic         rec_valid;
  logic         rec_ready;
  logic [1:0]   rec_type;
  logic [149:0] rec_data;

  link_side receive (
    .rx_lane        (rx_lane),
    .rx_eclk        (rx_eclk),
    .link_clk       (link_clk),
    .link_rst       (link_rst),
    .power_rst      (link_power_rst),
    .rx_io_rst      (link_io_rst),
    .nominal_offset (nominal_offset),
    .source_enable  (source_enable),
    .active_bank    (active_bank),
    .threshold      (threshold),
    .t0             (t0),
    .t0_age         (t0_age),
    .event_number   (event_number),
    .timebase_valid (timebase_valid),
    .source_aligned (source_aligned),
    .source_lost    (source_lost),
    .window_error   (window_error),
    .frame_error    (frame_error),
    .code_errors    (code_errors),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_type       (rec_type),
    .rec_data       (rec_data)
  );

  // ==========================================================================
  // Core
  // ==========================================================================
  logic        weight_valid;
  logic        weight_bank;
  logic [9:0]  weight_entry;
  logic [7:0]  weight_data;
  logic [1:0]  bank_in_use;
  logic        track_valid;
  logic [2:0]  track_buffer;
  logic [5:0]  track_slot;
  logic [55:0] track_word;
  logic [1:0]  score_valid;
  logic [2:0]  score_buffer;
  logic [11:0] score_slot;
  logic [15:0] score_value;
  logic        record_valid;
  logic [2:0]  record_buffer;
  logic [1:0]  record_index;
  logic [63:0] record_word;
  logic        result_commit;
  logic [15:0] result_event;

  core lanes (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_type      (rec_type),
    .rec_data      (rec_data),
    .weight_valid  (weight_valid),
    .weight_bank   (weight_bank),
    .weight_entry  (weight_entry),
    .weight_data   (weight_data),
    .bank_in_use   (bank_in_use),
    .track_valid         (track_valid),
    .track_buffer        (track_buffer),
    .track_slot          (track_slot),
    .track_word          (track_word),
    .result_score_valid  (score_valid),
    .result_score_buffer (score_buffer),
    .result_score_slot   (score_slot),
    .result_score_value  (score_value),
    .commit_word_valid   (record_valid),
    .commit_word_buffer  (record_buffer),
    .commit_word_index   (record_index),
    .commit_word         (record_word),
    .commit              (result_commit),
    .commit_event        (result_event)
  );

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  logic        sent_complete;
  logic        sent_incomplete;
  logic        tx_dropped;
  // commit probe, read by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic        commit_pulse;
  logic [15:0] commit_number;
  logic [2:0]  slot_phase;
  logic [63:0] slot_word;
  logic        slot_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  tx_side #(
    .RECEIVE_LATENCY (RECEIVE_LATENCY)
  ) transmit (
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .t0              (t0),
    .t0_age          (t0_age),
    .event_number    (event_number),
    .timebase_valid  (timebase_valid),
    .tx_eclk         (tx_eclk),
    .tx_clk          (tx_clk),
    .tx_rst          (tx_rst),
    .tx_io_rst       (tx_io_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .track_valid     (track_valid),
    .track_buffer    (track_buffer),
    .track_slot      (track_slot),
    .track_word      (track_word),
    .score_valid     (score_valid),
    .score_buffer    (score_buffer),
    .score_slot      (score_slot),
    .score_value     (score_value),
    .record_valid    (record_valid),
    .record_buffer   (record_buffer),
    .record_index    (record_index),
    .record_word     (record_word),
    .commit_in       (result_commit),
    .commit_in_event (result_event),
    .tx_lane         (tx_lane),
    .sent_complete   (sent_complete),
    .sent_incomplete (sent_incomplete),
    .dropped         (tx_dropped),
    .commit_pulse    (commit_pulse),
    .commit_number   (commit_number),
    .slot_phase      (slot_phase),
    .slot_word       (slot_word),
    .slot_idle       (slot_idle)
  );

  // ==========================================================================
  // Host port and registers
  // ==========================================================================
  logic        reg_valid;
  logic        reg_write;
  logic [19:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic        reg_resp_valid;
  logic [31:0] reg_resp_data;
  logic [1:0]  reg_resp_status;
  logic        mdio_out;
  logic        mdio_oe;

  host_bridge bridge (
    .host_clk        (host_clk),
    .host_rst        (host_rst),
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_txc       (rgmii_txc),
    .rgmii_txd       (rgmii_txd),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .phy_reset_n     (phy_reset_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (reg_ready),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_data   (reg_resp_data),
    .reg_resp_status (reg_resp_status)
  );

  // ==========================================================================
  // Register bus split, spy window at 0x20000 to 0x3FFFF, reg_clk
  // ==========================================================================
  logic        spy_select;
  logic        control_ready;
  logic        control_resp_valid;
  logic [31:0] control_resp_data;
  logic [1:0]  control_resp_status;
  logic        spy_ready;
  logic        spy_resp_valid;
  logic [31:0] spy_resp_data;
  logic [1:0]  spy_resp_status;

  assign spy_select      = (reg_addr[19:17] == 3'b001);
  assign reg_ready       = spy_select ? spy_ready : control_ready;
  assign reg_resp_valid  = control_resp_valid || spy_resp_valid;
  assign reg_resp_data   = spy_resp_valid ? spy_resp_data : control_resp_data;
  assign reg_resp_status = spy_resp_valid ? spy_resp_status : control_resp_status;

  spy_buffer spy (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_valid       (reg_valid && spy_select),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (spy_ready),
    .reg_resp_valid  (spy_resp_valid),
    .reg_resp_data   (spy_resp_data),
    .reg_resp_status (spy_resp_status),
    .clear_counters  (reg_valid && reg_ready && reg_write && reg_addr == 20'h00004 && reg_wdata[8]),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_type        (rec_type),
    .rec_data        (rec_data),
    .tx_clk          (tx_clk),
    .tx_rst          (tx_rst),
    .slot_phase      (slot_phase),
    .slot_word       (slot_word),
    .slot_idle       (slot_idle)
  );

  registers control (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_power_rst   (reg_power_rst),
    .reg_valid       (reg_valid && !spy_select),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (control_ready),
    .reg_resp_valid  (control_resp_valid),
    .reg_resp_data   (control_resp_data),
    .reg_resp_status (control_resp_status),
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .t0              (t0),
    .timebase_valid  (timebase_valid),
    .source_aligned  (source_aligned),
    .source_lost     (source_lost),
    .window_error    (window_error),
    .frame_error     (frame_error),
    .code_errors     (code_errors),
    .nominal_offset  (nominal_offset),
    .source_enable   (source_enable),
    .active_bank     (active_bank),
    .threshold       (threshold),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .bank_in_use     (bank_in_use),
    .weight_valid    (weight_valid),
    .weight_bank     (weight_bank),
    .weight_entry    (weight_entry),
    .weight_data     (weight_data),
    .tx_clk          (tx_clk),
    .tx_rst          (tx_rst),
    .sent_complete   (sent_complete),
    .sent_incomplete (sent_incomplete),
    .tx_dropped      (tx_dropped),
    .osc_clk         (osc_clk),
    .osc_rst         (osc_rst),
    .clock_status    (clock_status),
    .reference_lost  (reference_lost),
    .hold_reset      (hold_reset),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio)
  );

  // Synthesis folds this buffer into the pad's tristate control
  assign mdio = mdio_oe ? mdio_out : 1'bz;

endmodule

// ============================================================================
// rouen_top.sv : synthesized netlist under the names the testbench uses
// ============================================================================

module rouen_top (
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
  // Nets the testbench reads
  // ==========================================================================
  wire         host_clk;
  wire         reg_clk;
  wire         link_clk;
  wire         core_clk;
  wire         tx_clk;
  wire         link_rst;
  wire         tx_rst;
  wire         core_rst;
  wire         host_rst;
  wire         reg_rst;
  wire [6:0]   clock_status;
  wire [7:0]   source_aligned;
  wire         timebase_valid;
  wire         commit_pulse;
  wire [15:0]  commit_number;
  wire [1:0]   rec_type;
  wire [149:0] rec_data;
  wire         weight_valid;
  wire         weight_bank;
  wire [9:0]   weight_entry;
  wire [7:0]   weight_data;

  // Synthesis folds the register bus's ready and response into the LUTs of
  // the host bridge, so the bus cannot be driven from here. A test that
  // writes registers without the host port therefore times out and fails.
  logic        reg_valid       = 1'b0;
  logic        reg_write       = 1'b0;
  logic [19:0] reg_addr        = 20'd0;
  logic [31:0] reg_wdata       = 32'd0;
  wire         reg_ready       = 1'b0;
  wire         reg_resp_valid  = 1'b0;
  wire [31:0]  reg_resp_data   = 32'd0;
  wire [1:0]   reg_resp_status = 2'd0;

  // ==========================================================================
  // Netlist
  // ==========================================================================
  wire [3:0] request_driven;
  wire [3:0] request_seen;

  rouen_netlist netlist (
    .rx_lane                        (rx_lane),
    .ref_clk                        (ref_clk),
    .tx_lane                        (tx_lane),
    .rgmii_rxc                      (rgmii_rxc),
    .rgmii_rxd                      (rgmii_rxd),
    .rgmii_rx_ctl                   (rgmii_rx_ctl),
    .rgmii_txc                      (rgmii_txc),
    .rgmii_txd                      (rgmii_txd),
    .rgmii_tx_ctl                   (rgmii_tx_ctl),
    .mdc                            (mdc),
    .mdio                           (mdio),
    .phy_reset_n                    (phy_reset_n),
    .osc_clk                        (osc_clk),
    .sequencer_link_reset_request   (request_driven[0]),
    .sequencer_tx_reset_request     (request_driven[1]),
    .sequencer_core_reset_request   (request_driven[2]),
    .sequencer_host_reset_request   (request_driven[3]),
    .sequencer_link_reset_request_i (request_seen[0]),
    .sequencer_tx_reset_request_i   (request_seen[1]),
    .sequencer_core_reset_request_i (request_seen[2]),
    .sequencer_host_reset_request_i (request_seen[3]),
    .host_clk                       (host_clk),
    .reg_clk                        (reg_clk),
    .link_clk                       (link_clk),
    .core_clk                       (core_clk),
    .tx_clk                         (tx_clk),
    .link_rst                       (link_rst),
    .tx_rst                         (tx_rst),
    .core_rst                       (core_rst),
    .host_rst                       (host_rst),
    .reg_rst                        (reg_rst),
    .clock_status                   (clock_status),
    .source_aligned                 (source_aligned),
    .timebase_valid                 (timebase_valid),
    .commit_pulse                   (commit_pulse),
    .commit_number                  (commit_number),
    .rec_type                       (rec_type),
    .rec_data                       (rec_data),
    .weight_valid                   (weight_valid),
    .weight_bank                    (weight_bank),
    .weight_entry                   (weight_entry),
    .weight_data                    (weight_data)
  );

  // The testbench forces the requests at clocks.sequencer, as in the RTL.
  rouen_top_clocks clocks (
    .request_driven (request_driven),
    .request_seen   (request_seen)
  );

endmodule

module rouen_top_clocks (
  input  wire [3:0] request_driven,
  output wire [3:0] request_seen
);

  rouen_top_sequencer sequencer (
    .request_driven (request_driven),
    .request_seen   (request_seen)
  );

endmodule

module rouen_top_sequencer (
  input  wire [3:0] request_driven,
  output wire [3:0] request_seen
);

  wire link_reset_request = request_driven[0];
  wire tx_reset_request   = request_driven[1];
  wire core_reset_request = request_driven[2];
  wire host_reset_request = request_driven[3];

  assign request_seen = {host_reset_request, core_reset_request, tx_reset_request,
                         link_reset_request};

endmodule

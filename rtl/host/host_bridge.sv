// ============================================================================
// host_bridge.sv : register bus master and RGMII pins, without a MAC
// ============================================================================

module host_bridge (
  input  logic        host_clk,
  input  logic        host_rst,

  // RGMII and management pins
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  inout  wire         mdio,
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        phy_reset_n,

  // Register bus
  output logic        reg_valid,
  output logic        reg_write,
  output logic [19:0] reg_addr,
  output logic [31:0] reg_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        reg_ready,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_data,
  input  logic [1:0]  reg_resp_status
  /* verilator lint_on UNUSEDSIGNAL */
);

  // The MAC is not part of this release. The transmit pins idle, the PHY is
  // held in reset with the host domain, and the bus is quiet. MDIO is left
  // undriven rather than assigned z, which the synthesis front end would
  // turn into a driven level.
  assign rgmii_txc    = 1'b0;
  assign rgmii_txd    = 4'h0;
  assign rgmii_tx_ctl = 1'b0;
  assign mdc          = 1'b0;

  always_ff @(posedge host_clk) phy_reset_n <= !host_rst;

  assign reg_valid = 1'b0;
  assign reg_write = 1'b0;
  assign reg_addr  = '0;
  assign reg_wdata = '0;

endmodule

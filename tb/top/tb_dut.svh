// ============================================================================
// tb_dut.svh : device under test of the top-level testbench
// ============================================================================

`ifdef TB_LOOPBACK
  tb_loopback dut (
`else
  rouen_top dut (
`endif
    .rx_lane      (rx_lane),
    .ref_clk      (ref_clk),
    .osc_clk      (osc_clk),
    .tx_lane      (tx_lane),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n)
  );

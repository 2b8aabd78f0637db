// ============================================================================
// rgmii_tx.sv : bytes to RGMII transmit pins
// ============================================================================

module rgmii_tx (
  input  logic       clk,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  // TXC leaves in phase with the data. The PHY adds the 2 ns clock delay, and
  // a second delay here would move its sampling point onto the next edge.
  ODDRX1F clock_out (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  ODDRX1F control_out (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (tx_valid),
    .D1   (tx_valid),
    .Q    (rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : lane
    ODDRX1F data_out (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (tx_data[i]),
      .D1   (tx_data[i + 4]),
      .Q    (rgmii_txd[i])
    );
  end

endmodule

// ============================================================================
// rgmii_rx.sv : RGMII receive pins to bytes
// ============================================================================

module rgmii_rx (
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic       rx_valid,
  output logic       rx_error,
  output logic [7:0] rx_data
);

  logic [4:0] pin;
  logic [4:0] delayed;
  logic [4:0] rise;
  logic [4:0] fall;

  assign pin = {rgmii_rx_ctl, rgmii_rxd};

  // The PHY centres the clock in the data eye. The factory delay of the
  // centred mode is put in every data path, because it matches the injection
  // delay from the primary clock pin to the input registers.
  for (genvar i = 0; i < 5; i++) begin : lane
    DELAYF #(
      .DEL_MODE  ("SCLK_CENTERED"),
      .DEL_VALUE (0)
    ) input_delay (
      .A         (pin[i]),
      .LOADN     (1'b1),
      .MOVE      (1'b0),
      .DIRECTION (1'b0),
      .Z         (delayed[i]),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX1F capture (
      .D    (delayed[i]),
      .SCLK (rgmii_rxc),
      .RST  (1'b0),
      .Q0   (rise[i]),
      .Q1   (fall[i])
    );
  end

  // low nibble and RX_DV on the rising edge, high nibble and RX_DV ^ RX_ER on the falling edge
  always_ff @(posedge rgmii_rxc) begin
    rx_valid <= rise[4];
    rx_error <= rise[4] ^ fall[4];
    rx_data  <= {fall[3:0], rise[3:0]};
  end

endmodule

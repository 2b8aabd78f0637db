# ============================================================================
# rouen.lpf : pins and I/O standards, LFE5U-85F CABGA756
# ============================================================================

# ============================================================================
# Crate reference, 100 MHz, upper-left PLL input, bank 7
# ============================================================================
LOCATE COMP "ref_clk" SITE "C5";
IOBUF  PORT "ref_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "ref_clk" 100 MHZ;

# ============================================================================
# Receive lanes, 400 Mb/s LVDS, rx_eclk and link_clk
# ============================================================================
# bank 7, sources 0 to 3
LOCATE COMP "rx_lane[0]"  SITE "D4";
LOCATE COMP "rx_lane[1]"  SITE "F4";
LOCATE COMP "rx_lane[2]"  SITE "B1";
LOCATE COMP "rx_lane[3]"  SITE "D3";
LOCATE COMP "rx_lane[4]"  SITE "F3";
LOCATE COMP "rx_lane[5]"  SITE "C1";
LOCATE COMP "rx_lane[6]"  SITE "F2";
LOCATE COMP "rx_lane[7]"  SITE "F1";
LOCATE COMP "rx_lane[8]"  SITE "H2";
LOCATE COMP "rx_lane[9]"  SITE "J3";
LOCATE COMP "rx_lane[10]" SITE "K2";
LOCATE COMP "rx_lane[11]" SITE "K1";
IOBUF  PORT "rx_lane[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[2]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[3]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[4]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[5]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[6]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[7]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[8]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[9]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# bank 6, sources 4 to 7
LOCATE COMP "rx_lane[12]" SITE "R4";
LOCATE COMP "rx_lane[13]" SITE "T4";
LOCATE COMP "rx_lane[14]" SITE "V6";
LOCATE COMP "rx_lane[15]" SITE "P2";
LOCATE COMP "rx_lane[16]" SITE "R3";
LOCATE COMP "rx_lane[17]" SITE "N1";
LOCATE COMP "rx_lane[18]" SITE "U2";
LOCATE COMP "rx_lane[19]" SITE "R1";
LOCATE COMP "rx_lane[20]" SITE "W3";
LOCATE COMP "rx_lane[21]" SITE "T1";
LOCATE COMP "rx_lane[22]" SITE "V1";
LOCATE COMP "rx_lane[23]" SITE "Y7";
IOBUF  PORT "rx_lane[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_lane[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ============================================================================
# Transmit lanes, 400 Mb/s LVDS, true drivers on A/B pairs, tx_eclk and tx_clk
# ============================================================================
LOCATE COMP "tx_lane[0]" SITE "R29";
LOCATE COMP "tx_lane[1]" SITE "P31";
LOCATE COMP "tx_lane[2]" SITE "N32";
LOCATE COMP "tx_lane[3]" SITE "R32";
LOCATE COMP "tx_lane[4]" SITE "T32";
LOCATE COMP "tx_lane[5]" SITE "Y26";
LOCATE COMP "tx_lane[6]" SITE "Y29";
LOCATE COMP "tx_lane[7]" SITE "AB28";
IOBUF  PORT "tx_lane[0]" IO_TYPE=LVDS;
IOBUF  PORT "tx_lane[1]" IO_TYPE=LVDS;
IOBUF  PORT "tx_lane[2]" IO_TYPE=LVDS;
IOBUF  PORT "tx_lane[3]" IO_TYPE=LVDS;
IOBUF  PORT "tx_lane[4]" IO_TYPE=LVDS;
IOBUF  PORT "tx_lane[5]" IO_TYPE=LVDS;
IOBUF  PORT "tx_lane[6]" IO_TYPE=LVDS;
IOBUF  PORT "tx_lane[7]" IO_TYPE=LVDS;

# ============================================================================
# Local oscillator, 25 MHz, upper-right PLL input, bank 1
# ============================================================================
LOCATE COMP "osc_clk" SITE "B29";
IOBUF  PORT "osc_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_clk" 25 MHZ;

# ============================================================================
# RGMII receive, rgmii_rxc 125 MHz on a primary clock pin, bank 1
# ============================================================================
LOCATE COMP "rgmii_rxc"     SITE "A18";
LOCATE COMP "rgmii_rx_ctl"  SITE "A19";
LOCATE COMP "rgmii_rxd[0]"  SITE "B19";
LOCATE COMP "rgmii_rxd[1]"  SITE "C19";
LOCATE COMP "rgmii_rxd[2]"  SITE "D19";
LOCATE COMP "rgmii_rxd[3]"  SITE "E19";
IOBUF  PORT "rgmii_rxc"     IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rx_ctl"  IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[0]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[1]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[2]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[3]"  IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
# The PHY delays RXC, so clock and data arrive centred. nextpnr takes no
# input setup or clock-to-output constraint, so the RGMII budget of the I/O
# timing document is kept here as a note only:
#   INPUT_SETUP  rgmii_rxd[3:0], rgmii_rx_ctl  1.0 ns  HOLD 1.0 ns  CLKPORT rgmii_rxc
#   CLOCK_TO_OUT rgmii_txd[3:0], rgmii_tx_ctl  within 0.2 ns of CLKOUT rgmii_txc

# ============================================================================
# RGMII transmit, host_clk, and PHY management, reg_clk, bank 1
# ============================================================================
LOCATE COMP "rgmii_txc"     SITE "F19";
LOCATE COMP "rgmii_tx_ctl"  SITE "A20";
LOCATE COMP "rgmii_txd[0]"  SITE "C20";
LOCATE COMP "rgmii_txd[1]"  SITE "D20";
LOCATE COMP "rgmii_txd[2]"  SITE "F20";
LOCATE COMP "rgmii_txd[3]"  SITE "A22";
LOCATE COMP "mdc"           SITE "B22";
LOCATE COMP "mdio"          SITE "C22";
LOCATE COMP "phy_reset_n"   SITE "D22";
IOBUF  PORT "rgmii_txc"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[0]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[1]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[2]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[3]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "mdc"           IO_TYPE=LVCMOS25;
IOBUF  PORT "mdio"          IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "phy_reset_n"   IO_TYPE=LVCMOS25;

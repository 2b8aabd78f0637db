// ============================================================================
// host_registers.sv : host port and register block, out of context
// ============================================================================

module host_registers (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_reset_n,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  input  logic        link_clk,
  input  logic        link_rst,
  input  logic        t0,
  input  logic        timebase_valid,
  input  logic [7:0]  source_aligned,
  input  logic [7:0]  source_lost,
  input  logic [7:0]  window_error,
  input  logic [7:0]  frame_error,
  input  logic [63:0] code_errors,
  output logic [47:0] nominal_offset,
  output logic [7:0]  source_enable,
  output logic        active_bank,
  output logic [7:0]  threshold,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [1:0]  bank_in_use,
  output logic        weight_valid,
  output logic        weight_bank,
  output logic [9:0]  weight_entry,
  output logic [7:0]  weight_data,

  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        sent_complete,
  input  logic        sent_incomplete,
  input  logic        tx_dropped,

  input  logic        osc_clk,
  input  logic        osc_rst,
  input  logic [6:0]  clock_status,
  input  logic        reference_lost,
  output logic [2:0]  hold_reset
);

  logic        reg_valid;
  logic        reg_write;
  logic [19:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic        reg_resp_valid;
  logic [31:0] reg_resp_data;
  logic [1:0]  reg_resp_status;

  host_bridge bridge (.*);

  registers control (.*);

endmodule

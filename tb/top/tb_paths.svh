// ============================================================================
// tb_paths.svh : testbench reach into rouen_top and register map
// ============================================================================

// ============================================================================
// Register bus of the host bridge
// ============================================================================
`define TB_HOST_CLK          dut.host_clk
`define TB_REG_VALID         dut.reg_valid
`define TB_REG_WRITE         dut.reg_write
`define TB_REG_ADDR          dut.reg_addr
`define TB_REG_WDATA         dut.reg_wdata
`define TB_REG_READY         dut.reg_ready
`define TB_REG_RESP_VALID    dut.reg_resp_valid
`define TB_REG_RESP_DATA     dut.reg_resp_data
`define TB_REG_RESP_STATUS   dut.reg_resp_status

// ============================================================================
// Domain reset requests and synchronized resets
// ============================================================================
`define TB_LINK_RESET_REQUEST  dut.link_reset_request
`define TB_TX_RESET_REQUEST    dut.tx_reset_request
`define TB_CORE_RESET_REQUEST  dut.core_reset_request
`define TB_HOST_RESET_REQUEST  dut.host_reset_request
`define TB_LINK_RST            dut.link_rst
`define TB_TX_RST              dut.tx_rst
`define TB_CORE_RST            dut.core_rst
`define TB_HOST_RST            dut.host_rst

// ============================================================================
// Register map, byte addresses
// ============================================================================
localparam logic [19:0] REG_OFFSET_BASE  = 20'h00100;
localparam logic [19:0] REG_ENABLE       = 20'h00010;
localparam logic [19:0] REG_THRESHOLD    = 20'h00014;
localparam logic [19:0] REG_ACTIVATE     = 20'h00018;
localparam logic [19:0] REG_WEIGHT_BASE  = 20'h10000;

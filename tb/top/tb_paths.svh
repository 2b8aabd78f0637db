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
// The requests are forced at the sequencer's registers, because Icarus
// refuses a force on a variable that a port drives.
`ifdef TB_LOOPBACK
`define TB_LINK_RESET_REQUEST  dut.link_reset_request
`define TB_TX_RESET_REQUEST    dut.tx_reset_request
`define TB_CORE_RESET_REQUEST  dut.core_reset_request
`define TB_HOST_RESET_REQUEST  dut.host_reset_request
`else
`define TB_LINK_RESET_REQUEST  dut.clocks.sequencer.link_reset_request
`define TB_TX_RESET_REQUEST    dut.clocks.sequencer.tx_reset_request
`define TB_CORE_RESET_REQUEST  dut.clocks.sequencer.core_reset_request
`define TB_HOST_RESET_REQUEST  dut.clocks.sequencer.host_reset_request
`endif
`define TB_LINK_RST            dut.link_rst
`define TB_TX_RST              dut.tx_rst
`define TB_CORE_RST            dut.core_rst
`define TB_HOST_RST            dut.host_rst

// ============================================================================
// Clock and link status for the trace
// ============================================================================
`define TB_CLOCK_STATUS        dut.clock_status
`define TB_SOURCE_ALIGNED      dut.source_aligned
`define TB_TIMEBASE_VALID      dut.timebase_valid

// ============================================================================
// Result commit as the transmit side sees it
// ============================================================================
`define TB_TX_CLK              dut.tx_clk
`define TB_COMMIT_PULSE        dut.commit_pulse
`define TB_COMMIT_NUMBER       dut.commit_number

// ============================================================================
// Register map, byte addresses
// ============================================================================
localparam logic [19:0] REG_IDENTITY     = 20'h00000;
localparam logic [19:0] REG_ENABLE       = 20'h0000C;
localparam logic [19:0] REG_THRESHOLD    = 20'h00010;
localparam logic [19:0] REG_ACTIVATE     = 20'h00014;
localparam logic [19:0] REG_OFFSET_BASE  = 20'h00020;
localparam logic [19:0] REG_WEIGHT_BASE  = 20'h10000;

localparam logic [31:0] BOARD_IDENTITY   = 32'h524F_0001;

// ============================================================================
// tb_paths.svh : testbench reach into rouen_top and register map
// ============================================================================

// ============================================================================
// Register bus of the host bridge, reg_clk
// ============================================================================
`ifdef TB_LOOPBACK
`define TB_REG_CLK           dut.host_clk
`define TB_REG_RST           dut.host_rst
`else
`define TB_REG_CLK           dut.reg_clk
`define TB_REG_RST           dut.reg_rst
`endif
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
`ifdef TB_LOOPBACK
`define TB_LINK_CLK            dut.ref_clk
`define TB_CORE_CLK            dut.host_clk
`else
`define TB_LINK_CLK            dut.link_clk
`define TB_CORE_CLK            dut.core_clk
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
`ifndef TB_LOOPBACK
`define TB_TX_PLL              dut.clocks.pll_tx
`endif
`define TB_COMMIT_PULSE        dut.commit_pulse
`define TB_COMMIT_NUMBER       dut.commit_number

// ============================================================================
// Record FIFO and weight FIFO at the core
// ============================================================================
`define TB_REC_VALID           dut.rec_valid
`define TB_REC_READY           dut.rec_ready
`define TB_REC_TYPE            dut.rec_type
`define TB_REC_DATA            dut.rec_data
`define TB_WEIGHT_VALID        dut.weight_valid
`define TB_WEIGHT_BANK         dut.weight_bank
`define TB_WEIGHT_ENTRY        dut.weight_entry
`define TB_WEIGHT_DATA         dut.weight_data

// ============================================================================
// Probes into the lanes of the core, lane n
// ============================================================================
// A renamed signal must stop the build of the probe tests, so every path is
// given here and nowhere else.
`define TB_LANE_RECORD_VALID(n)  dut.lanes.pair_gen[(n) % 2].pair.rec_valid[(n) / 2]
`define TB_LANE_RECORD_READY(n)  dut.lanes.pair_gen[(n) % 2].pair.rec_ready[(n) / 2]
`define TB_LANE_RECORD_TYPE(n)   dut.lanes.pair_gen[(n) % 2].pair.head[151:150]
`define TB_LANE_RECORD_DATA(n)   dut.lanes.pair_gen[(n) % 2].pair.head
`define TB_GRAPH_VALID(n)        dut.lanes.pair_gen[(n) % 2].pair.unit_graph_valid[(n) / 2]
`define TB_GRAPH_READY(n)        dut.lanes.pair_gen[(n) % 2].pair.taken_seen[(n) / 2]
`define TB_GRAPH_EDGES(n)        dut.lanes.graph_edges[n]
`define TB_GRAPH_LABELS(n)       dut.lanes.graph_labels[n]
`define TB_EDGE_ENCODED(n)       dut.lanes.lane_gen[n].lane_engine.unit.edge_write
`define TB_SCORE_VALID(n)        dut.lanes.lane_gen[n].lane_arbitration.unit.score_valid
`define TB_SCORE_SLOT(n)         dut.lanes.lane_gen[n].lane_arbitration.unit.score_slot
`define TB_SCORE_LABEL(n)        dut.lanes.lane_gen[n].lane_arbitration.unit.label_read_label
`define TB_SCORE_DONE(n)         dut.lanes.lane_gen[n].lane_arbitration.unit.done_valid
`define TB_SEND_GRANT(n)         (dut.lanes.lane_gen[n].lane_arbitration.unit.granted && dut.lanes.lane_gen[n].lane_arbitration.unit.commit_request)
`define TB_SEND_DROP(n)          (`TB_SEND_GRANT(n) && !dut.lanes.lane_gen[n].lane_arbitration.unit.in_time)
`define TB_SEND_AGE(n)           dut.lanes.lane_gen[n].lane_arbitration.unit.send_age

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

// ============================================================================
// crossings_top.sv : clocking and register block placed and routed together
// ============================================================================

module crossings_top (
  input  logic        ref_clk,
  input  logic        osc_clk,
  input  logic [23:0] rx_lane,
  output logic [7:0]  tx_lane,
  output logic        mdc,
  inout  wire         mdio
);

  // ==========================================================================
  // Clocks and resets as in rouen_top
  // ==========================================================================
  logic [1:0] rx_eclk;
  logic       link_clk, link_io_rst, tx_eclk, tx_clk, tx_io_rst, core_clk, reg_clk, osc_rst;
  logic       link_reset_request, tx_reset_request, core_reset_request, host_reset_request;
  logic       power_reset_request;
  logic       link_rst, tx_rst, core_rst, reg_rst, reg_power_rst;
  logic [2:0] hold_reset;
  logic [6:0] clock_status;
  logic       reference_lost;

  clock_reset clocks (
    .ref_clk (ref_clk), .osc_clk (osc_clk), .hold_reset (hold_reset),
    .rx_eclk (rx_eclk), .link_clk (link_clk), .link_io_rst (link_io_rst),
    .tx_eclk (tx_eclk), .tx_clk (tx_clk), .tx_io_rst (tx_io_rst),
    .core_clk (core_clk), .host_clk (), .reg_clk (reg_clk), .osc_rst (osc_rst),
    .power_reset_request (power_reset_request),
    .link_reset_request (link_reset_request), .tx_reset_request (tx_reset_request),
    .core_reset_request (core_reset_request), .host_reset_request (host_reset_request),
    .clock_status (clock_status), .reference_lost (reference_lost)
  );

  reset_sync link_reset_sync (.clk (link_clk), .reset_request (link_reset_request), .rst (link_rst));
  reset_sync tx_reset_sync (.clk (tx_clk), .reset_request (tx_reset_request), .rst (tx_rst));
  reset_sync core_reset_sync (.clk (core_clk), .reset_request (core_reset_request), .rst (core_rst));
  reset_sync reg_reset_sync (.clk (reg_clk), .reset_request (host_reset_request), .rst (reg_rst));
  reset_sync reg_power_reset_sync (.clk (reg_clk), .reset_request (power_reset_request), .rst (reg_power_rst));

  // ==========================================================================
  // Stand-in sources, one shift register per domain
  // ==========================================================================
  // Every input of the register block comes from a register of its own
  // domain, as in rouen_top, and every output reaches a pin. The receive
  // and transmit I/O registers of the handoff design place the edge clocks.
  logic [127:0] link_bits;
  logic [63:0]  reg_bits;
  logic [7:0]   core_bits, tx_bits;
  logic [3:0]   word [2];

  for (genvar l = 0; l < 2; l++) begin : receive
    IDDRX2F deserializer (
      .D (rx_lane[12 * l]), .SCLK (link_clk), .ECLK (rx_eclk[l]), .RST (link_io_rst),
      .ALIGNWD (1'b0), .Q0 (word[l][0]), .Q1 (word[l][1]), .Q2 (word[l][2]), .Q3 (word[l][3])
    );
  end

  always_ff @(posedge link_clk) link_bits <= {link_bits[126:0], link_bits[127] ^ link_bits[100] ^ ^word[0] ^ ^word[1]};
  always_ff @(posedge reg_clk)  reg_bits  <= {reg_bits[62:0], reg_bits[63] ^ reg_bits[59] ^ rx_lane[1]};
  always_ff @(posedge core_clk) core_bits <= {core_bits[6:0], core_bits[7] ^ core_bits[5] ^ rx_lane[2]};
  always_ff @(posedge tx_clk)   tx_bits   <= {tx_bits[6:0], tx_bits[7] ^ tx_bits[5] ^ rx_lane[3]};

  // ==========================================================================
  // Register block
  // ==========================================================================
  logic        reg_ready, reg_resp_valid, mdio_out, mdio_oe;
  logic [31:0] reg_resp_data;
  logic [1:0]  reg_resp_status;
  logic [47:0] nominal_offset;
  logic [7:0]  source_enable, threshold, weight_data;
  logic        active_bank, weight_valid, weight_bank;
  logic [9:0]  weight_entry;

  registers control (
    .reg_clk (reg_clk), .reg_rst (reg_rst), .reg_power_rst (reg_power_rst),
    .reg_valid (reg_bits[0]), .reg_write (reg_bits[1]), .reg_addr (reg_bits[21:2]),
    .reg_wdata (reg_bits[53:22]),
    .reg_ready (reg_ready), .reg_resp_valid (reg_resp_valid), .reg_resp_data (reg_resp_data),
    .reg_resp_status (reg_resp_status),
    .link_clk (link_clk), .link_rst (link_rst), .t0 (link_bits[0]), .timebase_valid (link_bits[1]),
    .source_aligned (link_bits[9:2]), .source_lost (link_bits[17:10]), .window_error (link_bits[25:18]),
    .frame_error (link_bits[33:26]), .code_errors (link_bits[97:34]),
    .nominal_offset (nominal_offset), .source_enable (source_enable), .active_bank (active_bank),
    .threshold (threshold),
    .core_clk (core_clk), .core_rst (core_rst), .bank_in_use (core_bits[1:0]),
    .weight_valid (weight_valid), .weight_bank (weight_bank), .weight_entry (weight_entry),
    .weight_data (weight_data),
    .tx_clk (tx_clk), .tx_rst (tx_rst), .sent_complete (tx_bits[0]), .sent_incomplete (tx_bits[1]),
    .tx_dropped (tx_bits[2]),
    .osc_clk (osc_clk), .osc_rst (osc_rst), .clock_status (clock_status), .reference_lost (reference_lost),
    .hold_reset (hold_reset),
    .mdc (mdc), .mdio_out (mdio_out), .mdio_oe (mdio_oe), .mdio_in (mdio)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // ==========================================================================
  // Handoff and outputs
  // ==========================================================================
  // The link_clk to tx_clk handoff of the handoff design, so that the
  // fixed-phase check has its paths.
  logic [23:0] launch, captured;
  logic [3:1]  outputs;

  always_ff @(posedge link_clk) launch <= link_bits[127:104];

  sync_bit #(.WIDTH(24)) handoff (.clk (tx_clk), .rst (tx_rst), .d (launch), .q (captured));

  ODDRX2F serializer (
    .SCLK (tx_clk), .ECLK (tx_eclk), .RST (tx_io_rst),
    .D0 (^captured[5:0]), .D1 (^captured[11:6]), .D2 (^captured[17:12]), .D3 (^captured[23:18]),
    .Q (tx_lane[0])
  );

  always_ff @(posedge link_clk) outputs[1] <= ^{nominal_offset, source_enable, threshold, active_bank};
  always_ff @(posedge core_clk) outputs[2] <= ^{weight_valid, weight_bank, weight_entry, weight_data};
  always_ff @(posedge reg_clk)  outputs[3] <= ^{reg_ready, reg_resp_valid, reg_resp_data, reg_resp_status};

  assign tx_lane[3:1] = outputs[3:1];
  assign tx_lane[7:4] = '0;

endmodule

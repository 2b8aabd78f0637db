// ============================================================================
// tb_loopback.sv : stand-in for rouen_top that checks the testbench itself
// ============================================================================

`timescale 1ps/1ps

module tb_loopback (
  input  logic [23:0] rx_lane,
  input  logic        ref_clk,
  input  logic        osc_clk,
  output logic [7:0]  tx_lane,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n
);

  import tb_line_code_pkg::*;

  localparam longint BIT_PS     = 2500;
  localparam longint SYMBOL_PS  = 25000;
  localparam longint ORIGIN_PS  = 5000;
  localparam longint TX_PHASE   = 700;
  localparam longint BUSY_PS    = 1000000;

  assign rgmii_txc    = 1'b0;
  assign rgmii_txd    = 4'd0;
  assign rgmii_tx_ctl = 1'b0;
  assign mdc          = 1'b0;
  assign mdio         = 1'bz;
  assign phy_reset_n  = 1'b1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic host_clk = 1'b0;
  logic power_up = 1'b1;

  always #4000 host_clk = ~host_clk;

  initial #2000000 power_up = 1'b0;

  // Status shown by the trace
  logic [6:0] clock_status   = 7'h3F;
  logic [7:0] source_aligned = 8'hFF;
  logic       timebase_valid = 1'b1;

  logic link_reset_request = 1'b0;
  logic tx_reset_request   = 1'b0;
  logic core_reset_request = 1'b0;
  logic host_reset_request = 1'b0;
  logic link_rst = 1'b1;
  logic tx_rst   = 1'b1;
  logic core_rst = 1'b1;
  logic host_rst = 1'b1;

  always @(posedge host_clk) begin
    link_rst <= power_up || link_reset_request;
    tx_rst   <= power_up || tx_reset_request;
    core_rst <= power_up || core_reset_request;
    host_rst <= power_up || host_reset_request;
  end

  // ==========================================================================
  // Register responder
  // ==========================================================================
  logic        reg_valid;
  logic        reg_write;
  logic [19:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic        reg_resp_valid;
  logic [31:0] reg_resp_data;
  logic [1:0]  reg_resp_status;

  logic [31:0] registers [256];
  logic        never_busy;

  initial never_busy = $test$plusargs("loopback_never_busy");

  initial begin
    for (int i = 0; i < 256; i++) registers[i] = 32'd0;
    registers[0] = 32'h524F_0001;
  end
  logic        active_bank = 1'b0;
  longint      activated_at = -BUSY_PS;

  assign reg_ready = !host_rst;

  always @(posedge host_clk) begin
    reg_resp_valid  <= 1'b0;
    reg_resp_status <= 2'd0;
    if (!host_rst && reg_valid && reg_ready) begin
      reg_resp_valid <= 1'b1;
      reg_resp_data  <= registers[reg_addr[9:2]];
      if (reg_write && reg_addr >= 20'h10000) begin
        if (!never_busy && (reg_addr[12] == active_bank || $time - activated_at < BUSY_PS)) begin
          reg_resp_status <= 2'd1;
        end
      end else if (reg_write) begin
        registers[reg_addr[9:2]] <= reg_wdata;
        if (reg_addr == 20'h00014) begin
          active_bank  <= reg_wdata[0];
          activated_at <= $time;
        end
      end
    end
  end

  // ==========================================================================
  // Receive check
  // ==========================================================================
  int input_checked = 0;
  int input_bad     = 0;

  final $display("tb_loopback: %0d input symbols checked, %0d differ", input_checked, input_bad);

  for (genvar i = 0; i < 24; i++) begin : receiver
    longint last_edge = -1;
    initial forever begin
      @(rx_lane[i]);
      last_edge = $time;
    end

    initial begin
      logic [9:0]  window;
      int          since;
      logic        aligned;
      logic        disparity;
      logic [11:0] field;
      logic [10:0] coded;
      logic        matched;
      longint      phase;
      longint      next;
      longint      start;
      longint      symbol;

      window = 10'd0;
      since = 0;
      aligned = 1'b0;
      disparity = 1'b0;
      wait (last_edge >= 0);
      forever begin
        phase = (last_edge + BIT_PS / 2) % BIT_PS;
        next  = ($time / BIT_PS) * BIT_PS + phase;
        while (next <= $time + BIT_PS / 2) next += BIT_PS;
        #(next - $time);
        window = {rx_lane[i], window[9:1]};
        since++;
        if (!aligned && is_comma(window)) begin
          aligned = 1'b1;
          since = 10;
          disparity = window[0];
        end
        if (aligned && since == 10) begin
          since  = 0;
          start  = $time - 9 * BIT_PS - BIT_PS / 2;
          symbol = (start - ORIGIN_PS + SYMBOL_PS / 2) / SYMBOL_PS;
          field  = (symbol < tb_top.symbol_count) ? tb_top.lane_symbols[symbol][12 * i +: 12] : 12'h1BC;
          if (!field[10]) begin
            matched = 1'b0;
            for (int rd = 0; rd < 2 && !matched; rd++) begin
              coded = encode(field[8:0], rd[0]);
              if (coded[9:0] == window && rd[0] == disparity) begin
                matched = 1'b1;
                disparity = coded[10];
              end
            end
            if (field[9]) matched = (window == INVALID_GROUP);
            if (!matched) disparity = ones(window, 10) > 5 ? 1'b1 : ones(window, 10) < 5 ? 1'b0 : disparity;
            input_checked++;
            if (!matched) begin
              input_bad++;
              if (input_bad <= 10) $display("tb_loopback: lane %0d symbol %0d: sent %b, file %03h",
                                            i, symbol, window, field);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Commits, 1 us ahead of each event's header
  // ==========================================================================
  logic        tx_clk;
  logic        commit_pulse = 1'b0;
  logic [15:0] commit_number = 16'd0;

  assign tx_clk = ref_clk;

  initial begin
    wait (tb_top.case_loaded);
    for (int k = 0; k < tb_top.event_count; k++) begin
      @(posedge tx_clk);
      while ($time < tb_top.event_grid(k) + 11000000) @(posedge tx_clk);
      #1;
      commit_pulse  = 1'b1;
      commit_number = k[15:0];
      @(posedge tx_clk);
      #1;
      commit_pulse  = 1'b0;
    end
  end

  // ==========================================================================
  // Transmit the expected words
  // ==========================================================================
  int     corrupt_event = -1;
  int     late_event    = -1;
  int     drop_event    = -1;
  int     short_event   = -1;
  int     code_event    = -1;
  longint unknown_at    = -1;
  longint flip_symbol   = -1;

  initial begin
    void'($value$plusargs("loopback_corrupt=%d", corrupt_event));
    void'($value$plusargs("loopback_late=%d", late_event));
    void'($value$plusargs("loopback_drop=%d", drop_event));
    void'($value$plusargs("loopback_short=%d", short_event));
    void'($value$plusargs("loopback_code=%d", code_event));
    void'($value$plusargs("loopback_unknown=%d", unknown_at));
    void'($value$plusargs("loopback_disparity=%d", flip_symbol));
  end

  initial begin
    logic [7:0]  disparity;
    logic [9:0]  code [8];
    logic [10:0] coded;
    logic [63:0] word;
    logic        idle;
    longint      relative;
    longint      k;
    longint      slot;
    longint      when;
    int          first;
    int          count;

    tx_lane = 8'd0;
    disparity = 8'd0;
    wait (tb_top.case_loaded);
    for (longint m = 0; ; m++) begin
      idle = 1'b1;
      word = 64'd0;
      relative = m - (tb_top.preamble + 480);
      if (relative >= 0) begin
        k    = relative / 80;
        slot = relative % 80;
        if (k == late_event) slot = slot - 1;
        if (k < tb_top.event_count && k != drop_event && slot >= 0) begin
          first = tb_top.event_table[k][31:0];
          count = tb_top.event_table[k][43:32];
          if (k == short_event) count = count - 1;
          if (slot < count) begin
            idle = 1'b0;
            word = tb_top.expected_words[first + slot];
            if (k == corrupt_event && slot == count - 1) word[5] = ~word[5];
          end
        end
      end
      // a symbol of lane 5 coded for the wrong running disparity
      if (m == flip_symbol) disparity[5] = ~disparity[5];
      for (int l = 0; l < 8; l++) begin
        coded = encode(idle ? SYMBOL_IDLE : {1'b0, word[8 * l +: 8]}, disparity[l]);
        disparity[l] = coded[10];
        code[l] = coded[9:0];
      end
      if (relative >= 0 && k == code_event && slot == 1) code[3] = INVALID_GROUP;
      for (int b = 0; b < 10; b++) begin
        when = ORIGIN_PS + TX_PHASE + m * SYMBOL_PS + b * BIT_PS;
        if (when > $time) #(when - $time);
        for (int l = 0; l < 8; l++) tx_lane[l] = code[l][b];
        if (unknown_at >= 0 && $time >= unknown_at && $time < unknown_at + BIT_PS) tx_lane[7] = 1'bx;
      end
    end
  end

endmodule

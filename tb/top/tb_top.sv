// ============================================================================
// tb_top.sv : self-checking top-level testbench of rouen_top
// ============================================================================

`timescale 1ps/1ps

module tb_top;

  import tb_line_code_pkg::*;

  `include "tb_paths.svh"

  // ==========================================================================
  // Limits and timing, in ps
  // ==========================================================================
  localparam int     MAX_SYMBOLS       = 1 << 17;
  localparam int     MAX_EVENTS        = 4096;
  localparam int     MAX_WORDS         = 1 << 18;
  localparam int     MAX_SETUP         = 4096;
  localparam int     MAX_ACTIONS       = 1024;
  localparam int     MAX_WRITES        = 16;
  localparam int     HISTORY           = 4096;
  localparam int     MAX_SHOWN         = 60;

  localparam longint BIT_PS            = 2500;
  localparam longint SYMBOL_PS         = 25000;
  localparam longint CYCLE_PS          = 10000;
  localparam longint EVENT_PS          = 2000000;
  localparam longint LATENCY_PS        = 12000000;
  localparam longint ORIGIN_PS         = 5000;
  localparam longint RELOCK_LIMIT_PS   = 100000000;
  localparam longint ACCESS_TIMEOUT_PS = 4000000;
  localparam longint CONFIG_MARGIN_PS  = 1000000;
  localparam int     PHY_DELAY_PS      = 2000;

  // Setup and action codes written by run.py
  localparam int SETUP_OFFSET        = 1;
  localparam int SETUP_ENABLE        = 2;
  localparam int SETUP_THRESHOLD     = 3;
  localparam int SETUP_WEIGHT        = 4;
  localparam int SETUP_ACTIVATE      = 5;
  localparam int ACTION_ACTIVATE     = 5;
  localparam int ACTION_WRITE        = 6;
  localparam int ACTION_RESET        = 16;
  localparam int ACTION_REFERENCE    = 32;
  localparam int ACTION_JOIN         = 48;

  localparam int DOMAIN_LINK         = 0;
  localparam int DOMAIN_TX           = 1;
  localparam int DOMAIN_CORE         = 2;
  localparam int DOMAIN_HOST         = 3;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic [23:0] rx_lane;
  logic        ref_clk;
  logic        osc_clk;
  wire  [7:0]  tx_lane;
  logic        rgmii_rxc    = 1'b0;
  logic [3:0]  rgmii_rxd    = 4'd0;
  logic        rgmii_rx_ctl = 1'b0;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         mdc;
  tri1         mdio;
  wire         phy_reset_n;

  `include "tb_dut.svh"

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [287:0] lane_symbols   [MAX_SYMBOLS];
  logic [63:0]  expected_words [MAX_WORDS];
  logic [47:0]  event_table    [MAX_EVENTS];
  logic [255:0] sof_table      [MAX_EVENTS];
  logic [63:0]  setup_list     [MAX_SETUP];
  logic [63:0]  action_list    [MAX_ACTIONS];
  logic [7:0]   write_images   [MAX_WRITES * 1024];

  string  case_path;
  int     symbol_count;
  int     event_count;
  int     preamble;
  int     word_count;
  int     setup_count;
  int     action_count;
  int     write_count = 0;
  logic   case_loaded = 1'b0;

  int     phase_base_ps   = 400;
  int     phase_step_ps   = 50;
  int     wander_ps       = 150;
  int     drift_ppm       = 20;
  int     jitter_ps       = 40;
  int     seed            = 1;
  int     osc_period_ps   = 39999;
  int     rgmii_period_ps = 8000;
  int     reset_hold_ps   = 200000;
  int     tx_skew_ps      = 0;
  logic   busy_probe      = 1'b0;
  logic   host_path       = 1'b0;
  logic   builder_probe   = 1'b0;
  logic   four_state;

  int     offset_cycles [8];
  logic [7:0] weight_image [2][1024];
  logic   active_bank = 1'b0;
  logic [7:0] threshold_value = 8'd0;

  function automatic int parse_count(input string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("tb_top: FATAL missing +%s", name);
      $fatal(1);
    end
    return value;
  endfunction

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = (probe === 1'bx);

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("tb_top: FATAL missing +case");
      $fatal(1);
    end
    symbol_count = parse_count("symbols");
    event_count  = parse_count("events");
    preamble     = parse_count("preamble");
    word_count   = parse_count("words");
    setup_count  = parse_count("setup");
    action_count = parse_count("actions");
    write_count  = parse_count("writes");
    void'($value$plusargs("phase_base=%d", phase_base_ps));
    void'($value$plusargs("phase_step=%d", phase_step_ps));
    void'($value$plusargs("wander=%d", wander_ps));
    void'($value$plusargs("drift=%d", drift_ppm));
    void'($value$plusargs("jitter=%d", jitter_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("osc_period=%d", osc_period_ps));
    void'($value$plusargs("rgmii_period=%d", rgmii_period_ps));
    void'($value$plusargs("reset_hold=%d", reset_hold_ps));
    void'($value$plusargs("tx_skew=%d", tx_skew_ps));
    busy_probe = $test$plusargs("busy_probe");
    host_path  = $test$plusargs("host_path");
    builder_probe = $test$plusargs("builder_probe");

    if (symbol_count > MAX_SYMBOLS || event_count > MAX_EVENTS || word_count > MAX_WORDS ||
        setup_count > MAX_SETUP || action_count > MAX_ACTIONS || write_count > MAX_WRITES ||
        event_count < 1) begin
      $display("tb_top: FATAL case exceeds the testbench limits");
      $fatal(1);
    end

    $readmemh({case_path, "/lanes.mem"}, lane_symbols, 0, symbol_count - 1);
    $readmemh({case_path, "/events.mem"}, event_table, 0, event_count - 1);
    $readmemh({case_path, "/sof.mem"}, sof_table, 0, event_count - 1);
    if (word_count > 0)   $readmemh({case_path, "/expected.mem"}, expected_words, 0, word_count - 1);
    if (setup_count > 0)  $readmemh({case_path, "/setup.mem"}, setup_list, 0, setup_count - 1);
    if (action_count > 0) $readmemh({case_path, "/actions.mem"}, action_list, 0, action_count - 1);
    if (write_count > 0)  $readmemh({case_path, "/writes.mem"}, write_images, 0, 1024 * write_count - 1);

    for (int s = 0; s < 8; s++) offset_cycles[s] = 0;
    for (int b = 0; b < 2; b++) for (int e = 0; e < 1024; e++) weight_image[b][e] = 8'd0;

    $display("tb_top: case %s, %0d symbols, %0d events, preamble %0d, %0s simulator",
             case_path, symbol_count, event_count, preamble, four_state ? "four-state" : "two-state");
    $display("tb_top: source phase %0d + %0d*s ps, wander %0d ps at %0d ppm, jitter %0d ps, seed %0d",
             phase_base_ps, phase_step_ps, wander_ps, drift_ppm, jitter_ps, seed);

    // Reference route into PLL_TX, so that tx_clk takes a routed phase
    // against link_clk instead of the nominal 5 ns. The netlist's PLL has
    // no name to reach it by and runs at the nominal phase.
`ifndef TB_LOOPBACK
`ifndef TB_NETLIST
    `TB_TX_PLL.input_delay_ps = tx_skew_ps;
    if (tx_skew_ps != 0) $display("tb_top: reference reaches PLL_TX %0d ps late", tx_skew_ps);
`endif
`endif
    case_loaded = 1'b1;
  end

  function automatic longint symbol_time(input longint symbol);
    return ORIGIN_PS + symbol * SYMBOL_PS;
  endfunction

  function automatic longint event_grid(input longint k);
    return symbol_time(preamble + 80 * k);
  endfunction

  function automatic logic event_ignored(input int k);
    return (k >= 0 && k < event_count) ? event_table[k][44] : 1'b0;
  endfunction

  // ==========================================================================
  // Check bookkeeping
  // ==========================================================================
  int checks_passed = 0;
  int checks_failed = 0;
  int failures_shown = 0;

  task automatic check(input logic ok, input string what);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (failures_shown < MAX_SHOWN) $display("FAIL %0t ps: %s", $time, what);
      else if (failures_shown == MAX_SHOWN) $display("FAIL further failures not shown");
      failures_shown++;
    end
  endtask

  task automatic note(input string what);
    $display("tb_top: %0t ps: %s", $time, what);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic reference_running = 1'b0;
  logic reference_on      = 1'b1;

  initial begin
    reference_running = 1'b0;
    forever begin
      #(CYCLE_PS / 2);
      reference_running = ~reference_running;
    end
  end

  // The gate changes only while the reference is low, so no runt pulse.
  assign ref_clk = reference_running & reference_on;

  initial begin
    osc_clk = 1'b0;
    wait (case_loaded);
    #1234;
    forever begin
      #(osc_period_ps / 2);
      osc_clk = 1'b1;
      #(osc_period_ps - osc_period_ps / 2);
      osc_clk = 1'b0;
    end
  end

  // The PHY's clock, which reaches rgmii_rxc through the PHY model's delay
  logic phy_clk = 1'b0;

  initial begin
    wait (case_loaded);
    #777;
    forever begin
      #(rgmii_period_ps / 2);
      phy_clk = 1'b1;
      #(rgmii_period_ps - rgmii_period_ps / 2);
      phy_clk = 1'b0;
    end
  end

  `include "tb_ethernet.svh"

  // ==========================================================================
  // Receive lanes
  // ==========================================================================
  // Bit a of symbol n of every source, for the latency reference.
  longint symbol_start [8][HISTORY];

  initial rx_lane = 24'd0;

  // A move of every lane's phase, made by the link status checks
  int phase_shift_ps = 0;

  for (genvar s = 0; s < 8; s++) begin : source
    initial begin
      logic [35:0] fields;
      logic [9:0]  code [3];
      logic        hold [3];
      logic [2:0]  disparity;
      logic [10:0] coded;
      real         wander;
      real         step;
      real         limit;
      longint      base;
      longint      when;
      logic [31:0] state;

      wait (case_loaded);
      state     = seed * 8 + s;
      disparity = 3'b000;
      base      = ORIGIN_PS + phase_base_ps + s * phase_step_ps;
      limit     = wander_ps;
      step      = drift_ppm * 1.0e-6 * BIT_PS;
      wander    = limit * ((s * 5) % 9 - 4) / 4.0;
      if (s % 2 == 1) step = -step;

      for (longint n = 0; ; n++) begin
        fields = (n < symbol_count) ? lane_symbols[n][36 * s +: 36] : {3{12'h1BC}};

        for (int l = 0; l < 3; l++) begin
          hold[l] = fields[12 * l + 10];
          if (hold[l]) begin
            code[l] = 10'd0;
          end else if (fields[12 * l + 9]) begin
            code[l] = INVALID_GROUP;
          end else begin
            coded        = encode(fields[12 * l +: 9], disparity[l]);
            disparity[l] = coded[10];
            code[l]      = coded[9:0];
          end
        end

        symbol_start[s][n % HISTORY] = base + n * SYMBOL_PS + $rtoi(wander) + phase_shift_ps;

        for (int b = 0; b < 10; b++) begin
          // Jitter from a per-source congruential generator, so both
          // simulators send the same edges for the same seed.
          when  = base + n * SYMBOL_PS + b * BIT_PS + $rtoi(wander) + phase_shift_ps;
          state = state * 1103515245 + 12345;
          if (jitter_ps > 0) when += $signed({1'b0, state[30:16]}) % (2 * jitter_ps + 1) - jitter_ps;
          if (when > $time) #(when - $time);
          for (int l = 0; l < 3; l++) if (!hold[l]) rx_lane[3 * s + l] = code[l][b];

          // Bounded phase wander, a triangle of slope drift_ppm.
          wander = wander + step;
          if (wander > limit || wander < -limit) step = -step;
        end
      end
    end
  end

  // ==========================================================================
  // Register bus
  // ==========================================================================
  logic        host_valid = 1'b0;
  logic        host_write = 1'b0;
  logic [19:0] host_addr  = 20'd0;
  logic [31:0] host_wdata = 32'd0;

  // The bus is left to the host bridge when the setup goes over RGMII.
  initial begin
    wait (case_loaded);
    if (!host_path) begin
      force `TB_REG_VALID = host_valid;
      force `TB_REG_WRITE = host_write;
      force `TB_REG_ADDR  = host_addr;
      force `TB_REG_WDATA = host_wdata;
    end
  end

  // Requests are driven on the falling edge and the handshake is looked at
  // just after it, so the bus is stable around every rising edge.
  int access_waits = 0;

  task automatic register_access(input logic write, input logic [19:0] address,
                                 input logic [31:0] data, output logic [1:0] status,
                                 output logic [31:0] read_data, output logic answered);
    longint limit;
    logic   accepted;

    limit        = $time + ACCESS_TIMEOUT_PS;
    answered     = 1'b0;
    accepted     = 1'b0;
    status       = 2'd3;
    read_data    = 32'd0;
    access_waits = 0;

    @(negedge `TB_REG_CLK);
    host_valid = 1'b1;
    host_write = write;
    host_addr  = address;
    host_wdata = data;

    while (!accepted && $time < limit) begin
      #1;
      if (`TB_REG_READY === 1'b1) accepted = 1'b1;
      else access_waits++;
      @(negedge `TB_REG_CLK);
      if (accepted) host_valid = 1'b0;
    end
    host_valid = 1'b0;

    while (accepted && !answered && $time < limit) begin
      #1;
      if (`TB_REG_RESP_VALID === 1'b1) begin
        answered  = 1'b1;
        status    = `TB_REG_RESP_STATUS;
        read_data = `TB_REG_RESP_DATA;
      end else begin
        @(negedge `TB_REG_CLK);
      end
    end
  endtask

  task automatic register_write(input logic [19:0] address, input logic [31:0] data,
                                output logic [1:0] status, output logic answered);
    logic [31:0] unused;
    register_access(1'b1, address, data, status, unused, answered);
  endtask

  function automatic logic [19:0] weight_address(input logic bank, input int entry);
    return REG_WEIGHT_BASE + bank * 20'h1000 + entry * 4;
  endfunction

  // ==========================================================================
  // Configuration and timed actions
  // ==========================================================================
  longint configured_at = -1;
  // Output faults are let pass before the first header and from a reference
  // loss or a transmit reset until the first whole event after it.
  logic   output_settled = 1'b1;

  // The lanes may take a new symbol boundary after a transmit reset, so the
  // sampler aligns afresh. Slots leaving the output pipeline at the end of the
  // reset are let pass, and the first slot after them must be IDLE.
  longint tx_restart_at = -1;
  logic   tx_realign    = 1'b0;

  longint disruption_at [MAX_ACTIONS];
  longint restored_at   [MAX_ACTIONS];
  logic   link_reset_at [MAX_ACTIONS];
  int     disruptions = 0;

  task automatic wait_until(input longint when);
    if (when > $time) #(when - $time);
  endtask

  // Setup writes are repeated while the board refuses them, as it does for
  // weights while a domain is still coming up or an activation settles.
  int setup_retries = 0;
  int setup_failures = 0;

  task automatic setup_write(input logic [19:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic       answered;
    longint     limit;

    limit = event_grid(0);
    forever begin
      register_write(address, data, status, answered);
      if (answered && status == 2'd0) return;
      if (!answered || $time + 200000 >= limit) begin
        setup_failures++;
        if (setup_failures <= 5) begin
          check(1'b0, $sformatf("setup write of %08h to %05h: answered %0d status %0d",
                                data, address, answered, status));
        end
        return;
      end
      setup_retries++;
      #200000;
    end
  endtask

  // Weight writes of the setup are streamed, one on every reg_clk cycle that
  // the bus takes, and the answers are taken in order. A write not answered
  // ok is repeated alone.
  localparam longint BURST_LIMIT_PS = 100000000;

  logic [19:0] burst_address [$];
  logic [31:0] burst_data [$];
  logic [1:0]  burst_status [$];

  task automatic setup_burst();
    int     sent;
    longint limit;

    limit = $time + BURST_LIMIT_PS;
    sent  = 0;
    burst_status.delete();
    while (burst_status.size() < burst_address.size() && $time < limit) begin
      @(negedge `TB_REG_CLK);
      host_valid = sent < burst_address.size();
      host_write = 1'b1;
      host_addr  = host_valid ? burst_address[sent] : 20'd0;
      host_wdata = host_valid ? burst_data[sent] : 32'd0;
      #1;
      if (`TB_REG_RESP_VALID === 1'b1) burst_status.push_back(`TB_REG_RESP_STATUS);
      if (host_valid && `TB_REG_READY === 1'b1) sent++;
    end
    @(negedge `TB_REG_CLK);
    host_valid = 1'b0;
    foreach (burst_address[i]) begin
      if (i >= burst_status.size() || burst_status[i] != 2'd0) begin
        setup_write(burst_address[i], burst_data[i]);
      end
    end
    burst_address.delete();
    burst_data.delete();
  endtask

  // The active bank is refused to writes, so a bank that is to be loaded is
  // made inactive first and the intended bank is activated at the end.
  task automatic run_setup();
    logic [63:0] item;
    int          kind;
    int          index;
    logic [31:0] value;
    logic        wanted_bank;
    logic [1:0]  status;
    logic [31:0] identity;
    logic        answered;

    register_access(1'b0, REG_IDENTITY, 32'd0, status, identity, answered);
    check(answered && status == 2'd0 && identity == BOARD_IDENTITY,
          $sformatf("identity read: answered %0d status %0d data %08h", answered, status, identity));

    wanted_bank = 1'b0;
    for (int i = 0; i < setup_count; i++) begin
      item  = setup_list[i];
      kind  = item[63:56];
      index = item[55:32];
      value = item[31:0];
      if (kind != SETUP_WEIGHT) setup_burst();
      case (kind)
        SETUP_OFFSET: begin
          offset_cycles[index] = value;
          setup_write(REG_OFFSET_BASE + index * 4, value);
        end
        SETUP_THRESHOLD: begin
          threshold_value = value[7:0];
          setup_write(REG_THRESHOLD, value);
        end
        SETUP_WEIGHT: begin
          if (active_bank == index[10]) begin
            setup_burst();
            setup_write(REG_ACTIVATE, {31'd0, ~index[10]});
            active_bank = ~index[10];
          end
          weight_image[index[10]][index[9:0]] = value[7:0];
          burst_address.push_back(weight_address(index[10], index[9:0]));
          burst_data.push_back(value);
        end
        SETUP_ACTIVATE: wanted_bank = value[0];
        SETUP_ENABLE: begin
          if (active_bank != wanted_bank) begin
            setup_write(REG_ACTIVATE, {31'd0, wanted_bank});
            active_bank = wanted_bank;
          end
          setup_write(REG_ENABLE, value);
        end
        default: check(1'b0, $sformatf("setup item %0d has unknown kind %0d", i, kind));
      endcase
    end
    setup_burst();
    if (active_bank != wanted_bank) begin
      setup_write(REG_ACTIVATE, {31'd0, wanted_bank});
      active_bank = wanted_bank;
    end
    check(setup_failures == 0, $sformatf("setup: %0d items, %0d writes refused for good",
                                         setup_count, setup_failures));
    note($sformatf("setup: %0d items written, %0d refusals repeated", setup_count, setup_retries));
  endtask

  function automatic string domain_name(input int domain);
    case (domain)
      DOMAIN_LINK: return "link";
      DOMAIN_TX:   return "tx";
      DOMAIN_CORE: return "core";
      DOMAIN_HOST: return "host";
      default:     return "unknown";
    endcase
  endfunction

  task automatic force_reset(input int domain, input logic value);
    case (domain)
      DOMAIN_LINK: if (value) force `TB_LINK_RESET_REQUEST = 1'b1; else release `TB_LINK_RESET_REQUEST;
      DOMAIN_TX:   if (value) force `TB_TX_RESET_REQUEST   = 1'b1; else release `TB_TX_RESET_REQUEST;
      DOMAIN_CORE: if (value) force `TB_CORE_RESET_REQUEST = 1'b1; else release `TB_CORE_RESET_REQUEST;
      default:     if (value) force `TB_HOST_RESET_REQUEST = 1'b1; else release `TB_HOST_RESET_REQUEST;
    endcase
  endtask

  function automatic logic domain_in_reset(input int domain);
    case (domain)
      DOMAIN_LINK: return `TB_LINK_RST;
      DOMAIN_TX:   return `TB_TX_RST;
      DOMAIN_CORE: return `TB_CORE_RST;
      default:     return `TB_REG_RST;
    endcase
  endfunction

  task automatic domain_edge(input int domain);
    case (domain)
      DOMAIN_LINK: @(posedge `TB_LINK_CLK);
      DOMAIN_TX:   @(posedge `TB_TX_CLK);
      DOMAIN_CORE: @(posedge `TB_CORE_CLK);
      default:     @(posedge `TB_REG_CLK);
    endcase
  endtask

  // ==========================================================================
  // First access after a domain reset
  // ==========================================================================
  // A domain's reset ends at the edge of its own clock at which its reset is
  // first seen low, and the access is made in the cycle after that edge.
  localparam int     RESET_ERROR_CYCLES = 4;
  localparam longint WEIGHT_REACH_PS    = 500000;
  localparam longint TX_PIPELINE_PS     = 100000;

  logic   first_access_pending [4];
  longint reset_end_at [4];

  initial for (int d = 0; d < 4; d++) begin
    first_access_pending[d] = 1'b0;
    reset_end_at[d] = -1;
  end

  // a weight write that reaches the core
  logic        weight_watch = 1'b0;
  logic        weight_watch_bank;
  logic [9:0]  weight_watch_entry;
  logic [7:0]  weight_watch_data;
  longint      weight_reached_at = -1;

`ifndef TB_LOOPBACK
  initial forever begin
    @(posedge `TB_CORE_CLK);
    if (weight_watch && `TB_CORE_RST === 1'b0 && `TB_WEIGHT_VALID === 1'b1 &&
        `TB_WEIGHT_BANK === weight_watch_bank && `TB_WEIGHT_ENTRY === weight_watch_entry &&
        `TB_WEIGHT_DATA === weight_watch_data) begin
      weight_reached_at = $time;
    end
  end
`endif

  // the source lanes that carry candidate bytes at the pins at time `when`
  function automatic logic [7:0] sources_sending(input longint when);
    longint      symbol;
    logic [35:0] fields;
    logic [7:0]  sending;
    sending = 8'd0;
    for (int s = 0; s < 8; s++) begin
      symbol = (when - ORIGIN_PS - phase_base_ps - s * phase_step_ps) / SYMBOL_PS;
      if (symbol >= 0 && symbol < symbol_count) begin
        fields = lane_symbols[symbol][36 * s +: 36];
        for (int l = 0; l < 3; l++) begin
          if (fields[12 * l + 10 -: 3] == 3'b000) sending[s] = 1'b1;
        end
      end
    end
    return sending;
  endfunction

  // The case event whose frame is cut by the end of a link reset
  longint link_cut_event = -1;
  logic   link_cut_seen  = 1'b0;

  task automatic first_access(input int domain);
    logic [1:0]  status;
    logic [31:0] data;
    logic        answered;
    logic [7:0]  sending;
    logic        bank;
    logic [9:0]  entry;
    int          errors;
    longint      limit;
    longint      taken_at;

    case (domain)
      DOMAIN_HOST: begin
        register_access(1'b0, REG_THRESHOLD, 32'd0, status, data, answered);
        note($sformatf("first access after the host reset: THRESHOLD read taken after %0d cycles not ready, answered %0d status %0d data %0d",
                       access_waits, answered, status, data[7:0]));
        check(answered && access_waits == 0 && status == 2'd0 && data[7:0] == threshold_value,
              $sformatf("THRESHOLD read in the first reg_clk cycle after the host reset: %0d cycles not ready, answered %0d status %0d data %0d, expected taken at once, ok and %0d",
                        access_waits, answered, status, data[7:0], threshold_value));
      end

      // The value written is the one in place, so the outputs show any
      // damage to the weights, not the write itself.
      DOMAIN_CORE: begin
        bank  = ~active_bank;
        entry = 10'h370;
        weight_watch_bank  = bank;
        weight_watch_entry = entry;
        weight_watch_data  = weight_image[bank][entry];
        weight_reached_at  = -1;
        weight_watch       = 1'b1;
        errors = 0;
        answered = 1'b1;
        status = 2'd2;
        while (answered && status == 2'd2 && errors <= RESET_ERROR_CYCLES) begin
          register_write(weight_address(bank, entry), {24'd0, weight_image[bank][entry]}, status, answered);
          if (answered && status == 2'd2) errors++;
        end
        taken_at = $time;
        note($sformatf("first access after the core reset: weight write to bank %0d answered %0d status %0d after %0d error answers, %0d ns after the reset end",
                       bank, answered, status, errors, (taken_at - reset_end_at[DOMAIN_CORE]) / 1000));
        check(answered && status == 2'd0 && errors <= RESET_ERROR_CYCLES,
              $sformatf("weight write from the first core_clk cycle after the core reset: answered %0d status %0d after %0d error answers, expected ok within %0d reg_clk cycles",
                        answered, status, errors, RESET_ERROR_CYCLES));
        if (answered && status == 2'd0) begin
          limit = taken_at + WEIGHT_REACH_PS;
          while (weight_reached_at < 0 && $time < limit) #(CYCLE_PS);
          check(weight_reached_at >= 0,
                $sformatf("weight write answered ok after the core reset: entry %03h of bank %0d not at the core within %0d ns",
                          entry, bank, WEIGHT_REACH_PS / 1000));
        end
        weight_watch = 1'b0;
      end

      DOMAIN_TX: begin
        limit = $time + EVENT_PS;
        while (tx_restart_at >= 0 && $time < limit) #(CYCLE_PS);
        check(tx_restart_at < 0, $sformatf("no whole output slot within %0d ns of the end of the tx reset",
                                           EVENT_PS / 1000));
      end

      default: begin
        sending = sources_sending($time);
        link_cut_event = ($time - event_grid(0)) / EVENT_PS;
        note($sformatf("first access after the link reset: candidate bytes at the pins of sources %08b, frame of case event %0d",
                       sending, link_cut_event));
        check(sending != 8'd0, "no candidate byte at the pins in the first link_clk cycle after the link reset");
      end
    endcase

    register_access(1'b0, REG_THRESHOLD, 32'd0, status, data, answered);
    check(answered && status == 2'd0 && data[7:0] == threshold_value,
          $sformatf("threshold read after the %0s reset: answered %0d status %0d data %0d, expected %0d",
                    domain_name(domain), answered, status, data[7:0], threshold_value));
  endtask

  task automatic domain_reset(input int domain);
    longint limit;

    note($sformatf("%0s domain reset", domain_name(domain)));
    first_access_pending[domain] = 1'b1;
    if (domain == DOMAIN_LINK) begin
      disruption_at[disruptions] = $time;
      link_reset_at[disruptions] = 1'b1;
    end
    if (domain == DOMAIN_TX) output_settled = 1'b0;
    force_reset(domain, 1'b1);
    #(reset_hold_ps);
    force_reset(domain, 1'b0);
    if (domain == DOMAIN_LINK) restored_at[disruptions++] = $time;

    // A stopped clock leaves the access pending, which the end of the run reports.
    limit = $time + ACCESS_TIMEOUT_PS;
    while (domain_in_reset(domain) !== 1'b0 && $time < limit) begin
      domain_edge(domain);
      #1;
    end
    if (domain_in_reset(domain) !== 1'b0) begin
      check(1'b0, $sformatf("%0s reset still asserted %0t ps after its release",
                            domain_name(domain), ACCESS_TIMEOUT_PS));
      first_access_pending[domain] = 1'b0;
      return;
    end
    reset_end_at[domain] = $time - 1;
    if (domain == DOMAIN_TX) begin
      tx_realign    = 1'b1;
      tx_restart_at = reset_end_at[domain];
    end
    first_access(domain);
    first_access_pending[domain] = 1'b0;
  endtask

  // ==========================================================================
  // Activations and block writes while the case runs
  // ==========================================================================
  // An activation applies from the first t0 at least 0.2 us after its response.
  localparam longint ACTIVATION_LEAD_PS = 200000;
  localparam longint BLOCK_LIMIT_PS     = 100000000;

  task automatic activate_bank(input logic bank, input int k);
    logic [1:0] status;
    logic       answered;
    logic       old_bank;
    logic [7:0] changed;

    old_bank = active_bank;
    register_write(REG_ACTIVATE, {31'd0, bank}, status, answered);
    check(answered && status == 2'd0,
          $sformatf("activation of bank %0d: answered %0d status %0d", bank, answered, status));
    check($time + ACTIVATION_LEAD_PS <= event_grid(k),
          $sformatf("activation of bank %0d for event %0d answered at %0d ns, t0 of the event at %0d ns",
                    bank, k, $time / 1000, event_grid(k) / 1000));
    active_bank = bank;

    // A refused write must leave the old bank as it was, so the value is
    // changed enough to spoil every score should it be taken.
    if (busy_probe && old_bank != bank) begin
      changed = weight_image[old_bank][12'h370] ^ 8'h40;
      register_write(weight_address(old_bank, 12'h370), {24'd0, changed}, status, answered);
      check(answered && status == 2'd1,
            $sformatf("write to the old bank %0d after the activation: answered %0d status %0d, expected busy",
                      old_bank, answered, status));
      if (answered && status == 2'd1) note($sformatf("busy status seen on a write to bank %0d", old_bank));
    end
  endtask

  task automatic refused_activation(input logic bank, input int k);
    logic [1:0]  status;
    logic [31:0] data;
    logic        answered;

    register_write(REG_ACTIVATE, {31'd0, bank}, status, answered);
    note($sformatf("activation of bank %0d for event %0d during its block write: answered %0d status %0d",
                   bank, k, answered, status));
    check(answered && status == 2'd1,
          $sformatf("activation of bank %0d for event %0d during its block write: answered %0d status %0d, expected refused with busy",
                    bank, k, answered, status));
    if (answered && status == 2'd0) active_bank = bank;

    register_access(1'b0, REG_ACTIVATE, 32'd0, status, data, answered);
    check(answered && status == 2'd0 && data[0] == active_bank,
          $sformatf("ACTIVE_BANK read after the refused activation: answered %0d status %0d data %0d, expected %0d",
                    answered, status, data[0], active_bank));
  endtask

  // The writes follow each other on every reg_clk cycle that the bus takes
  // one, as a host port block write does, and the answers are taken in order.
  logic [1:0] block_status [1024];

  task automatic block_write(input logic [23:0] argument);
    logic        bank;
    logic [1:0]  wanted;
    logic        activate_inside;
    int          image;
    int          k;
    int          sent;
    int          answers;
    int          wrong;
    int          taken;
    longint      started;
    longint      limit;

    bank            = argument[0];
    wanted          = argument[1] ? 2'd1 : 2'd0;
    activate_inside = argument[2];
    image           = argument[7:4];
    k               = argument[23:8];
    started         = $time;
    limit           = $time + BLOCK_LIMIT_PS;
    sent            = 0;
    answers         = 0;

    while (answers < 1024 && $time < limit) begin
      if (activate_inside && sent == 512 && answers == 512) begin
        refused_activation(bank, k);
        activate_inside = 1'b0;
      end
      @(negedge `TB_REG_CLK);
      host_valid = sent < 1024 && !(activate_inside && sent == 512);
      host_write = 1'b1;
      host_addr  = weight_address(bank, sent % 1024);
      host_wdata = {24'd0, write_images[1024 * image + sent % 1024]};
      #1;
      if (`TB_REG_RESP_VALID === 1'b1) block_status[answers++] = `TB_REG_RESP_STATUS;
      if (host_valid && `TB_REG_READY === 1'b1) sent++;
    end
    @(negedge `TB_REG_CLK);
    host_valid = 1'b0;

    wrong = 0;
    taken = 0;
    for (int e = 0; e < answers; e++) begin
      if (block_status[e] == 2'd0) begin
        weight_image[bank][e] = write_images[1024 * image + e];
        taken++;
      end
      if (block_status[e] != wanted) begin
        wrong++;
        if (wrong <= 3) begin
          check(1'b0, $sformatf("block write of bank %0d for event %0d, entry %03h: status %0d, expected %0d",
                                bank, k, e, block_status[e], wanted));
        end
      end
    end
    check(answers == 1024 && wrong == 0,
          $sformatf("block write of bank %0d for event %0d: %0d of 1024 answered, %0d with a status other than %0d",
                    bank, k, answers, wrong, wanted));
    note($sformatf("block write of bank %0d for event %0d: %0d of 1024 writes taken, status %0s expected, %0d ns",
                   bank, k, taken, wanted == 2'd1 ? "busy" : "ok", ($time - started) / 1000));
  endtask

  initial begin : configuration
    longint limit;
    logic [63:0] item;
    int kind;

    wait (case_loaded);

    // Power-up: the host domain must come out of reset by itself.
    limit = symbol_time(preamble);
    while (`TB_HOST_RST !== 1'b1 && $time < limit) #(CYCLE_PS);
    while ((`TB_HOST_RST !== 1'b0 || `TB_REG_RST !== 1'b0) && $time < limit) #(CYCLE_PS);
    if (`TB_HOST_RST !== 1'b0 || `TB_REG_RST !== 1'b0) begin
      check(1'b0, "host domain still in reset at the end of the preamble");
    end else begin
      note("host domain out of reset");
      if (host_path) host_setup();
      else run_setup();
      configured_at = $time;
      note("configuration written");
      check(configured_at + CONFIG_MARGIN_PS <= event_grid(0),
            $sformatf("configuration done at %0d ns, t0 of event 0 at %0d ns, 1000 ns earlier needed",
                      configured_at / 1000, event_grid(0) / 1000));

      for (int i = 0; i < action_count; i++) begin
        item = action_list[i];
        kind = item[63:56];
        wait_until(symbol_time(item[31:0]));
        if (kind == ACTION_ACTIVATE) begin
          activate_bank(item[32], item[55:40]);
        end else if (kind == ACTION_WRITE) begin
          block_write(item[55:32]);
        end else if (kind >= ACTION_RESET && kind < ACTION_RESET + 4) begin
          domain_reset(kind - ACTION_RESET);
        end else if (kind == ACTION_JOIN) begin
          join_check(item[39:32], item[55:40]);
        end else if (kind == ACTION_REFERENCE) begin
          // Gate only while the reference is low.
          wait_until(($time / CYCLE_PS + 1) * CYCLE_PS + CYCLE_PS / 4);
          reference_on = item[32];
          note($sformatf("reference %0s", item[32] ? "restored" : "removed"));
          if (!item[32]) begin
            disruption_at[disruptions] = $time;
            link_reset_at[disruptions] = 1'b0;
            output_settled = 1'b0;
          end else begin
            restored_at[disruptions++] = $time;
          end
        end else begin
          check(1'b0, $sformatf("action %0d has unknown kind %0d", i, kind));
        end
      end
      if (host_path) host_during_case();
    end
  end

  // ==========================================================================
  // Output lanes: bit recovery
  // ==========================================================================
  logic [11:0] decode_table [2048];

  initial begin
    logic [10:0] coded;
    logic [8:0]  symbol;
    for (int i = 0; i < 2048; i++) decode_table[i] = 12'd0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int v = 0; v < 268; v++) begin
        if (v < 256) symbol = {1'b0, v[7:0]};
        else if (v < 264) symbol = {1'b1, v[2:0], 5'd28};
        else case (v)
          264:     symbol = 9'h1F7;
          265:     symbol = 9'h1FB;
          266:     symbol = 9'h1FD;
          default: symbol = 9'h1FE;
        endcase
        coded = encode(symbol, rd[0]);
        decode_table[{rd[0], coded[9:0]}] = {1'b1, coded[10], 1'b0, symbol};
      end
    end
  end

  longint last_edge_ps = -1;

  // An event wait inside a process, because Verilator reduces an always
  // block that never reads its sensitivity list to combinational logic.
  initial forever begin
    @(tx_lane);
    last_edge_ps = $time;
  end

  logic [9:0] window [8];
  int         since  [8];
  logic       aligned [8];
  logic       disparity_known [8];
  logic       disparity [8];
  int         realignments = 0;
  int         code_errors = 0;
  int         tolerated_errors = 0;
  int         misaligned_slots = 0;

  initial begin : output_sampler
    longint phase;
    longint next;

    for (int l = 0; l < 8; l++) begin
      window[l] = 10'd0;
      since[l] = 0;
      aligned[l] = 1'b0;
      disparity_known[l] = 1'b0;
      disparity[l] = 1'b0;
    end
    wait (case_loaded);
    wait (last_edge_ps >= 0);
    // The sample point follows the latest edge, but never comes within half
    // a bit of the previous sample, so a phase step cannot take a bit twice.
    forever begin
      phase = (last_edge_ps + BIT_PS / 2) % BIT_PS;
      next  = ($time / BIT_PS) * BIT_PS + phase;
      while (next <= $time + BIT_PS / 2) next += BIT_PS;
      #(next - $time);
      take_bits(tx_lane, $time - BIT_PS / 2);
      check_line_disparity(tx_lane);
    end
  end

  task automatic take_bits(input logic [7:0] bits, input longint bit_start);
    logic [7:0]  complete;
    logic [7:0]  valid;
    logic [7:0]  control;
    logic [63:0] data;
    logic [11:0] entry;
    logic [11:0] other;

    complete = 8'd0;
    valid    = 8'd0;
    control  = 8'd0;
    data     = 64'd0;

    if (tx_realign) begin
      for (int l = 0; l < 8; l++) aligned[l] = 1'b0;
      tx_realign = 1'b0;
    end

    for (int l = 0; l < 8; l++) begin
      window[l] = {bits[l] === 1'b1, window[l][9:1]};
      since[l]++;
      if (is_comma(window[l]) && (!aligned[l] || since[l] != 10)) begin
        if (aligned[l]) begin
          realignments++;
          if (!tolerated()) check(1'b0, $sformatf("output lane %0d changed its symbol boundary", l));
        end
        aligned[l] = 1'b1;
        disparity_known[l] = 1'b0;
        since[l] = 10;
      end
      if (aligned[l] && since[l] == 10) begin
        since[l] = 0;
        complete[l] = 1'b1;
        entry = decode_table[{disparity[l], window[l]}];
        other = decode_table[{~disparity[l], window[l]}];
        if (!entry[11] && !disparity_known[l]) entry = other;
        if (entry[11]) begin
          disparity[l] = entry[10];
          disparity_known[l] = 1'b1;
          valid[l] = 1'b1;
        end else if (other[11]) begin
          disparity[l] = other[10];
        end else begin
          disparity[l] = ones(window[l], 10) > 5 ? 1'b1 :
                         ones(window[l], 10) < 5 ? 1'b0 : disparity[l];
        end
        control[l] = entry[8];
        data[8 * l +: 8] = entry[7:0];
      end
    end

    if (complete[0]) begin
      if (complete != 8'hFF) begin
        misaligned_slots++;
        take_slot(8'd0, 8'd0, 64'd0, bit_start - 9 * BIT_PS, 1'b1);
      end else begin
        take_slot(valid, control, data, bit_start - 9 * BIT_PS, 1'b0);
      end
    end
  endtask

  // ==========================================================================
  // Output lanes: running disparity
  // ==========================================================================
  // From the first comma at a symbol boundary on, every 10-bit group must be
  // valid for the running disparity, while the output settles too. Up to two
  // groups that fail just ahead of a comma at a new boundary are the symbols
  // that the boundary move cut, so their verdict waits for the next group
  // that passes or for a third that fails. A move by 6 bits, when the slot
  // phase holds for a cycle, leaves two such groups. The lanes are
  // let go while the reference is missing or the tx_clk divider is without
  // its phase (STATUS bit TX_ALIGNED), and up to 0.1 us after the end of a
  // transmit reset, and take the boundary and the disparity afresh from the
  // next comma. The netlist leaves the transmit reset before the divider is
  // aligned, and its lanes stop for a while during the alignment.
  logic [9:0]  line_window   [8];
  int          line_since    [8];
  logic        line_aligned  [8];
  logic        line_known    [8];
  logic        line_rd       [8];
  logic [39:0] line_history  [8];
  int          line_groups   [8];
  longint      line_comma_at [8];
  int          line_pending  [8];
  string       line_failure  [8];
  longint      line_released_at = 0;
  int          line_checked     = 0;
  int          line_errors      = 0;
  int          line_moves       = 0;
  int          line_cuts        = 0;

  initial for (int l = 0; l < 8; l++) begin
    line_window[l]   = 10'd0;
    line_since[l]    = 0;
    line_aligned[l]  = 1'b0;
    line_known[l]    = 1'b0;
    line_rd[l]       = 1'b0;
    line_history[l]  = 40'd0;
    line_groups[l]   = 0;
    line_comma_at[l] = -1;
    line_pending[l]  = 0;
  end

  // a group as written in the code tables, with the disparity it is a code for
  function automatic string group_name(input logic [9:0] group);
    logic [11:0] entry;
    string       name;
    name = "";
    for (int rd = 0; rd < 2; rd++) begin
      entry = decode_table[{rd[0], group}];
      if (entry[11]) begin
        if (name != "") name = {name, " or "};
        name = {name, $sformatf("%0s%0d.%0d of RD%0s", entry[8] ? "K" : "D", entry[4:0], entry[7:5],
                                rd ? "+" : "-")};
      end
    end
    if (name == "") name = "no code";
    return name;
  endfunction

  task automatic line_report(input int l);
    line_errors++;
    check(1'b0, line_failure[l]);
    line_pending[l] = 0;
  endtask

  task automatic check_line_disparity(input logic [7:0] bits);
    logic [11:0] entry;
    logic [11:0] other;

    if (`TB_TX_RST !== 1'b0 || !reference_on || `TB_CLOCK_STATUS[5] !== 1'b1) begin
      line_released_at = $time + TX_PIPELINE_PS;
    end

    for (int l = 0; l < 8; l++) begin
      line_window[l] = {bits[l] === 1'b1, line_window[l][9:1]};
      line_since[l]++;

      if ($time < line_released_at) begin
        line_aligned[l] = 1'b0;
        line_pending[l] = 0;
      end else begin
        if (is_comma(line_window[l]) && (!line_aligned[l] || line_since[l] != 10)) begin
          if (line_aligned[l]) line_moves++;
          line_cuts += line_pending[l];
          line_pending[l]  = 0;
          line_aligned[l]  = 1'b1;
          line_known[l]    = 1'b0;
          line_groups[l]   = 0;
          line_comma_at[l] = $time;
          line_since[l]    = 10;
        end

        if (line_aligned[l] && line_since[l] == 10) begin
          line_since[l] = 0;
          entry = decode_table[{line_rd[l], line_window[l]}];
          other = decode_table[{~line_rd[l], line_window[l]}];
          if (!line_known[l] && !entry[11]) entry = other;
          line_checked++;
          if (entry[11]) begin
            if (line_pending[l] != 0) line_report(l);
            line_rd[l] = entry[10];
          end else if (line_pending[l] == 2) begin
            line_report(l);
          end else begin
            line_pending[l]++;
            if (line_pending[l] == 1) line_failure[l] = $sformatf("output lane %0d: group %03h (%0s) is not valid for the running disparity RD%0s, group %0d after the comma that set the symbol boundary %0d ns earlier, groups before it %03h %03h %03h %03h",
                                        l, line_window[l], group_name(line_window[l]), line_rd[l] ? "+" : "-",
                                        line_groups[l], ($time - line_comma_at[l]) / 1000,
                                        line_history[l][39:30], line_history[l][29:20],
                                        line_history[l][19:10], line_history[l][9:0]);
            line_rd[l] = other[11] ? other[10] :
                         ones(line_window[l], 10) > 5 ? 1'b1 :
                         ones(line_window[l], 10) < 5 ? 1'b0 : line_rd[l];
          end
          line_known[l]   = 1'b1;
          line_history[l] = {line_history[l][29:0], line_window[l]};
          line_groups[l]++;
        end
      end
    end
  endtask

  task automatic line_disparity_summary();
    logic taken;
    taken = 1'b1;
    for (int l = 0; l < 8; l++) begin
      if (line_pending[l] != 0) line_report(l);
      if (!line_aligned[l]) taken = 1'b0;
    end
    note($sformatf("running disparity: %0d groups checked, %0d not valid, %0d boundary moves, %0d groups cut by a move",
                   line_checked, line_errors, line_moves, line_cuts));
    check(taken, "running disparity: an output lane has no symbol boundary at the end of the run");
  endtask

  // ==========================================================================
  // Output lanes: slots and events
  // ==========================================================================
  logic        in_event = 1'b0;
  longint      event_start;
  logic [63:0] event_words [80];
  int          event_length;
  logic        event_damaged;
  logic        event_seen [MAX_EVENTS];
  int          events_seen = 0;
  int          training_events = 0;
  int          idle_slots = 0;

  longint      latency_min_ps = 64'h7FFFFFFFFFFFFFFF;
  longint      latency_max_ps = 0;
  longint      cycles_min = 64'h7FFFFFFFFFFFFFFF;
  longint      cycles_max = 0;
  int          latency_events = 0;

  // output totals of the compared events
  int          words_compared = 0;
  int          words_wrong = 0;
  int          words_missing = 0;
  int          incomplete_headers = 0;

  initial for (int k = 0; k < MAX_EVENTS; k++) event_seen[k] = 1'b0;

  logic        header_seen = 1'b0;

  function automatic logic tolerated();
    return !header_seen || !output_settled;
  endfunction

  task automatic take_slot(input logic [7:0] valid, input logic [7:0] control,
                           input logic [63:0] data, input longint when, input logic misaligned);
    logic idle;
    logic word;

    idle = (valid == 8'hFF) && (control == 8'hFF) && (data == {8{8'hBC}});
    word = (valid == 8'hFF) && (control == 8'h00);

    if (tx_restart_at >= 0 && when >= tx_restart_at + TX_PIPELINE_PS) begin
      note($sformatf("first access after the tx reset: slot %0d ns after the reset end, valid %02h control %02h data %016h%0s",
                     (when - tx_restart_at) / 1000, valid, control, data, misaligned ? ", lanes misaligned" : ""));
      check(idle && !misaligned,
            $sformatf("first output slot after the tx reset, %0d ns after its end: valid %02h control %02h data %016h%0s, expected IDLE",
                      (when - tx_restart_at) / 1000, valid, control, data, misaligned ? ", lanes misaligned" : ""));
      output_settled = 1'b1;
      tx_restart_at  = -1;
    end

    if (idle) begin
      idle_slots++;
      if (in_event) finish_event();
    end else if (word) begin
      if (in_event) begin
        if (event_length < 80) event_words[event_length] = data;
        event_length++;
      end else if (data[63:60] == 4'hA) begin
        header_seen   = 1'b1;
        in_event      = 1'b1;
        event_start   = when;
        event_words[0] = data;
        event_length  = 1;
        event_damaged = 1'b0;
      end else if (tolerated()) begin
        tolerated_errors++;
      end else begin
        check(1'b0, $sformatf("data word %016h without a header before it", data));
      end
    end else begin
      // A damaged slot keeps its place, so the slots after it still line up.
      if (in_event) begin
        event_damaged = 1'b1;
        if (event_length < 80) event_words[event_length] = data;
        event_length++;
      end
      if (tolerated()) begin
        tolerated_errors++;
      end else begin
        code_errors++;
        if (misaligned) check(1'b0, "output lanes not aligned to one symbol boundary");
        else check(1'b0, $sformatf("output slot with a code error or stray control: valid %02h control %02h data %016h",
                                   valid, control, data));
      end
    end
  endtask

  function automatic string header_difference(input logic [63:0] got, input logic [63:0] want);
    string text;
    text = "";
    if (got[15:0]  != want[15:0])  text = {text, $sformatf(" event %0d/%0d", got[15:0], want[15:0])};
    if (got[22:16] != want[22:16]) text = {text, $sformatf(" count %0d/%0d", got[22:16], want[22:16])};
    if (got[23]    != want[23])    text = {text, $sformatf(" bank %0d/%0d", got[23], want[23])};
    if (got[31:24] != want[31:24]) text = {text, $sformatf(" present %02h/%02h", got[31:24], want[31:24])};
    if (got[39:32] != want[39:32]) text = {text, $sformatf(" late %02h/%02h", got[39:32], want[39:32])};
    if (got[47:40] != want[47:40]) text = {text, $sformatf(" lost %02h/%02h", got[47:40], want[47:40])};
    if (got[55:48] != want[55:48]) text = {text, $sformatf(" error %02h/%02h", got[55:48], want[55:48])};
    if (got[59:56] != want[59:56]) text = {text, $sformatf(" flags %01h/%01h", got[59:56], want[59:56])};
    if (got[63:60] != want[63:60]) text = {text, $sformatf(" marker %01h/%01h", got[63:60], want[63:60])};
    return text;
  endfunction

  function automatic longint reference_time(input int k);
    logic [31:0] symbol;
    longint      best;
    longint      candidate;
    best = -1;
    for (int s = 0; s < 8; s++) begin
      symbol = sof_table[k][32 * s +: 32];
      if (symbol != 32'hFFFFFFFF) begin
        candidate = symbol_start[s][symbol % HISTORY] - offset_cycles[s] * CYCLE_PS;
        // an odd number of symbols is held rounded down by half a cycle
        if (offset_cycles[s] % 5 == 2) candidate -= CYCLE_PS / 2;
        if (best < 0 || candidate < best) best = candidate;
      end
    end
    return best < 0 ? event_grid(k) : best;
  endfunction

  // The board numbers events from its own acquisition, which the preamble's
  // training frames and every relock move. The number of the first compared
  // event of a segment between disruptions is therefore taken as given, and
  // every later event of the segment must follow it.
  logic        numbering_known [MAX_ACTIONS];
  logic [15:0] numbering_shift [MAX_ACTIONS];

  // After a link reset or a reference loss the board resumes the numbering
  // with the number after that of the last t0 it gave before the disruption.
  // The first header after the disruption, compared or not, shows where it
  // resumed. The board gives the t0 of event k 10 to 20 cycles after its
  // nominal t0, behind the receive pipeline, and while the reference is
  // missing its clocks may run on for a while and give more.
  localparam longint T0_SEEN_MIN_PS = 10 * CYCLE_PS;
  localparam longint T0_SEEN_MAX_PS = 20 * CYCLE_PS;

  logic        resumed_known  [MAX_ACTIONS];
  longint      resumed_event  [MAX_ACTIONS];
  logic [15:0] resumed_number [MAX_ACTIONS];

  initial begin
    for (int d = 0; d < MAX_ACTIONS; d++) begin
      numbering_known[d] = 1'b0;
      resumed_known[d]   = 1'b0;
    end
  end

  // the last case event whose t0 lies at least `seen` before `when`
  function automatic longint last_event_before(input longint when, input longint seen);
    longint k;
    k = when - seen - event_grid(0);
    return k < 0 ? -1 - (-k - 1) / EVENT_PS : k / EVENT_PS;
  endfunction

  task automatic check_resumed_numbering(input int d, input longint k, input logic [15:0] number);
    longint      first_last;
    longint      final_last;
    logic [15:0] lowest;
    logic [15:0] highest;

    // the first header and this compared event must be in one numbering
    check(number - resumed_number[d] == 16'(k - resumed_event[d]),
          $sformatf("event %0d: board event %0d, but event %0d, the first after disruption %0d, was board event %0d",
                    k, number, resumed_event[d], d, resumed_number[d]));

    // the last t0 before a link reset is known to a few cycles; before a
    // reference loss, only up to the restore
    first_last = last_event_before(disruption_at[d], T0_SEEN_MAX_PS);
    final_last = last_event_before(link_reset_at[d] ? disruption_at[d] : restored_at[d], T0_SEEN_MIN_PS);
    lowest     = 16'(first_last + 1) + numbering_shift[d];
    highest    = 16'(final_last + 1) + numbering_shift[d];
    note($sformatf("numbering after disruption %0d resumes at board event %0d (case event %0d), %0d%0s expected",
                   d, resumed_number[d], resumed_event[d], lowest,
                   highest != lowest ? $sformatf(" to %0d", highest) : ""));
    check(resumed_number[d] - lowest <= highest - lowest,
          $sformatf("event %0d: the numbering resumes at board event %0d after disruption %0d, expected %0d%0s",
                    resumed_event[d], resumed_number[d], d, lowest,
                    highest != lowest ? $sformatf(" to %0d", highest) : ""));
  endtask

  function automatic int segment(input longint k);
    int count;
    count = 0;
    for (int d = 0; d < disruptions; d++) if (disruption_at[d] <= event_grid(k)) count = d + 1;
    return count;
  endfunction

  // ==========================================================================
  // Commit times, for the slack to the send time
  // ==========================================================================
  longint commit_time [4096];
  longint slack_min_ps = 64'h7FFFFFFFFFFFFFFF;
  int     slack_event = -1;
  int     slack_events = 0;

  initial begin
    for (int i = 0; i < 4096; i++) commit_time[i] = -1;
    forever begin
      @(posedge `TB_TX_CLK);
      if (`TB_COMMIT_PULSE === 1'b1) commit_time[`TB_COMMIT_NUMBER % 4096] = $time;
    end
  end

  task automatic finish_event();
    logic [63:0] want;
    longint k;
    longint latency;
    longint cycles;
    longint slack;
    int     promised;
    int     first;
    int     count;
    int     length;

    in_event = 1'b0;
    k = event_start - event_grid(0) - LATENCY_PS + EVENT_PS / 2;
    k = k < 0 ? -1 - (-k - 1) / EVENT_PS : k / EVENT_PS;
    promised = event_words[0][59] ? 0 : event_words[0][22:16];
    length   = event_length;

    if (k >= 0 && k < event_count && segment(k) > 0 && !resumed_known[segment(k) - 1] && !event_damaged) begin
      resumed_known[segment(k) - 1]  = 1'b1;
      resumed_event[segment(k) - 1]  = k;
      resumed_number[segment(k) - 1] = event_words[0][15:0];
    end

    // Events of the preamble's training frames, and those after the case,
    // are only held to their header.
    if (k < 0 || k >= event_count) begin
      if (k < 0) training_events++;
      check(!event_damaged && length == promised + 1,
            $sformatf("event outside the case: header %016h promises %0d tracks, %0d words followed",
                      event_words[0], promised, length - 1));
      return;
    end

    if (event_seen[k]) begin
      check(1'b0, $sformatf("event %0d sent twice", k));
      return;
    end
    event_seen[k]  = 1'b1;
    events_seen++;
    if (event_words[0][59]) incomplete_headers++;

    latency = event_start - reference_time(k);
    cycles  = (event_start - event_grid(k)) / CYCLE_PS;
    slack   = -1;
    if (commit_time[event_words[0][15:0] % 4096] >= 0 &&
        event_start - commit_time[event_words[0][15:0] % 4096] < LATENCY_PS) begin
      slack = event_start - commit_time[event_words[0][15:0] % 4096];
    end

    // The first whole event after a disturbance ends the settling.
    if (!output_settled) begin
      if (!event_damaged && length == promised + 1) begin
        output_settled = 1'b1;
      end else begin
        note($sformatf("event %0d left while the output settles", k));
        return;
      end
    end

    // Every event, compared or not, must carry what its header promises.
    check(!event_damaged && length == promised + 1,
          $sformatf("event %0d: header %016h promises %0d tracks, %0d words followed%s",
                    k, event_words[0], promised, length - 1,
                    event_damaged ? ", one or more with a code error" : ""));

    if (k == link_cut_event) begin
      link_cut_seen = 1'b1;
      check(event_words[0][59] === 1'b1 && length == 1,
            $sformatf("event %0d, cut by the end of the link reset, sent with header %016h and %0d words, expected an incomplete header alone",
                      k, event_words[0], length));
    end

    if (event_ignored(k)) begin
      note($sformatf("event %0d not compared, header %016h, %0d words, latency %0d ps",
                     k, event_words[0], length, latency));
      return;
    end

    check(latency > LATENCY_PS - CYCLE_PS && latency < LATENCY_PS + CYCLE_PS,
          $sformatf("event %0d: latency %0d ps, expected 12000000 ps within one cycle", k, latency));
    if (slack >= 0) note($sformatf("event %0d: slack %0d ns from the commit to the header", k, slack / 1000));
    else note($sformatf("event %0d: no commit seen by the transmit side ahead of the header", k));
    if (builder_probe) builder_report(k, event_words[0][15:0], slack);
    if (slack >= 0) begin
      slack_events++;
      if (slack < slack_min_ps) begin
        slack_min_ps = slack;
        slack_event  = k;
      end
    end
    if (latency < latency_min_ps) latency_min_ps = latency;
    if (latency > latency_max_ps) latency_max_ps = latency;
    if (cycles < cycles_min) cycles_min = cycles;
    if (cycles > cycles_max) cycles_max = cycles;
    latency_events++;

    first = event_table[k][31:0];
    count = event_table[k][43:32];
    for (int i = 0; i < count; i++) begin
      words_compared++;
      if (i >= length) begin
        words_missing++;
        check(1'b0, $sformatf("event %0d slot %0d: missing, expected %016h", k, i, expected_words[first + i]));
      end else if (i == 0) begin
        want = expected_words[first];
        if (!numbering_known[segment(k)]) begin
          numbering_known[segment(k)] = 1'b1;
          numbering_shift[segment(k)] = event_words[0][15:0] - want[15:0];
          note($sformatf("case event %0d is board event %0d%0s", k, event_words[0][15:0],
                         segment(k) > 0 ? $sformatf(" after disruption %0d", segment(k) - 1) : ""));

          if (segment(k) > 0 && numbering_known[segment(k) - 1]) begin
            check(resumed_known[segment(k) - 1],
                  $sformatf("event %0d: no whole header seen since disruption %0d", k, segment(k) - 1));
            if (resumed_known[segment(k) - 1]) begin
              check_resumed_numbering(segment(k) - 1, k, event_words[0][15:0]);
            end
          end
        end
        want[15:0] = want[15:0] + numbering_shift[segment(k)];
        if (event_words[0] !== want) words_wrong++;
        check(event_words[0] === want,
              $sformatf("event %0d header: got %016h expected %016h, fields got/expected:%s",
                        k, event_words[0], want, header_difference(event_words[0], want)));
      end else begin
        if (event_words[i] !== expected_words[first + i]) words_wrong++;
        check(event_words[i] === expected_words[first + i],
              $sformatf("event %0d slot %0d: got %016h expected %016h (differing bits %016h)",
                        k, i, event_words[i], expected_words[first + i],
                        event_words[i] ^ expected_words[first + i]));
      end
    end
    if (length > count) begin
      check(1'b0, $sformatf("event %0d: %0d words beyond the %0d expected", k, length - count, count));
    end
  endtask

  // ==========================================================================
  // Four-state outputs
  // ==========================================================================
  logic unknown_seen = 1'b0;
  logic x_watch      = 1'b0;
  longint unknown_at = 0;

  initial forever begin
    @(tx_lane or rgmii_txc or rgmii_txd or rgmii_tx_ctl or mdc or mdio or phy_reset_n or x_watch);
    if (x_watch && !unknown_seen &&
        (^{tx_lane, rgmii_txc, rgmii_txd, rgmii_tx_ctl, mdc, mdio, phy_reset_n}) === 1'bx) begin
      unknown_seen = 1'b1;
      unknown_at   = $time;
      $display("tb_top: %0t ps: unknown output tx_lane %b rgmii_txc %b rgmii_txd %b rgmii_tx_ctl %b mdc %b mdio %b phy_reset_n %b",
               $time, tx_lane, rgmii_txc, rgmii_txd, rgmii_tx_ctl, mdc, mdio, phy_reset_n);
    end
  end

  // Outputs are watched once every domain has left its power-up reset.
  initial begin
    wait (case_loaded);
    while (!(`TB_LINK_RST === 1'b0 && `TB_TX_RST === 1'b0 && `TB_CORE_RST === 1'b0 &&
             `TB_HOST_RST === 1'b0 && `TB_REG_RST === 1'b0) && $time < event_grid(0)) #(CYCLE_PS);
    x_watch = 1'b1;
    note("outputs watched for unknown values");
  end

  // ==========================================================================
  // Trace of resets and clock status
  // ==========================================================================
  initial begin
    longint period;
    period = 0;
    void'($value$plusargs("trace=%d", period));
    if (period > 0) forever begin
      $display("tb_top: trace %0t ps: rst link %b tx %b core %b host %b, clock status %b, ref %b, aligned %b, timebase %b",
               $time, `TB_LINK_RST, `TB_TX_RST, `TB_CORE_RST, `TB_HOST_RST, `TB_CLOCK_STATUS,
               reference_on, `TB_SOURCE_ALIGNED, `TB_TIMEBASE_VALID);
      #(period);
    end
  end

  // ==========================================================================
  // Builder timing and labels, from probes into the core lanes
  // ==========================================================================
`ifdef TB_PROBES
  longint      probe_end     [4096];
  longint      probe_end_ps  [4096];
  longint      probe_graph   [4096];
  longint      probe_encoded [4096];
  longint      probe_score   [4096];
  longint      probe_done    [4096];
  int          probe_edges   [4096];
  int          probe_lane    [4096];
  int          label_misses  [4096];
  string       label_miss    [4096];

  // The commit check at the grant is A + 8 <= 876 on the age of the cycle
  // before, so the margin is counted in core_clk cycles from that age.
  localparam int COPY_AGE_LIMIT = 876 - 8;
  int          send_grants     = 0;
  int          send_drops      = 0;
  int          age_margin_min  = 1 << 30;

  initial for (int i = 0; i < 4096; i++) begin
    probe_end[i] = -1;
    probe_graph[i] = -1;
    probe_encoded[i] = -1;
    probe_score[i] = -1;
    probe_done[i] = -1;
    label_misses[i] = 0;
  end

  // Every lane counts core_clk cycles itself, so no process reads a counter
  // that another one changes on the same edge. The builder finishes the
  // lane's next graph before the engine scores the one before it, so graphs
  // wait in a queue for their scores or their score done, and the edges of an
  // event are taken as encoded by the time the lane's next START comes.
  for (genvar n = 0; n < 4; n++) begin : probe
    initial begin
      longint       cycle;
      longint       last_encoded;
      int           number;
      int           scored;
      int           waiting_number [4];
      logic [383:0] waiting_labels [4];
      int           head;
      int           count;
      logic         started;
      logic         graph_shown;
      logic         scoring;
      logic [383:0] labels;
      logic [5:0]   slot;
      logic [5:0]   label;
      int           previous_age;

      cycle        = 0;
      previous_age = 0;
      last_encoded = -1;
      number       = 0;
      scored       = 0;
      head         = 0;
      count        = 0;
      started      = 1'b0;
      graph_shown  = 1'b0;
      scoring      = 1'b0;
      labels       = '0;
      wait (case_loaded);
      forever begin
        @(posedge `TB_CORE_CLK);
        cycle++;
        if (`TB_CORE_RST !== 1'b0) begin
          count       = 0;
          started     = 1'b0;
          graph_shown = 1'b0;
          scoring     = 1'b0;
        end else begin
          if (`TB_LANE_RECORD_VALID(n) === 1'b1 && `TB_LANE_RECORD_READY(n) === 1'b1) begin
            if (`TB_LANE_RECORD_TYPE(n) == 2'd0) begin
              if (started && last_encoded > probe_end[number]) probe_encoded[number] = last_encoded;
              started               = 1'b1;
              number                = `TB_LANE_RECORD_DATA(n)[15:0] % 4096;
              probe_end[number]     = -1;
              probe_graph[number]   = -1;
              probe_encoded[number] = -1;
              probe_score[number]   = -1;
              probe_done[number]    = -1;
              label_misses[number]  = 0;
              probe_lane[number]    = n;
            end else if (`TB_LANE_RECORD_TYPE(n) == 2'd2) begin
              probe_end[number] = cycle;
              probe_end_ps[number] = $time;
            end
          end

          if (`TB_EDGE_ENCODED(n) === 1'b1) last_encoded = cycle;

          if (`TB_GRAPH_VALID(n) === 1'b1 && !graph_shown) begin
            graph_shown         = 1'b1;
            probe_graph[number] = cycle;
            probe_edges[number] = `TB_GRAPH_EDGES(n);
            if (count < 4) begin
              waiting_number[(head + count) % 4] = number;
              waiting_labels[(head + count) % 4] = `TB_GRAPH_LABELS(n);
              count++;
            end
          end
          if (`TB_GRAPH_VALID(n) === 1'b1 && `TB_GRAPH_READY(n) === 1'b1) graph_shown = 1'b0;

          // The label the arbitration unit takes with each score must be the
          // one of the finished graph.
          if (`TB_SCORE_VALID(n) !== 2'b00) begin
            if (!scoring && count > 0) begin
              scoring             = 1'b1;
              scored              = waiting_number[head];
              labels              = waiting_labels[head];
              head                = (head + 1) % 4;
              count--;
              probe_score[scored] = cycle;
            end
            for (int i = 0; i < 2; i++) begin
              if (scoring && (`TB_SCORE_VALID(n) >> i & 1)) begin
                slot  = `TB_SCORE_SLOT(n) >> (6 * i);
                label = `TB_SCORE_LABEL(n) >> (6 * i);
                if (label !== labels[6 * slot +: 6]) begin
                  if (label_misses[scored] == 0) begin
                    label_miss[scored] = $sformatf("slot %0d scored with label %0d %0d cycles after END, graph label %0d",
                                                   slot, label, cycle - probe_end[scored], labels[6 * slot +: 6]);
                  end
                  label_misses[scored]++;
                end
              end
            end
          end
          // A graph without nodes is done without a score.
          if (`TB_SCORE_DONE(n) === 1'b1) begin
            if (scoring) probe_done[scored] = cycle;
            if (!scoring && count > 0) begin
              head = (head + 1) % 4;
              count--;
            end
            scoring = 1'b0;
          end

          if (`TB_SEND_GRANT(n) === 1'b1 || `TB_SEND_DROP(n) === 1'b1) begin
            send_grants++;
            if (`TB_SEND_DROP(n) === 1'b1) send_drops++;
            if (COPY_AGE_LIMIT - previous_age < age_margin_min) age_margin_min = COPY_AGE_LIMIT - previous_age;
          end
          previous_age = `TB_SEND_AGE(n);
        end
      end
    end
  end

  task automatic builder_report(input longint k, input logic [15:0] board, input longint slack);
    int    i;
    string encoded;
    i = board % 4096;
    check(probe_end[i] >= 0 && probe_graph[i] > probe_end[i] && probe_score[i] >= 0,
          $sformatf("event %0d: builder probes saw END at %0d, graph done at %0d, first score at %0d",
                    k, probe_end[i], probe_graph[i], probe_score[i]));
    if (!(probe_end[i] >= 0 && probe_graph[i] > probe_end[i] && probe_score[i] >= 0)) return;

    encoded = "none";
    if (probe_encoded[i] > probe_end[i]) encoded = $sformatf("%0d cycles", probe_encoded[i] - probe_end[i]);
    note($sformatf("builder event %0d (board %0d, lane %0d, %0d edges): slack %0d ns, END taken %0d ns after t0, END to graph done %0d cycles, END to last edge encoded %0s, END to first score %0d cycles, END to score done %0d cycles",
                   k, board, probe_lane[i], probe_edges[i], slack / 1000, (probe_end_ps[i] - event_grid(k)) / 1000,
                   probe_graph[i] - probe_end[i], encoded, probe_score[i] - probe_end[i],
                   probe_done[i] - probe_end[i]));
    check(slack >= 0, $sformatf("event %0d: no commit seen by the transmit side ahead of the header", k));
    check(probe_edges[i] == 0 || probe_encoded[i] > probe_end[i],
          $sformatf("event %0d: %0d edges, but no edge encoded after END", k, probe_edges[i]));
    check(probe_graph[i] < probe_score[i],
          $sformatf("event %0d: first score at the arbitration unit %0d cycles after END, before graph done at %0d",
                    k, probe_score[i] - probe_end[i], probe_graph[i] - probe_end[i]));
    check(label_misses[i] == 0,
          $sformatf("event %0d: %0d scores reached the arbitration unit with a label other than the final one, first %0s",
                    k, label_misses[i], label_miss[i]));
  endtask
`else
  task automatic builder_report(input longint k, input logic [15:0] board, input longint slack);
    check(1'b0, "builder probes asked for, but this build has none");
  endtask
`endif

  `include "tb_host_path.svh"
  `include "tb_link_status.svh"

  // ==========================================================================
  // Sources that join a running timebase
  // ==========================================================================
  // A source that joins holds its lanes until its join event, so the
  // timebase must already have been taken from the other sources when it
  // starts to send.
  localparam logic [19:0] STATUS_ADDRESS     = 20'h00008;
  localparam int          TIMEBASE_VALID_BIT = 11;

  task automatic join_check(input int source, input int k);
    logic [1:0]  status;
    logic [31:0] data;
    logic        answered;

    register_access(1'b0, STATUS_ADDRESS, 32'd0, status, data, answered);
    note($sformatf("source %0d joins at case event %0d: STATUS reads %08h", source, k, data));
    check(answered && status == 2'd0 && data[TIMEBASE_VALID_BIT] === 1'b1,
          $sformatf("source %0d starts to send at case event %0d: STATUS read answered %0d status %0d data %08h, expected TIMEBASE_VALID (bit %0d) set by the sources before it",
                    source, k, answered, status, data, TIMEBASE_VALID_BIT));
  endtask

  // With +latency_cycles=N every compared event must leave N cycles after
  // its nominal t0, whichever source took the timebase.
  int     latency_cycles = -1;

  initial void'($value$plusargs("latency_cycles=%d", latency_cycles));

  task automatic check_latency_cycles();
    if (latency_cycles < 0) return;
    check(latency_events > 0 && cycles_min == latency_cycles && cycles_max == latency_cycles,
          $sformatf("latency over %0d compared events: %0d to %0d cycles from the nominal t0, expected %0d, as with a skew-free source at offset 0 taking the timebase",
                    latency_events, cycles_min, cycles_max, latency_cycles));
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin : finish
    longint first_after;
    int     missing;
    longint limit;

    wait (case_loaded);
    wait_until(event_grid(event_count - 1) + LATENCY_PS + EVENT_PS + EVENT_PS / 2);
    if (host_path) begin
      limit = $time + HOST_FINISH_LIMIT_PS;
      while (!host_done && $time < limit) #(CYCLE_PS);
      check(host_done, "host port sequence not finished at the end of the run");
    end
    if (in_event) finish_event();

    missing = 0;
    for (int k = 0; k < event_count; k++) begin
      if (!event_ignored(k) && !event_seen[k]) begin
        missing++;
        words_compared += event_table[k][43:32];
        words_missing  += event_table[k][43:32];
        for (int i = 0; i < event_table[k][43:32]; i++) begin
          check(1'b0, $sformatf("event %0d slot %0d: not seen, expected %016h",
                                k, i, expected_words[event_table[k][31:0] + i]));
        end
      end
    end
    check(missing == 0, $sformatf("%0d of %0d compared events not seen at the output", missing,
                                  event_count));

    if (latency_events > 0) begin
      note($sformatf("latency over %0d events: %0d to %0d ps from the reference, %0d to %0d cycles from the nominal t0",
                     latency_events, latency_min_ps, latency_max_ps, cycles_min, cycles_max));
      check(cycles_min == cycles_max,
            $sformatf("latency in cycles varies from %0d to %0d", cycles_min, cycles_max));
    end
    check_latency_cycles();

    if (slack_events > 0) begin
      note($sformatf("slack from commit to header over %0d events: at least %0d ns (event %0d)",
                     slack_events, slack_min_ps / 1000, slack_event));
    end

    for (int d = 0; d < disruptions; d++) begin
      first_after = -1;
      for (int k = 0; k < event_count && first_after < 0; k++) begin
        if (event_seen[k] && event_grid(k) >= restored_at[d]) first_after = event_grid(k);
      end
      if (first_after >= 0) note($sformatf("relock %0d: t0 of the first event sent is %0d ns after the restore",
                                           d, (first_after - restored_at[d]) / 1000));
      check(first_after >= 0 && first_after - restored_at[d] <= RELOCK_LIMIT_PS,
            $sformatf("relock %0d: no event sent with t0 within 100 us of the restore", d));
    end

    for (int d = 0; d < 4; d++) begin
      check(!first_access_pending[d],
            $sformatf("access after the %0s reset not made by the end of the run", domain_name(d)));
    end
    if (link_cut_event >= 0) begin
      check(link_cut_seen, $sformatf("event %0d, cut by the end of the link reset, not sent as an incomplete header",
                                     link_cut_event));
    end

`ifdef TB_LOOPBACK
    check(dut.input_checked > 0 && dut.input_bad == 0,
          $sformatf("loopback: %0d of %0d input symbols differ from the file", dut.input_bad,
                    dut.input_checked));
`endif

    if (four_state) begin
      check(!unknown_seen, $sformatf("unknown value on an output at %0t ps", unknown_at));
    end

`ifdef TB_PROBES
    if (builder_probe) begin
      note($sformatf("copy check over %0d grants: least margin %0d core_clk cycles, %0d dropped",
                     send_grants, age_margin_min, send_drops));
    end
`endif
    line_disparity_summary();
    note($sformatf("output words: %0d compared, %0d wrong, %0d missing, %0d compared events not seen, %0d incomplete headers",
                   words_compared, words_wrong, words_missing, missing, incomplete_headers));
    note($sformatf("%0d events seen, %0d before case event 0, %0d idle slots, %0d realignments, %0d code errors, %0d tolerated",
                   events_seen, training_events, idle_slots, realignments, code_errors, tolerated_errors));
    $display("tb_top: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule

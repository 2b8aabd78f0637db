// ============================================================================
// tb_host.sv : host port testbench with an RGMII PHY model
// ============================================================================

`timescale 1ps / 1ps

module tb_host;

  localparam logic [47:0] BOARD_MAC  = 48'h02_00_00_52_47_4E;
  localparam logic [31:0] BOARD_IP   = 32'hC0_A8_01_32;
  localparam logic [15:0] BOARD_PORT = 16'h5247;
  localparam logic [47:0] HOST_MAC   = 48'h00_1B_21_3A_4C_5D;
  localparam logic [31:0] HOST_IP    = 32'hC0_A8_01_0A;
  localparam logic [15:0] HOST_PORT  = 16'hC351;
  localparam logic [47:0] OTHER_MAC  = 48'h00_1B_21_77_00_01;
  localparam logic [31:0] OTHER_IP   = 32'hC0_A8_01_0B;
  localparam logic [15:0] OTHER_PORT = 16'h1F90;

  localparam int PHY_DELAY_PS   = 2000;
  localparam int RESPONSE_LIMIT = 40_000_000;     // ps
  localparam int SILENCE_LIMIT  = 10_000_000;

  // register map
  localparam logic [31:0] REG_ID          = 32'h00000;
  localparam logic [31:0] REG_CONTROL     = 32'h00004;
  localparam logic [31:0] REG_THRESHOLD   = 32'h00010;
  localparam logic [31:0] REG_ACTIVE_BANK = 32'h00014;
  localparam logic [31:0] REG_OFFSET      = 32'h00020;
  localparam logic [31:0] REG_WEIGHTS     = 32'h10000;
  localparam logic [31:0] REG_FRAMES      = 32'h000C0;
  localparam logic [31:0] REG_FCS_ERRORS  = 32'h000C4;
  localparam logic [31:0] REG_REQUESTS    = 32'h000C8;
  localparam logic [31:0] REG_SENT        = 32'h000CC;
  localparam logic [31:0] REG_DROPPED     = 32'h000D0;
  localparam logic [31:0] REG_EVENTS_SENT  = 32'h00040;
  localparam logic [31:0] REG_WINDOW_ERRORS = 32'h00050;
  localparam logic [31:0] REG_MDIO_COMMAND = 32'h000E0;
  localparam logic [31:0] REG_MDIO_STATUS  = 32'h000E4;
  localparam logic [31:0] REG_MDIO_POLL    = 32'h000E8;

  localparam logic [7:0] READ        = 8'h01;
  localparam logic [7:0] WRITE       = 8'h02;
  localparam logic [7:0] BLOCK_READ  = 8'h03;
  localparam logic [7:0] BLOCK_WRITE = 8'h04;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic host_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic link_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic core_clk = 1'b0;
  logic osc_clk  = 1'b0;
  logic phy_clk  = 1'b0;
  logic host_rst = 1'b1;
  logic reg_rst  = 1'b1;
  logic reg_power_rst = 1'b1;
  logic link_rst = 1'b1;
  logic tx_rst   = 1'b1;
  logic core_rst = 1'b1;
  logic osc_rst  = 1'b1;
  int   phy_high_ps = 3999;
  int   phy_low_ps  = 4000;

  initial forever #4000 host_clk = ~host_clk;
  initial begin #1000; forever #8000 reg_clk = ~reg_clk; end
  initial forever #5000 link_clk = ~link_clk;
  initial begin #1300; forever #5000 tx_clk = ~tx_clk; end
  // a slow core drains the weight FIFO slowly
  int core_half_ps = 6667;

  initial forever #(core_half_ps) core_clk = ~core_clk;
  initial forever #20000 osc_clk = ~osc_clk;

  // the PHY's own clock runs a little off host_clk, +125 ppm unless told
  initial begin
    if ($test$plusargs("phy_slow")) begin
      phy_high_ps = 4000;
      phy_low_ps  = 4001;
    end
    #777;
    forever begin
      phy_clk = 1'b1;
      #(phy_high_ps);
      phy_clk = 1'b0;
      #(phy_low_ps);
    end
  end

  // ==========================================================================
  // Device under test and the real register block
  // ==========================================================================
  logic        rgmii_rxc = 1'b0;
  logic [3:0]  rgmii_rxd = 4'h0;
  logic        rgmii_rx_ctl = 1'b0;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         mdc;
  tri1         mdio;
  wire         mdio_out;
  wire         mdio_oe;
  wire         phy_reset_n;

  logic        reg_valid;
  logic        reg_write;
  logic [19:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic        reg_resp_valid;
  logic [31:0] reg_resp_data;
  logic [1:0]  reg_resp_status;

  host_bridge #(
    .PHY_RESET_CYCLES (100)
  ) dut (
    .host_clk        (host_clk),
    .host_rst        (host_rst),
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_txc       (rgmii_txc),
    .rgmii_txd       (rgmii_txd),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .phy_reset_n     (phy_reset_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (reg_ready),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_data   (reg_resp_data),
    .reg_resp_status (reg_resp_status)
  );

  logic [47:0] nominal_offset;
  logic [7:0]  source_enable;
  logic        active_bank;
  logic [7:0]  threshold;
  logic        weight_valid;
  logic        weight_bank;
  logic [9:0]  weight_entry;
  logic [7:0]  weight_data;
  logic [2:0]  hold_reset;
  logic [7:0]  window_error    = 8'h00;
  logic [7:0]  frame_error     = 8'h00;
  logic        sent_complete   = 1'b0;
  logic        sent_incomplete = 1'b0;
  logic        tx_dropped      = 1'b0;
  logic        reference_lost  = 1'b0;

  registers control (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_power_rst   (reg_power_rst),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (reg_ready),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_data   (reg_resp_data),
    .reg_resp_status (reg_resp_status),
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .t0              (1'b0),
    .timebase_valid  (1'b0),
    .source_aligned  (8'h00),
    .source_lost     (8'h00),
    .window_error    (window_error),
    .frame_error     (frame_error),
    .code_errors     (64'd0),
    .nominal_offset  (nominal_offset),
    .source_enable   (source_enable),
    .active_bank     (active_bank),
    .threshold       (threshold),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .bank_in_use     (2'b00),
    .weight_valid    (weight_valid),
    .weight_bank     (weight_bank),
    .weight_entry    (weight_entry),
    .weight_data     (weight_data),
    .tx_clk          (tx_clk),
    .tx_rst          (tx_rst),
    .sent_complete   (sent_complete),
    .sent_incomplete (sent_incomplete),
    .tx_dropped      (tx_dropped),
    .osc_clk         (osc_clk),
    .osc_rst         (osc_rst),
    .clock_status    (7'd0),
    .reference_lost  (reference_lost),
    .hold_reset      (hold_reset),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // ==========================================================================
  // Checks
  // ==========================================================================
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("tb_host: %0t ps: FAIL %s", $time, message);
  endtask

  // weights seen by the core
  int         weight_count = 0;
  logic [7:0] weight_seen [2048];

  always @(posedge core_clk) begin
    if (weight_valid) begin
      weight_seen[{weight_bank, weight_entry}] = weight_data;
      weight_count++;
    end
  end

  `include "tb_ethernet.svh"

  // Sends payload[] and checks the answer to expected_payload[] bit for bit.
  task automatic transact(input string name, input logic answered);
    int   seen;
    logic [7:0] swap [$];
    seen = frame_start.size();
    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h0000,
              1, 16'h0000);
    finish_frame(32'd0);
    phy_send(-1);

    // expected response
    foreach (payload[i]) swap.push_back(payload[i]);
    payload.delete();
    foreach (expected_payload[i]) payload.push_back(expected_payload[i]);
    build_udp(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, BOARD_PORT, HOST_PORT, 16'h0000, 16'h4000,
              1, 16'h0000);
    finish_frame(32'd0);
    payload.delete();
    foreach (swap[i]) payload.push_back(swap[i]);
    expect_frame(name, seen, answered);
  endtask

  // One IPv4 option word (NOP, NOP, NOP, end of list) put into the frame of
  // build_udp, with IHL 6 and both lengths and the IPv4 checksum made good.
  // The UDP checksum does not cover the IPv4 header and stays.
  task automatic add_ip_option();
    logic [7:0]  tail [$];
    logic [15:0] total;
    logic [15:0] sum;
    while (frame.size() > 34) tail.push_front(frame.pop_back());
    frame.push_back(8'h01);
    frame.push_back(8'h01);
    frame.push_back(8'h01);
    frame.push_back(8'h00);
    foreach (tail[i]) frame.push_back(tail[i]);
    total     = {frame[16], frame[17]} + 16'd4;
    frame[14] = 8'h46;
    frame[16] = total[15:8];
    frame[17] = total[7:0];
    frame[24] = 8'h00;
    frame[25] = 8'h00;
    sum = 16'h0000;
    for (int i = 14; i < 38; i += 2) sum = ones_add(sum, frame_word(i));
    sum       = ~sum;
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
  endtask

  // compares frame[] with the next frame sent after frame number seen
  task automatic expect_frame(input string name, input int seen, input logic answered);
    longint limit;
    int     start;
    limit = $time + (answered ? RESPONSE_LIMIT : SILENCE_LIMIT);
    while (frame_start.size() == seen && $time < limit) @(posedge host_clk);
    if (!answered) begin
      if (frame_start.size() != seen) fail($sformatf("%s: unexpected frame", name));
      return;
    end
    if (frame_start.size() == seen) begin
      fail($sformatf("%s: no response", name));
      return;
    end
    start = frame_start[seen];
    if (frame_bytes[seen] != frame.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", name, frame_bytes[seen], frame.size()));
      return;
    end
    for (int i = 0; i < frame.size(); i++) begin
      if (captured[start + i] !== frame[i]) begin
        fail($sformatf("%s: byte %0d is %02h, expected %02h", name, i, captured[start + i], frame[i]));
        return;
      end
    end
    if (gap_bytes[seen] < 12) fail($sformatf("%s: gap of %0d bytes", name, gap_bytes[seen]));
    $display("tb_host: %0t ps: %s answered, %0d bytes", $time, name, frame.size());
  endtask

  // Sends payload[] and takes the first command's status and first word from
  // the answer, whose other bytes are not checked.
  logic [7:0] answer_status;

  task automatic transact_open(input string name, output logic [31:0] word);
    longint limit;
    int     seen;
    int     start;
    seen = frame_start.size();
    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h0000,
              1, 16'h0000);
    finish_frame(32'd0);
    phy_send(-1);
    limit = $time + RESPONSE_LIMIT;
    while (frame_start.size() == seen && $time < limit) @(posedge host_clk);
    answer_status = 8'hFF;
    word = 32'hFFFF_FFFF;
    if (frame_start.size() == seen) begin
      fail($sformatf("%s: no response", name));
      return;
    end
    #1_000_000;
    start = frame_start[seen];
    answer_status = captured[start + 48];
    if (frame_bytes[seen] >= 58) word = {captured[start + 54], captured[start + 55], captured[start + 56],
                                         captured[start + 57]};
    $display("tb_host: %0t ps: %s answered, status %0d", $time, name, answer_status);
  endtask

  // window errors of source 2, one each microsecond, twenty in all
  logic traffic_on  = 1'b0;
  int   pulses_sent = 0;

  initial begin
    wait (traffic_on);
    for (int n = 0; n < 20; n++) begin
      @(posedge link_clk) window_error[2] <= 1'b1;
      @(posedge link_clk) window_error[2] <= 1'b0;
      pulses_sent++;
      #990_000;
    end
    traffic_on = 1'b0;
  end

  // the number of pulses sent when the register bus takes a counter clear
  int   clear_seen_pulses = -1;
  logic watch_clear       = 1'b0;

  always @(posedge reg_clk) begin
    if (watch_clear && clear_seen_pulses < 0 && reg_valid && reg_ready && reg_write &&
        reg_addr == 20'h00004 && reg_wdata[8]) begin
      clear_seen_pulses = pulses_sent;
    end
  end

  // read of one register, value checked by the caller's expectation
  task automatic check_register(input string name, input logic [31:0] address, input logic [31:0] value);
    request_begin(16'h0100);
    request_command(READ, 8'd1, address);
    answer_command(READ, 8'd1, 8'd0, 8'd1, address);
    answer_word(value);
    transact(name, 1'b1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int   frames_received = 0;
  int   fcs_errors      = 0;
  int   requests        = 0;
  int   sent            = 0;
  int   dropped         = 0;
  int   seen;
  logic [31:0] value;
  int   weights_before;
  int   activation_tries;
  logic [7:0] activation_status;
  int   taken_before_answer;

  initial begin
    #100_000;
    osc_rst = 1'b0;
    link_rst = 1'b0;
    tx_rst = 1'b0;
    core_rst = 1'b0;
    #50_000;
    @(posedge host_clk) host_rst <= 1'b0;
    @(posedge reg_clk) begin
      reg_rst       <= 1'b0;
      reg_power_rst <= 1'b0;
    end

    // PHY released after its reset time, and the bank settle time over
    wait (phy_reset_n === 1'b1);
    #2_000_000;

    // ------------------------------------------------------------------------
    // ARP
    // ------------------------------------------------------------------------
    seen = frame_start.size();
    build_arp(48'hFFFF_FFFF_FFFF, HOST_MAC, 16'h0001, HOST_MAC, HOST_IP, 48'h0, BOARD_IP);
    finish_frame(32'd0);
    phy_send(-1);
    build_arp(HOST_MAC, BOARD_MAC, 16'h0002, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP);
    finish_frame(32'd0);
    expect_frame("arp request", seen, 1'b1);
    frames_received++;
    sent++;

    seen = frame_start.size();
    build_arp(48'hFFFF_FFFF_FFFF, OTHER_MAC, 16'h0001, OTHER_MAC, OTHER_IP, 48'h0, 32'hC0A80133);
    finish_frame(32'd0);
    phy_send(-1);
    expect_frame("arp for another address", seen, 1'b0);
    frames_received++;

    // ------------------------------------------------------------------------
    // Single write and read
    // ------------------------------------------------------------------------
    request_begin(16'hA001);
    request_command(WRITE, 8'd1, REG_THRESHOLD);
    request_word(32'h0000_005A);
    answer_command(WRITE, 8'd1, 8'd0, 8'd1, REG_THRESHOLD);
    transact("write", 1'b1);
    frames_received++; requests++; sent++;

    request_begin(16'hA002);
    request_command(READ, 8'd1, REG_THRESHOLD);
    request_command(READ, 8'd1, REG_ID);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_THRESHOLD);
    answer_word(32'h0000_005A);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_ID);
    answer_word(32'h524F_0001);
    transact("read", 1'b1);
    frames_received++; requests++; sent++;
    if (threshold !== 8'h5A) fail($sformatf("threshold at the link side is %02h", threshold));

    // ------------------------------------------------------------------------
    // Block write and read of the offsets
    // ------------------------------------------------------------------------
    request_begin(16'hA003);
    request_command(BLOCK_WRITE, 8'd8, REG_OFFSET);
    for (int s = 0; s < 8; s++) request_word(32'(5 * s + 1));
    request_command(BLOCK_READ, 8'd8, REG_OFFSET);
    answer_command(BLOCK_WRITE, 8'd8, 8'd0, 8'd8, REG_OFFSET);
    answer_command(BLOCK_READ, 8'd8, 8'd0, 8'd8, REG_OFFSET);
    for (int s = 0; s < 8; s++) answer_word(32'(5 * s + 1));
    transact("block write and read", 1'b1);
    frames_received++; requests++; sent++;

    // ------------------------------------------------------------------------
    // Weights: two full blocks into bank 1, seen at the core side
    // ------------------------------------------------------------------------
    request_begin(16'hA004);
    for (int b = 0; b < 2; b++) begin
      request_command(BLOCK_WRITE, 8'd64, REG_WEIGHTS + 32'h1000 + 32'(256 * b));
      for (int e = 0; e < 64; e++) request_word(32'((64 * b + e) * 7 & 8'hFF));
      answer_command(BLOCK_WRITE, 8'd64, 8'd0, 8'd64, REG_WEIGHTS + 32'h1000 + 32'(256 * b));
    end
    transact("weight blocks", 1'b1);
    frames_received++; requests++; sent++;
    #2_000_000;
    if (weight_count != 128) fail($sformatf("%0d weights reached the core, expected 128", weight_count));
    for (int e = 0; e < 128; e++) begin
      if (weight_seen[1024 + e] !== 8'((e * 7) & 8'hFF)) begin
        fail($sformatf("weight entry %0d of bank 1 is %02h", e, weight_seen[1024 + e]));
        break;
      end
    end

    // ------------------------------------------------------------------------
    // Error, busy and skipped commands
    // ------------------------------------------------------------------------
    request_begin(16'hA005);
    request_command(BLOCK_READ, 8'd3, REG_ACTIVE_BANK);
    request_command(WRITE, 8'd1, REG_THRESHOLD);
    request_word(32'h0000_0011);
    answer_command(BLOCK_READ, 8'd3, 8'd2, 8'd2, REG_ACTIVE_BANK);
    answer_word(32'd0);
    answer_word(32'd0);
    answer_word(32'd0);
    answer_command(WRITE, 8'd1, 8'd3, 8'd0, REG_THRESHOLD);
    transact("read past the map", 1'b1);
    frames_received++; requests++; sent++;

    // an activation makes both banks busy for 64 cycles
    request_begin(16'hA006);
    request_command(WRITE, 8'd1, REG_ACTIVE_BANK);
    request_word(32'd1);
    request_command(BLOCK_WRITE, 8'd2, REG_WEIGHTS);
    request_word(32'd1);
    request_word(32'd2);
    request_command(READ, 8'd1, REG_ID);
    answer_command(WRITE, 8'd1, 8'd0, 8'd1, REG_ACTIVE_BANK);
    answer_command(BLOCK_WRITE, 8'd2, 8'd1, 8'd0, REG_WEIGHTS);
    answer_command(READ, 8'd1, 8'd3, 8'd0, REG_ID);
    answer_word(32'd0);
    transact("busy after activation", 1'b1);
    frames_received++; requests++; sent++;

    request_begin(16'hA007);
    request_command(READ, 8'd1, 32'h0010_0000);
    answer_command(READ, 8'd1, 8'd2, 8'd0, 32'h0010_0000);
    answer_word(32'd0);
    transact("address above the bus", 1'b1);
    frames_received++; requests++; sent++;

    // At the full drain rate the core has taken the four words before the
    // framer reaches the activation that follows them (see the slow drain
    // below for a refusal).
    #1_000_000;
    request_begin(16'hA008);
    request_command(BLOCK_WRITE, 8'd4, REG_WEIGHTS + 32'h100);
    for (int e = 0; e < 4; e++) request_word(32'(e + 1));
    request_command(WRITE, 8'd1, REG_ACTIVE_BANK);
    request_word(32'd0);
    request_command(READ, 8'd1, REG_ACTIVE_BANK);
    answer_command(BLOCK_WRITE, 8'd4, 8'd0, 8'd4, REG_WEIGHTS + 32'h100);
    answer_command(WRITE, 8'd1, 8'd0, 8'd1, REG_ACTIVE_BANK);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_ACTIVE_BANK);
    answer_word(32'd0);
    transact("activation after a short write", 1'b1);
    frames_received++; requests++; sent++;

    #1_000_000;
    request_begin(16'hA009);
    request_command(READ, 8'd1, REG_ACTIVE_BANK);
    request_command(WRITE, 8'd1, REG_ACTIVE_BANK);
    request_word(32'd1);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_ACTIVE_BANK);
    answer_word(32'd0);
    answer_command(WRITE, 8'd1, 8'd0, 8'd1, REG_ACTIVE_BANK);
    transact("activation of the other bank", 1'b1);
    frames_received++; requests++; sent++;

    // ------------------------------------------------------------------------
    // PHY management registers
    // ------------------------------------------------------------------------
    // A read of register 2 of PHY 3 with no PHY on the pin, the second
    // command of the request finds the frame running.
    request_begin(16'hA00A);
    request_command(READ, 8'd1, REG_MDIO_POLL);
    request_command(WRITE, 8'd1, REG_MDIO_COMMAND);
    request_word(32'h0462_0000);
    request_command(WRITE, 8'd1, REG_MDIO_COMMAND);
    request_word(32'h0000_1234);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_MDIO_POLL);
    answer_word(32'h0000_0100);
    answer_command(WRITE, 8'd1, 8'd0, 8'd1, REG_MDIO_COMMAND);
    answer_command(WRITE, 8'd1, 8'd1, 8'd0, REG_MDIO_COMMAND);
    transact("management command while busy", 1'b1);
    frames_received++; requests++; sent++;

    #40_000_000;
    request_begin(16'hA00B);
    request_command(BLOCK_READ, 8'd2, REG_MDIO_COMMAND);
    answer_command(BLOCK_READ, 8'd2, 8'd0, 8'd2, REG_MDIO_COMMAND);
    answer_word(32'h0462_0000);
    answer_word(32'h0002_FFFF);
    transact("management read without a PHY", 1'b1);
    frames_received++; requests++; sent++;

    // ------------------------------------------------------------------------
    // Frames that are dropped
    // ------------------------------------------------------------------------
    seen = frame_start.size();
    request_begin(16'hB001);
    request_command(READ, 8'd1, REG_ID);
    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h0000, 1, 16'h0000);
    finish_frame(32'h0000_0100);
    phy_send(-1);
    expect_frame("bad FCS", seen, 1'b0);
    fcs_errors++;

    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h0000, 1, 16'h0000);
    finish_frame(32'd0);
    phy_send(20);
    expect_frame("receive error", seen, 1'b0);
    fcs_errors++;

    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h0000, 1, 16'h0040);
    finish_frame(32'd0);
    phy_send(-1);
    expect_frame("bad IPv4 checksum", seen, 1'b0);
    frames_received++; dropped++;

    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h0000, 2, 16'h0000);
    finish_frame(32'd0);
    phy_send(-1);
    expect_frame("bad UDP checksum", seen, 1'b0);
    frames_received++; dropped++;

    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h2000, 1, 16'h0000);
    finish_frame(32'd0);
    phy_send(-1);
    expect_frame("fragment", seen, 1'b0);
    frames_received++; dropped++;

    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, 16'h5248, 16'h1234, 16'h0000, 1, 16'h0000);
    finish_frame(32'd0);
    phy_send(-1);
    expect_frame("other port", seen, 1'b0);
    frames_received++;

    request_begin(16'hB007);
    request_command(WRITE, 8'd1, REG_THRESHOLD);
    request_word(32'h0000_0033);
    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h0000, 1, 16'h0000);
    add_ip_option();
    finish_frame(32'd0);
    phy_send(-1);
    expect_frame("IPv4 options", seen, 1'b0);
    frames_received++; dropped++;
    if (threshold !== 8'h5A) fail($sformatf("threshold at the link side is %02h after IPv4 options", threshold));

    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, 16'h5248, 16'h1234, 16'h0000, 1, 16'h0000);
    add_ip_option();
    finish_frame(32'd0);
    phy_send(-1);
    expect_frame("IPv4 options, other port", seen, 1'b0);
    frames_received++;

    request_begin(16'hB008);
    request_command(READ, 8'd1, REG_DROPPED);
    transact_open("HOST_DROPPED after IPv4 options", value);
    frames_received++; requests++; sent++;
    if (value !== 32'(dropped)) fail($sformatf("HOST_DROPPED is %0d, expected %0d", value, dropped));

    request_begin(16'hB002);
    request_command(8'h05, 8'd1, REG_ID);
    transact("unknown operation", 1'b0);
    frames_received++; dropped++;

    request_begin(16'hB003);
    request_command(BLOCK_READ, 8'd65, REG_OFFSET);
    transact("block of 65 words", 1'b0);
    frames_received++; dropped++;

    request_begin(16'hB004);
    request_command(BLOCK_WRITE, 8'd4, REG_OFFSET);
    request_word(32'd1);
    request_word(32'd2);
    request_word(32'd3);
    transact("short block write", 1'b0);
    frames_received++; dropped++;

    request_begin(16'hB005);
    payload[2] = 8'h02;
    request_command(READ, 8'd1, REG_ID);
    transact("unknown version", 1'b0);
    frames_received++; dropped++;

    // six block reads of 64 words would answer with 1,588 bytes
    request_begin(16'hB006);
    for (int i = 0; i < 6; i++) request_command(BLOCK_READ, 8'd64, REG_OFFSET);
    transact("response too long", 1'b0);
    frames_received++; dropped++;

    // ------------------------------------------------------------------------
    // Largest response, an empty request, UDP without checksum
    // ------------------------------------------------------------------------
    // the first block stops at 0x0001C, the first address without a register
    request_begin(16'hC001);
    for (int i = 0; i < 5; i++) begin
      request_command(BLOCK_READ, 8'd64, REG_ID);
      if (i == 0) begin
        answer_command(BLOCK_READ, 8'd64, 8'd2, 8'd7, REG_ID);
        answer_word(32'h524F_0001);
        answer_word(32'h0000_0000);
        answer_word(32'h0000_0000);
        answer_word(32'h0000_00FF);
        answer_word(32'h0000_005A);
        answer_word(32'h0000_0001);
        answer_word(32'h0000_0000);
        for (int w = 7; w < 64; w++) answer_word(32'd0);
      end else begin
        answer_command(BLOCK_READ, 8'd64, 8'd3, 8'd0, REG_ID);
        for (int w = 0; w < 64; w++) answer_word(32'd0);
      end
    end
    transact("largest response", 1'b1);
    frames_received++; requests++; sent++;

    request_begin(16'hC002);
    transact("empty request", 1'b1);
    frames_received++; requests++; sent++;

    // ------------------------------------------------------------------------
    // Two requests back to back
    // ------------------------------------------------------------------------
    seen = frame_start.size();
    request_begin(16'hC003);
    request_command(READ, 8'd1, REG_THRESHOLD);
    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h0000, 0, 16'h0000);
    finish_frame(32'd0);
    phy_send(-1);
    request_begin(16'hC004);
    request_command(READ, 8'd1, REG_ID);
    build_udp(BOARD_MAC, OTHER_MAC, OTHER_IP, BOARD_IP, OTHER_PORT, BOARD_PORT, 16'h1234, 16'h0000, 1, 16'h0000);
    finish_frame(32'd0);
    phy_send(-1);
    frames_received += 2; requests += 2; sent += 2;

    request_begin(16'hC003);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_THRESHOLD);
    answer_word(32'h0000_005A);
    payload.delete();
    foreach (expected_payload[i]) payload.push_back(expected_payload[i]);
    build_udp(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, BOARD_PORT, HOST_PORT, 16'h0000, 16'h4000, 1, 16'h0000);
    finish_frame(32'd0);
    expect_frame("first of two", seen, 1'b1);
    request_begin(16'hC004);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_ID);
    answer_word(32'h524F_0001);
    payload.delete();
    foreach (expected_payload[i]) payload.push_back(expected_payload[i]);
    build_udp(OTHER_MAC, BOARD_MAC, BOARD_IP, OTHER_IP, BOARD_PORT, OTHER_PORT, 16'h0000, 16'h4000, 1, 16'h0000);
    finish_frame(32'd0);
    expect_frame("second of two", seen + 1, 1'b1);

    // ------------------------------------------------------------------------
    // Port counters, then cleared through CONTROL
    // ------------------------------------------------------------------------
    request_begin(16'hD001);
    request_command(BLOCK_READ, 8'd5, REG_FRAMES);
    request_command(WRITE, 8'd1, REG_FRAMES);
    request_word(32'd0);
    frames_received++;
    answer_command(BLOCK_READ, 8'd5, 8'd0, 8'd5, REG_FRAMES);
    answer_word(32'(frames_received));
    answer_word(32'(fcs_errors));
    answer_word(32'(requests));
    answer_word(32'(sent));
    answer_word(32'(dropped));
    answer_command(WRITE, 8'd1, 8'd2, 8'd0, REG_FRAMES);
    transact("port counters", 1'b1);

    request_begin(16'hD002);
    request_command(WRITE, 8'd1, REG_CONTROL);
    request_word(32'h0000_0100);
    request_command(BLOCK_READ, 8'd5, REG_FRAMES);
    answer_command(WRITE, 8'd1, 8'd0, 8'd1, REG_CONTROL);
    answer_command(BLOCK_READ, 8'd5, 8'd0, 8'd5, REG_FRAMES);
    for (int i = 0; i < 5; i++) answer_word(32'd0);
    transact("counters cleared", 1'b1);

    // ------------------------------------------------------------------------
    // Event counters of the register block, then cleared through CONTROL
    // ------------------------------------------------------------------------
    // Event n pulses every source whose expected count is above n. Pulses of
    // one source are 30 ns apart, well within the 32 reg_clk cycles between
    // two visits of its count, and every one must count.
    for (int n = 0; n < 8; n++) begin
      fork
        @(posedge tx_clk) begin
          sent_complete   <= (n < 5);
          sent_incomplete <= (n < 2);
          tx_dropped      <= (n < 1);
          @(posedge tx_clk) {sent_complete, sent_incomplete, tx_dropped} <= 3'b000;
        end
        @(posedge osc_clk) begin
          reference_lost <= (n < 3);
          @(posedge osc_clk) reference_lost <= 1'b0;
        end
        @(posedge link_clk) begin
          for (int i = 0; i < 8; i++) window_error[i] <= (n < i + 1);
          for (int i = 0; i < 8; i++) frame_error[i] <= (n < 8 - i);
          @(posedge link_clk) {window_error, frame_error} <= '0;
        end
      join
      #30_000;
    end
    #1_000_000;

    request_begin(16'hD000);
    request_command(BLOCK_READ, 8'd20, REG_EVENTS_SENT);
    answer_command(BLOCK_READ, 8'd20, 8'd0, 8'd20, REG_EVENTS_SENT);
    answer_word(32'd5);
    answer_word(32'd2);
    answer_word(32'd1);
    answer_word(32'd3);
    for (int i = 0; i < 8; i++) answer_word(32'(i + 1));
    for (int i = 0; i < 8; i++) answer_word(32'(8 - i));
    transact("event counters", 1'b1);
    frames_received++; requests++; sent++;

    request_begin(16'hD003);
    request_command(WRITE, 8'd1, REG_CONTROL);
    request_word(32'h0000_0100);
    request_command(BLOCK_READ, 8'd20, REG_EVENTS_SENT);
    request_command(READ, 8'd1, REG_EVENTS_SENT + 32'h10);
    answer_command(WRITE, 8'd1, 8'd0, 8'd1, REG_CONTROL);
    answer_command(BLOCK_READ, 8'd20, 8'd0, 8'd20, REG_EVENTS_SENT);
    for (int i = 0; i < 20; i++) answer_word(32'd0);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_EVENTS_SENT + 32'h10);
    answer_word(32'd0);
    transact("event counters cleared", 1'b1);
    frames_received++; requests++; sent++;

    // ------------------------------------------------------------------------
    // A clear in the middle of traffic loses and invents no event
    // ------------------------------------------------------------------------
    // Source 2 has a window error every 1 us. The clear is seen where the
    // register bus takes it, and an event then in the synchronizer may count
    // on either side of it.
    watch_clear = 1'b1;
    traffic_on  = 1'b1;
    #7_300_000;
    request_begin(16'hD004);
    request_command(WRITE, 8'd1, REG_CONTROL);
    request_word(32'h0000_0100);
    answer_command(WRITE, 8'd1, 8'd0, 8'd1, REG_CONTROL);
    transact("clear in mid-traffic", 1'b1);
    frames_received++; requests++; sent++;
    wait (!traffic_on);
    watch_clear = 1'b0;
    #2_000_000;
    request_begin(16'hD005);
    request_command(READ, 8'd1, REG_WINDOW_ERRORS + 32'h8);
    expected_payload.delete();
    transact_open("window errors after the clear", value);
    frames_received++; requests++; sent++;
    if (clear_seen_pulses < 0) fail("clear in mid-traffic: the clear was not seen on the register bus");
    else if (value != 32'(20 - clear_seen_pulses) && value != 32'(21 - clear_seen_pulses))
      fail($sformatf("clear in mid-traffic: %0d window errors counted after the clear, %0d of 20 sent after it",
                     value, 20 - clear_seen_pulses));
    else $display("tb_host: %0t ps: %0d window errors counted after the clear, %0d sent after it",
                  $time, value, 20 - clear_seen_pulses);

    // ------------------------------------------------------------------------
    // Activation during a write held back by a slow drain
    // ------------------------------------------------------------------------
    // The core takes a word every 1 us, so the eight words stay queued long
    // after their answers. An activation of their bank is refused until the
    // core has taken the last one.
    core_half_ps = 500_000;
    weights_before = weight_count;
    request_begin(16'hD006);
    request_command(BLOCK_WRITE, 8'd8, REG_WEIGHTS + 32'h200);
    for (int e = 0; e < 8; e++) request_word(32'(e + 9));
    answer_command(BLOCK_WRITE, 8'd8, 8'd0, 8'd8, REG_WEIGHTS + 32'h200);
    transact("weights behind a slow drain", 1'b1);
    frames_received++; requests++; sent++;

    #3_000_000;
    request_begin(16'hD007);
    request_command(WRITE, 8'd1, REG_ACTIVE_BANK);
    request_word(32'd0);
    request_command(READ, 8'd1, REG_ACTIVE_BANK);
    answer_command(WRITE, 8'd1, 8'd1, 8'd0, REG_ACTIVE_BANK);
    answer_command(READ, 8'd1, 8'd3, 8'd0, REG_ACTIVE_BANK);
    answer_word(32'd0);
    transact("activation while the drain is slow", 1'b1);
    frames_received++; requests++; sent++;
    if (weight_count - weights_before >= 8)
      fail("activation while the drain is slow: every word was already taken, the case shows nothing");

    // the answer may come before the last word is taken, never after
    activation_tries = 0;
    activation_status = 8'd1;
    while (activation_status == 8'd1 && activation_tries < 40) begin
      request_begin(16'hD008);
      request_command(WRITE, 8'd1, REG_ACTIVE_BANK);
      request_word(32'd0);
      expected_payload.delete();
      taken_before_answer = weight_count - weights_before;
      transact_open("activation after the drain", value);
      activation_status = answer_status;
      activation_tries++;
      frames_received++; requests++; sent++;
      if (activation_status == 8'd0 && taken_before_answer < 8)
        fail($sformatf("activation after the drain: taken with %0d of 8 words at the core", taken_before_answer));
      if (activation_status == 8'd1) #1_000_000;
    end
    if (activation_status != 8'd0)
      fail($sformatf("activation after the drain: status %0d after %0d tries", activation_status, activation_tries));
    else $display("tb_host: %0t ps: activation taken after %0d refusals, all 8 words at the core", $time,
                  activation_tries - 1);
    core_half_ps = 6667;

    // back to bank 1 and the counters kept by the host reset below
    request_begin(16'hD009);
    request_command(WRITE, 8'd1, REG_ACTIVE_BANK);
    request_word(32'd1);
    answer_command(WRITE, 8'd1, 8'd0, 8'd1, REG_ACTIVE_BANK);
    transact("bank 1 again", 1'b1);
    frames_received++; requests++; sent++;
    #1_000_000;
    repeat (3) begin
      @(posedge tx_clk) sent_complete <= 1'b1;
      @(posedge tx_clk) sent_complete <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Host reset in mid-frame keeps the configuration
    // ------------------------------------------------------------------------
    request_begin(16'hE001);
    request_command(READ, 8'd1, REG_ID);
    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, 16'h1234, 16'h0000, 1, 16'h0000);
    finish_frame(32'd0);
    seen = frame_start.size();
    fork
      phy_send(-1);
      begin
        repeat (30) @(posedge phy_clk);
        @(posedge host_clk) host_rst <= 1'b1;
        reg_rst = 1'b1;
        repeat (4) @(posedge host_clk);
        host_rst <= 1'b0;
        @(posedge reg_clk) reg_rst <= 1'b0;
      end
    join
    expect_frame("frame cut by a host reset", seen, 1'b0);
    wait (phy_reset_n === 1'b1);
    #1_000_000;

    request_begin(16'hE002);
    request_command(READ, 8'd1, REG_THRESHOLD);
    request_command(BLOCK_READ, 8'd2, REG_OFFSET);
    request_command(READ, 8'd1, REG_FRAMES);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_THRESHOLD);
    answer_word(32'h0000_005A);
    answer_command(BLOCK_READ, 8'd2, 8'd0, 8'd2, REG_OFFSET);
    answer_word(32'd1);
    answer_word(32'd6);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_FRAMES);
    answer_word(32'd1);
    transact("after a host reset", 1'b1);

    request_begin(16'hE003);
    request_command(READ, 8'd1, REG_EVENTS_SENT);
    answer_command(READ, 8'd1, 8'd0, 8'd1, REG_EVENTS_SENT);
    answer_word(32'd3);
    transact("event counts kept by a host reset", 1'b1);

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------
    if (preamble_errors != 0) fail($sformatf("%0d preamble or TX_ER errors", preamble_errors));
    if (failures == 0) $display("PASS host");
    else $display("FAIL host with %0d errors", failures);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL host: time limit");
    $finish;
  end

endmodule

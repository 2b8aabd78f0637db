// ============================================================================
// tb_ethernet.svh : RGMII PHY model, frame assembly and capture
// ============================================================================

// Included in a testbench module that declares phy_clk, the six rgmii_* pins
// and PHY_DELAY_PS.

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc;
    for (int b = 0; b < 8; b++) begin
      if (c[0] ^ value[b]) c = (c >> 1) ^ 32'hEDB88320;
      else c = c >> 1;
    end
    return c;
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] s;
    s = {1'b0, a} + {1'b0, b};
    return s[15:0] + {15'd0, s[16]};
  endfunction

  // ==========================================================================
  // Frame assembly
  // ==========================================================================
  // payload[] holds a UDP payload, frame[] the frame being assembled
  logic [7:0] payload [$];
  logic [7:0] frame [$];

  task automatic put16(input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  function automatic logic [15:0] frame_word(input int at);
    return {frame[at], (at + 1 < frame.size()) ? frame[at + 1] : 8'h00};
  endfunction

  // IPv4 and UDP around payload[]; a zero udp_sum_mode sends no UDP checksum
  task automatic build_udp(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                           input logic [31:0] source_ip, input logic [31:0] destination_ip,
                           input logic [15:0] source_port, input logic [15:0] destination_port,
                           input logic [15:0] identification, input logic [15:0] flags,
                           input int udp_sum_mode, input logic [15:0] ip_sum_error);
    logic [15:0] sum;
    int          udp_bytes;
    frame.delete();
    put48(destination_mac);
    put48(source_mac);
    put16(16'h0800);
    udp_bytes = 8 + payload.size();
    put16(16'h4500);
    put16(16'(20 + udp_bytes));
    put16(identification);
    put16(flags);
    put16(16'h4011);
    put16(16'h0000);
    put32(source_ip);
    put32(destination_ip);
    sum = 16'h0000;
    for (int i = 14; i < 34; i += 2) sum = ones_add(sum, frame_word(i));
    sum = ~sum ^ ip_sum_error;
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    put16(source_port);
    put16(destination_port);
    put16(16'(udp_bytes));
    put16(16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    if (udp_sum_mode != 0) begin
      sum = ones_add(16'h0011, 16'(udp_bytes));
      for (int i = 26; i < 34; i += 2) sum = ones_add(sum, frame_word(i));
      for (int i = 34; i < 34 + udp_bytes; i += 2) sum = ones_add(sum, frame_word(i));
      sum = ~sum;
      if (sum == 16'h0000) sum = 16'hFFFF;
      if (udp_sum_mode == 2) sum = sum ^ 16'h0100;
      frame[40] = sum[15:8];
      frame[41] = sum[7:0];
    end
  endtask

  // IPv4 options placed behind the header that build_udp wrote, with the
  // header length, total length and header checksum made good again
  logic [7:0] option_tail [$];

  task automatic add_ip_options(input logic [31:0] options);
    logic [15:0] total;
    logic [15:0] sum;

    option_tail.delete();
    while (frame.size() > 34) option_tail.push_front(frame.pop_back());
    put32(options);
    foreach (option_tail[i]) frame.push_back(option_tail[i]);

    total     = {frame[16], frame[17]} + 16'd4;
    frame[14] = 8'h46;
    frame[16] = total[15:8];
    frame[17] = total[7:0];
    frame[24] = 8'h00;
    frame[25] = 8'h00;
    sum = 16'h0000;
    for (int i = 14; i < 38; i += 2) sum = ones_add(sum, frame_word(i));
    sum = ~sum;
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
  endtask

  task automatic build_arp(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                           input logic [15:0] operation, input logic [47:0] sender_mac,
                           input logic [31:0] sender_ip, input logic [47:0] target_mac,
                           input logic [31:0] target_ip);
    frame.delete();
    put48(destination_mac);
    put48(source_mac);
    put16(16'h0806);
    put16(16'h0001);
    put16(16'h0800);
    put16(16'h0604);
    put16(operation);
    put48(sender_mac);
    put32(sender_ip);
    put48(target_mac);
    put32(target_ip);
  endtask

  // padding to 60 bytes and the FCS
  task automatic finish_frame(input logic [31:0] fcs_error);
    logic [31:0] crc;
    while (frame.size() < 60) frame.push_back(8'h00);
    crc = 32'hFFFFFFFF;
    foreach (frame[i]) crc = crc_step(crc, frame[i]);
    crc = ~crc ^ fcs_error;
    frame.push_back(crc[7:0]);
    frame.push_back(crc[15:8]);
    frame.push_back(crc[23:16]);
    frame.push_back(crc[31:24]);
  endtask

  // ==========================================================================
  // PHY receive side: data change with the PHY clock, RXC 2 ns later
  // ==========================================================================
  always @(phy_clk) rgmii_rxc <= #(PHY_DELAY_PS) phy_clk;

  task automatic phy_send(input int error_at);
    logic [7:0] value;
    for (int i = 0; i < 8 + frame.size(); i++) begin
      value = (i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : frame[i - 8];
      @(posedge phy_clk);
      rgmii_rxd    = value[3:0];
      rgmii_rx_ctl = 1'b1;
      @(negedge phy_clk);
      rgmii_rxd    = value[7:4];
      rgmii_rx_ctl = (error_at >= 0 && i - 8 == error_at) ? 1'b0 : 1'b1;
    end
    @(posedge phy_clk);
    rgmii_rxd    = 4'h0;
    rgmii_rx_ctl = 1'b0;
    repeat (12) @(posedge phy_clk);
  endtask

  // ==========================================================================
  // PHY transmit side: TXC delayed 2 ns inside the PHY
  // ==========================================================================
  logic       txc_delayed = 1'b0;
  logic [3:0] low_nibble;
  logic       tx_enable;
  logic       tx_error;
  logic [7:0] captured [$];
  int         frame_start [$];
  int         frame_bytes [$];
  int         gap_bytes [$];
  int         preamble_errors = 0;
  int         idle_count = 1000;
  logic [7:0] current [$];
  logic       in_frame = 1'b0;

  always @(rgmii_txc) txc_delayed <= #(PHY_DELAY_PS) rgmii_txc;

  always @(posedge txc_delayed) begin
    low_nibble = rgmii_txd;
    tx_enable  = rgmii_tx_ctl;
  end

  always @(negedge txc_delayed) begin
    tx_error = rgmii_tx_ctl ^ tx_enable;
    if (tx_error) preamble_errors++;
    if (tx_enable) begin
      if (!in_frame) begin
        gap_bytes.push_back(idle_count);
        current.delete();
      end
      in_frame = 1'b1;
      current.push_back({rgmii_txd, low_nibble});
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        idle_count = 0;
        for (int i = 0; i < 8 && i < current.size(); i++) begin
          if (current[i] != ((i == 7) ? 8'hD5 : 8'h55)) preamble_errors++;
        end
        frame_start.push_back(captured.size());
        frame_bytes.push_back(current.size() - 8);
        for (int i = 8; i < current.size(); i++) captured.push_back(current[i]);
        if ($test$plusargs("trace")) begin
          $write("phy: %0t ps: frame of %0d bytes:", $time, current.size() - 8);
          for (int i = 8; i < current.size() && i < 8 + 64; i++) $write(" %02h", current[i]);
          $write("\n");
        end
      end
      idle_count++;
    end
  end

  // ==========================================================================
  // Register protocol
  // ==========================================================================
  logic [7:0] expected_payload [$];

  task automatic request_begin(input logic [15:0] tag);
    payload.delete();
    expected_payload.delete();
    payload.push_back(tag[15:8]);
    payload.push_back(tag[7:0]);
    payload.push_back(8'h01);
    payload.push_back(8'h00);
    expected_payload.push_back(tag[15:8]);
    expected_payload.push_back(tag[7:0]);
    expected_payload.push_back(8'h01);
    expected_payload.push_back(8'h00);
  endtask

  task automatic request_command(input logic [7:0] operation, input logic [7:0] count,
                                 input logic [31:0] address);
    payload.push_back(operation);
    payload.push_back(count);
    payload.push_back(8'h00);
    payload.push_back(8'h00);
    for (int i = 3; i >= 0; i--) payload.push_back(address[8 * i +: 8]);
  endtask

  task automatic request_word(input logic [31:0] value);
    for (int i = 3; i >= 0; i--) payload.push_back(value[8 * i +: 8]);
  endtask

  task automatic answer_command(input logic [7:0] operation, input logic [7:0] count,
                                input logic [7:0] status, input logic [7:0] done,
                                input logic [31:0] address);
    expected_payload.push_back(operation);
    expected_payload.push_back(count);
    expected_payload.push_back(status);
    expected_payload.push_back(done);
    for (int i = 3; i >= 0; i--) expected_payload.push_back(address[8 * i +: 8]);
  endtask

  task automatic answer_word(input logic [31:0] value);
    for (int i = 3; i >= 0; i--) expected_payload.push_back(value[8 * i +: 8]);
  endtask

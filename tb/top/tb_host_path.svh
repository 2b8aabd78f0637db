// ============================================================================
// tb_host_path.svh : register setup and spy read-back over RGMII
// ============================================================================

  // ==========================================================================
  // Addresses, codes and limits
  // ==========================================================================
  localparam logic [47:0] BOARD_MAC            = 48'h02_00_00_52_47_4E;
  localparam logic [31:0] BOARD_IP             = 32'hC0_A8_01_32;
  localparam logic [15:0] BOARD_PORT           = 16'h5247;
  localparam logic [47:0] HOST_MAC             = 48'h00_1B_21_3A_4C_5D;
  localparam logic [31:0] HOST_IP              = 32'hC0_A8_01_0A;
  localparam logic [15:0] HOST_PORT            = 16'hC351;

  localparam logic [7:0]  READ                 = 8'h01;
  localparam logic [7:0]  WRITE                = 8'h02;
  localparam logic [7:0]  BLOCK_READ           = 8'h03;
  localparam logic [7:0]  BLOCK_WRITE          = 8'h04;
  localparam logic [7:0]  STATUS_OK            = 8'h00;
  localparam logic [7:0]  STATUS_BUSY          = 8'h01;
  localparam logic [7:0]  STATUS_SKIPPED       = 8'h03;

  localparam logic [31:0] REG_STATUS           = 32'h00008;
  localparam logic [31:0] REG_HOST_FRAMES      = 32'h000C0;
  localparam logic [31:0] REG_SPY_CONTROL      = 32'h20000;
  localparam logic [31:0] REG_SPY_STATUS       = 32'h20004;
  localparam logic [31:0] REG_SPY_OUTPUT_EVENT = 32'h20060;
  localparam logic [31:0] REG_SPY_OUTPUT       = 32'h24000;

  localparam int          BLOCK_WORDS          = 64;
  localparam int          BLOCKS_PER_REQUEST   = 3;       // 796 of the 976 payload bytes
  localparam int          RETRY_LIMIT          = 40;
  localparam int          POLL_LIMIT           = 100;
  localparam longint      RESPONSE_LIMIT_PS    = 40000000;
  localparam longint      PAUSE_PS             = 1000000;
  localparam longint      HOST_FINISH_LIMIT_PS = 200000000;

  logic        host_done = 1'b0;
  string       host_plant = "";
  logic [15:0] next_tag = 16'h0001;

  // expected port counters
  int          frames_sent     = 0;
  int          frames_spoiled  = 0;
  int          responses_taken = 0;
  int          replies_taken   = 0;
  int          host_retries    = 0;
  int          frames_dropped  = 0;

  // A planted fault shows that the checks bite: +host_plant=identity expects
  // a wrong identity, +host_plant=fcs spoils the first request's FCS and
  // still waits for its response.
  initial void'($value$plusargs("host_plant=%s", host_plant));

  // ==========================================================================
  // Requests in flight
  // ==========================================================================
  // Up to two requests are in flight, one running and one waiting, which is
  // what the board can hold. Each keeps its frame, for a repeat after busy,
  // and the expected payload of its response.
  int          open_words [$];
  int          status_bytes [$];

  logic [7:0]  pending_request [$];
  int          pending_request_bytes [$];
  logic [7:0]  pending_answer [$];
  int          pending_answer_bytes [$];
  int          pending_open [$];
  int          pending_open_count [$];
  int          pending_status [$];
  int          pending_status_count [$];
  int          pending_label [$];
  int          pending_tries [$];
  string       labels [256];
  int          label_count = 0;

  // payload of the last response taken
  logic [7:0]  answer [$];

  task automatic host_request();
    request_begin(next_tag);
    next_tag++;
    open_words.delete();
    status_bytes.delete();
  endtask

  task automatic expect_command(input logic [7:0] operation, input logic [7:0] count,
                                input logic [31:0] address);
    status_bytes.push_back(expected_payload.size() + 2);
    answer_command(operation, count, STATUS_OK, count, address);
  endtask

  // a read word whose value is checked by the caller from answer[]
  task automatic expect_open_word();
    open_words.push_back(expected_payload.size());
    answer_word(32'd0);
  endtask

  function automatic logic [31:0] answer_word_at(input int at);
    if (at + 3 >= answer.size()) return 32'hXXXXXXXX;
    return {answer[at], answer[at + 1], answer[at + 2], answer[at + 3]};
  endfunction

  task automatic send_request(input string label);
    logic [31:0] fcs_error;

    labels[label_count % 256] = label;
    pending_label.push_back(label_count % 256);
    label_count++;
    pending_tries.push_back(0);
    foreach (expected_payload[i]) pending_answer.push_back(expected_payload[i]);
    pending_answer_bytes.push_back(expected_payload.size());
    foreach (open_words[i]) pending_open.push_back(open_words[i]);
    pending_open_count.push_back(open_words.size());
    foreach (status_bytes[i]) pending_status.push_back(status_bytes[i]);
    pending_status_count.push_back(status_bytes.size());

    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, next_tag, 16'h0000,
              1, 16'h0000);
    fcs_error = 32'd0;
    if (host_plant == "fcs" && label_count == 1) fcs_error = 32'h0000_0100;
    finish_frame(fcs_error);
    foreach (frame[i]) pending_request.push_back(frame[i]);
    pending_request_bytes.push_back(frame.size());
    phy_send(-1);
    if (fcs_error == 32'd0) frames_sent++;
    else frames_spoiled++;

    while (pending_label.size() > 1) take_response();
  endtask

  task automatic drain();
    while (pending_label.size() > 0) take_response();
  endtask

  // ==========================================================================
  // Responses
  // ==========================================================================
  task automatic wait_frame(input string name, output logic arrived);
    longint limit;
    limit = $time + RESPONSE_LIMIT_PS;
    while (frame_start.size() <= responses_taken + replies_taken && $time < limit) #(CYCLE_PS);
    arrived = frame_start.size() > responses_taken + replies_taken;
    check(arrived, $sformatf("host %s: no response within %0d us", name, RESPONSE_LIMIT_PS / 1000000));
  endtask

  // compares frame[] with the next frame the PHY took from the board
  task automatic compare_frame(input string name, input int index);
    int    start;
    int    differ;
    string part;

    // A payload difference is shown ahead of the checksum it spoils.
    start  = frame_start[index];
    differ = -1;
    for (int i = 42; i < frame.size() - 4 && i < frame_bytes[index] && differ < 0; i++) begin
      if (captured[start + i] !== frame[i]) differ = i;
    end
    for (int i = 0; i < frame.size() && i < frame_bytes[index] && differ < 0; i++) begin
      if (captured[start + i] !== frame[i]) differ = i;
    end
    check(frame_bytes[index] == frame.size(),
          $sformatf("host %s: response of %0d bytes, expected %0d", name, frame_bytes[index], frame.size()));
    if (differ >= 0) begin
      part = "";
      if (differ >= frame.size() - 4) part = " (FCS)";
      else if (differ >= 42) part = $sformatf(" (payload byte %0d)", differ - 42);
      check(1'b0, $sformatf("host %s: byte %0d%s is %02h, expected %02h", name, differ, part,
                            captured[start + differ], frame[differ]));
    end else if (frame_bytes[index] == frame.size()) begin
      checks_passed++;
    end
    check(gap_bytes[index] >= 12, $sformatf("host %s: gap of %0d bytes before the response", name,
                                            gap_bytes[index]));
  endtask

  // Kept in the module, because Icarus fails on queues local to this task.
  int          open_at [$];
  int          status_at [$];
  logic [7:0]  request [$];

  task automatic take_response();
    string       name;
    int          label;
    int          length;
    int          count;
    int          tries;
    int          index;
    int          at;
    logic        arrived;
    logic        busy;
    logic        understood;

    open_at.delete();
    status_at.delete();
    request.delete();
    label  = pending_label.pop_front();
    tries  = pending_tries.pop_front();
    name   = labels[label];
    length = pending_answer_bytes.pop_front();
    payload.delete();
    repeat (length) payload.push_back(pending_answer.pop_front());
    count = pending_open_count.pop_front();
    repeat (count) open_at.push_back(pending_open.pop_front());
    count = pending_status_count.pop_front();
    repeat (count) status_at.push_back(pending_status.pop_front());
    count = pending_request_bytes.pop_front();
    repeat (count) request.push_back(pending_request.pop_front());

    answer.delete();
    wait_frame(name, arrived);
    if (!arrived) return;
    index = responses_taken + replies_taken;
    responses_taken++;

    // Open words are taken from the response, and the expected frame is
    // built around them, so the checksums and the FCS are still checked.
    if (frame_bytes[index] >= 46 + length) begin
      for (int i = 0; i < length; i++) answer.push_back(captured[frame_start[index] + 42 + i]);
      foreach (open_at[i]) for (int b = 0; b < 4; b++) payload[open_at[i] + b] = answer[open_at[i] + b];
    end

    // A busy answer stops the request, so it is repeated whole.
    busy       = 1'b0;
    understood = answer.size() == length;
    foreach (status_at[i]) begin
      if (understood) begin
        at = status_at[i];
        if (answer[at] == STATUS_BUSY) busy = 1'b1;
        else if (answer[at] != STATUS_OK && answer[at] != STATUS_SKIPPED) understood = 1'b0;
      end
    end
    if (busy && understood) begin
      host_retries++;
      if (tries >= RETRY_LIMIT) begin
        check(1'b0, $sformatf("host %s: still busy after %0d repeats", name, tries));
        return;
      end
      #(PAUSE_PS);
      frame.delete();
      foreach (request[i]) frame.push_back(request[i]);
      pending_label.push_back(label);
      pending_tries.push_back(tries + 1);
      for (int i = 0; i < length; i++) pending_answer.push_back(payload[i]);
      pending_answer_bytes.push_back(length);
      foreach (open_at[i]) pending_open.push_back(open_at[i]);
      pending_open_count.push_back(open_at.size());
      foreach (status_at[i]) pending_status.push_back(status_at[i]);
      pending_status_count.push_back(status_at.size());
      foreach (request[i]) pending_request.push_back(request[i]);
      pending_request_bytes.push_back(request.size());
      phy_send(-1);
      frames_sent++;
      return;
    end

    build_udp(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, BOARD_PORT, HOST_PORT, 16'h0000, 16'h4000,
              1, 16'h0000);
    finish_frame(32'd0);
    compare_frame(name, index);
  endtask

  task automatic host_arp();
    logic arrived;

    build_arp(48'hFFFF_FFFF_FFFF, HOST_MAC, 16'h0001, HOST_MAC, HOST_IP, 48'h0, BOARD_IP);
    finish_frame(32'd0);
    phy_send(-1);
    frames_sent++;

    build_arp(HOST_MAC, BOARD_MAC, 16'h0002, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP);
    finish_frame(32'd0);
    wait_frame("ARP request", arrived);
    if (!arrived) return;
    replies_taken++;
    compare_frame("ARP request", responses_taken + replies_taken - 1);
  endtask

  // ==========================================================================
  // Setup
  // ==========================================================================
  logic       bank_listed [2];
  logic       wanted_bank = 1'b0;
  logic [7:0] enable_value = 8'hFF;

  task automatic load_bank(input logic bank);
    int          first;
    logic [31:0] address;
    longint      started;
    real         rate;

    started = $time;
    for (int entry = 0; entry < 1024; entry += BLOCK_WORDS) begin
      if (entry % (BLOCK_WORDS * BLOCKS_PER_REQUEST) == 0) begin
        host_request();
        first = entry;
      end
      address = REG_WEIGHT_BASE + bank * 32'h1000 + entry * 4;
      request_command(BLOCK_WRITE, 8'(BLOCK_WORDS), address);
      for (int e = 0; e < BLOCK_WORDS; e++) request_word({24'd0, weight_image[bank][entry + e]});
      expect_command(BLOCK_WRITE, 8'(BLOCK_WORDS), address);
      if (entry + BLOCK_WORDS == 1024 || (entry + BLOCK_WORDS) % (BLOCK_WORDS * BLOCKS_PER_REQUEST) == 0) begin
        send_request($sformatf("bank %0d entries %0d to %0d", bank, first, entry + BLOCK_WORDS - 1));
      end
    end
    drain();

    // from the first request sent to the last response taken, repeats included
    rate = 1024.0e6 / real'($time - started);
    note($sformatf("bank %0d loaded over the host port: 1024 words in %0d ns, %0d ps per word",
                   bank, ($time - started) / 1000, ($time - started) / 1024));
    note($sformatf("weight load of bank %0d over the host port: 1,024 words in %0.2f us, %0.2f M words/s, %0d repeated after busy",
                   bank, real'($time - started) / 1.0e6, rate, host_retries));
  endtask

  task automatic host_setup();
    logic [63:0] item;
    int          kind;
    int          index;
    logic [31:0] value;
    logic [7:0]  threshold_expected;

    threshold_expected = 8'h80;
    bank_listed[0]     = 1'b0;
    bank_listed[1]     = 1'b0;
    for (int i = 0; i < setup_count; i++) begin
      item  = setup_list[i];
      kind  = item[63:56];
      index = item[55:32];
      value = item[31:0];
      case (kind)
        SETUP_OFFSET:    offset_cycles[index] = value;
        SETUP_THRESHOLD: threshold_value = value[7:0];
        SETUP_WEIGHT: begin
          weight_image[index[10]][index[9:0]] = value[7:0];
          bank_listed[index[10]] = 1'b1;
        end
        SETUP_ACTIVATE:  wanted_bank = value[0];
        SETUP_ENABLE:    enable_value = value[7:0];
        default:         check(1'b0, $sformatf("setup item %0d has unknown kind %0d", i, kind));
      endcase
      if (kind == SETUP_THRESHOLD) threshold_expected = value[7:0];
    end
    check(action_count == 0, $sformatf("host path: %0d timed actions not run over the host port", action_count));

    // The receive path leaves reset a few rgmii_rxc cycles after the host
    // domain, and a frame already running then is skipped.
    #(PAUSE_PS);
    host_arp();

    // identity, offsets and threshold, then the wanted bank made inactive
    host_request();
    request_command(READ, 8'd1, REG_IDENTITY);
    expect_command(READ, 8'd1, REG_IDENTITY);
    answer_word(host_plant == "identity" ? BOARD_IDENTITY ^ 32'h1 : BOARD_IDENTITY);
    request_command(BLOCK_WRITE, 8'd8, REG_OFFSET_BASE);
    for (int s = 0; s < 8; s++) request_word(32'(offset_cycles[s]));
    expect_command(BLOCK_WRITE, 8'd8, REG_OFFSET_BASE);
    request_command(WRITE, 8'd1, REG_THRESHOLD);
    request_word({24'd0, threshold_expected});
    expect_command(WRITE, 8'd1, REG_THRESHOLD);
    request_command(BLOCK_READ, 8'd8, REG_OFFSET_BASE);
    expect_command(BLOCK_READ, 8'd8, REG_OFFSET_BASE);
    for (int s = 0; s < 8; s++) answer_word(32'(offset_cycles[s]));
    request_command(READ, 8'd1, REG_THRESHOLD);
    expect_command(READ, 8'd1, REG_THRESHOLD);
    answer_word({24'd0, threshold_expected});
    send_request("identity, offsets and threshold");
    drain();
    threshold_value = threshold_expected;

    // An activation is refused while the link domain is in reset, and weights
    // until 32 reg_clk cycles after it and after an activation.
    wait_status(32'h0000_0100, "link domain out of reset");
    if (active_bank == wanted_bank) begin
      host_request();
      request_command(WRITE, 8'd1, REG_ACTIVATE);
      request_word({31'd0, ~wanted_bank});
      expect_command(WRITE, 8'd1, REG_ACTIVATE);
      request_command(READ, 8'd1, REG_ACTIVATE);
      expect_command(READ, 8'd1, REG_ACTIVATE);
      answer_word({31'd0, ~wanted_bank});
      send_request("activation of the other bank");
      drain();
      active_bank = ~wanted_bank;
    end
    check(bank_listed[wanted_bank], $sformatf("host path: the case gives no weights for bank %0d", wanted_bank));
    wait_status(32'h0000_4000 << wanted_bank, $sformatf("bank %0d free for writes", wanted_bank));
    load_bank(wanted_bank);

    host_request();
    request_command(WRITE, 8'd1, REG_ACTIVATE);
    request_word({31'd0, wanted_bank});
    expect_command(WRITE, 8'd1, REG_ACTIVATE);
    request_command(WRITE, 8'd1, REG_ENABLE);
    request_word({24'd0, enable_value});
    expect_command(WRITE, 8'd1, REG_ENABLE);
    request_command(BLOCK_READ, 8'd2, REG_THRESHOLD);
    expect_command(BLOCK_READ, 8'd2, REG_THRESHOLD);
    answer_word({24'd0, threshold_expected});
    answer_word({31'd0, wanted_bank});
    request_command(READ, 8'd1, REG_ENABLE);
    expect_command(READ, 8'd1, REG_ENABLE);
    answer_word({24'd0, enable_value});
    send_request("activation and enable");
    drain();
    active_bank = wanted_bank;

    note($sformatf("setup over the host port: %0d requests, %0d repeated after busy", label_count,
                   host_retries));
  endtask

  // ==========================================================================
  // Standby bank, freeze and read-back while the case runs
  // ==========================================================================
  // STATUS is read until the bits of mask are all clear
  task automatic wait_status(input logic [31:0] mask, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      host_request();
      request_command(READ, 8'd1, REG_STATUS);
      expect_command(READ, 8'd1, REG_STATUS);
      expect_open_word();
      send_request("status");
      drain();
      status = answer_word_at(12);
      if ((status & mask) === 32'd0) begin
        note($sformatf("%s after %0d status reads", what, poll + 1));
        return;
      end
      #(PAUSE_PS);
    end
    check(1'b0, $sformatf("host path: not %s after %0d status reads", what, POLL_LIMIT));
  endtask

  task automatic read_back_output();
    logic [31:0] spy_status;
    logic [31:0] newest;
    logic [31:0] descriptor;
    logic [15:0] k;
    logic [63:0] got;
    logic [63:0] want;
    logic [31:0] address;
    int          slot;
    int          count;
    int          first;
    int          words;
    int          frozen_after;

    host_request();
    request_command(WRITE, 8'd1, REG_SPY_CONTROL);
    request_word(32'd1);
    expect_command(WRITE, 8'd1, REG_SPY_CONTROL);
    send_request("freeze");
    drain();

    // status, newest events and the eight output descriptors
    frozen_after = -1;
    for (int poll = 0; poll < POLL_LIMIT && frozen_after < 0; poll++) begin
      host_request();
      request_command(BLOCK_READ, 8'd3, REG_SPY_STATUS);
      expect_command(BLOCK_READ, 8'd3, REG_SPY_STATUS);
      repeat (3) expect_open_word();
      request_command(BLOCK_READ, 8'd8, REG_SPY_OUTPUT_EVENT);
      expect_command(BLOCK_READ, 8'd8, REG_SPY_OUTPUT_EVENT);
      repeat (8) expect_open_word();
      send_request("spy status");
      drain();
      spy_status = answer_word_at(12);
      if (spy_status[1] === 1'b1) frozen_after = poll + 1;
      else #(PAUSE_PS);
    end
    check(frozen_after > 0, $sformatf("output ring not frozen after %0d status reads", POLL_LIMIT));
    if (frozen_after < 0) return;

    newest     = answer_word_at(20);
    slot       = (spy_status[14:12] + 3'd7) % 8;
    descriptor = answer_word_at(32 + 4 * slot);
    note($sformatf("output ring frozen, spy status %08h, newest %08h, slot %0d descriptor %08h",
                   spy_status, newest, slot, descriptor));

    k = newest[15:0] - numbering_shift[segment(event_count - 1)];
    check(newest[16] === 1'b1 && numbering_known[segment(event_count - 1)] && k < event_count &&
          !event_ignored(k),
          $sformatf("spy newest output event %08h is no compared case event", newest));
    if (!(newest[16] === 1'b1 && numbering_known[segment(event_count - 1)] && k < event_count)) return;

    first = event_table[k][31:0];
    count = event_table[k][43:32];
    check(descriptor[31] && descriptor[24] && !descriptor[25] && descriptor[23:16] == count &&
          descriptor[15:0] == newest[15:0],
          $sformatf("spy output slot %0d descriptor %08h, expected held, complete, %0d entries of event %0d",
                    slot, descriptor, count, newest[15:0]));

    // every entry as two words, low half first
    host_request();
    for (int w = 0; w < 2 * count; w += BLOCK_WORDS) begin
      words   = (2 * count - w < BLOCK_WORDS) ? 2 * count - w : BLOCK_WORDS;
      address = REG_SPY_OUTPUT + slot * 32'h400 + w * 4;
      request_command(BLOCK_READ, 8'(words), address);
      expect_command(BLOCK_READ, 8'(words), address);
      repeat (words) expect_open_word();
    end
    send_request($sformatf("spy output slot %0d", slot));
    drain();

    for (int n = 0; n < count; n++) begin
      at_entry(n, got);
      want = expected_words[first + n];
      if (n == 0) want[15:0] = want[15:0] + numbering_shift[segment(k)];
      check(got === want, $sformatf("spy output event %0d (case event %0d) word %0d: got %016h expected %016h",
                                    newest[15:0], k, n, got, want));
    end
    note($sformatf("spy output of case event %0d read back over the host port, %0d words", k, count));
  endtask

  // entry n of the read-back, its words after the 4 header bytes and one
  // 8-byte command header for each block of 64 words
  task automatic at_entry(input int n, output logic [63:0] value);
    int at;
    at = 4 + 8 * ((2 * n) / BLOCK_WORDS + 1) + 8 * n;
    value = {answer_word_at(at + 4), answer_word_at(at)};
  endtask

  task automatic read_port_counters();
    host_request();
    request_command(BLOCK_READ, 8'd5, REG_HOST_FRAMES);
    expect_command(BLOCK_READ, 8'd5, REG_HOST_FRAMES);
    answer_word(32'(frames_sent + 1));
    answer_word(32'(frames_spoiled));
    answer_word(32'(responses_taken));
    answer_word(32'(responses_taken + replies_taken));
    answer_word(32'(frames_dropped));
    send_request("port counters");
    drain();
  endtask

  // ==========================================================================
  // Register request with IPv4 options
  // ==========================================================================
  // With +host_options a THRESHOLD write goes out with an IPv4 header of six
  // words (options 01 01 01 00, both checksums good). The board must drop it
  // without a response, count it in HOST_FRAMES and HOST_DROPPED, and keep
  // THRESHOLD.
  localparam logic [31:0] IP_OPTIONS   = 32'h0101_0100;
  localparam longint      DROP_WAIT_PS = 20000000;

  logic host_options = 1'b0;

  initial host_options = $test$plusargs("host_options");

  // HOST_FRAMES to HOST_DROPPED and THRESHOLD
  task automatic read_drop_state(input string name, output logic [4:0][31:0] counts,
                                 output logic [31:0] threshold);
    host_request();
    request_command(BLOCK_READ, 8'd5, REG_HOST_FRAMES);
    expect_command(BLOCK_READ, 8'd5, REG_HOST_FRAMES);
    repeat (5) expect_open_word();
    request_command(READ, 8'd1, REG_THRESHOLD);
    expect_command(READ, 8'd1, REG_THRESHOLD);
    expect_open_word();
    send_request(name);
    drain();
    for (int i = 0; i < 5; i++) counts[i] = answer_word_at(12 + 4 * i);
    threshold = answer_word_at(40);
  endtask

  task automatic options_request();
    logic [4:0][31:0] counts_before;
    logic [4:0][31:0] counts_after;
    logic [31:0]      threshold;
    logic [7:0]       written;
    longint           sent_at;
    int               answers;

    read_drop_state("port counters before the IPv4 options request", counts_before, threshold);

    written = threshold_value ^ 8'h5A;
    request_begin(next_tag);
    request_command(WRITE, 8'd1, REG_THRESHOLD);
    request_word({24'd0, written});
    build_udp(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, BOARD_PORT, next_tag, 16'h0000,
              1, 16'h0000);
    next_tag++;
    add_ip_options(IP_OPTIONS);
    finish_frame(32'd0);
    phy_send(-1);
    sent_at = $time;
    frames_sent++;
    frames_dropped++;

    // A response that comes all the same is taken, so the later ones still
    // line up with their requests.
    wait_until(sent_at + DROP_WAIT_PS);
    answers = frame_start.size() - responses_taken - replies_taken;
    responses_taken += answers;
    check(answers == 0,
          $sformatf("IPv4 options request (IHL 6) writing THRESHOLD: %0d responses within %0d us, expected none, the request dropped",
                    answers, DROP_WAIT_PS / 1000000));

    read_drop_state("port counters after the IPv4 options request", counts_after, threshold);
    note($sformatf("IPv4 options request: HOST_FRAMES %0d to %0d, HOST_DROPPED %0d to %0d, THRESHOLD %0d",
                   counts_before[0], counts_after[0], counts_before[4], counts_after[4], threshold));
    check(threshold == {24'd0, threshold_value},
          $sformatf("IPv4 options request (IHL 6) writing %0d to THRESHOLD: THRESHOLD reads %0d after it, expected %0d unchanged",
                    written, threshold, threshold_value));
    check(counts_after[4] - counts_before[4] == 32'd1,
          $sformatf("IPv4 options request (IHL 6) to BOARD_PORT: HOST_DROPPED grew by %0d, expected 1",
                    counts_after[4] - counts_before[4]));
    check(counts_after[0] - counts_before[0] == 32'd2,
          $sformatf("IPv4 options request (IHL 6) to BOARD_PORT: HOST_FRAMES grew by %0d over it and the counter read after it, expected 2",
                    counts_after[0] - counts_before[0]));
  endtask

  task automatic host_during_case();
    int     last;
    longint limit;

    // The freeze is sent as soon as the last compared event has left the
    // lanes, so that it lands before the next header opens another event.
    last = event_count - 1;
    while (last > 0 && event_ignored(last)) last--;
    limit = event_grid(last) + LATENCY_PS + EVENT_PS;
    while (!event_seen[last] && $time < limit) #(CYCLE_PS);
    read_back_output();

    // the standby bank, a copy of the active one unless the case gives it
    wait_status(32'h0000_4000 << ~wanted_bank, $sformatf("bank %0d free for writes", ~wanted_bank));
    if (!bank_listed[~wanted_bank]) begin
      for (int e = 0; e < 1024; e++) weight_image[~wanted_bank][e] = weight_image[wanted_bank][e];
    end
    load_bank(~wanted_bank);
    note("standby bank loaded over the host port");

    if (host_options) options_request();
    read_port_counters();
    check(preamble_errors == 0, $sformatf("host port: %0d preamble or TX_ER errors", preamble_errors));
    note($sformatf("host port: %0d frames sent, %0d responses, %0d repeated after busy",
                   frames_sent + frames_spoiled, responses_taken + replies_taken, host_retries));
    host_done = 1'b1;
  endtask

  // ==========================================================================
  // Event counters across a reference loss
  // ==========================================================================
  // With +counters_probe the headers and reference losses are read from the
  // event counters half a period before the first reference loss and again
  // after the last event, both between two headers. A relock must not clear
  // the counts that explain it, so the second reading must hold the first
  // one, the headers seen in between and the loss.
  localparam logic [19:0] REG_EVENTS_SENT       = 20'h00040;
  localparam logic [19:0] REG_EVENTS_INCOMPLETE = 20'h00044;
  localparam logic [19:0] REG_REFERENCE_LOSSES  = 20'h0004C;

  task automatic read_event_counts(output logic [31:0] headers, output logic [31:0] losses);
    logic [1:0]  status;
    logic [31:0] sent;
    logic [31:0] incomplete;
    logic        answered [3];

    register_access(1'b0, REG_EVENTS_SENT, 32'd0, status, sent, answered[0]);
    register_access(1'b0, REG_EVENTS_INCOMPLETE, 32'd0, status, incomplete, answered[1]);
    register_access(1'b0, REG_REFERENCE_LOSSES, 32'd0, status, losses, answered[2]);
    check(answered[0] && answered[1] && answered[2], "event counters: a read was not answered");
    headers = sent + incomplete;
  endtask

  initial begin : event_counters
    logic [63:0] item;
    longint      loss_at;
    longint      read_at;
    int          losses;
    int          seen_before;
    int          seen_after;
    logic [31:0] headers [2];
    logic [31:0] counted_losses [2];

    wait (case_loaded);
    if ($test$plusargs("counters_probe")) begin
      loss_at = -1;
      losses  = 0;
      for (int i = 0; i < action_count; i++) begin
        item = action_list[i];
        if (item[63:56] == ACTION_REFERENCE && !item[32]) begin
          if (loss_at < 0) loss_at = symbol_time(item[31:0]);
          losses++;
        end
      end
      check(loss_at >= 0, "event counters: the case has no reference loss");

      if (loss_at >= 0) begin
        read_at = event_grid((loss_at - event_grid(0)) / EVENT_PS) - EVENT_PS / 2;
        wait_until(read_at);
        seen_before = events_seen;
        read_event_counts(headers[0], counted_losses[0]);

        wait_until(event_grid(event_count - 1) + LATENCY_PS + EVENT_PS / 2);
        seen_after = events_seen;
        read_event_counts(headers[1], counted_losses[1]);

        note($sformatf("event counters: %0d headers and %0d losses before the loss, %0d and %0d after the relock, %0d headers seen in between",
                       headers[0], counted_losses[0], headers[1], counted_losses[1], seen_after - seen_before));
        check(counted_losses[1] - counted_losses[0] == 32'(losses),
              $sformatf("event counters: %0d reference losses counted across the case, %0d made",
                        counted_losses[1] - counted_losses[0], losses));
        check(headers[1] >= headers[0] && headers[1] - headers[0] == 32'(seen_after - seen_before),
              $sformatf("event counters: %0d headers counted before the loss and %0d after the relock, %0d seen in between",
                        headers[0], headers[1], seen_after - seen_before));
      end
    end
  end

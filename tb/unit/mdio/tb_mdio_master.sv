// ============================================================================
// tb_mdio_master.sv : PHY management master testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_mdio_master;

  localparam int     CLOCK_PERIOD_PS = 16000;
  localparam int     POLL_CYCLES    = 16384;
  localparam int     FRAME_CYCLES   = 64 * 32;
  localparam longint TIME_LIMIT_PS  = 64'd40_000_000_000;

  localparam logic [4:0] PHY_ZERO   = 5'd0;
  localparam logic [4:0] PHY_LOW    = 5'd1;
  localparam logic [4:0] PHY_POLLED = 5'd5;
  localparam logic [4:0] PHY_ABSENT = 5'd9;
  localparam logic [4:0] PHY_LATE   = 5'd12;
  localparam logic [4:0] PHY_HIGH   = 5'd31;

  // ==========================================================================
  // Clock, reset and unit
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  initial forever #(CLOCK_PERIOD_PS / 2) clk = ~clk;

  logic        command_valid = 1'b0;
  logic [26:0] command = '0;
  logic        command_refused;
  logic        poll_enable = 1'b0;
  logic [4:0]  poll_address = PHY_POLLED;
  logic [15:0] read_data;
  logic        busy;
  logic        no_answer;
  logic        link_up;
  logic        poll_valid;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;
  wire         mdio;

  mdio_master #(.POLL_CYCLES(POLL_CYCLES)) dut (
    .clk             (clk),
    .rst             (rst),
    .command_valid   (command_valid),
    .command         (command),
    .command_refused (command_refused),
    .poll_enable     (poll_enable),
    .poll_address    (poll_address),
    .read_data       (read_data),
    .busy            (busy),
    .no_answer       (no_answer),
    .link_up         (link_up),
    .poll_valid      (poll_valid),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio)
  );

  mdio_phy #(.CLOCK_PERIOD_PS(CLOCK_PERIOD_PS)) phy (
    .mdc        (mdc),
    .master_oe  (mdio_oe),
    .master_out (mdio_out),
    .busy       (busy),
    .mdio       (mdio)
  );

  // ==========================================================================
  // Checks on every cycle
  // ==========================================================================
  int     errors = 0;
  int     checked = 0;
  longint cycle = 0;
  int     idle_cycles = 0;

  function automatic void fail(string text);
    errors++;
    $display("FAIL %0t ps: %s", $time, text);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (command_refused && !command_valid)
        fail("command_refused without command_valid");
      if (command_valid && busy && !command_refused)
        fail("command accepted while BUSY");
      idle_cycles = busy ? 0 : idle_cycles + 1;
      if (idle_cycles >= 2 && (mdc || mdio_oe))
        fail($sformatf("between frames MDC is %b and the master drives MDIO %b", mdc, mdio_oe));
    end
  end

  initial begin
    #(TIME_LIMIT_PS);
    $display("FAIL tb_mdio_master: time limit");
    $finish;
  end

  // ==========================================================================
  // Commands
  // ==========================================================================
  function automatic logic [26:0] read_of(logic [4:0] address, logic [4:0] register);
    return {1'b1, address, register, 16'h0000};
  endfunction

  function automatic logic [26:0] write_of(logic [4:0] address, logic [4:0] register, logic [15:0] data);
    return {1'b0, address, register, data};
  endfunction

  task automatic send(input logic [26:0] value, output logic refused);
    @(negedge clk);
    command       = value;
    command_valid = 1'b1;
    #1;
    refused = command_refused;
    @(posedge clk);
    #1;
    command_valid = 1'b0;
    command       = ~value;
    if (!refused && !busy)
      fail("BUSY not set the cycle after an accepted command");
  endtask

  task automatic wait_idle(int limit);
    int count;
    count = 0;
    while (busy && count < limit) begin
      @(posedge clk);
      count++;
    end
    #1;
    if (busy)
      fail($sformatf("BUSY still set after %0d cycles", limit));
  endtask

  task automatic wait_frames(int target, longint limit);
    longint start;
    start = cycle;
    while (phy.frame_count < target && cycle - start < limit)
      @(posedge clk);
    if (phy.frame_count < target)
      fail($sformatf("no frame within %0d cycles", limit));
  endtask

  task automatic expect_frame(logic read, logic [4:0] address, logic [4:0] register, logic [15:0] data,
                              string name);
    mdio_phy_pkg::frame_t frame;
    if (phy.frames.size() == 0) begin
      fail($sformatf("%s: no frame recorded", name));
      return;
    end
    frame = phy.frames.pop_front();
    checked++;
    if (frame.read !== read || frame.phy !== address || frame.register !== register || frame.data !== data)
      fail($sformatf("%s: frame %s PHY %0d register %0d data %h, expected %s %0d %0d %h", name,
                     frame.read ? "read" : "write", frame.phy, frame.register, frame.data,
                     read ? "read" : "write", address, register, data));
  endtask

  // Runs one accepted command and checks its frame, BUSY and the status.
  task automatic run(logic [26:0] value, string name);
    logic        refused;
    logic        read;
    logic [4:0]  address;
    logic [4:0]  register;
    logic [15:0] expected_data;
    logic        expected_absent;
    logic [15:0] line_data;
    int          frames_before;
    longint      fall;
    mdio_phy_pkg::frame_t frame;

    read     = value[26];
    address  = value[25:21];
    register = value[20:16];
    if (read) begin
      expected_absent = phy.mode[address] != mdio_phy_pkg::ANSWER;
      expected_data   = expected_absent ? 16'hFFFF : phy.registers[address][register];
      line_data       = phy.mode[address] == mdio_phy_pkg::SILENT ? 16'hFFFF : phy.registers[address][register];
    end else begin
      expected_absent = no_answer;
      expected_data   = read_data;
      line_data       = value[15:0];
    end

    wait_idle(3 * FRAME_CYCLES);
    frames_before = phy.frame_count;
    send(value, refused);
    if (refused) begin
      fail($sformatf("%s: refused while idle", name));
      return;
    end

    wait_frames(frames_before + 1, 2 * FRAME_CYCLES);
    if (phy.frames.size() == 0)
      return;
    frame = phy.frames[0];
    expect_frame(read, address, register, line_data, name);

    // A poll that fell due during the frame may follow without a gap
    #1;
    for (int n = 0; n < FRAME_CYCLES && busy && !phy.in_frame; n++) begin
      @(posedge clk);
      #1;
    end
    fall = $time;
    if (busy && !(phy.in_frame && poll_enable))
      fail($sformatf("%s: BUSY still set %0d ps after the last MDC rise", name, fall - frame.last_rise));
    else if (!busy && (fall < frame.last_rise + 15 * CLOCK_PERIOD_PS || fall > frame.last_rise + 34 * CLOCK_PERIOD_PS))
      fail($sformatf("%s: BUSY fell %0d ps after the last MDC rise", name, fall - frame.last_rise));
    if (read_data !== expected_data || no_answer !== expected_absent)
      fail($sformatf("%s: read data %h NO_ANSWER %b, expected %h %b", name, read_data, no_answer,
                     expected_data, expected_absent));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_reset();
    repeat (4) @(posedge clk);
    #1;
    if (busy || mdc || mdio_oe || poll_valid)
      fail($sformatf("in reset BUSY %b MDC %b drive %b POLL_VALID %b", busy, mdc, mdio_oe, poll_valid));
    @(negedge clk);
    rst = 1'b0;
    repeat (3 * POLL_CYCLES) @(posedge clk);
    #1;
    if (phy.frame_count != 0)
      fail("frame sent with the poll disabled");
    if (busy || mdc || mdio_oe || poll_valid)
      fail($sformatf("after reset BUSY %b MDC %b drive %b POLL_VALID %b", busy, mdc, mdio_oe, poll_valid));
  endtask

  task automatic test_write_and_read();
    run(write_of(PHY_LOW, 5'd4, 16'hA5C3), "write 1.4");
    run(read_of(PHY_LOW, 5'd4), "read 1.4");
    run(write_of(PHY_HIGH, 5'd31, 16'h8001), "write 31.31");
    run(read_of(PHY_HIGH, 5'd31), "read 31.31");
    run(read_of(PHY_ZERO, 5'd0), "read 0.0");
    run(write_of(PHY_ZERO, 5'd17, 16'h0000), "write 0.17");
    run(write_of(PHY_ZERO, 5'd18, 16'hFFFF), "write 0.18");
    run(read_of(PHY_ZERO, 5'd18), "read 0.18");
    if (phy.registers[PHY_LOW][4] !== 16'hA5C3 || phy.registers[PHY_HIGH][31] !== 16'h8001)
      fail("write data not in the PHY");
  endtask

  task automatic test_no_answer();
    phy.registers[PHY_LATE][3] = 16'h1234;
    run(read_of(PHY_ABSENT, 5'd2), "read of an absent PHY");
    run(write_of(PHY_LOW, 5'd5, 16'h0F0F), "write after no answer");
    if (!no_answer || read_data !== 16'hFFFF)
      fail("a write changed the read status");
    run(read_of(PHY_LOW, 5'd4), "read after no answer");
    run(read_of(PHY_LATE, 5'd3), "read with the turnaround high");
    run(read_of(PHY_LOW, 5'd5), "read 1.5");
  endtask

  task automatic test_refused();
    logic refused;
    int   frames_before;

    wait_idle(3 * FRAME_CYCLES);
    frames_before = phy.frame_count;
    send(write_of(PHY_POLLED, 5'd7, 16'h1111), refused);
    if (refused)
      fail("first command refused");
    send(read_of(PHY_LOW, 5'd1), refused);
    if (!refused)
      fail("command in the cycle after an accepted one not refused");
    repeat (500) @(posedge clk);
    send(write_of(PHY_POLLED, 5'd7, 16'h2222), refused);
    if (!refused)
      fail("command during a frame not refused");
    repeat (FRAME_CYCLES - 600) @(posedge clk);
    send(write_of(PHY_LOW, 5'd8, 16'h3333), refused);
    if (!refused)
      fail("command near the end of a frame not refused");

    wait_idle(2 * FRAME_CYCLES);
    repeat (3 * FRAME_CYCLES) @(posedge clk);
    if (phy.frame_count != frames_before + 1)
      fail($sformatf("%0d frames after refused commands, expected 1", phy.frame_count - frames_before));
    expect_frame(1'b0, PHY_POLLED, 5'd7, 16'h1111, "frame running during refusals");
    phy.frames.delete();
    if (phy.registers[PHY_POLLED][7] !== 16'h1111)
      fail("refused command changed the PHY register");
  endtask

  task automatic test_random(int count);
    logic [4:0] addresses [6] = '{PHY_ZERO, PHY_LOW, PHY_POLLED, PHY_ABSENT, PHY_LATE, PHY_HIGH};
    for (int n = 0; n < count; n++) begin
      logic [4:0]  address;
      logic [4:0]  register;
      logic [15:0] data;
      address  = addresses[$urandom_range(5)];
      register = 5'($urandom_range(31));
      data     = 16'($urandom);
      if ($urandom_range(1))
        run(read_of(address, register), $sformatf("random %0d read", n));
      else
        run(write_of(address, register, data), $sformatf("random %0d write", n));
    end
  endtask

  function automatic longint first_frame_start();
    mdio_phy_pkg::frame_t frame;
    frame = phy.frames[0];
    return frame.first_rise;
  endfunction

  task automatic test_poll();
    logic   refused;
    int     frames_before;
    longint start [$];
    longint period;

    wait_idle(3 * FRAME_CYCLES);
    phy.frames.delete();
    if (poll_valid)
      fail("POLL_VALID set before any poll");

    // First two polls, link up then down
    phy.registers[PHY_POLLED][1] = 16'h796D;
    poll_enable = 1'b1;
    frames_before = phy.frame_count;
    wait_frames(frames_before + 1, POLL_CYCLES + 2 * FRAME_CYCLES);
    start.push_back(first_frame_start());
    expect_frame(1'b1, PHY_POLLED, 5'd1, 16'h796D, "first poll");
    wait_idle(FRAME_CYCLES);
    if (!link_up || !poll_valid)
      fail($sformatf("after a poll with bit 2 set LINK_UP %b POLL_VALID %b", link_up, poll_valid));

    phy.registers[PHY_POLLED][1] = 16'h796B;
    wait_frames(frames_before + 2, POLL_CYCLES + 2 * FRAME_CYCLES);
    start.push_back(first_frame_start());
    expect_frame(1'b1, PHY_POLLED, 5'd1, 16'h796B, "second poll");
    wait_idle(FRAME_CYCLES);
    if (link_up || !poll_valid)
      fail($sformatf("after a poll with bit 2 clear LINK_UP %b POLL_VALID %b", link_up, poll_valid));

    period = (start[1] - start[0]) / CLOCK_PERIOD_PS;
    if (period < POLL_CYCLES - 128 || period > POLL_CYCLES + 128)
      fail($sformatf("poll period %0d cycles, expected %0d", period, POLL_CYCLES));

    // Host command during a poll frame
    phy.registers[PHY_POLLED][1] = 16'h0004;
    while (!phy.in_frame)
      @(posedge clk);
    frames_before = phy.frame_count;
    repeat (200) @(posedge clk);
    send(write_of(PHY_LOW, 5'd9, 16'hBEEF), refused);
    if (!refused)
      fail("command during a poll frame not refused");
    wait_frames(frames_before + 1, 2 * FRAME_CYCLES);
    expect_frame(1'b1, PHY_POLLED, 5'd1, 16'h0004, "poll with a refused command");
    wait_idle(FRAME_CYCLES);
    if (!link_up)
      fail("LINK_UP not set by the poll");
    run(write_of(PHY_LOW, 5'd9, 16'hBEEF), "command after a poll");

    // Host frame over the poll time
    frames_before = phy.frame_count;
    wait_frames(frames_before + 1, POLL_CYCLES + 2 * FRAME_CYCLES);
    start.push_back(first_frame_start());
    expect_frame(1'b1, PHY_POLLED, 5'd1, 16'h0004, "poll before a host frame");
    while (cycle < start[2] / CLOCK_PERIOD_PS + POLL_CYCLES - 1000)
      @(posedge clk);
    phy.registers[PHY_POLLED][1] = 16'h0000;
    frames_before = phy.frame_count;
    run(write_of(PHY_LOW, 5'd10, 16'hC0DE), "command over the poll time");
    wait_frames(frames_before + 2, POLL_CYCLES + 2 * FRAME_CYCLES);
    expect_frame(1'b1, PHY_POLLED, 5'd1, 16'h0000, "poll after a host frame");
    wait_idle(FRAME_CYCLES);
    if (link_up)
      fail("LINK_UP not cleared by the poll after a host frame");

    // New address, then disabled
    poll_address = PHY_LOW;
    phy.registers[PHY_LOW][1] = 16'h0004;
    frames_before = phy.frame_count;
    wait_frames(frames_before + 1, POLL_CYCLES + 2 * FRAME_CYCLES);
    expect_frame(1'b1, PHY_LOW, 5'd1, 16'h0004, "poll of a new address");
    wait_idle(FRAME_CYCLES);
    if (!link_up)
      fail("LINK_UP not set by the poll of the new address");

    poll_enable = 1'b0;
    wait_idle(2 * FRAME_CYCLES);
    frames_before = phy.frame_count;
    repeat (3 * POLL_CYCLES) @(posedge clk);
    if (phy.frame_count != frames_before)
      fail("poll frame after the poll was disabled");
    phy.frames.delete();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    phy.mode[PHY_ZERO]   = mdio_phy_pkg::ANSWER;
    phy.mode[PHY_LOW]    = mdio_phy_pkg::ANSWER;
    phy.mode[PHY_POLLED] = mdio_phy_pkg::ANSWER;
    phy.mode[PHY_HIGH]   = mdio_phy_pkg::ANSWER;
    phy.mode[PHY_LATE]   = mdio_phy_pkg::TURNAROUND_HIGH;

    $display("test reset");
    test_reset();
    $display("test write_and_read");
    test_write_and_read();
    $display("test no_answer");
    test_no_answer();
    $display("test refused");
    test_refused();
    $display("test random");
    test_random(40);
    $display("test poll");
    test_poll();

    errors += phy.errors;
    if (checked < 60)
      fail($sformatf("only %0d frames checked", checked));
    if (errors == 0)
      $display("PASS tb_mdio_master, %0d frames checked", checked);
    else
      $display("FAIL tb_mdio_master, %0d errors", errors);
    $finish;
  end

endmodule

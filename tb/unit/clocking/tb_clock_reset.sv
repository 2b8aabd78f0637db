// ============================================================================
// tb_clock_reset.sv : divider phase after relock and reference watchdog
// ============================================================================

`timescale 1ps / 1ps

module tb_clock_reset;

  localparam int  RELOCKS        = 6;
  localparam real REF_PERIOD     = 10000.0;
  localparam real BUDGET         = 100.0e6;   // reference return to tx_rst release

  // ==========================================================================
  // Reference and oscillator
  // ==========================================================================
  logic ref_clk = 1'b0;
  logic osc_clk = 1'b0;
  bit   ref_on  = 1'b1;
  real  last_ref_rise = 0.0;

  initial begin
    #3100;
    forever begin
      if (ref_on) begin
        ref_clk = 1'b1;
        last_ref_rise = $realtime;
      end
      #5000;
      ref_clk = 1'b0;
      #5000;
    end
  end

  // 25 MHz, 25 ppm slow, unrelated phase
  initial begin
    #777;
    forever #20000.5 osc_clk = ~osc_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [2:0] hold_reset = 3'b000;
  logic [1:0] rx_eclk;
  logic       link_clk;
  logic       link_io_rst;
  logic       tx_eclk;
  logic       tx_clk;
  logic       tx_io_rst;
  logic       core_clk;
  logic       host_clk;
  logic       reg_clk;
  logic       osc_rst;
  logic       link_reset_request;
  logic       tx_reset_request;
  logic       core_reset_request;
  logic       host_reset_request;
  logic [6:0] clock_status;
  logic       reference_lost;
  logic       link_rst;
  logic       tx_rst;
  logic       core_rst;
  logic       host_rst;
  logic       reg_rst;

  clock_reset dut (
    .ref_clk            (ref_clk),
    .osc_clk            (osc_clk),
    .hold_reset         (hold_reset),
    .rx_eclk            (rx_eclk),
    .link_clk           (link_clk),
    .link_io_rst        (link_io_rst),
    .tx_eclk            (tx_eclk),
    .tx_clk             (tx_clk),
    .tx_io_rst          (tx_io_rst),
    .core_clk           (core_clk),
    .host_clk           (host_clk),
    .reg_clk            (reg_clk),
    .osc_rst            (osc_rst),
    .link_reset_request (link_reset_request),
    .tx_reset_request   (tx_reset_request),
    .core_reset_request (core_reset_request),
    .host_reset_request (host_reset_request),
    .clock_status       (clock_status),
    .reference_lost     (reference_lost)
  );

  reset_sync link_sync (.clk (link_clk), .reset_request (link_reset_request), .rst (link_rst));
  reset_sync tx_sync   (.clk (tx_clk),   .reset_request (tx_reset_request),   .rst (tx_rst));
  reset_sync core_sync (.clk (core_clk), .reset_request (core_reset_request), .rst (core_rst));
  reset_sync host_sync (.clk (host_clk), .reset_request (host_reset_request), .rst (host_rst));
  reset_sync reg_sync  (.clk (reg_clk),  .reset_request (host_reset_request), .rst (reg_rst));

  // ==========================================================================
  // Checks
  // ==========================================================================
  int  errors      = 0;
  int  link_starts = 0;
  int  retries     = 0;
  int  losses      = 0;

  always @(posedge osc_clk) if (reference_lost) losses++;
  real link_phase;
  real tx_phase;

  // divided clock edges against the last reference edge, while out of reset
  always @(posedge link_clk) begin
    link_phase = $realtime - last_ref_rise;
    if (!link_rst && ref_on && link_phase != 7500.0) begin
      errors++;
      $display("FAIL link_clk rises %0.3f ns after the reference, expected 7.5", link_phase / 1000.0);
    end
  end

  always @(posedge tx_clk) begin
    tx_phase = $realtime - last_ref_rise;
    if (!tx_rst && ref_on && tx_phase != 2500.0) begin
      errors++;
      $display("FAIL tx_clk rises %0.3f ns after the reference, expected 2.5", tx_phase / 1000.0);
    end
  end

  // release order: link before tx, core before host
  always @(negedge tx_rst) if (link_rst) begin
    errors++;
    $display("FAIL tx released before link");
  end

  always @(negedge host_rst) if (core_rst) begin
    errors++;
    $display("FAIL host released before core");
  end

  always @(negedge reg_rst) if (core_rst) begin
    errors++;
    $display("FAIL register domain released before core");
  end

  // reg_clk at 62.5 MHz, rising with every other host_clk edge, within the
  // picosecond rounding of the PLL model
  real host_last = -1.0;
  real reg_last  = -1.0;
  real host_gap;
  int  reg_edges = 0;

  always @(posedge host_clk) host_last = $realtime;

  always @(posedge reg_clk) begin
    if (!reg_rst && reg_last >= 0.0) begin
      reg_edges++;
      if ($realtime - reg_last < 15998.0 || $realtime - reg_last > 16002.0) begin
        errors++;
        $display("FAIL reg_clk period %0.3f ns, expected 16", ($realtime - reg_last) / 1000.0);
      end
      host_gap = $realtime - host_last;
      if (host_gap > 3.0 && host_gap < 7997.0) begin
        errors++;
        $display("FAIL reg_clk rises %0.3f ns after host_clk", host_gap / 1000.0);
      end
    end
    reg_last = $realtime;
  end

  always @(negedge link_rst) begin
    link_starts++;
    retries += dut.link_align.attempts + dut.tx_align.attempts;
    $display("%0.3f us: link out of reset, %0d + %0d divider restarts", $realtime / 1.0e6,
             dut.link_align.attempts, dut.tx_align.attempts);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  real stop_time;
  real return_time;
  real detect;
  real relock;
  real worst_detect = 0.0;
  real worst_relock = 0.0;

  initial begin
    wait (!tx_rst && !host_rst && !reg_rst);
    $display("%0.3f us: all domains out of reset", $realtime / 1.0e6);
    if (core_rst || link_rst) begin
      errors++;
      $display("FAIL core or link still in reset");
    end

    for (int n = 0; n < RELOCKS; n++) begin
      #((5 + 3 * n) * 1.0e6);

      // Stopped reference. On odd rounds the PLLs are made to keep LOCK high,
      // as a device may for a while, so only the watchdog can see the loss.
      stop_time = $realtime;
      ref_on    = 1'b0;
      if (n % 2 == 1) begin
        force dut.link_locked = 1'b1;
        force dut.tx_locked   = 1'b1;
      end
      fork
        begin
          wait (link_rst && tx_rst && !dut.reference_ok);
          detect = $realtime - stop_time;
        end
        begin
          #20.0e6;
          detect = -1.0;
        end
      join_any
      disable fork;
      if (detect < 0.0) begin
        errors++;
        $display("FAIL stopped reference not detected within 20 us");
      end else if (detect > worst_detect) begin
        worst_detect = detect;
      end
      if (core_rst || host_rst || reg_rst) begin
        errors++;
        $display("FAIL core or host reset by a reference loss");
      end

      #((4 + n) * 1.0e6);
      wait (!ref_clk);
      return_time = $realtime;
      ref_on      = 1'b1;
      release dut.link_locked;
      release dut.tx_locked;

      fork
        begin
          wait (!tx_rst);
          relock = $realtime - return_time;
        end
        begin
          #(BUDGET);
          relock = -1.0;
        end
      join_any
      disable fork;
      if (relock < 0.0) begin
        errors++;
        $display("FAIL no relock within %0.1f us", BUDGET / 1.0e6);
      end else if (relock > worst_relock) begin
        worst_relock = relock;
      end
      $display("%0.3f us: relock %0d, loss seen after %0.2f us, tx released %0.2f us after return",
               $realtime / 1.0e6, n, detect / 1.0e6, relock / 1.0e6);
    end

    #5.0e6;
    if (losses != RELOCKS) begin
      errors++;
      $display("FAIL %0d reference losses counted, expected %0d", losses, RELOCKS);
    end
    if (reg_edges < 1000) begin
      errors++;
      $display("FAIL %0d reg_clk edges checked", reg_edges);
    end
    if (link_starts != RELOCKS + 1) begin
      errors++;
      $display("FAIL %0d link starts, expected %0d", link_starts, RELOCKS + 1);
    end
    $display("tb_clock_reset: worst loss detection %0.2f us, worst relock %0.2f us, %0d divider restarts",
             worst_detect / 1.0e6, worst_relock / 1.0e6, retries);
    if (errors == 0) $display("PASS tb_clock_reset: %0d relocks, divider phase fixed every time", RELOCKS);
    else $display("FAIL tb_clock_reset: %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// EHXPLLL.v : simulation model of the ECP5 general-purpose PLL
// ============================================================================

`timescale 1ps / 1ps

module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  parameter CLKI_DIV         = 1;
  parameter CLKFB_DIV        = 1;
  parameter CLKOP_DIV        = 8;
  parameter CLKOS_DIV        = 8;
  parameter CLKOS2_DIV       = 8;
  parameter CLKOS3_DIV       = 8;
  parameter CLKOP_ENABLE     = "ENABLED";
  parameter CLKOS_ENABLE     = "DISABLED";
  parameter CLKOS2_ENABLE    = "DISABLED";
  parameter CLKOS3_ENABLE    = "DISABLED";
  parameter CLKOP_CPHASE     = 0;
  parameter CLKOS_CPHASE     = 0;
  parameter CLKOS2_CPHASE    = 0;
  parameter CLKOS3_CPHASE    = 0;
  parameter CLKOP_FPHASE     = 0;
  parameter CLKOS_FPHASE     = 0;
  parameter CLKOS2_FPHASE    = 0;
  parameter CLKOS3_FPHASE    = 0;
  parameter FEEDBK_PATH      = "CLKOP";
  parameter CLKOP_TRIM_POL   = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL   = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA  = "DIVA";
  parameter OUTDIVIDER_MUXB  = "DIVB";
  parameter OUTDIVIDER_MUXC  = "DIVC";
  parameter OUTDIVIDER_MUXD  = "DIVD";
  parameter PLL_LOCK_MODE    = 0;
  parameter PLL_LOCK_DELAY   = 200;
  parameter STDBY_ENABLE     = "DISABLED";
  parameter REFIN_RESET      = "DISABLED";
  parameter SYNC_ENABLE      = "DISABLED";
  parameter INT_LOCK_STICKY  = "ENABLED";
  parameter DPHASE_SOURCE    = "DISABLED";
  parameter PLLRST_ENA       = "DISABLED";
  parameter INTFB_WAKE       = "DISABLED";

  // The feedback output named by FEEDBK_PATH is aligned to CLKI, and the other
  // outputs keep a fixed phase to it, taken from CPHASE and FPHASE counted in
  // VCO cycles from a common origin. CLKFB is not used. Dynamic phase
  // stepping, standby and the clock enables are not modelled.
  //
  // input_delay_ps delays CLKI inside the model, as the route of the
  // reference to a PLL that takes it through the fabric does. A testbench
  // sets it by hierarchical reference.
  //
  // The lock time is an assumed figure (10 us), not a datasheet value. It can
  // be changed with the LOCK_TIME_US parameter or for every instance with
  // +pll_lock_us=<value>.
  // Outputs stay low until LOCK rises and drop with it when RST is asserted or
  // CLKI stops or leaves its period by more than 2 %.

  parameter real LOCK_TIME_US = 10.0;

  // ==========================================================================
  // Divider and phase set-up
  // ==========================================================================
  integer feedback_div;
  real    feedback_phase;
  real    ratio  [0:3];
  real    offset [0:3];
  reg     enabled [0:3];
  real    lock_time_ps;
  real    lock_time_arg;
  real    input_delay_ps = 0.0;

  function real vco_phase(input integer cphase, input integer fphase);
    vco_phase = cphase + fphase / 8.0;
  endfunction

  initial begin
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") begin
      feedback_div   = CLKOS_DIV;
      feedback_phase = vco_phase(CLKOS_CPHASE, CLKOS_FPHASE);
    end else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") begin
      feedback_div   = CLKOS2_DIV;
      feedback_phase = vco_phase(CLKOS2_CPHASE, CLKOS2_FPHASE);
    end else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") begin
      feedback_div   = CLKOS3_DIV;
      feedback_phase = vco_phase(CLKOS3_CPHASE, CLKOS3_FPHASE);
    end else begin
      feedback_div   = CLKOP_DIV;
      feedback_phase = vco_phase(CLKOP_CPHASE, CLKOP_FPHASE);
    end

    // output cycles per CLKI cycle, and delay in output cycles
    ratio[0]  = (CLKFB_DIV * feedback_div * 1.0) / (CLKI_DIV * CLKOP_DIV);
    ratio[1]  = (CLKFB_DIV * feedback_div * 1.0) / (CLKI_DIV * CLKOS_DIV);
    ratio[2]  = (CLKFB_DIV * feedback_div * 1.0) / (CLKI_DIV * CLKOS2_DIV);
    ratio[3]  = (CLKFB_DIV * feedback_div * 1.0) / (CLKI_DIV * CLKOS3_DIV);
    offset[0] = (vco_phase(CLKOP_CPHASE,  CLKOP_FPHASE)  - feedback_phase) / CLKOP_DIV;
    offset[1] = (vco_phase(CLKOS_CPHASE,  CLKOS_FPHASE)  - feedback_phase) / CLKOS_DIV;
    offset[2] = (vco_phase(CLKOS2_CPHASE, CLKOS2_FPHASE) - feedback_phase) / CLKOS2_DIV;
    offset[3] = (vco_phase(CLKOS3_CPHASE, CLKOS3_FPHASE) - feedback_phase) / CLKOS3_DIV;
    enabled[0] = (CLKOP_ENABLE  == "ENABLED");
    enabled[1] = (CLKOS_ENABLE  == "ENABLED");
    enabled[2] = (CLKOS2_ENABLE == "ENABLED");
    enabled[3] = (CLKOS3_ENABLE == "ENABLED");

    lock_time_ps = LOCK_TIME_US * 1.0e6;
    if ($value$plusargs("pll_lock_us=%f", lock_time_arg)) lock_time_ps = lock_time_arg * 1.0e6;
  end

  // ==========================================================================
  // Input monitor and lock
  // ==========================================================================
  real    last_edge;
  real    period;
  real    good_since;
  reg     input_good;
  reg     locked;
  reg     running;
  integer good_edges;

  initial begin
    last_edge  = -1.0;
    period     = 0.0;
    good_since = 0.0;
    input_good = 1'b0;
    locked     = 1'b0;
    running    = 1'b0;
    good_edges = 0;
  end

  task drop_lock;
    begin
      locked     = 1'b0;
      running    = 1'b0;
      input_good = 1'b0;
      good_edges = 0;
    end
  endtask

  always @(posedge RST) drop_lock;

  always @(posedge CLKI) begin : input_edge
    real interval;
    if (last_edge >= 0.0) begin
      interval = $realtime - last_edge;
      if (period > 0.0 && (interval > 1.02 * period || interval < 0.98 * period)) begin
        if (locked) drop_lock;
        good_edges = 0;
      end else begin
        good_edges = good_edges + 1;
      end
      period = interval;
    end
    last_edge = $realtime;

    if (!RST && good_edges >= 4 && !input_good) begin
      input_good = 1'b1;
      good_since = $realtime;
    end
    if (RST) input_good = 1'b0;

    if (input_good && !locked && $realtime - good_since >= lock_time_ps) begin
      locked = 1'b1;
      restart_phase;
    end
    if (locked) schedule_period;
  end

  // a stopped input is seen 2.5 periods after its last edge
  always begin
    #1000;
    if (period > 0.0 && last_edge >= 0.0 && $realtime - last_edge > 2.5 * period) begin
      if (locked || input_good) drop_lock;
      period    = 0.0;
      last_edge = -1.0;
    end
  end

  // ==========================================================================
  // Output edges
  // ==========================================================================
  // Every CLKI edge moves the anchor of each output: its time and the output
  // phase there, counted in output cycles without wrapping. A generator per
  // output sleeps until the next half cycle at the last measured period, so
  // the outputs follow a slowly drifting input.
  reg  [3:0] raw;
  real       anchor_time;
  real       anchor_period;
  real       anchor_phase [0:3];
  integer    i;

  initial begin
    raw           = 4'b0;
    anchor_time   = 0.0;
    anchor_period = 1.0;
    for (i = 0; i < 4; i = i + 1) anchor_phase[i] = 0.0;
  end

  task restart_phase;
    begin
      for (i = 0; i < 4; i = i + 1) anchor_phase[i] = -offset[i] - ratio[i];
    end
  endtask

  task schedule_period;
    begin
      for (i = 0; i < 4; i = i + 1) anchor_phase[i] = anchor_phase[i] + ratio[i];
      anchor_time   = $realtime + input_delay_ps;
      anchor_period = period;
      running       = 1'b1;
    end
  endtask

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : outputs
      real    now_phase;
      real    edge_time;
      integer half;
      integer last_half;

      initial last_half = -2147483647;

      always begin
        wait (running && enabled[g]);
        now_phase = anchor_phase[g] + ($realtime - anchor_time) * ratio[g] / anchor_period;
        half      = $rtoi($floor(2.0 * now_phase + 1.0e-6)) + 1;
        if (half <= last_half && half > last_half - 4) half = last_half + 1;
        edge_time = anchor_time + (half / 2.0 - anchor_phase[g]) * anchor_period / ratio[g];
        if (edge_time - $realtime < 1.0) edge_time = $realtime + 1.0;
        #(edge_time - $realtime);
        if (running) raw[g] = ((half % 2) == 0);
        last_half = half;
      end
    end
  endgenerate

  assign CLKOP    = raw[0] & running;
  assign CLKOS    = raw[1] & running;
  assign CLKOS2   = raw[2] & running;
  assign CLKOS3   = raw[3] & running;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (FEEDBK_PATH == "CLKOS") ? CLKOS : CLKOP;

endmodule

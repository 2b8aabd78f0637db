// ============================================================================
// clock_reset.sv : PLLs, edge clocks, dividers and domain resets
// ============================================================================

module clock_reset (
  input  logic       ref_clk,
  input  logic       osc_clk,
  input  logic [2:0] hold_reset,        // reg_clk levels: link, tx, core

  output logic [1:0] rx_eclk,           // [0] bank 7, [1] bank 6
  output logic       link_clk,
  output logic       link_io_rst,       // IDDRX2F RST, follows the divider reset
  output logic       tx_eclk,
  output logic       tx_clk,
  output logic       tx_io_rst,         // ODDRX2F RST, follows the divider reset
  output logic       core_clk,
  output logic       host_clk,
  output logic       reg_clk,

  // Domain reset requests, osc_clk, to one reset_sync per domain
  output logic       osc_rst,
  output logic       power_reset_request,  // power-up only, for state that domain resets keep
  output logic       link_reset_request,
  output logic       tx_reset_request,
  output logic       core_reset_request,
  output logic       host_reset_request,

  output logic [6:0] clock_status,      // osc_clk levels
  output logic       reference_lost     // osc_clk, one cycle
);

  // ==========================================================================
  // Power-on reset, osc_clk
  // ==========================================================================
  /* verilator lint_off PROCASSINIT */
  logic [3:0] power_on      = '0;
  logic       power_on_hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_clk) begin
    if (power_on != 4'hF) power_on <= power_on + 1'b1;
    power_on_hold <= (power_on != 4'hF);
  end

  assign osc_rst = power_on_hold;

  // A copy of its own, as osc_rst is a synchronous reset elsewhere
  /* verilator lint_off PROCASSINIT */
  logic power_request = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_clk) power_request <= power_on_hold;

  assign power_reset_request = power_request;

  // ==========================================================================
  // PLL_LINK and PLL_TX
  // ==========================================================================
  // PLL_LINK and PLL_LOCAL are placed at the PLLs whose dedicated inputs take
  // the reference and the oscillator. PLL_TX takes the lower-right PLL, next
  // to bank 3, and gets the reference through the fabric.
  // VCO 600 MHz. CLKOS (100 MHz) is the feedback, so it is aligned to the
  // reference. CLKOP (200 MHz) is set 1.5 VCO cycles (2.5 ns) off it, so
  // every edge clock edge lies half-way between two CLKOS edges.
  // CLKOS2 (100 MHz) clocks divider_phase on a global buffer. It is set 0.75
  // VCO cycles (1.25 ns) after CLKOS, which centres the samples between the
  // toggle's possible edges once the toggle's clock-to-output and route
  // (about 1 ns) are added.
  logic reference_pll_rst;
  logic link_pll_eclk;
  logic link_feedback_clk;
  logic link_sample_clk;
  logic link_pll_lock;
  logic tx_pll_eclk;
  logic tx_feedback_clk;
  logic tx_sample_clk;
  logic tx_pll_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X1/Y4/EHXPLL_UL" *) EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (3),
    .CLKOS_DIV     (6),
    .CLKOS2_DIV    (6),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (4),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (0),
    .CLKOS2_CPHASE (5),
    .CLKOS2_FPHASE (6),
    .FEEDBK_PATH   ("CLKOS")
  ) pll_link (
    .CLKI          (ref_clk),
    .CLKFB         (link_feedback_clk),
    .PHASESEL1     (1'b0),
    .PHASESEL0     (1'b0),
    .PHASEDIR      (1'b0),
    .PHASESTEP     (1'b0),
    .PHASELOADREG  (1'b0),
    .STDBY         (1'b0),
    .PLLWAKESYNC   (1'b0),
    .RST           (reference_pll_rst),
    .ENCLKOP       (1'b0),
    .ENCLKOS       (1'b0),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0),
    .CLKOP         (link_pll_eclk),
    .CLKOS         (link_feedback_clk),
    .CLKOS2        (link_sample_clk),
    .CLKOS3        (),
    .LOCK          (link_pll_lock),
    .INTLOCK       (),
    .REFCLK        (),
    .CLKINTFB      ()
  );

  (* BEL = "X124/Y94/EHXPLL_LR" *) EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (3),
    .CLKOS_DIV     (6),
    .CLKOS2_DIV    (6),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (4),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (0),
    .CLKOS2_CPHASE (5),
    .CLKOS2_FPHASE (6),
    .FEEDBK_PATH   ("CLKOS")
  ) pll_tx (
    .CLKI          (ref_clk),
    .CLKFB         (tx_feedback_clk),
    .PHASESEL1     (1'b0),
    .PHASESEL0     (1'b0),
    .PHASEDIR      (1'b0),
    .PHASESTEP     (1'b0),
    .PHASELOADREG  (1'b0),
    .STDBY         (1'b0),
    .PLLWAKESYNC   (1'b0),
    .RST           (reference_pll_rst),
    .ENCLKOP       (1'b0),
    .ENCLKOS       (1'b0),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0),
    .CLKOP         (tx_pll_eclk),
    .CLKOS         (tx_feedback_clk),
    .CLKOS2        (tx_sample_clk),
    .CLKOS3        (),
    .LOCK          (tx_pll_lock),
    .INTLOCK       (),
    .REFCLK        (),
    .CLKINTFB      ()
  );

  // ==========================================================================
  // PLL_LOCAL
  // ==========================================================================
  // VCO 750 MHz from the 25 MHz oscillator, CLKOP 75 MHz feedback, CLKOS
  // 125 MHz, CLKOS2 62.5 MHz
  logic local_pll_rst;
  logic local_pll_lock;

  (* BEL = "X125/Y4/EHXPLL_UR" *) EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (3),
    .CLKOP_DIV     (10),
    .CLKOS_DIV     (6),
    .CLKOS2_DIV    (12),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (9),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (0),
    .CLKOS2_CPHASE (11),
    .CLKOS2_FPHASE (0),
    .FEEDBK_PATH   ("CLKOP")
  ) pll_local (
    .CLKI          (osc_clk),
    .CLKFB         (core_clk),
    .PHASESEL1     (1'b0),
    .PHASESEL0     (1'b0),
    .PHASEDIR      (1'b0),
    .PHASESTEP     (1'b0),
    .PHASELOADREG  (1'b0),
    .STDBY         (1'b0),
    .PLLWAKESYNC   (1'b0),
    .RST           (local_pll_rst),
    .ENCLKOP       (1'b0),
    .ENCLKOS       (1'b0),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0),
    .CLKOP         (core_clk),
    .CLKOS         (host_clk),
    .CLKOS2        (reg_clk),
    .CLKOS3        (),
    .LOCK          (local_pll_lock),
    .INTLOCK       (),
    .REFCLK        (),
    .CLKINTFB      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Edge clocks and dividers
  // ==========================================================================
  // One gate per bank. The keep attribute stops the two link gates, which
  // have the same inputs, from being merged into one.
  logic link_stop;
  logic link_divider_rst;
  logic tx_stop;
  logic tx_divider_rst;

  (* keep *) ECLKSYNCB link_gate_bank7 (
    .ECLKI (link_pll_eclk),
    .STOP  (link_stop),
    .ECLKO (rx_eclk[0])
  );

  (* keep *) ECLKSYNCB link_gate_bank6 (
    .ECLKI (link_pll_eclk),
    .STOP  (link_stop),
    .ECLKO (rx_eclk[1])
  );

  (* keep *) ECLKSYNCB tx_gate_bank3 (
    .ECLKI (tx_pll_eclk),
    .STOP  (tx_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(
    .DIV     ("2.0")
  ) link_divider (
    .CLKI    (rx_eclk[0]),
    .RST     (link_divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (link_clk)
  );

  CLKDIVF #(
    .DIV     ("2.0")
  ) tx_divider (
    .CLKI    (tx_eclk),
    .RST     (tx_divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  assign link_io_rst = link_divider_rst;
  assign tx_io_rst   = tx_divider_rst;

  // ==========================================================================
  // Divider phase against the reference
  // ==========================================================================
  // link_clk must rise 2.5 ns before the reference edge and tx_clk 2.5 ns
  // after it, so a link_clk launch reaches a tx_clk flop 5 ns later.
  logic link_second_half_sample;
  logic tx_second_half_sample;

  divider_phase link_phase (
    .divided_clk (link_clk),
    .sample_clk  (link_sample_clk),
    .second_half (link_second_half_sample)
  );

  divider_phase tx_phase (
    .divided_clk (tx_clk),
    .sample_clk  (tx_sample_clk),
    .second_half (tx_second_half_sample)
  );

  // ==========================================================================
  // Inputs to osc_clk
  // ==========================================================================
  logic       link_locked;
  logic       tx_locked;
  logic       local_locked;
  logic       link_second_half;
  logic       tx_second_half;
  logic [2:0] hold_reset_osc;

  sync_bit #(.WIDTH(5)) osc_inputs_sync (
    .clk (osc_clk),
    .rst (osc_rst),
    .d   ({link_pll_lock, tx_pll_lock, local_pll_lock,
           link_second_half_sample, tx_second_half_sample}),
    .q   ({link_locked, tx_locked, local_locked, link_second_half, tx_second_half})
  );

  sync_bit #(.WIDTH(3)) hold_reset_sync (
    .clk (osc_clk),
    .rst (osc_rst),
    .d   (hold_reset),
    .q   (hold_reset_osc)
  );

  // ==========================================================================
  // Reference watchdog
  // ==========================================================================
  logic reference_ok;

  reference_watchdog watchdog (
    .ref_clk        (ref_clk),
    .osc_clk        (osc_clk),
    .osc_rst        (osc_rst),
    .reference_ok   (reference_ok),
    .reference_lost (reference_lost)
  );

  // ==========================================================================
  // Divider alignment
  // ==========================================================================
  logic       align_enable;
  logic       link_aligned;
  logic       link_failed;
  logic       link_stop_next;
  logic       link_divider_rst_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] link_attempts;
  logic       tx_aligned;
  logic       tx_failed;
  logic       tx_stop_next;
  logic       tx_divider_rst_next;
  logic [7:0] tx_attempts;
  /* verilator lint_on UNUSEDSIGNAL */

  divider_align #(
    .TARGET      (1'b1)
  ) link_align (
    .osc_clk     (osc_clk),
    .osc_rst     (osc_rst),
    .enable      (align_enable),
    .second_half (link_second_half),
    .eclk_stop   (link_stop_next),
    .divider_rst (link_divider_rst_next),
    .aligned     (link_aligned),
    .failed      (link_failed),
    .attempts    (link_attempts)
  );

  divider_align #(
    .TARGET      (1'b0)
  ) tx_align (
    .osc_clk     (osc_clk),
    .osc_rst     (osc_rst),
    .enable      (align_enable),
    .second_half (tx_second_half),
    .eclk_stop   (tx_stop_next),
    .divider_rst (tx_divider_rst_next),
    .aligned     (tx_aligned),
    .failed      (tx_failed),
    .attempts    (tx_attempts)
  );

  always_ff @(posedge osc_clk) begin
    link_stop        <= link_stop_next;
    link_divider_rst <= link_divider_rst_next;
    tx_stop          <= tx_stop_next;
    tx_divider_rst   <= tx_divider_rst_next;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  clock_sequencer sequencer (
    .osc_clk            (osc_clk),
    .osc_rst            (osc_rst),
    .reference_ok       (reference_ok),
    .link_locked        (link_locked),
    .tx_locked          (tx_locked),
    .local_locked       (local_locked),
    .link_aligned       (link_aligned),
    .tx_aligned         (tx_aligned),
    .link_failed        (link_failed),
    .tx_failed          (tx_failed),
    .hold_reset         (hold_reset_osc),
    .reference_pll_rst  (reference_pll_rst),
    .local_pll_rst      (local_pll_rst),
    .align_enable       (align_enable),
    .link_reset_request (link_reset_request),
    .tx_reset_request   (tx_reset_request),
    .core_reset_request (core_reset_request),
    .host_reset_request (host_reset_request)
  );

  // ==========================================================================
  // Status levels
  // ==========================================================================
  // Registered here, as reg_clk reads them through a synchronizer and the
  // state decodes of divider_align can glitch while a state changes.
  always_ff @(posedge osc_clk) begin
    clock_status <= {link_failed || tx_failed, tx_aligned, link_aligned,
                     local_locked, tx_locked, link_locked, reference_ok};
  end

endmodule

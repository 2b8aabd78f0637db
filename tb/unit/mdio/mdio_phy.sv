// ============================================================================
// mdio_phy.sv : clause 22 PHY model with frame checks
// ============================================================================

`timescale 1ps / 1ps

package mdio_phy_pkg;

  typedef enum logic [1:0] {ANSWER, SILENT, TURNAROUND_HIGH} mode_t;

  typedef struct packed {
    logic        read;
    logic [4:0]  phy;
    logic [4:0]  register;
    logic [15:0] data;
    longint      first_rise;
    longint      last_rise;
  } frame_t;

endpackage

module mdio_phy
  import mdio_phy_pkg::*;
#(
  parameter int CLOCK_PERIOD_PS = 16000
) (
  input  logic        mdc,
  input  logic        master_oe,
  input  logic        master_out,
  input  logic        busy,
  output wire         mdio
);

  localparam int MDC_PERIOD_PS = 32 * CLOCK_PERIOD_PS;

  // ==========================================================================
  // Line
  // ==========================================================================
  logic phy_oe  = 1'b0;
  logic phy_out = 1'b1;

  assign mdio = master_oe ? master_out : phy_oe ? phy_out : 1'b1;

  int     errors = 0;
  int     delay_ps = 100_000;
  mode_t  mode [32];
  logic [15:0] registers [32][32];
  logic [$bits(frame_t) - 1:0] frames [$];
  int     frame_count = 0;

  function automatic void fail(string text);
    errors++;
    $display("FAIL %0t ps mdio_phy: %s", $time, text);
  endfunction

  initial begin
    if ($value$plusargs("phy_delay_ps=%d", delay_ps))
      $display("PHY output delay %0d ps", delay_ps);
    for (int a = 0; a < 32; a++) begin
      mode[a] = SILENT;
      for (int r = 0; r < 32; r++)
        registers[a][r] = 16'(a * 32 + r) ^ 16'h5A00;
    end
  end

  always @(master_oe or phy_oe)
    if (master_oe && phy_oe)
      fail("master and PHY drive MDIO together");

  // ==========================================================================
  // MDC timing
  // ==========================================================================
  longint last_rise = -1;
  longint last_fall = -1;
  longint last_change = 0;
  logic   in_frame = 1'b0;
  int     index = -1;
  int     ones = 0;
  frame_t frame;

  always @(negedge mdc) begin
    if (last_rise >= 0 && $time - last_rise < 160_000)
      fail($sformatf("MDC high for %0d ps", $time - last_rise));
    last_fall = $time;
  end

  // The master may register MDIO a few clock cycles after its own MDC edge,
  // so a change is accepted up to four clock cycles after the falling edge.
  logic driven;
  assign driven = master_oe ? master_out : 1'bz;

  always @(driven) begin
    last_change = $time;
    if (mdc)
      fail("master changed MDIO while MDC is high");
    else if (index >= 0 && $time - last_fall > 4 * CLOCK_PERIOD_PS)
      fail("master changed MDIO away from the MDC falling edge");
  end

  // ==========================================================================
  // Frame decoder
  // ==========================================================================

  task automatic drive(logic oe, logic value);
    phy_oe  <= #(delay_ps) oe;
    phy_out <= #(delay_ps) value;
  endtask

  always @(posedge mdc) begin : decode
    logic bit_value;
    bit_value = mdio;

    if (last_fall >= 0 && $time - last_fall < 160_000)
      fail($sformatf("MDC low for %0d ps", $time - last_fall));
    if (last_rise >= 0 && $time - last_rise < 400_000)
      fail($sformatf("MDC period %0d ps, above 2.5 MHz", $time - last_rise));
    if (in_frame && $time - last_rise != MDC_PERIOD_PS)
      fail($sformatf("MDC period %0d ps inside a frame, not reg_clk / 32", $time - last_rise));
    if ($time - last_change < 10_000)
      fail("MDIO changed less than 10 ns before MDC rose");
    if (!busy)
      fail("MDC rose while BUSY is low");
    last_rise = $time;

    if (index < 0) begin
      if (!master_oe)
        fail("preamble bit not driven by the master");
      if (!in_frame) begin
        in_frame = 1'b1;
        frame = '0;
        frame.first_rise = $time;
      end
      if (bit_value) begin
        ones++;
      end else begin
        if (ones != 32)
          fail($sformatf("preamble of %0d ones", ones));
        ones = 0;
        index = 0;
      end
    end else begin
      index++;
      case (index)
        1: if (bit_value !== 1'b1) fail("ST is not 01");
        2: frame.read = bit_value;
        3: if (bit_value === frame.read) fail("OP is neither 10 nor 01");
        4, 5, 6, 7, 8:      frame.phy = {frame.phy[3:0], bit_value};
        9, 10, 11, 12, 13:  frame.register = {frame.register[3:0], bit_value};
        default: ;
      endcase

      if (index <= 13 && !master_oe)
        fail($sformatf("master released MDIO at header bit %0d", index));

      if (frame.read) begin
        if (index >= 14 && master_oe)
          fail($sformatf("master drives MDIO at read bit %0d", index));
        if (index >= 16)
          frame.data = {frame.data[14:0], bit_value};
      end else begin
        if (index >= 14 && !master_oe)
          fail($sformatf("master released MDIO at write bit %0d", index));
        if (index == 14 && bit_value !== 1'b1) fail("write TA first bit is not 1");
        if (index == 15 && bit_value !== 1'b0) fail("write TA second bit is not 0");
        if (index >= 16)
          frame.data = {frame.data[14:0], bit_value};
      end

      // PHY output for the next bit
      if (frame.read && mode[frame.phy] != SILENT) begin
        if (index == 14)
          drive(1'b1, mode[frame.phy] == TURNAROUND_HIGH);
        else if (index >= 15 && index <= 30)
          drive(1'b1, registers[frame.phy][frame.register][30 - index]);
        else if (index == 31)
          drive(1'b0, 1'b1);
      end

      if (index == 31) begin
        if (!frame.read && mode[frame.phy] == ANSWER)
          registers[frame.phy][frame.register] = frame.data;
        frame.last_rise = $time;
        frames.push_back(frame);
        frame_count++;
        index = -1;
        in_frame = 1'b0;
      end
    end
  end

endmodule

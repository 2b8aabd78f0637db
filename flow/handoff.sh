#!/bin/sh
# ============================================================================
# handoff.sh : clocking and transmit handoff, routed alone
# ============================================================================
# usage: flow/handoff.sh [build folder] [seed] [define]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/handoff}
seed=${2:-1}
define=${3:+-D $3}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
. flow/settings.sh

# The clocking, its pins and the handoff registers are those of rouen_top,
# with a counter standing in for the timebase, so the phase of link_clk and
# tx_clk comes out as in a full run. The clock status crosses into reg_clk
# as in the register block. PLANTED_CROSSING adds a level decoded in osc_clk
# ahead of its synchronizer, which both crossing checks must refuse.
cat > "$build/handoff_top.sv" <<'EOF'
module handoff_top (
  input  logic        ref_clk,
  input  logic        osc_clk,
  input  logic [23:0] rx_lane,
  output logic [7:0]  tx_lane
);
  logic [1:0]  rx_eclk;
  logic        link_clk, link_io_rst, tx_eclk, tx_clk, tx_io_rst;
  logic        link_reset_request, tx_reset_request, link_rst, tx_rst;
  logic [23:0] count, launch, captured;
  logic [3:0]  word [3];
  logic        reg_clk;
  logic [6:0]  clock_status, clock_host;
  logic        planted_level, status_out;

  clock_reset clocks (
    .ref_clk (ref_clk), .osc_clk (osc_clk), .hold_reset (3'b000),
    .rx_eclk (rx_eclk), .link_clk (link_clk), .link_io_rst (link_io_rst),
    .tx_eclk (tx_eclk), .tx_clk (tx_clk), .tx_io_rst (tx_io_rst),
    .core_clk (), .host_clk (), .reg_clk (reg_clk), .osc_rst (), .power_reset_request (),
    .link_reset_request (link_reset_request), .tx_reset_request (tx_reset_request),
    .core_reset_request (), .host_reset_request (), .clock_status (clock_status), .reference_lost ()
  );

  reset_sync link_reset_sync (.clk (link_clk), .reset_request (link_reset_request), .rst (link_rst));
  reset_sync tx_reset_sync (.clk (tx_clk), .reset_request (tx_reset_request), .rst (tx_rst));

  for (genvar l = 0; l < 2; l++) begin : receive
    IDDRX2F deserializer (
      .D (rx_lane[12 * l]), .SCLK (link_clk), .ECLK (rx_eclk[l]), .RST (link_io_rst),
      .ALIGNWD (1'b0), .Q0 (word[l][0]), .Q1 (word[l][1]), .Q2 (word[l][2]), .Q3 (word[l][3])
    );
  end

  always_ff @(posedge link_clk) begin
    count  <= link_rst ? '0 : count + {word[0] ^ word[1], 20'd1};
    launch <= count;
  end

  sync_bit #(.WIDTH(24)) handoff (.clk (tx_clk), .rst (tx_rst), .d (launch), .q (captured));

  ODDRX2F serializer (
    .SCLK (tx_clk), .ECLK (tx_eclk), .RST (tx_io_rst),
    .D0 (^captured[5:0]), .D1 (^captured[11:6]), .D2 (^captured[17:12]), .D3 (^captured[23:18]),
    .Q (tx_lane[0])
  );

  // status into reg_clk
  sync_bit #(.WIDTH(7)) clock_status_sync (.clk (reg_clk), .rst (1'b0), .d (clock_status), .q (clock_host));

`ifdef PLANTED_CROSSING
  logic [1:0] planted_count;

  always_ff @(posedge osc_clk) planted_count <= planted_count + 1'b1;

  sync_bit planted_sync (.clk (reg_clk), .rst (1'b0), .d (planted_count == 2'd3), .q (planted_level));
`else
  assign planted_level = 1'b0;
`endif

  always_ff @(posedge reg_clk) status_out <= ^clock_host ^ planted_level;

  assign tx_lane[1]   = status_out;
  assign tx_lane[7:2] = '0;
endmodule
EOF

# synthesis
sources="rtl/common/sync_bit.sv rtl/clocking/reset_sync.sv rtl/clocking/divider_phase.sv
  rtl/clocking/divider_align.sv rtl/clocking/reference_watchdog.sv rtl/clocking/clock_sequencer.sv
  rtl/clocking/clock_reset.sv $build/handoff_top.sv"
yosys -l "$build/synth.log" -q -p "
  read_slang --top handoff_top $define --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $sources)
  synth_ecp5 -top handoff_top -json $build/handoff.json"

# crossings of the netlist, checked again after routing
python3 scripts/check_netlist_crossings.py "$build/handoff.json" --top handoff_top \
  --crossings flow/crossings.txt --fixed-phase flow/fixed_phase.txt || status=1

# place and route with the pins of the full design
CLOCK_PATHS_OUT="$build/clock_paths.json" \
nextpnr-ecp5 $device --speed 8 \
  --json "$build/handoff.json" --lpf constraints/rouen.lpf \
  $placer --seed "$seed" \
  --report "$build/report.json" --detailed-timing-report \
  --post-route scripts/clock_paths.py \
  --log "$build/nextpnr.log" > /dev/null 2>&1 || { grep -E "ERROR|Error" "$build/nextpnr.log"; exit 1; }

python3 scripts/check_crossings.py "$build/report.json" --clock-paths "$build/clock_paths.json" \
  --fixed-phase flow/fixed_phase.txt --known-faults flow/known_faults.txt \
  --phase-detectors flow/phase_detectors.txt --crossings flow/crossings.txt || status=1
exit ${status:-0}

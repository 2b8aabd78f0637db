#!/bin/sh
# ============================================================================
# crossing_case.sh : one planted crossing, routed and checked
# ============================================================================
# usage: flow/crossing_case.sh case-folder [build folder] [seed]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
case_folder=$(cd "$1" && pwd)
build=${2:-$root/build/crossing_case}
seed=${3:-1}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
. flow/settings.sh

# The clocking, the pins and the link_clk to tx_clk handoff are those of
# flow/handoff.sh, because the check needs a fixed-phase handoff and both
# divider phase detectors. The case adds planted_crossing from link_clk
# into reg_clk, with the reg_clk reset of rouen_top.
cat > "$build/crossing_top.sv" <<'TOP'
module crossing_top (
  input  logic        ref_clk,
  input  logic        osc_clk,
  input  logic [23:0] rx_lane,
  output logic [7:0]  tx_lane
);
  logic [1:0]  rx_eclk;
  logic        link_clk, link_io_rst, tx_eclk, tx_clk, tx_io_rst, reg_clk;
  logic        link_reset_request, tx_reset_request, host_reset_request, link_rst, tx_rst, reg_rst;
  logic [23:0] count, launch, captured;
  logic [3:0]  word [3];

  clock_reset clocks (
    .ref_clk (ref_clk), .osc_clk (osc_clk), .hold_reset (3'b000),
    .rx_eclk (rx_eclk), .link_clk (link_clk), .link_io_rst (link_io_rst),
    .tx_eclk (tx_eclk), .tx_clk (tx_clk), .tx_io_rst (tx_io_rst),
    .core_clk (), .host_clk (), .reg_clk (reg_clk), .osc_rst (), .power_reset_request (),
    .link_reset_request (link_reset_request), .tx_reset_request (tx_reset_request),
    .core_reset_request (), .host_reset_request (host_reset_request), .clock_status (), .reference_lost ()
  );

  reset_sync link_reset_sync (.clk (link_clk), .reset_request (link_reset_request), .rst (link_rst));
  reset_sync tx_reset_sync (.clk (tx_clk), .reset_request (tx_reset_request), .rst (tx_rst));
  reset_sync reg_reset_sync (.clk (reg_clk), .reset_request (host_reset_request), .rst (reg_rst));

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

  planted_crossing planted (
    .link_clk (link_clk), .link_rst (link_rst), .start (word[0][0] & word[1][0]),
    .reg_clk (reg_clk), .reg_rst (reg_rst), .status (tx_lane[4:1])
  );

  assign tx_lane[7:5] = '0;
endmodule
TOP

# synthesis
sources="rtl/common/sync_bit.sv rtl/clocking/reset_sync.sv rtl/clocking/divider_phase.sv
  rtl/clocking/divider_align.sv rtl/clocking/reference_watchdog.sv rtl/clocking/clock_sequencer.sv
  rtl/clocking/clock_reset.sv $case_folder/crossing.sv $build/crossing_top.sv"
yosys -l "$build/synth.log" -q -p "
  read_slang --top crossing_top --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $sources)
  synth_ecp5 -top crossing_top -json $build/crossing.json"

# place and route as flow/handoff.sh
CLOCK_PATHS_OUT="$build/clock_paths.json" \
nextpnr-ecp5 $device --speed 8 \
  --json "$build/crossing.json" --lpf constraints/rouen.lpf \
  $placer --seed "$seed" \
  --report "$build/report.json" --detailed-timing-report \
  --post-route scripts/clock_paths.py \
  --log "$build/nextpnr.log" > /dev/null 2>&1 || { grep -E "ERROR|Error" "$build/nextpnr.log"; exit 1; }

python3 scripts/check_crossings.py "$build/report.json" --clock-paths "$build/clock_paths.json" \
  --fixed-phase flow/fixed_phase.txt --known-faults flow/known_faults.txt \
  --phase-detectors flow/phase_detectors.txt --crossings flow/crossings.txt

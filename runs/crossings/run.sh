#!/bin/sh
# ============================================================================
# run.sh : crossing checks on the register block, placed and routed
# ============================================================================
# usage: runs/crossings/run.sh [build folder] [seed]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/crossings}
seed=${2:-1}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
. flow/settings.sh

# synthesis
sources="rtl/rouen_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_pulse.sv rtl/common/async_fifo.sv
  rtl/clocking/reset_sync.sv rtl/clocking/divider_phase.sv rtl/clocking/divider_align.sv
  rtl/clocking/reference_watchdog.sv rtl/clocking/clock_sequencer.sv rtl/clocking/clock_reset.sv
  rtl/host/event_count.sv rtl/host/mdio_master.sv rtl/host/registers.sv runs/crossings/crossings_top.sv"
yosys -l "$build/synth.log" -q -p "
  read_slang --top crossings_top --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $sources)
  synth_ecp5 -nowidelut -top crossings_top -json $build/crossings.json"

python3 scripts/check_netlist_crossings.py "$build/crossings.json" --top crossings_top \
  --crossings flow/crossings.txt --fixed-phase flow/fixed_phase.txt || status=1

# place and route with the pins of the full design
CLOCK_PATHS_OUT="$build/clock_paths.json" \
nextpnr-ecp5 $device --speed 8 \
  --json "$build/crossings.json" --lpf constraints/rouen.lpf \
  $placer --seed "$seed" \
  --report "$build/report.json" --detailed-timing-report \
  --post-route scripts/clock_paths.py \
  --log "$build/nextpnr.log" > /dev/null 2>&1 || { grep -E "ERROR|Error" "$build/nextpnr.log"; exit 1; }

python3 scripts/check_crossings.py "$build/report.json" --clock-paths "$build/clock_paths.json" \
  --fixed-phase flow/fixed_phase.txt --known-faults flow/known_faults.txt \
  --phase-detectors flow/phase_detectors.txt --crossings flow/crossings.txt \
  --need C2 --need C3 --need C7 || status=1
exit ${status:-0}

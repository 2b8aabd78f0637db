#!/bin/sh
# ============================================================================
# ooc_engine.sh : out-of-context synthesis and place and route of one engine
# ============================================================================
# usage: flow/ooc_engine.sh [build folder] [target MHz] [seeds, "1 2" by default]
# The engine is placed with the registers and link queues of its region.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/engine/ooc}
freq=${2:-100}
seeds=${3:-1 2}
mkdir -p "$build"

sources="
  $root/rtl/common/boundary_receive.sv
  $root/rtl/engine/engine_pkg.sv
  $root/rtl/engine/engine_memory.sv
  $root/rtl/engine/engine_array.sv
  $root/rtl/engine/engine_crossbar.sv
  $root/rtl/engine/engine_output.sv
  $root/rtl/engine/engine_encoder.sv
  $root/rtl/engine/engine_sequencer.sv
  $root/rtl/engine/engine.sv
  $root/rtl/engine/engine_boundary.sv
"

# synthesis
yosys -l "$build/yosys.log" -p "
  read_slang $(echo $sources) --top engine_boundary;
  synth_ecp5 -nowidelut -top engine_boundary -json $build/engine.json;
  tee -o $build/utilization.txt stat
" > /dev/null

# place and route, core_clk constrained at the target frequency, the seeds
# side by side
for seed in $seeds; do
  mkdir -p "$build/seed$seed"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$build/engine.json" --freq "$freq" --seed "$seed" \
    --placer static --report "$build/seed$seed/report.json" \
    --log "$build/seed$seed/nextpnr.log" > /dev/null 2>&1 &
done
wait

for seed in $seeds; do
  echo "== seed $seed"
  grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW" "$build/seed$seed/nextpnr.log" | tail -8
done

#!/bin/sh
# ============================================================================
# full.sh : synthesis, place and route and packing of rouen_top
# ============================================================================
# usage: flow/full.sh [seed] [speed grade] [build folder]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
speed=${2:-8}
build=${3:-$root/build/full}
mkdir -p "$build"
cd "$root"

# synthesis, redone only when a source changes
sources=$(grep -v '^\s*#' rtl/files.f | sed 's/#.*//' | tr '\n' ' ')
stamp=$(cat rtl/files.f $sources | sha256sum | cut -c1-16)
if [ "$(cat "$build/synth.stamp" 2>/dev/null)" != "$stamp" ]; then
  yosys -l "$build/synth.log" -q -p "
    read_slang --top rouen_top --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v $sources
    synth_ecp5 -top rouen_top -json $build/rouen.json
    tee -q -o $build/synth_stat.txt stat"
  echo "$stamp" > "$build/synth.stamp"
fi

# place and route
run=$build/grade${speed}_seed${seed}
mkdir -p "$run"
nextpnr-ecp5 --85k --package CABGA756 --speed "$speed" \
  --json "$build/rouen.json" --lpf constraints/rouen.lpf \
  --placer static --seed "$seed" \
  --report "$run/report.json" --detailed-timing-report \
  --write "$run/routed.json" --textcfg "$run/rouen.config" \
  --log "$run/nextpnr.log" > /dev/null 2>&1 || status=$?

# reports
python3 scripts/pnr_summary.py "$run/report.json" "$run/nextpnr.log" \
  --expect-clocks "$(cat flow/clocks.txt)" | tee "$run/summary.txt" || status=${status:-1}
python3 scripts/check_crossings.py "$run/report.json" \
  --fixed-phase "$(cat flow/fixed_phase.txt)" | tee "$run/crossings.txt" || status=${status:-1}
python3 scripts/placement_png.py "$run/routed.json" "$run/placement.png" > "$run/placement.txt" || true

# packing
ecppack --compress "$run/rouen.config" "$run/rouen.bit" || status=${status:-1}
exit ${status:-0}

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
. flow/settings.sh

flow/synth.sh "$build"

run=$build/grade${speed}_seed${seed}
mkdir -p "$run"

# crossings of the netlist, checked again after routing
python3 scripts/check_netlist_crossings.py "$build/rouen.json" --crossings flow/crossings.txt \
  --fixed-phase flow/fixed_phase.txt > "$run/netlist_crossings.txt" 2>&1 || status=1
cat "$run/netlist_crossings.txt"

# capacity, because the static placer never gives up on a design that does not fit
nextpnr-ecp5 $device --speed "$speed" \
  --json "$build/rouen.json" --lpf constraints/rouen.lpf --pack-only \
  --log "$run/pack.log" > /dev/null 2>&1
python3 scripts/check_capacity.py "$run/pack.log" > "$run/capacity.txt" 2>&1 || fits=no
cat "$run/capacity.txt"
[ "${fits:-yes}" = yes ] || exit 1

# place and route
CLOCK_PATHS_OUT="$run/clock_paths.json" \
nextpnr-ecp5 $device --speed "$speed" \
  --json "$build/rouen.json" --lpf constraints/rouen.lpf \
  $placer $floorplan --seed "$seed" \
  --report "$run/report.json" --detailed-timing-report \
  --post-route scripts/clock_paths.py \
  --write "$run/routed.json" --textcfg "$run/rouen.config" \
  --log "$run/nextpnr.log" > /dev/null 2>&1 || status=$?

# reports
# A pipe into tee would hide the exit status of a check, so each writes its
# file first and the file is shown after.
python3 scripts/pnr_summary.py "$run/report.json" "$run/nextpnr.log" \
  --expect-clocks "$(cat flow/clocks.txt)" > "$run/summary.txt" 2>&1 || status=${status:-1}
cat "$run/summary.txt"
python3 scripts/check_crossings.py "$run/report.json" --clock-paths "$run/clock_paths.json" \
  --fixed-phase flow/fixed_phase.txt --known-faults flow/known_faults.txt \
  --phase-detectors flow/phase_detectors.txt --crossings flow/crossings.txt --need C12 \
  > "$run/crossings.txt" 2>&1 || status=${status:-1}
cat "$run/crossings.txt"
python3 scripts/unit_use.py "$run/routed.json" > "$run/units.txt" 2>&1 || status=${status:-1}
cat "$run/units.txt"
python3 scripts/placement_png.py "$run/routed.json" "$run/placement.png" > "$run/placement.txt" || true

# packing
ecppack --compress "$run/rouen.config" "$run/rouen.bit" || status=${status:-1}
exit ${status:-0}

#!/bin/sh
# ============================================================================
# run.sh : build and run the engine unit test
# ============================================================================
# usage: tb/unit/engine/run.sh [build folder] [simulator plusargs...]
# SIMULATOR=icarus selects Icarus Verilog instead of Verilator.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/engine/unit}
[ $# -gt 0 ] && shift
mkdir -p "$build"

sources="
  $root/rtl/engine/engine_pkg.sv
  $root/rtl/engine/engine_memory.sv
  $root/rtl/engine/engine_array.sv
  $root/rtl/engine/engine_crossbar.sv
  $root/rtl/engine/engine_output.sv
  $root/rtl/engine/engine_encoder.sv
  $root/rtl/engine/engine_sequencer.sv
  $root/rtl/engine/engine.sv
  $root/tb/unit/engine/engine_tb.sv
"

python3 "$root/tb/unit/engine/gen_vectors.py" "$build/vectors.txt" --seed 1

if [ "${SIMULATOR:-verilator}" = icarus ]; then
  iverilog -g2012 -o "$build/engine_tb.vvp" $sources > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }
  simulate="vvp -n $build/engine_tb.vvp"
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module engine_tb -Mdir "$build/obj" -o engine_tb $sources > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }
  simulate="$build/obj/engine_tb"
fi

# inputs offered with 30, 0 and 80 percent idle cycles
: > "$build/result.txt"
for gaps in 30 0 80; do
  $simulate +vectors="$build/vectors.txt" +gaps=$gaps "$@" | tee -a "$build/result.txt"
done
test "$(grep -c '^PASS' "$build/result.txt")" -eq 3

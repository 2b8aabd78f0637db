#!/bin/sh
# ============================================================================
# run.sh : build and run the engine unit test
# ============================================================================
# usage: tb/unit/engine/run.sh [build folder] [simulator plusargs...]
# SIMULATOR=icarus selects Icarus Verilog instead of Verilator.
# FAULT=edge-bias:K builds from a copy of the RTL in which bit 0 of edge bias
# K is flipped as it is loaded, and passes only if the test then fails.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/engine/unit}
[ $# -gt 0 ] && shift
mkdir -p "$build"
python=${PYTHON:-python3}

# Worst load of section 6.4, in cycles from the load request to the bank
# marked loaded, and the worst start of it within the collision case.
load_bound=241

# ============================================================================
# Sources, or a planted copy of them
# ============================================================================
rtl=$root/rtl/engine
if [ -n "$FAULT" ]; then
  neuron=${FAULT#edge-bias:}
  case "$neuron" in
    [0-7]) ;;
    *) echo "FAIL unknown fault $FAULT"; exit 1 ;;
  esac
  rtl=$build/planted
  rm -rf "$rtl"
  cp -r "$root/rtl/engine" "$rtl"
  word=$((26 + neuron / 4))
  row=$((neuron % 4))
  half=$((neuron / 4))
  sed -i "s/bias_edge${half}\[load_bank\] <= load_data\[9\*r +: 8\];/bias_edge${half}[load_bank] <= load_data[9*r +: 8] ^ 8'(r == ${row});/" \
    "$rtl/engine_encoder.sv"
  test "$(grep -c "\^ 8'(r == ${row})" "$rtl/engine_encoder.sv")" -eq 1 \
    || { echo "FAIL fault $FAULT not planted, word $word"; exit 1; }
fi

sources="
  $rtl/engine_pkg.sv
  $rtl/engine_memory.sv
  $rtl/engine_array.sv
  $rtl/engine_crossbar.sv
  $rtl/engine_output.sv
  $rtl/engine_encoder.sv
  $rtl/engine_sequencer.sv
  $rtl/engine.sv
  $root/tb/unit/engine/engine_tb.sv
"

for case in main collision meet; do
  $python "$root/tb/unit/engine/gen_vectors.py" "$build/$case.txt" --case $case --seed 1
done

if [ "${SIMULATOR:-verilator}" = icarus ]; then
  iverilog -g2012 -o "$build/engine_tb.vvp" $sources > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }
  simulate="vvp -n $build/engine_tb.vvp"
  step=17
  meet_step=4
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 3 \
    --top-module engine_tb -Mdir "$build/obj" -o engine_tb $sources > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }
  simulate="$build/obj/engine_tb"
  step=1
  meet_step=1
fi

# ============================================================================
# Planted fault, which must fail the main case
# ============================================================================
if [ -n "$FAULT" ]; then
  $simulate +vectors="$build/main.txt" +gaps=30 "$@" > "$build/planted.txt"
  grep -E '^(FAIL [0-9]+ errors|PASS)' "$build/planted.txt"
  if grep -q '^FAIL' "$build/planted.txt"; then
    echo "PASS fault $FAULT caught"
    exit 0
  fi
  echo "FAIL fault $FAULT not caught"
  exit 1
fi

failed=0
: > "$build/result.txt"

# ============================================================================
# Main case, inputs offered with 30, 0 and 80 percent idle cycles
# ============================================================================
for gaps in 30 0 80; do
  $simulate +vectors="$build/main.txt" +gaps=$gaps "$@" > "$build/main_$gaps.txt"
  grep -E '^(FAIL|PASS|loads)' "$build/main_$gaps.txt" | sed "s/^/main, gaps $gaps: /"
  grep -q '^PASS' "$build/main_$gaps.txt" || failed=1
done

# ============================================================================
# Collision, bank 1 loaded under the copies of events at the floors
# ============================================================================
# The write follows a node-layer copy by 0 to 203 cycles, one period of
# back-to-back events, so one start meets the worst case, which must reach
# the bound exactly.
longest=0
delay=0
: > "$build/collision.log"
while [ $delay -lt 204 ]; do
  $simulate +vectors="$build/collision.txt" +gaps=0 +write_delay=$delay +load_bound=$load_bound "$@" \
    > "$build/run.txt"
  sed "s/^/delay $delay: /" "$build/run.txt" >> "$build/collision.log"
  if ! grep -q '^PASS' "$build/run.txt"; then
    grep '^FAIL' "$build/run.txt" | head -5 | sed "s/^/collision, delay $delay: /"
    failed=1
  fi
  cycles=$(sed -n 's/^loads: .* longest \([0-9]*\) cycles.*/\1/p' "$build/run.txt")
  [ -n "$cycles" ] && [ "$cycles" -gt "$longest" ] && longest=$cycles
  delay=$((delay + step))
done
echo "collision: longest load $longest cycles over write delays 0 to 203 in steps of $step, bound $load_bound"
if [ $step -eq 1 ] && [ "$longest" -ne $load_bound ]; then
  echo "FAIL collision: the sweep did not reach the bound"
  failed=1
fi

# ============================================================================
# Host write meeting a load of its bank
# ============================================================================
# Delays 0 to 28 put the second write on every cycle of the load, 28 on its
# last word, and later ones after it.
met=0
inside=0
on_last=0
: > "$build/meet.log"
for delay in $(seq 0 $meet_step 32); do
  [ $delay -le 28 ] && inside=$((inside + 1))
  $simulate +vectors="$build/meet.txt" +gaps=30 +write_delay=$delay "$@" > "$build/run.txt"
  sed "s/^/delay $delay: /" "$build/run.txt" >> "$build/meet.log"
  if ! grep -q '^PASS' "$build/run.txt"; then
    grep '^FAIL' "$build/run.txt" | head -5 | sed "s/^/meet, delay $delay: /"
    failed=1
  fi
  line=$(sed -n 's/^host writes into a load of their bank: \([0-9]*\), with its last word: \([0-9]*\)/\1 \2/p' \
    "$build/run.txt")
  [ -n "$line" ] || { echo "FAIL meet, delay $delay: no write count"; failed=1; continue; }
  set -- $line "$@"
  [ "$1" -ge 1 ] && met=$((met + 1))
  [ "$2" -ge 1 ] && on_last=$((on_last + 1))
  shift 2
done
echo "meet: delays 0 to 32 in steps of $meet_step, $met with the second write inside the load, $on_last with it on the last word"
if [ $met -ne $inside ] || [ $on_last -ne 1 ]; then
  echo "FAIL meet: the writes did not cover the load"
  failed=1
fi

# ============================================================================
# Flipped bit 0 of each edge bias in the written images, which must fail
# ============================================================================
# Edge neurons 0, 2 and 5 of the fitted bank 0 are below zero for every legal
# input, so their biases cannot show. Bank 1 covers all eight, neuron 6
# through its second image only.
caught=0
for flip in 0:069 0:06b 0:06c 0:06e 0:06f 1:068 1:069 1:06a 1:06b 1:06c 1:06d 1:06e 1:06f; do
  $simulate +vectors="$build/main.txt" +gaps=30 +wrong_bank=${flip%:*} +wrong_weight=${flip#*:} "$@" \
    > "$build/run.txt"
  if grep -q '^FAIL' "$build/run.txt"; then
    caught=$((caught + 1))
  else
    echo "FAIL flipped entry ${flip#*:} of bank ${flip%:*} not caught"
    failed=1
  fi
done
echo "flipped edge biases: $caught of 13 caught"

if [ $failed -eq 0 ]; then
  echo "PASS engine unit: main, collision and meet cases"
else
  echo "FAIL engine unit"
  exit 1
fi

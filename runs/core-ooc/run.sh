#!/bin/bash
# ============================================================================
# run.sh : out-of-context synthesis and placement of the core units
# ============================================================================
# Usage: runs/core-ooc/run.sh [pair_boundary|arbitration_boundary|result_path ...]   (default the first two)
# Products go to build/core/ooc/<unit>/, or to $OUT/<unit>/ when OUT is set,
# one folder per seed of $SEEDS (default 1 2).

set -euo pipefail
cd "$(dirname "$0")/../.."

RTL="rtl/rouen_pkg.sv rtl/common/boundary_send.sv rtl/common/boundary_receive.sv rtl/core/lutram_fifo.sv \
     rtl/core/node_features.sv rtl/core/edge_features.sv rtl/core/stub_table.sv rtl/core/graph_builder.sv \
     rtl/core/builder_pair.sv rtl/core/pair_boundary.sv rtl/core/arbitration.sv rtl/core/arbitration_boundary.sv \
     rtl/core/result_path.sv"
UNITS="${*:-pair_boundary arbitration_boundary}"
SEEDS="${SEEDS:-1 2}"
OUT="${OUT:-build/core/ooc}"

# Synthesis
for unit in $UNITS; do
  mkdir -p "$OUT/$unit"
  yosys -l "$OUT/$unit/yosys.log" -p "read_slang --top $unit $RTL; synth_ecp5 -nowidelut -top $unit \
    -json $OUT/$unit/$unit.json; stat" > /dev/null
done

# Placement and routing at 100 MHz, grade 8, the seeds side by side
for unit in $UNITS; do
  for seed in $SEEDS; do
    out=$OUT/$unit/seed$seed
    mkdir -p "$out"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$OUT/$unit/$unit.json" \
      --freq 100 --timing-allow-fail --seed "$seed" --placer static --report "$out/report.json" \
      -l "$out/nextpnr.log" > /dev/null 2>&1 &
  done
  wait
done

for unit in $UNITS; do
  echo "== $unit"
  grep -E "^ +[0-9]+ +(LUT4|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21)$" "$OUT/$unit/yosys.log" | tail -7
  for seed in $SEEDS; do
    echo "-- seed $seed"
    grep -E "Max frequency for clock|TRELLIS_COMB|TRELLIS_RAMW|DP16KD:|TRELLIS_FF:" "$OUT/$unit/seed$seed/nextpnr.log" | tail -6
  done
done

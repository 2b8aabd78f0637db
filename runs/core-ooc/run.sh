#!/bin/bash
# ============================================================================
# run.sh : out-of-context synthesis and placement of the core units
# ============================================================================
# Usage: runs/core-ooc/run.sh [builder_pair|arbitration|result_path ...]   (default the first two)
# Products go to build/core/ooc/<unit>/, or to $OUT/<unit>/ when OUT is set.

set -euo pipefail
cd "$(dirname "$0")/../.."

RTL="rtl/rouen_pkg.sv rtl/core/lutram_fifo.sv rtl/core/node_features.sv rtl/core/edge_features.sv \
     rtl/core/stub_table.sv rtl/core/graph_builder.sv rtl/core/builder_pair.sv rtl/core/arbitration.sv \
     rtl/core/result_path.sv"
UNITS="${*:-builder_pair arbitration}"
OUT="${OUT:-build/core/ooc}"

for unit in $UNITS; do
  out=$OUT/$unit
  mkdir -p "$out"

  # Synthesis
  yosys -l "$out/yosys.log" -p "read_slang --top $unit $RTL; synth_ecp5 -top $unit -json $out/$unit.json; stat" > /dev/null

  # Placement and routing at 100 MHz, grade 8
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$out/$unit.json" \
    --freq 100 --timing-allow-fail --seed 1 --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1 &
done
wait

for unit in $UNITS; do
  out=$OUT/$unit
  echo "== $unit"
  grep -E "^ +[0-9]+ +(LUT4|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21)$" "$out/yosys.log" | tail -7
  grep -E "Max frequency for clock|TRELLIS_COMB|TRELLIS_RAMW|DP16KD:|TRELLIS_FF:" "$out/nextpnr.log" | tail -6
done

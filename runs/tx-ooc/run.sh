#!/bin/sh
# ============================================================================
# run.sh : out-of-context synthesis and place-and-route of tx_side
# ============================================================================
# usage: runs/tx-ooc/run.sh [seed] [--place-only]
set -e
cd "$(dirname "$0")/../.."
OUT=${OUT:-build/tx/ooc}
SEED=${1:-1}
mkdir -p $OUT

if [ "$2" != "--place-only" ]; then
  yosys -q -l $OUT/synth.log -p "
    read_slang runs/tx-ooc/io_standins.sv rtl/rouen_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_pulse.sv \
      rtl/common/async_fifo.sv rtl/tx/encoder_8b10b.sv rtl/tx/result_buffer.sv rtl/tx/output_formatter.sv \
      rtl/tx/tx_lane.sv rtl/tx/tx_side.sv --top tx_side
    synth_ecp5 -nowidelut -top tx_side -json $OUT/tx_side.json"
fi

# nextpnr fails when a clock misses its target; the figures are shown anyway
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json $OUT/tx_side.json --pre-pack runs/tx-ooc/clocks.py \
  --seed $SEED --report $OUT/report_$SEED.json > $OUT/pnr_$SEED.log 2>&1 || STATUS=$?

grep -E "TRELLIS_COMB|DP16KD:|Max frequency" $OUT/pnr_$SEED.log
exit ${STATUS:-0}

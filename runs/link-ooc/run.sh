#!/bin/sh
# ============================================================================
# run.sh : out-of-context synthesis and place-and-route of link_side
# ============================================================================
# usage: [SYNTH_FLAGS=-nowidelut] runs/link-ooc/run.sh [seed] [--place-only]
set -e
cd "$(dirname "$0")/../.."
OUT=build/link/ooc${SYNTH_FLAGS:+_$(echo $SYNTH_FLAGS | tr -d ' -')}
SEED=${1:-1}
mkdir -p $OUT

if [ "$2" != "--place-only" ]; then
  yosys -q -l $OUT/synth.log -p "
    read_slang runs/link-ooc/io_standins.sv rtl/rouen_pkg.sv rtl/common/async_fifo.sv rtl/common/async_fifo_block.sv rtl/common/sync_bit.sv \
      rtl/link/link_decoder.sv rtl/link/link_deskew.sv rtl/link/link_lane.sv rtl/link/link_source.sv \
      rtl/link/link_side.sv --top link_side
    synth_ecp5 $SYNTH_FLAGS -top link_side -json $OUT/link_side.json
    tee -o $OUT/synth_stat.txt stat"
fi

# nextpnr fails when a clock misses its target; the figures are shown anyway
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json $OUT/link_side.json --pre-pack runs/link-ooc/clocks.py \
  --seed $SEED --report $OUT/report_$SEED.json > $OUT/pnr_$SEED.log 2>&1 || STATUS=$?

grep -E "Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|Total DFFs|DP16KD:|Max frequency" $OUT/pnr_$SEED.log
exit ${STATUS:-0}

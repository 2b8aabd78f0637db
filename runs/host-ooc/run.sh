#!/bin/sh
# ============================================================================
# run.sh : out-of-context synthesis and place-and-route of host_bridge
# ============================================================================
# usage: runs/host-ooc/run.sh [seed] [--place-only]
set -e
cd "$(dirname "$0")/../.."
OUT=build/host/ooc
SEED=${1:-1}
mkdir -p $OUT

RTL="rtl/common/sync_bit.sv rtl/common/sync_pulse.sv rtl/common/async_fifo.sv rtl/clocking/reset_sync.sv \
     rtl/host/host_pkg.sv rtl/host/rgmii_rx.sv rtl/host/rgmii_tx.sv rtl/host/mac_rx.sv rtl/host/mac_tx.sv \
     rtl/host/packet_filter.sv rtl/host/port_counters.sv rtl/host/host_protocol.sv rtl/host/host_bridge.sv"

if [ "$2" != "--place-only" ]; then
  yosys -q -l $OUT/synth.log -p "
    read_slang runs/host-ooc/io_standins.sv $RTL --top host_bridge
    synth_ecp5 -top host_bridge -json $OUT/host_bridge.json
    tee -o $OUT/synth_stat.txt stat"
  yosys -q -l $OUT/synth_registers.log -p "
    read_slang rtl/rouen_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_pulse.sv rtl/common/async_fifo.sv \
      rtl/host/registers.sv --top registers
    synth_ecp5 -top registers
    tee -o $OUT/synth_registers_stat.txt stat"
fi

# nextpnr fails when a clock misses its target; the figures are shown anyway
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json $OUT/host_bridge.json --pre-pack runs/host-ooc/clocks.py \
  --seed $SEED --report $OUT/report_$SEED.json --detailed-timing-report > $OUT/pnr_$SEED.log 2>&1 || STATUS=$?

grep -E "Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|Total DFFs|DP16KD:|Max frequency" $OUT/pnr_$SEED.log
exit ${STATUS:-0}

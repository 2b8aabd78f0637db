#!/bin/sh
# ============================================================================
# area.sh : packed size of host port, registers and spy buffer
# ============================================================================
# usage: runs/host-ooc/area.sh [seed ...]     (default seeds 1 and 2)
set -e
cd "$(dirname "$0")/../.."
OUT=${OUT:-build/host/area}
SEEDS=${*:-1 2}
mkdir -p $OUT

COMMON="rtl/rouen_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_pulse.sv rtl/common/async_fifo.sv"
HOST="rtl/clocking/reset_sync.sv rtl/host/host_pkg.sv rtl/host/rgmii_rx.sv rtl/host/rgmii_tx.sv \
      rtl/host/mac_rx.sv rtl/host/mac_tx.sv rtl/host/packet_filter.sv rtl/host/port_counters.sv \
      rtl/host/host_protocol.sv rtl/host/host_bridge.sv rtl/host/mdio_master.sv rtl/host/registers.sv"
SPY="rtl/spy/spy_ring.sv rtl/spy/spy_buffer.sv"

yosys -q -l $OUT/synth_host.log -p "
  read_slang runs/host-ooc/io_standins.sv $COMMON $HOST runs/host-ooc/host_registers.sv --top host_registers
  synth_ecp5 -nowidelut -top host_registers -json $OUT/host_registers.json
  tee -o $OUT/stat_host.txt stat"

yosys -q -l $OUT/synth_spy.log -p "
  read_slang $COMMON $SPY --top spy_buffer
  synth_ecp5 -nowidelut -top spy_buffer -json $OUT/spy_buffer.json
  tee -o $OUT/stat_spy.txt stat"

# The two units of one seed are placed side by side. nextpnr fails when a
# clock misses its target, and a unit above its budget fails the run.
HOST_BUDGET=${HOST_BUDGET:-3300}
SPY_BUDGET=${SPY_BUDGET:-1000}
STATUS=0
for seed in $SEEDS; do
  for unit in host_registers spy_buffer; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
      --json $OUT/$unit.json --pre-pack runs/host-ooc/area_clocks.py --seed $seed \
      --report $OUT/report_${unit}_$seed.json -l $OUT/pnr_${unit}_$seed.log > /dev/null 2>&1 &
  done
  wait
  for unit in host_registers spy_buffer; do
    log=$OUT/pnr_${unit}_$seed.log
    echo "== $unit seed $seed"
    grep -q "Program finished normally" $log || { echo "nextpnr failed, see $log"; STATUS=1; }
    grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" $log | head -4
    grep -E "Max frequency for clock" $log | tail -6
    sites=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $log | head -1)
    budget=$HOST_BUDGET
    [ $unit = spy_buffer ] && budget=$SPY_BUDGET
    if [ -z "$sites" ] || [ "$sites" -gt "$budget" ]; then
      echo "FAIL $unit seed $seed: ${sites:-no} sites against $budget"
      STATUS=1
    fi
  done
done
exit $STATUS

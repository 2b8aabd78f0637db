#!/bin/sh
# ============================================================================
# write_netlist.sh : Verilog netlist of the synthesized top level
# ============================================================================
# usage: tb/netlist/write_netlist.sh <synthesis folder> <netlist file>
set -e

json=$1/rouen.json
netlist=$2
if [ ! -f "$json" ]; then
  echo "write_netlist: $json is missing, run flow/synth.sh first" >&2
  exit 1
fi
mkdir -p "$(dirname "$netlist")"

# The domain reset requests are cut into an output and an input, so that a
# force in the testbench reaches their loads as it does in the RTL. The
# clocks, resets and status nets that the testbench reads are brought out
# as ports. No cell is added or changed.
#
# Every other net and cell then loses its hierarchical name and every alias
# is dropped, which shrinks the netlist from 65 to 24 MB and the C++ that
# Verilator writes from it by nearly half. Dead cells are kept.
watched="host_clk reg_clk link_clk core_clk tx_clk link_rst tx_rst core_rst host_rst reg_rst
         clock_status source_aligned timebase_valid commit_pulse commit_number
         rec_type rec_data weight_valid weight_bank weight_entry weight_data"
expose=""
for net in $watched; do expose="$expose w:$net"; done

yosys -q -l "${netlist%.v}.log" -p "
  read_json $json
  delete t:\$scopeinfo
  cd rouen_top
  rename clocks.sequencer.link_reset_request sequencer_link_reset_request
  rename clocks.sequencer.tx_reset_request sequencer_tx_reset_request
  rename clocks.sequencer.core_reset_request sequencer_core_reset_request
  rename clocks.sequencer.host_reset_request sequencer_host_reset_request
  cd
  expose -cut -sep _ w:sequencer_*_reset_request
  expose $expose
  rename rouen_top rouen_netlist
  rename -hide w:* c:*
  setattr -set keep 1 c:*
  opt_clean -purge
  stat
  write_verilog -noattr $netlist"

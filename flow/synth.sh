#!/bin/sh
# ============================================================================
# synth.sh : synthesis of rouen_top for the LFE5U-85F
# ============================================================================
# usage: flow/synth.sh [build folder]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/full}
mkdir -p "$build"
cd "$root"

# redone only when a source changes
sources=$(grep -v '^\s*#' rtl/files.f | sed 's/#.*//' | tr '\n' ' ')
stamp=$(cat rtl/files.f $sources flow/synth.sh | sha256sum | cut -c1-16)
if [ "$(cat "$build/synth.stamp" 2>/dev/null)" = "$stamp" ] && [ -f "$build/rouen.json" ]; then
  exit 0
fi
rm -f "$build/synth.stamp"

# Wide multiplexers stay in LUT4s (-nowidelut): the PFUMX and L6MUX21 of
# wide-LUT mapping tie pairs of LUTs to one slice, and with them the whole
# design packed into 412 more TRELLIS_COMB sites (74.6% against 74.1%).
#
# The register of every reset_copy is kept: the copies share their input,
# and merging them would give back the one reset register that they replace.
# The entry registers of the region boundaries are kept for the same reason:
# each region takes a signal into its own register, also where another
# region registers the same signal. The arbitration unit's output registers
# are kept too, as the builder pair registers the same buffer bit.
#
# Memories are mapped while the design still has its hierarchy, and only
# then is it flattened. memory_libmap on the flat top level spends about a
# second per memory, two thirds of the run for the 952 memories, while the
# packed LUT count moves by 0.1%.
yosys -l "$build/synth.log" -q -p "
  read_slang --top rouen_top --best-effort-hierarchy --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v $sources
  synth_ecp5 -nowidelut -top rouen_top -noflatten -run begin:map_ffram
  setattr -set keep 1 reset_copy*/c:*
  setattr -set keep 1 engine_boundary*/w:weight_*_in %ci1:+[Q]
  setattr -set keep 1 *_boundary*/w:*_seen %ci1:+[Q]
  setattr -set keep 1 arbitration*/w:score_out_* %ci1:+[Q]
  setattr -set keep 1 arbitration*/w:commit_* %ci1:+[Q]
  flatten
  synth_ecp5 -nowidelut -top rouen_top -run map_ffram: -json $build/rouen.json
  tee -q -o $build/synth_stat.txt stat"
echo "$stamp" > "$build/synth.stamp"

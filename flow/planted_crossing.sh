#!/bin/sh
# ============================================================================
# planted_crossing.sh : crossing checks refuse a path through logic
# ============================================================================
# usage: flow/planted_crossing.sh [build folder]

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/planted_crossing}
mkdir -p "$build"
cd "$root"

# The handoff design with one osc_clk level decoded ahead of its
# synchronizer. Each check must fail with exactly that one fault.
if flow/handoff.sh "$build" 1 PLANTED_CROSSING > "$build/checks.txt" 2>&1; then
  cat "$build/checks.txt"
  echo "planted_crossing: the checks passed a crossing through logic"
  exit 1
fi

for check in check_netlist_crossings check_crossings; do
  if ! grep -q "^$check: 1 faults$" "$build/checks.txt"; then
    cat "$build/checks.txt"
    echo "planted_crossing: $check did not fail on the planted path alone"
    exit 1
  fi
done

found=$(grep -c "planted_count.* -> planted_sync\.meta.*osc_clk.* to reg_clk passes through 1 logic cells" \
  "$build/checks.txt")
if [ "$found" != 2 ]; then
  cat "$build/checks.txt"
  echo "planted_crossing: $found of 2 checks named the planted path"
  exit 1
fi
echo "planted_crossing: both checks refuse the planted path"

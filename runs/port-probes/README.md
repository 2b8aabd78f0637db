<!-- ======================================================================
     runs/port-probes/README.md : testbench runs of the port probe fixes
     ====================================================================== -->

# Port Probe Fixes, Testbench Runs

These runs decided the fixes of review rows R23 to R29. Each new test was
run on the design before its fix and after it, in Verilator with the
top-level testbench of the commit named. No place-and-route run was made
for them, so their timing in a routed design is not known.

## Causes and fixes

The timebase was taken from the deskewed start of frame, which is the
acquiring source's latest lane, and less an offset register that drops
half a cycle for an odd number of symbols. It is now taken from the
earliest lane, placed to the bit, with the half cycle added back.

The header was sent 1,200 cycles after the `t0` cycle whatever the input
phase, and the input delay that the scan sets can move a source's first
word to the end of that cycle. The header is now counted from one cycle
earlier when the nominal start lies in the earlier half of the cycle.

The delay scan hunted for the comma after every step, so a step across a
bit edge was realigned and counted as good. A lane now hunts only after a
bad step. The code error count added one per cycle, not one per group,
and the packet filter read the UDP port at fixed offsets. The transmit
lane encoded each symbol from one disparity register that a cut symbol had
already advanced.

While these tests were run, two simulation models were found to move or
lose output edges under Verilator: DELAYF at delays above one bit and
ODDRX2F with bit times taken from a measured clock period. Both now keep
every edge in flight (commits 41ce329 and 0c86b02).

## Before and after

| Test | Before the fix | After (0c86b02) |
|---|---|---|
| `t0_lane_skew` | latency 12,051,949 ps, source 1 late in every header (fb8b843) | passes, 1,200 cycles |
| `t0_odd_offset_link_reset` | latency moves from 1,200 to 1,201 cycles after the relock (fb8b843) | passes, 1,200 cycles |
| `delay_scan_1251` | SOURCE_STATUS 0x0000FF00 after a 150 ps move, every source lost (fb8b843) | passes |
| `delay_scan_sweep_0`, `_3`, `_5` | sources lost or code errors at 1,199, 1,251 and 1,407 ps (fb8b843) | pass |
| `idle_code_errors` | CODE_ERRORS3 grew by 6, expected 18 (fb8b843) | passes |
| `latency_phase_1875` | 12,010,625 ps, 1,201 cycles (25bfa12) | 12,000,625 ps |
| `latency_phase_1375_late` | 12,013,625 ps (25bfa12) | passes |
| `grid_move_13000` to `_24000`, `grid_move_relock` | K28.5 of RD- after K28.5 of RD- at the first grid move (fb8b843) | pass |
| `host_ip_options` | HOST_DROPPED grew by 0, expected 1 (fb8b843) | passes |
| `make crossing-faults` | the two paths through logic pass the check (fb8b843) | both refused, the registered level passes |

Over one cycle of input phase (`latency_phase_625` to `_9375`) the latency
runs from 11,996,875 to 12,005,625 ps at the nominal capture phase, and
from 11,993,875 to 12,008,625 ps with the capture phase at the ends of its
range. All 59 top-level tests pass with 9,156 checks.

## Not checked

The routed crossing check and the clocks of the whole design were not run,
because the design does not finish routing (README, known issue 1). The
latency figures rest on the simulation models' input and output timing.

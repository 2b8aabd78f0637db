<!-- ======================================================================
     README.md : full runs 16 to 20, grade 8, closure revision
     ====================================================================== -->

# Full Runs 16 to 20, Grade 8

## What was run

These runs took the whole design through `flow/full.sh SEED 8` on speed
grade 8 with the committed LPF and floorplan, from an export of the named
commit, with the static placer and router1, and no allow-fail option. A
netlist whose synthesis stamp matched was reused. Runs 19 and 20 were
started on four seeds side by side.

| Run | Commit | Design | Seeds | Packed COMB | Wirelength |
|---|---|---|---|---|---|
| 16 | 22c4693 | transmit handoff and phase detectors on the design of run 15 | 1 | 62,262 (74.4%) | 632,160 |
| 17 | de8f659 | design of run 15 (25c01f0), the two seeds it lacked | 3, 4 | 62,129 (74.3%) | 622,335 (seed 3) |
| 18 | 5959b6f | region boundaries alone | 1, 2 | 64,412 (77.0%) | 669,967 and 644,932 |
| 19 | d73c8e9 | every change of the revision merged, node queue read from the block RAM's register | 1 to 4 | 66,755 (79.8%) | 853,000 to 890,000 |
| 20 | 436def8 | final design: node queue with a head register, registered credit ready | 1 to 4 | 66,789 (79.9%) | RUN20_WIRE |

The commit of the host port split, 66cc95c, was placed and routed on
seed 1 as well (65 minutes, `host_clk` 122.41 MHz, `reg_clk` 67.57 MHz,
`core_clk` 56.58 MHz); its record is `runs/host-split`.

## Results

The clock figures are listed below in MHz, against targets of 75 for
`core_clk`, 125 for `host_clk`, 62.5 for `reg_clk` and 100 for `link_clk`
and `tx_clk`. No run reported a hold violation.

| Run | Seed | `core_clk` | `host_clk` | `reg_clk` | `link_clk` | `tx_clk` | router1 |
|---|---|---|---|---|---|---|---|
| 15 | 1 | 83.63 | 88.20 | | 117.54 | 127.99 | 25 min |
| 16 | 1 | 69.48 | 100.63 | | 118.16 | 130.55 | 31 min |
| 17 | 3 | 71.04 | 87.05 | | 126.06 | 131.34 | |
| 17 | 4 | 75.55 | 82.32 | | 123.11 | 120.51 | |
| 18 | 1 | 85.70 | 90.89 | | 119.62 | 124.50 | 49 min |
| 18 | 2 | 84.10 | 89.21 | | 106.43 | 124.30 | 37 min |
RUN20_TABLE

**Run 16.** The crossing check passes with no fault. The handoff has 27
paths, the 24 of runs 8 to 15 and the three bits of the symbol grid, and
its capture phase lies 2.0 ns inside the range of 2.5 ns to 7.5 ns.

```
from      to      paths  phase ns  edge ns  hold ns  earliest   latest  setup ns
link_clk  tx_clk     27     14.48     4.48    -4.52      0.72     1.17      3.48
```

Both sample clocks were promoted to global buffers, and every sample of
the two phase detectors lies at least 1.76 ns from an edge of its toggle,
against 0.23 ns in run 15, seed 1.

| Sample register | Run 15, seed 1 | Run 16 |
|---|---|---|
| `clocks.link_phase.at_rise` | 0.23 ns | 2.36 ns |
| `clocks.link_phase.at_fall` | 0.38 ns | 2.36 ns |
| `clocks.tx_phase.at_rise` | 1.95 ns | 2.22 ns |
| `clocks.tx_phase.at_fall` | 1.61 ns | 1.76 ns |

The margins of run 15 were read by the check of commit 32b184a, which
took the static phase from the flow file, because the clock paths of that
run do not hold the PLL settings that the later check reads.
Its `core_clk` critical path ran from the reset copy of engine lane 3 to
the enable of the record slice, in logic that the run did not change.

**Run 17.** The design of run 15 on two more seeds gave 71.04 and
75.55 MHz for `core_clk`, so over four seeds it met 75 MHz on three. Both
critical paths started at an engine's reset copy and ran through the
engine's node handshake into a builder, on seed 3 on through the
dispatcher into the record slice (14.08 ns, 12.06 ns of it routing) and
on seed 4 into the builder's node register (13.24 ns). The region
boundaries remove this path.

```
clk-to-q  0.40  0.40 Source lanes.lane_reset_gen[0].engine_copy.held_TRELLIS_FF_Q.Q
routing   3.24  3.64 Net lanes.engine_rst[0] (45,57) -> (25,16)
...
routing   1.50 14.08 Net lanes.front_slice.main_full_LUT4_B_Z (65,76) -> (55,67)
setup     0.00 14.08 Source lanes.front_slice.main_data_TRELLIS_FF_Q_53.CE
```

**Run 18.** With every bus between the core's regions registered on both
sides, `core_clk` reached 85.70 and 84.10 MHz, and the engine-to-builder
path left the report. The worst paths now lie inside a builder pair, in
the edge former's label merge from `former_owner` or the builder state to
`c_label` (11.67 and 11.89 ns, 9.8 ns of it routing). `host_clk` stayed
at about 90 MHz, as expected before the host port split.

**Run 19.** With the kept list by slot, the MARK records, the host port
on its register clock and the corrected code table, the placed wirelength
rose to 853,000 to 890,000, about 40% above run 15, and router1 still had
134,000 to 156,000 overused wires after 30 minutes. The run was stopped,
because run 20 holds the same design with the engine's node queue
changed, and its seeds were needed for run 20.

RUN20_TEXT

## Not checked

RUN20_NOTCHECKED

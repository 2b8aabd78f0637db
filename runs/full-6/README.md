<!-- ======================================================================
     README.md : full runs 16 to 21, grade 8, closure revision
     ====================================================================== -->

# Full Runs 16 to 21, Grade 8

## What was run

These runs took the whole design through `flow/full.sh SEED 8` on speed
grade 8 with the committed LPF and floorplan, from an export of the named
commit, with the static placer and router1, and no allow-fail option. A
netlist whose synthesis stamp matched was reused. Runs 19 and 20 were
started on four seeds side by side, and so was run 21.

| Run | Commit | Design | Seeds | Packed COMB | Wirelength |
|---|---|---|---|---|---|
| 16 | 22c4693 | transmit handoff and phase detectors on the design of run 15 | 1 | 62,262 (74.4%) | 632,160 |
| 17 | de8f659 | design of run 15 (25c01f0), the two seeds it lacked | 3, 4 | 62,129 (74.3%) | 622,335 (seed 3) |
| 18 | 5959b6f | region boundaries alone | 1, 2 | 64,412 (77.0%) | 669,967 and 644,932 |
| 19 | d73c8e9 | every change of the revision merged, node queue read from the block RAM's register | 1 to 4 | 66,755 (79.8%) | 853,000 to 890,000 |
| 20 | 436def8 | final design: node queue with a head register, registered credit ready | 1 to 4 | 66,789 (79.9%) | 857,000 to 898,000 |
| 21 | 6228e44 | design of run 20, stripes of lanes 1 and 3 ten rows longer | 1 to 4 | 66,789 (79.9%) | 854,000 to 886,000 |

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
| 19, 20, 21 | 1 to 4 | not routed | | | | | |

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

**Runs 20 and 21.** The final design packs into 66,789 LUT sites
(79.9%) and 60,535 flip-flops (72.4%), against 62,129 and 52,462 in run
15, and its placed wirelength is about 40% higher. Router1 took the
overused wires of run 20 down slowly: after 104 minutes of routing seed 1
still had 98,943 arcs to route and seeds 2 to 4 had 132,925 to
144,273 at the time of this record, so none
of the four seeds finished within the session, and the flow's clock,
crossing and per-unit reports of the routed design do not exist for
it. Router2, tried on seeds 1 and 2 of the same netlist, fell to about
62,000 overused wires in five iterations and then rose again, and was
stopped.

A router2 run of seed 3 wrote its congestion by coordinate and by net
(`--router2-heatmap`). After its third iteration 63% of the overused
wire uses lay on nets of the engines, 10% of the builder pairs, 8% of
the receive side and 6% of the arbitration units, and the engine of lane
1 held half as many again as any other engine (35,479 against 20,304 to
23,712). The picture `congestion.png` (`scripts/congestion_png.py`,
black for none, white for the most) shows the overuse spread over the
whole device, with its peak in the stripe of lane 1 between rows 24 and
48. The stripes of lanes 1 and 3 had lost their top ten rows to the host
region, so run 21 gave them ten more rows at the bottom. Its routing
went slower than run 20's: after about 21 minutes of routing its seeds
had 165,220 to 192,775 arcs left, where run 20's had 152,054 to 182,086
after the same time, and 148,959 to 172,112 after 35 minutes. The
stripes therefore end at row 72 again (commit
69a479d), and the change has no further run.

The congestion is a matter of density rather than of one region. The
design is 1,550 LUT sites over the budget of 78% that the specification
sets so that the device stays routable, and 8,000 flip-flops above run
15, about 3,650 of them the registers of the region boundaries (run 18)
and about 860 the corrected decoder logic (`runs/netlist-1`). Bringing the design
back within its budget is the fix that follows from these runs.

A grade 7 run of run 20's netlist (seed 1) was started as the probe of
the grade 7 image and was in the same state: 115,178 arcs left after 70
minutes of routing.

Run 18's placement is shown in `placement-run18.png` (one colour per
unit); runs 19 to 21 wrote no placement picture, because the flow draws
it from the routed netlist.


## Not checked

No run of the final design routed, so `core_clk`, `host_clk`, `reg_clk`,
`link_clk` and `tx_clk`, hold, the crossing check and the phase-detector
margins of the routed final design are not known, and the bitstream was
not packed. The per-unit use of run 20 was taken from the packed netlist
(`nextpnr-ecp5 --pack-only`, `scripts/unit_use.py`); specification
section 15 gives it. The runs of commits before 56bd935 placed netlists
with a wrong decoder table and host template (`runs/netlist-1`), so their
areas and paths are those of that netlist.

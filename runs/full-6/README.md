<!-- ======================================================================
     README.md : full run 16, grade 8, transmit handoff and phase detectors
     ====================================================================== -->

# Full Run 16, Grade 8

## What was run

Run 16 took the whole design through `flow/full.sh 1 8` on speed grade 8
with the committed LPF, from the working tree of commit 22c4693, with seed
1 only. It is the first routed run with the phase detectors clocked by
CLKOS2 on global buffers, the symbol grid in the `link_clk` to `tx_clk`
handoff and the crossing check that holds the handoff's capture phase and
the detectors' margins. Placement used the static placer and routing
router1, as in runs 8 to 15.

| Run | Commit | Packed COMB | Seed | Wirelength | router1 | `core_clk` | `host_clk` | `link_clk` | `tx_clk` |
|---|---|---|---|---|---|---|---|---|---|
| 15 | 25c01f0 | 62,129 (74.3%) | 1 | 627,890 | 25 min | 83.63 | 88.20 | 117.54 | 127.99 |
| 16 | 22c4693 | 62,262 (74.4%) | 1 | 632,160 | 31 min | 69.48 | 100.63 | 118.16 | 130.55 |

Frequencies are in MHz, against targets of 75, 125, 100 and 100 MHz. The
sample clocks reached 427.72 and 296.74 MHz against 100 MHz, and nextpnr
reports no hold violation. The flow exits with a failure, because
`core_clk` and `host_clk` miss their targets.

## What it decided

**Crossings.** The crossing check passes with no fault. The handoff has 27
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

**`core_clk`.** `core_clk` reached 69.48 MHz. The critical path runs from
the reset copy of engine lane 3 to the enable of the record slice, almost
all of it routing, in logic that this run did not change:

```
clk-to-q  0.40  0.40 Source lanes.lane_reset_gen[3].engine_copy.held_TRELLIS_FF_Q.Q
routing   2.62  3.02 Net lanes.engine_rst[3] (91,59) -> (95,15)
...
setup     0.00 14.39 Source lanes.front_slice.skid_data_TRELLIS_FF_Q_1.CE
```

## Not checked

Only seed 1 was routed, so the spread of `core_clk` over seeds, which was
up to 15 MHz in runs 8 to 15, is not known for this netlist. Grade 7 was
not run, and the bitstream was not loaded into a device.

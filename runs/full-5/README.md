<!-- ======================================================================
     README.md : full runs 8 to 15, grade 8, first routed runs
     ====================================================================== -->

# Full Runs 8 to 15, Grade 8

## What was run

Every run took the whole design through `flow/full.sh SEED 8` on speed
grade 8 with the committed LPF, without `--timing-allow-fail` or
`--lpf-allow-unconstrained`, from an export of the commit named below.
Where two runs share a netlist, the second took the first one's
synthesized netlist, which `flow/synth.sh` reuses when the sources and the
script are unchanged. Run 15, from the last commit of the design, is the
run of record for the README. Placement used the static placer and routing
router1. Run 8 was placed with `--no-route` and routed from its saved
placement in a second process, run 11 stopped in placement, and the rest
ran the flow as it is.

| Run | Commit | Change | Packed COMB | Seed | Wirelength | router1 | `core_clk` | `host_clk` | `link_clk` | `tx_clk` |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 089a6e2 | stub store in block RAM, no wide LUTs | 61,987 (74.1%) | 1 | 803,799 | stopped, 173,000 arcs left after 26 min | | | | |
| 8 | 089a6e2 | | | 2 | 754,484 | stopped, 125,000 arcs left after 41 min | | | | |
| 9 | ed826e1 | engines in stripes, full height | 61,987 (74.1%) | 1 | 680,904 | 100 min | 60.82 | 92.39 | 95.69 | 119.33 |
| 9 | ed826e1 | | | 2 | 635,054 | 80 min | 57.63 | 104.19 | 107.32 | 111.15 |
| 10 | a53ed55 | lanes of a pair side by side, stripes end at row 72 | 61,987 (74.1%) | 1 | 628,268 | 48 min | 72.89 | 90.93 | 113.35 | 134.52 |
| 10 | a53ed55 | | | 2 | 624,372 | 39 min | 57.93 | 98.12 | 107.63 | 130.11 |
| 11 | working tree | reset copies, record slice, host region | 62,139 (74.3%) | 1 to 3 | | not reached | | | | |
| 12 | 2c31aa7 | reset copies, record slice, registered track-store write | 62,193 (74.4%) | 1 | 623,089 | 25 min | 81.52 | 99.60 | 124.22 | 130.48 |
| 12 | 2c31aa7 | | | 2 | 634,256 | 34 min | 82.26 | 93.81 | 115.74 | 127.06 |
| 13 | working tree | run 12 with the register read a cycle later and a registered bus ready | | 1 | 622,589 | 23 min | 66.46 | 87.93 | 122.13 | 134.30 |
| 13 | working tree | | | 2 | 630,007 | 28 min | 66.22 | 93.72 | 127.47 | 129.87 |
| 14 | working tree | run 13 with the sweep-pointer change of run 15 | | | | stopped while routing, as run 13 had decided | | | | |
| 15 | 25c01f0 | run 12 with the stub table's sweep pointer set from a flag | 62,129 (74.3%) | 1 | 627,890 | 25 min | 83.63 | 88.20 | 117.54 | 127.99 |
| 15 | 25c01f0 | | | 2 | 635,956 | 31 min | 77.86 | 84.76 | 123.44 | 119.36 |

Frequencies are in MHz, against targets of 75, 125, 100 and 100 MHz.
`link_clk` misses its target in run 9, seed 1, and meets it everywhere
else. The clocks not in the table (the sample clocks, the oscillator, the
reference and the RGMII receive clock) meet theirs in every routed run,
and nextpnr reports no hold (minimum-delay) violation in any. The crossing
check of commit 606e4d0 passes on the reports of every routed run, see
below. Runs 9 to 13 ran the check of their own commit, which stopped on
them, and it was run again on their reports, while run 15 ran it in the
flow. Each routed run packed its bitstream with ecppack, and the flow
still exits with a failure on every one, because `host_clk` misses its
target. Run 13 was placed from the working tree of run 12 with the change
to the register block, which was not taken into the tree.

Three more runs compared floorplans on the netlist of run 8. Two of them
took the placement that the flow writes with `--no-route` and routed it
in a second nextpnr process, which read the placement's saved target of
12 MHz instead of the LPF's clocks, so their routing was not driven by
timing and their frequencies are not comparable with the table. Stripes
over the whole height (the placement of run 9, seed 1) routed in 82
minutes, and stripes ending at row 72 with the lanes in order 0 to 3 in 61
minutes. The third placed and routed in one process, with the lanes of a
pair side by side and stripes over the whole height. router1 still had
35,486 arcs to route after 59 minutes, against the 39 to 48 minutes of
the whole of run 10, and was stopped.

## What it decided

**Routing.** Run 7 had packed into 79.0% of the LUT sites and did not
route. The full flow maps memories before it flattens the design, and
the stub store of each builder pair, whose read register sat in the stub
table, had stayed in 216 distributed-RAM cells per pair with its row
address fanned out to all of them. Those addresses were the most
congested nets under router2. With the register beside the store and
synthesis without wide LUTs, as in the unit runs, run 8 packed into 74.1%
with 166 EBRs. It placed, but router1 was still slow: the static placer
had mixed the multipliers of all four engines along the device's three
DSP rows, so each engine spread over most of its width, with weight nets
to the multipliers of up to 131 tiles.

The floorplan of `doc/floorplan.rst` holds each engine in a stripe of 13
multiplier columns. Run 9 routed in 80 and 100 minutes. Putting the two
lanes of a builder pair side by side and ending the stripes at row 72
brought the wirelength to 624,000 and the routing to 39 and 48 minutes
(run 10). This is the first design of the project that routes.

**`core_clk`.** Runs 9 and 10 failed `core_clk`, at 57.6 to 72.9 MHz.
Every critical path began at the one core reset register, whose net spans
the device (3.1 to 4.1 ns of routing), and ran through the engine's node
ready, the builder's record handshake and the dispatcher either into the
record FIFO's read enable or into the shared track store:

```
clk-to-q  0.40  0.40 Source control.core_rst_TRELLIS_FF_Q.Q
routing   3.10  3.49 Net core_rst (69,52) -> (96,15)
...
routing   2.08 13.46 Net receive.record_fifo.fetch (65,72) -> (35,82)
setup     0.26 13.72 Source receive.record_fifo.storage.0.3.CEB
```

Run 12 takes the reset through a register copy in every unit, places a
two-entry register slice between the record FIFO and the dispatcher, so
that the FIFO's read enable comes from a register, and registers the
track store's write. `core_clk` then reached 81.5 and 82.3 MHz on the two
seeds, and 83.6 and 77.9 MHz in run 15. The same core with the register-block change of run 13 reached
only 66.5 and 66.2 MHz: its critical path runs from the engine's node
ready through the builder's record handshake and the dispatcher back into
the builder, between the engine's stripe and the builder pair (15.1 ns,
routing 11.9 ns), which a different placement of the same logic can
stretch.

```
clk-to-q  0.40  0.40 Source lanes.lane_gen[2].lane_engine.waiting_valid_TRELLIS_FF_Q.Q
routing   2.65  3.04 Net ...decoding_weights_LUT4_D_Z[0] (35,67) -> (33,18)
...
routing   2.69 13.97 Net lanes.candidate_write[2] (64,60) -> (29,40)
setup     0.00 15.05 Source ...builder_gen[1].builder.node_x_TRELLIS_FF_Q_9.CE
```

**`host_clk`.** `host_clk` reached 90.9 to 104.2 MHz. Its critical paths
lie inside the register block, which spread over 65 columns because it
connects to every domain: in run 9 from the bus address through the
counter memory and the read multiplexer to the response (9.6 ns), in run
10 from the weight FIFO's room through the bus handshake to the PHY
management request (10.2 ns), about half of it routing. Run 11 held the
host port, register block and spy buffer in a region below the stripes;
the static placer's legaliser did not finish on any of three seeds after
15 minutes, and a variant that held only their LUTs, RAM and EBR did not
finish either, so both were stopped. The heap placer with the same region
stopped with no legal site for a distributed-RAM cell of the weight FIFO.
Run 13 took the register block's read value a cycle after
the request and its bus ready from a register, which cuts both paths
above. `host_clk` reached 87.9 and 93.7 MHz: the critical path then began
at the host reset register and crossed the spread register block four
times (11.4 ns, 8.9 ns routing). The change also lengthens every register
access by a cycle, so the testbench's configuration of two weight banks
took 71.3 µs instead of 54.9 µs and no longer fits the 70 µs preamble of
its cases, and it was not taken into the tree. In run 15 `host_clk`
reached 88.2 and 84.8 MHz, again on a path from the domain reset state of
the core through the bus handshake, across the block (11.3 ns, 9.6 ns
routing):

```
clk-to-q  0.40  0.40 Source control.core_down_TRELLIS_FF_Q.Q
routing   2.09  2.49 Net control.core_down (78,85) -> (68,59)
routing   2.09  7.87 Net control.accept (78,85) -> (63,59)
routing   2.32 10.37 Net control.accept_LUT4_C_Z[3] (63,59) -> (73,91)
setup     0.00 11.34 Source control.drain[0]_TRELLIS_FF_Q_4.CE
```

**Crossings.** The first routed runs stopped the crossing check on 92
endpoints. The configuration bundle of crossing C2 had no rule, the lock
levels and the divided reference into `osc_clk` were held to the 8.5 ns
bound of Gray buses (10.1 and 9.6 ns routed), and the known fault of the
`link_clk` to `tx_clk` handoff gave a phase of 14.83 ns, outside its
listed range. Commit 606e4d0 gives the bundle the Gray bound, lone levels
the sink's period less 1.5 ns, and the known fault the range that the
capturing edge allows (specification, section 12.2). The check then
passes on the reports of runs 9 and 10.

```
link_clk  tx_clk  24  14.83  4.83  -4.17  0.70  1.15  3.83
known fault link_clk to tx_clk: routed phase 14.83 ns, captured at 4.83 ns
```

## Placement

The picture shows run 15, seed 1, after routing, one pixel a tile,
coloured by block. The four engine stripes, lanes 0, 2, 1 and 3 from the
left, take the rows above 72. Below them the builder pairs sit under the
stripes of their two lanes, the receive side takes the lower left by its
pins, and the host port, register block, spy buffer, transmit side and
arbitration units share the lower right.

![placement](placement.png)

## Not checked

`host_clk` fails in every run, so no run is a release. Grade 7, the
four-seed release and the netlist smoke test were not run, and only two
seeds of each netlist were routed. The figures of one seed differ from
those of the next by up to 15 MHz on `core_clk`, so two seeds do not bound
the spread. Runs 8 and 11, the floorplan comparisons and the host-region
placements were stopped before they finished, as the table says.

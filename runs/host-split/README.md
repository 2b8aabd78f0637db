<!-- ======================================================================
     README.md : full run of the host port split into host_clk and reg_clk
     ====================================================================== -->

# Host Port on Two Clocks, Grade 8

## What was run

Commit 66cc95c, the first with the register side on `reg_clk` and the
host region in the floorplan, was taken through `flow/full.sh 1 8` on speed
grade 8 from an export of the commit, with the committed LPF, the static
placer and router1. The whole flow took 65 minutes, of which router1 took
46. The design packed into 62,581 TRELLIS_COMB
(74.8%) and 52,546 TRELLIS_FF, with 166 EBRs and 7 global clocks.

The static placer legalised all 63,641 cells with the host region, and the
wirelength after refinement was 651,390, against 627,890 in run 15 with the
same seed. The host region of X 63 to 111 held 2,230 LUTs, 1,062
flip-flops and 43 distributed-RAM cells of the `host_clk` logic.

## Results

The clock figures are listed below, in MHz, against run 15 of the run
record of full runs 8 to 15 on the same seed.

| Clock | Target | Run 15 | This run |
|---|---|---|---|
| `host_clk` | 125 | 88.20 | 122.41 |
| `reg_clk` | 62.5 | | 67.57 |
| `core_clk` | 75 | 83.63 | 56.58 |
| `link_clk` | 100 | 117.54 | 118.88 |
| `tx_clk` | 100 | 127.99 | 117.66 |

nextpnr reports no hold violation. The crossing check of the commit passed:
it found every register net between clocks in the routed netlist, each
within its bound and in a pair of the crossing table, and both directions
of C12 with 11 nets each, the worst at 1.47 ns against 6.50 ns. The
`link_clk` to `tx_clk` handoff is the known fault, at a routed phase of
14.26 ns.

```
C12      host_clk                 reg_clk                      11
C12      reg_clk                  host_clk                     11
host_clk                 reg_clk                      11      1.47      6.50
reg_clk                  host_clk                     11      1.41      6.50
```

## What it decided

**`host_clk`.** The byte-serial logic under its pins is no longer half
routing across the device. The critical path now lies inside the transmit
MAC, from the frame length through a subtraction and the compare with the
byte count into the count's enable (8.17 ns, 5.95 ns of it routing, between
X 98 and 108). Commit f292c2b takes the last byte indices when the frame is
requested, so that the data phase only compares. That commit was not placed
and routed.

```
clk-to-q  0.40 bridge.transmit_mac.frame_length_TRELLIS_FF_Q_3
routing   1.00 bridge.transmit_mac.frame_length[0] [108, 3] -> [107, 4]
routing   1.13 ..._CCU2C_S0_CIN_CCU2C_COUT_S1[1] [103, 3] -> [105, 8]
setup     0.00 bridge.transmit_mac.count_TRELLIS_FF_Q_4
```

**`reg_clk`.** The register side meets 62.5 MHz with 1.2 ns to spare. Its
critical path runs from the request FIFO's read pointer through the
distributed RAM to the bus address, the register decode and the status,
into the clock enable of an offset register (14.80 ns, 12.60 ns routing),
because the register block still spreads over the device.

**`core_clk`.** `core_clk` fell to 56.6 MHz. The path is the one that the
region boundaries remove, from lane 0's engine node ready through the builder's record
handshake and the dispatcher into the record slice, across the device
(17.67 ns, 15.66 ns routing, from X 24 to X 90). The stripes of lanes 1
and 3 now start at row 10, and the units outside the stripes moved, but one
run does not show whether the floorplan or the seed moved this path.

## Wider host region

A second run took commit dae5203 through the same flow and seed with the
host region widened to X 123 (working tree, not committed), to see whether
a sparser region helps. Its placement estimated `host_clk` at 133.6 MHz
against 113.9 MHz for the committed region, but the wirelength after
refinement was 662,612 against 651,390, and router1 still had 63,587 arcs
to route after 52 minutes, where the committed region had routed in 46. The
run was stopped there, and the region stays at X 111.

| Region | Wirelength | Arcs left after 28 min | Arcs left after 52 min |
|---|---|---|---|
| X 63 to 111 (commit 66cc95c) | 651,390 | 51,763 | routed after 46 min |
| X 63 to 123 (commit dae5203) | 662,612 | about 108,000 | 63,587 |

## Not checked

One seed only was routed. The commits after 66cc95c (the event counters,
the bank write state and the transmit MAC change) were not routed, the
second run was stopped before it routed, grade 7 was not run, and no routed
run meets every clock. The placement estimates above are nextpnr's figures
before routing.

<!-- ======================================================================
     README.md : full runs 4 to 7, grade 8, the revised design
     ====================================================================== -->

# Full Runs 4 to 7, Grade 8

## What was run

These runs took the revised design (4-bit hidden activations, weights in
block RAM, event-tagged stub tables, the two-word copy of the kept list)
through `flow/full.sh SEED 8` from exports of the commits named below.
Runs 6 and 7 used router2 in place of the default router, set by a
`router` line added to `flow/settings.sh` in the export only, because
router1 needed more than 30 minutes to bring the unrouted arcs of run 5
from 307,000 to 199,000. Run 7 gave router2 eight threads.

| Run | Commit | Packed LUT sites | EBR | Placer, router | Outcome |
|---|---|---|---|---|---|
| 4 | working tree between 979c057 and 17f2ce7 | 71,355 (85.3%) | 152 | static, router1 | stopped while routing, 280,000 arcs left after 15 minutes |
| 5 | 5050ff3 | 64,904 (77.6%) | 152 | static, router1 | stopped while routing, 199,000 of 307,000 arcs left after 30 minutes |
| 6 | f5b2609 | 64,805 (77.5%) | 152 | static, router2 | stopped after 4 iterations, 59,005 wires overused |
| 6, seed 2 | f5b2609 | 64,805 (77.5%) | 152 | static, router2 | stopped after 4 iterations, 52,801 wires overused |
| 6, heap | f5b2609 | 64,805 (77.5%) | 152 | heap, router2 | stopped after 4 iterations, 64,878 wires overused |
| 7 | 4940e9c | 66,084 (79.0%) | 160 | static, router2 | overuse fell to 28,134 wires at iteration 8 and rose to 43,071 by iteration 15 |

Run 7 was also placed alone with `--no-route` to keep its placement and
its picture, and placed again with the heap placer at densities of 0.85
and 0.82 (`--placer-heap-beta`). Both heap runs logged the same
placement, to the wirelength of 806,165 after refinement, so the density
cap did not spread the design. Its routing with router2 stood at 53,718
overused wires after 5 iterations, more than the static placement at
that point, and was stopped there.

## What it decided

Run 4 packed the working tree while the builders were still being
rewritten and showed the builder pairs as the largest excess over their
rows. The builder pair went from 7,031 to 3,727 sites out of context
(`runs/core-ooc`), and run 5 packed within the 78% budget. The top-level
testbench then showed the record stream stalling whenever an engine's
encoder reloaded its single weight bank. The encoder now holds both banks,
which added about 940 sites over the four engines, so run 7 packs at 79.0%,
above the budget although every unit is within its own row.

None of the runs routed. With router1 the unrouted arcs fell by about
3,600 a minute, which would have taken well over an hour. With router2 the
overused wires fell quickly over the first iterations and then stalled and
grew, which is the sign of a placement too dense to route rather than of a
slow router. The placement estimates of run 7, taken after placement and
before routing, are below.

| Clock | Target | Estimate, run 5 | Estimate, run 7 |
|---|---|---|---|
| `core_clk` | 75 MHz | 38.09 MHz | 44.54 MHz |
| `link_clk` | 100 MHz | 68.69 MHz | 97.87 MHz |
| `tx_clk` | 100 MHz | 92.21 MHz | 114.98 MHz |
| `host_clk` | 125 MHz | 72.12 MHz | 68.80 MHz |

The transmit side's fixes of commit 13c4cbd moved `tx_clk` above its
target between runs 5 and 6. The estimates of `core_clk` and `host_clk`
are far below those of the same units out of context (above 100 and 145
MHz), so the limiting paths run between units or through nets that the
unit runs do not have. nextpnr reports critical paths only after routing,
so these paths have not been read.

```
TRELLIS_FF              52286    83640   62.5%
TRELLIS_COMB            66084    83640   79.0%
DP16KD                    160      208   76.9%
MULT18X18D                156      156  100.0%
Info: Max frequency for clock                '$glbnet$core_clk': 44.54 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock                '$glbnet$host_clk': 68.80 MHz (FAIL at 125.00 MHz)
Info:     iter=8 wires=1496717 overused=28134 overuse=28642 archfail=NA
Info:     iter=15 wires=1564634 overused=43071 overuse=44102 archfail=NA
```

## Placement

The picture shows the placement of run 7 before routing, one pixel a
tile, coloured by block. The engines of the four lanes take most of the
device, and the receive side sits on the left next to its pins.

![placement](placement.png)

## Not checked

No routed timing, hold, crossing or bitstream figure comes from these
runs, and none of them was repeated on another seed after routing. The
next steps are to read the limiting paths from a routed run, which needs
the design to route first, and to bring the packed total below 78%, for
example by taking the encoder's second bank out of the distributed RAM
that each column now holds.

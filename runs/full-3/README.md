<!-- ======================================================================
     README.md : third full run, grade 8, seed 1, capacity after reductions
     ====================================================================== -->

# Full Run 3, Grade 8, Seed 1

## What was run

Commit 32ed578 was exported and run with `flow/full.sh 1 8`. It holds the
reduced engines (15,270 LUT sites each out of context, 39 MULT18X18D each)
and the register block without the multiplier that its offset decode had
taken. Synthesis took 27 minutes. The flow packed the design and stopped at
its capacity check, so no placement was attempted.

## What it decided

The design still does not fit. The engines came down by about 10,000 sites
against the second run, and all 156 MULT18X18D blocks are now in use, but
the logic needs 124% of the device's LUT sites. Tuning the units will not
close a gap of 20,000 sites, so the next step is a change of the network
that shrinks the main arrays, which needs its own review.

```
TRELLIS_COMB           103406    83640  123.6%
TRELLIS_FF              65576    83640   78.4%
DP16KD                    179      208   86.1%
MULT18X18D                156      156  100.0%
check_capacity: does not fit: TRELLIS_COMB 103406/83640
```

## Figures

The synthesized cells are shared out by block below, counting a LUT4 as
one site, a CCU2C as two and a DPR16X4 as three, before packing.

| Block | Run 2 sites | Run 3 sites | Run 3 FF |
|---|---|---|---|
| Engines with crossbars, 4 | 63,687 | 53,479 | 46,185 |
| Graph builder pairs, 2 | 15,857 | 15,702 | 6,547 |
| Arbitration, 4 | 9,619 | 9,500 | 3,760 |
| Receive side | 6,169 | 6,524 | 5,232 |
| Registers | 1,720 | 1,805 | 1,198 |
| Host port | 1,782 | 1,727 | 963 |
| Transmit side | 1,531 | 1,616 | 604 |
| Spy buffer | 671 | 647 | 772 |
| Track store, clocking, glue | 888 | 1,007 | 304 |
| Packed total, TRELLIS_COMB | 119,430 | 103,406 | |

## Not checked

No placement, routing, timing, hold or crossing figure comes from this run.
The reduced builder and arbitration of `runs/core-ooc`, which would save
about 7,500 more sites, were not part of it.

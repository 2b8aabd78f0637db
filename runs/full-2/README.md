<!-- ======================================================================
     README.md : second full run, grade 8, seed 1, capacity
     ====================================================================== -->

# Full Run 2, Grade 8, Seed 1

## What was run

Commit 400183e, which added the RGMII host port, ARP and the register
protocol, was exported and run with
`flow/full.sh 1 8`. With a host port that can write weights, the whole
network is in the netlist for the first time. Synthesis took 28 minutes.

## What it decided

The design does not fit the device. nextpnr packed it into 142% of the
LUT sites, and the static placer, which was stopped after 12 minutes and
766 iterations, still had 30% of the logic cells overlapping. The engines
take five eighths of the logic, so they decide the fit.

```
Info:         TRELLIS_COMB:  119430/  83640   142%
Info:           TRELLIS_FF:   61855/  83640    73%
Info:               DP16KD:     179/    208    86%
Info:           MULT18X18D:     113/    156    72%
Info: overlap: COMB=30.0%, FF=4.3%, RAM=0.0%, MUL=0.0%
```

The same netlist was then placed with nextpnr's default heap placer,
which stops by itself when the logic does not fit. It failed after 4
minutes.

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_288$CCU2_COMB0' of type
'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

## Figures

The synthesized cells are shared out by block below, counting a LUT4 as
one site, a CCU2C as two and a DPR16X4 as three. Packing adds the rest of
the 119,430 sites.

| Block | Sites | FF |
|---|---|---|
| Engines with crossbars, 4 | 63,687 | 42,537 |
| Graph builder pairs, 2 | 15,857 | 6,547 |
| Arbitration, 4 | 9,619 | 3,760 |
| Receive side | 6,169 | 5,191 |
| Host port | 1,782 | 963 |
| Registers | 1,720 | 1,198 |
| Transmit side | 1,531 | 576 |
| Spy buffer | 671 | 772 |
| Track store, clocking, glue | 888 | 300 |

## Failures and causes

A 4 by 8 product in LUTs costs about 38 sites and each engine has 128 of
them, so the main arrays alone are above the requirement's row for the
engines. The builders and the arbitration units are about twice their
rows. The reductions of the engine and of the core side recorded in their
own run records followed from this run.

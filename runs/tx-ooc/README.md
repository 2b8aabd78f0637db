<!-- ======================================================================
     README.md : transmit side out of context
     ====================================================================== -->

# Transmit Side Out of Context

## Run

`tx_side` (result buffer, formatter, eight lanes with their 8b/10b
encoders and gearboxes) was synthesized with `synth_ecp5 -nowidelut` and
placed and routed alone with `runs/tx-ooc/run.sh SEED`, which uses the
default placer. `tx_clk` and `link_clk` are constrained to 133 MHz and
`core_clk` to 100 MHz, a third above their clocks. The static placer did
not converge on this netlist (its block RAM overlap stayed at 50%), so
the default placer is used here.

nextpnr refuses an ODDRX2F whose pad is not a package pin, so the run
replaces it by the register in `io_standins.sv`. The I/O logic, the
`tx_eclk` domain and hold times are not checked here.

## What it decided

The first run, on the tree of commit 5050ff3, met the site budget at
1,911 sites but reached only 80.19 MHz on `tx_clk`. The limiting path ran
from the `t0` handoff through `t0_age % 5`, which synthesis built as a
divider chain, into the symbol grid. The residue now comes from a table.
The next limit was the encoder itself: the running disparity passed
through a ones count of each sub-block after its polarity was chosen, 14
LUT levels and a carry chain. The disparity change of each sub-block now
follows from the data alone (every sub-block with two forms is unbalanced
except D.x.7's 111000 and x.3's 1100), so the disparity is an XOR of the
incoming disparity and two data-only terms. The encoder unit test
(20,549 checks against the code tables) passes on the change.

| Tree | Seed | TRELLIS_COMB | EBR | `tx_clk` | `core_clk` |
|---|---|---|---|---|---|
| 5050ff3 | 1 | 1,911 | 4 | 80.19 MHz | 203.00 MHz |
| residue table | 1 | 1,918 | 4 | 85.13 MHz | 187.93 MHz |
| residue table and encoder disparity | 1 | 1,773 | 4 | 140.83 MHz | 197.51 MHz |
| residue table and encoder disparity | 2 | 1,773 | 4 | 139.37 MHz | 186.12 MHz |

```
Info: 	        TRELLIS_COMB:    1773/  83640     2%
Info: Max frequency for clock   'tx_clk': 140.83 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'core_clk': 197.51 MHz (PASS at 100.00 MHz)
```

The budget row of the formatter and transmitters is 2,000 sites and 4
EBRs, so the unit is within it.

## Not checked

yosys merges the eight lanes' copies of the phase and idle registers into
one, because they hold the same value, so the lane input register cuts
the slot byte's path but not the fan-out of the phase. This was not
changed, because the unit meets its target.

## Kept list by slot

The result buffer now holds, by event number modulo 8, the track words
and both score lanes' entries of every slot and the commit record of
header, keep mask and score-lane mask, and the formatter finds the kept
slots from the mask (specification section 7). The runs were made with
`OUT=build/tx-ooc-new3 runs/tx-ooc/run.sh 1` and two earlier versions.

The first version fed the block RAM's read data into logic, the keep
mask into the decrement that isolates the lowest kept slot and the
score-lane mask into the lane choice. An EBR without its output register
drives its data 4.26 ns after the clock, so `tx_clk` reached only
95.87 MHz. The keep mask is now read first and every word goes straight
into a register, and the lane choice is made from the registered mask at
the track read.

| Version | Seed | TRELLIS_COMB | EBR | `tx_clk` | `core_clk` |
|---|---|---|---|---|---|
| tree before the change | 1 | 1,773 | 4 | 140.83 MHz | 197.51 MHz |
| masks into logic | 1 | 2,169 | 6 | 95.87 MHz | 195.85 MHz |
| registered masks | 1 | 2,030 | 6 | 135.74 MHz | 185.70 MHz |
| registered masks, one load of the keep mask | 1 | 1,989 | 6 | 138.10 MHz | 169.38 MHz |

```
Info: 	              DP16KD:       6/    208     2%
Info: 	        TRELLIS_COMB:    1989/  83640     2%
Info: Max frequency for clock 'core_clk': 169.38 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock   'tx_clk': 138.10 MHz (PASS at 133.01 MHz)
```

The 6 EBRs are 2 for the track words, one for each score lane and 2 for
the commit records. The row has 2,000 sites and 4 EBRs, and the core's
track store frees 4 EBRs, so the unit is within its sites and takes 2 of
the freed EBRs. The worst `tx_clk` path of the last run is the schedule
write of the formatter, which the change did not touch. Only seed 1 was
run.

Both netlists were placed again with `--detailed-timing-report` and the
reports read by `scripts/check_crossings.py` with a stand-in handoff file,
because the run has no clocking. Before and after the change the routed
`core_clk` to `tx_clk` crossings are the same 4 Gray pointer bits into
their synchronizers (0.96 ns and 0.92 ns against the 6.02 ns bound), and
so are the 4 bits back, so the block RAM writes add no routed crossing.
The script's other 25 faults are the `link_clk` to `tx_clk` handoff,
which it cannot check without the routed clock paths of a full run.

<!-- ======================================================================
     README.md : first full place and route, grade 8, seed 1
     ====================================================================== -->

# Full Run 1, Grade 8, Seed 1

## What was run

The whole top level was synthesized with `flow/full.sh 1 8` and placed and
routed on the LFE5U-85F, CABGA756, speed grade 8, with the committed LPF,
`--placer static` and no allow-fail or allow-unconstrained option. The
sources were the working tree of 08:53, which is commit cb4b968 without the
`rx_io_rst` connection of the receive side and with `RECEIVE_LATENCY` at 0.
Synthesis took 17 minutes and place and route 10 minutes.

## What it decided

The edge-clock topology is accepted by nextpnr and ecppack. ECLKSYNCB was
placed in banks 7, 6 and 3, the 24 receive lanes got DELAYF and IDDRX2F on
A and C pins of the left side with `DIFFRESISTOR=100` in the bitstream, and
the 8 ODDRX2F outputs sit on A/B pairs of bank 3. The early risks on the
edge clocks and on the LVDS pair types are retired.

The network's datapath was not in the netlist. The register bus had no
driver, because the host port was a tie-off, so no weight could ever be
written, and synthesis removed the encoders' multipliers and much of the
engines. The LUT figure below therefore says nothing about the engines, and
the host port was built before the next full run. The accumulator loop and
the engine size were not checked by this run (they are covered by the
out-of-context engine run).

## Figures

The clock figures are those of the final timing report.

| Clock | Target MHz | Reached MHz |
|---|---|---|
| `core_clk` | 75.00 | 55.54 |
| `tx_clk` | 100.00 | 91.49 |
| `link_clk` | 100.00 | 104.18 |
| `host_clk` | 125.00 | 597.37 |
| `osc_clk` | 25.00 | 177.46 |

No hold violation was reported. The utilization is given below.

| Resource | Used | Share |
|---|---|---|
| TRELLIS_COMB | 40,492 | 48.4% |
| TRELLIS_FF | 17,289 | 20.7% |
| DP16KD | 38 | 18.3% |
| MULT18X18D | 0 | 0% |
| EHXPLLL | 3 | 75% |
| ECLKSYNCB | 3 | 30% |

## Failures and causes

The `core_clk` path runs in the graph builder from `a_remaining` through the
stub table's `lookup_busy` and the label logic into `x_label`, 18.0 ns of
which 13.45 ns is routing. The `tx_clk` path runs from the formatter's
`slot_word` straight into the 8b/10b encoder of lane 7, with 7.86 ns of
routing. The crossing check first reported 24 paths from `osc_clk` reset
requests into the set and reset pins of reset synchronizers and ODDRX2F
registers. These are asynchronous assertions by design, and the check now
counts them apart (20 on this run).

```
ERROR: Max frequency for clock '$glbnet$core_clk': 55.54 MHz (FAIL at 75.00 MHz)
ERROR: Max frequency for clock   '$glbnet$tx_clk': 91.49 MHz (FAIL at 100.00 MHz)
Info:   at iteration #23: temp = 0.000000, timing cost = 1719, wirelen = 166113
```

The builder's label path went to the rework of the core side recorded in
`runs/core-ooc`. The formatter's encoder input was left as it is, because
the second run showed that the design does not fit the device, which
comes first.

![placement](placement.png)

<!-- ======================================================================
     README.md : crossing checks on paths through logic
     ====================================================================== -->

# Crossings Through Logic

## Cause

Up to commit fb8b843 the routed crossing check saw a net between clocks
only when a flip-flop's Q drove a flip-flop of another clock, or when the
timing report of nextpnr gave the net a launching clock. The report gives
a LUT's output net under one launching clock only, and the check accepted
any such net whose capture cell was a synchronizer stage. A decode ahead
of a synchronizer therefore passed as a bounded crossing, and the words
of the weight FIFO, read through the distributed RAM's read port, were
not seen at all.

Four status groups reached their `reg_clk` synchronizers through a LUT:
the bank-busy levels (`bank_hold[b] != 0`), the link sources' aligned and
lost states (decodes of each source's state register) and the clock
status (`link_failed || tx_failed`). Commit 2454fce registers each of them
in its own domain. Commit c54939b makes both checks follow every path from
a register to a register of another clock through logic, and refuse any
path through logic other than a FIFO word read from distributed RAM.

## Runs

Three designs were checked. The handoff design is that of `make handoff`
(commit 9c533e7), with the clock status crossing into `reg_clk`. The
register block design is `crossings_top.sv`, which places the clocking
and the whole register block with stand-in shift registers in each
domain, routed by `run.sh` (static placer, seed 1, speed grade 8, 30 s).
The full design was synthesized by `flow/synth.sh` and checked by
`scripts/check_netlist_crossings.py` only. The old RTL is that of
fb8b843, run from an export with the two RTL files taken back, and the
old scripts are those of fb8b843 run on the same netlist.

| Design | RTL | Checks | Result |
|---|---|---|---|
| handoff | fb8b843 | fb8b843 | passed, `osc_clk` to `reg_clk` 7 paths, worst 1.43 ns |
| handoff | fb8b843 | this branch | netlist 1 fault, routed 1 fault (clock status) |
| handoff | 2454fce | this branch | passed, 7 paths, worst 0.96 ns against 14.50 ns |
| register block | fb8b843 | fb8b843 | passed, `reg_clk` to `core_clk` 6 paths |
| register block | fb8b843 | this branch | netlist 3 faults, routed 3 faults |
| register block | 2454fce | this branch | passed, `reg_clk` to `core_clk` 25 paths (19 FIFO words), worst 1.25 ns against 11.83 ns |
| full netlist | fb8b843 | this branch | 19 faults |
| full netlist | 2454fce | this branch | passed in 7 s |

The three faults of the register block with the old RTL, as the routed
check gives them:

```
clocks.sequencer.tx_failed_TRELLIS_FF_Q -> control.clock_status_sync.meta_TRELLIS_FF_Q: osc_clk$TRELLIS_IO_IN to reg_clk passes through 1 logic cells (control.clock_status_sync.d_LUT4_Z) after its last register, so a glitch or a skew between bits can be sampled
control.bank_hold[0]_TRELLIS_FF_Q_1 -> control.link_status_sync.meta_TRELLIS_FF_Q_18: link_clk to reg_clk passes through 1 logic cells (control.link_status_sync.d_LUT4_Z_1) after its last register, so a glitch or a skew between bits can be sampled
control.bank_hold[1]_TRELLIS_FF_Q -> control.link_status_sync.meta_TRELLIS_FF_Q_19: link_clk to reg_clk passes through 1 logic cells (control.link_status_sync.d_LUT4_Z) after its last register, so a glitch or a skew between bits can be sampled
check_crossings: 3 faults
```

The 19 faults of the full netlist are the clock status (1), the
bank-busy levels (2), and the aligned (8) and lost (8) states of the
eight sources. The stand-ins of the register block design are registers,
so the source states show only in the full netlist. The planted level of
`make handoff` is refused by both checks with one fault each.

## Not checked

The full design does not finish routing, so the routed check has not run
on it. A run placed with `--no-route` wrote a timing report without
paths and did not run the `--pre-route` script, so it gave nothing to
check. The path search was run inside nextpnr on the packed full design
with zero delays from a scratch copy: no cell type was unknown, it found
1,795 paths, every one from a register was direct, and each clock pair
had as many of them as the netlist check counts. The routed figure of a
path leaves out cell delays, paths into clock control pins (ECLKSYNCB
STOP, CLKDIVF RST, PLL RST) are not searched, and a multiplier with
registers fails the search, as the design has none.

# Core units out of context

## Run

The figures of the first version come from the units of commit cb4b968.

The builder pair (one stub table with its two graph builders, `builder_pair`) and one arbitration
unit (`arbitration`) were synthesized with `yosys read_slang; synth_ecp5` and placed and routed
out of context with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 100
--seed 1`. The run is repeated with

    runs/core-ooc/run.sh

which writes its logs and reports to `build/core/ooc/<unit>/`, or to `$OUT/<unit>/` when `OUT`
is set. Both units meet 100 MHz, which leaves a third of margin over the 75 MHz core clock on
speed grade 8.

The sections up to Critical paths record the version of the units in the tree. The section
Size reduction records a smaller version that was built and measured but not taken into the
tree, for the reasons given at its end.

## Results

| Unit | LUT4 | CCU2C | PFUMX / L6MUX21 | DPR16X4 | FF | EBR | Fmax after routing |
|---|---|---|---|---|---|---|---|
| Builder pair | 6,538 | 343 | 898 / 71 | 336 | 3,398 | 13 | 101.4 MHz |
| Arbitration | 2,218 | 60 | 371 / 81 | 96 | 940 | 0 | 120.0 MHz |

The cell counts are those of yosys. nextpnr places the builder pair in 9,626 TRELLIS_COMB and 336
TRELLIS_RAMW sites and the arbitration unit in 2,980 TRELLIS_COMB and 96 TRELLIS_RAMW sites.

## Against the estimates

The four lanes need two builder pairs and four arbitration units. The core also holds one track
store of 2 EBRs shared by the four lanes.

| Units, four lanes | Estimate LUTs | Placed COMB sites | Estimate EBRs | EBRs |
|---|---|---|---|---|
| Graph builders | 6,000 | 19,252 | 16 | 26 |
| Arbitration | 4,800 | 11,920 | 16 | 0 |
| Track store | | | | 2 |
| Total | 10,800 | 31,172 | 32 | 28 |

A whole-core synthesis with the engines left as black boxes gives 21,872 LUT4, 918 CCU2C,
1,056 DPR16X4 and 28 EBRs, in line with the sum of the units.

The EBRs stay within the estimate. The LUT figures are about three times the estimate. In each
builder pair the stub table takes about 3,500 LUT4 and 272 DPR16X4. These are the per-bank lookup
queues, result queues and slot queue that let the eight banks run independently, so that the
worst event is bounded by the 96-lookup budget of one bank rather than by the sum over banks.
Each graph builder takes about 1,900 LUT4, half of it for the 64 labels with their one-cycle
rewrite. The arbitration unit spends most of its logic on 64-bit slot masks with their decoders,
and its 96 DPR16X4 hold four copies of the per-label best table and the score store.

## Critical paths

In the builder pair the worst path runs from a bank queue head through the selection of the next
stub address to the address input of the bank's EBR. In the arbitration unit it runs through the
forwarding of the previous winner into the comparison against the new score.

## Size reduction

The first full place and route reached 55.5 MHz on `core_clk`, and the core side took about
twice its share of the device. The units were reworked for size and for logic depth, with every
rule of the specification kept bit-exact and the ports of `core` unchanged.

### Results

The runs were made with `OUT=build/core2/ooc14 runs/core-ooc/run.sh builder_pair` and
`OUT=build/core2/ooc12 runs/core-ooc/run.sh arbitration`. COMB is the number of TRELLIS_COMB
sites that nextpnr places, which includes the slices taken by distributed RAM.

| Unit | Version | LUT4 | CCU2C | DPR16X4 | FF | EBR | COMB | Fmax after routing |
|---|---|---|---|---|---|---|---|---|
| Builder pair | first | 6,538 | 343 | 336 | 3,398 | 13 | 9,626 | 101.4 MHz |
| Builder pair | reduced | 4,884 | 181 | 75 | 3,551 | 21 | 5,854 | 125.3 MHz |
| Arbitration | first | 2,218 | 60 | 96 | 940 | 0 | 2,980 | 120.0 MHz |
| Arbitration | reduced | 1,479 | 63 | 96 | 769 | 0 | 2,251 | 116.1 MHz |

A whole-core synthesis with the engines as black boxes gives 15,762 LUT4, 620 CCU2C, 534 DPR16X4,
10,130 FF and 44 EBRs, against 21,872 LUT4, 918 CCU2C, 1,056 DPR16X4 and 28 EBRs before. The
aim of 13,000 LUT4 is missed by about 2,800.

The reports end as follows.

    builder_pair  Info: Max frequency for clock 'clk': 125.27 MHz (PASS at 100.00 MHz)
                  Info:         TRELLIS_COMB:    5854/  83640     6%
    arbitration   Info: Max frequency for clock 'clk': 116.05 MHz (PASS at 100.00 MHz)
                  Info:         TRELLIS_COMB:    2251/  83640     2%

### Stub table

Each bank is split in two parts by its lowest address bit, so the table is sixteen blocks of
1,024 entries, one EBR each with a single read-before-write port. An entry holds the owner slot
and a 10-bit event tag, and an entry with another tag than the current event's is empty. The
per-event clear pass is therefore gone, and with it the per-bank work, result and slot queues.
The blocks are swept to tag 0 whenever the table is idle. Tags run from 1 to 1023, and no event
starts once 511 events have started within one sweep round, so no entry can meet its own tag
again. The reset sweep still takes 2,048 cycles, although one round of 1,024 would do.

The rows are read in slot order and budgeted as before. A schedule stage then issues up to three
lookups of the row a cycle on three lanes, each to a different part, taking the lowest stubs
whose earlier stubs of the same part have gone. A repeated stub thus always follows its first
lookup. The owners are merged into the row, which is queued for the builder in slot order. A row
takes one cycle for up to three lookups in different parts and two for a typical row of four to
six, so the lookups now bound the graph time rather than the builder.

| Case | Graph after END, first | Graph after END, reduced | Table free after END, reduced |
|---|---|---|---|
| 64 nodes, 128 edges | 168 to 184 | 173 to 219 | same as graph |
| Realistic, 14 to 62 nodes | 74 to 82 | 94 to 153 | same as graph |
| One bank, six stubs per slot in one bank | up to 157 | up to 274 | up to 274 |

In the top-level test `r5_worst_skew` the full events now reach the arbitration's 880-cycle commit
check about 24 cycles later than with the first version, 9 cycles inside the limit. In
`reset_tx` case event 5 is decided 52 cycles later than before, while the transmit side is in
reset, and is dropped, so the case no longer matches its expected words.

### Graph builder

The label of the earlier end is read in one stage and the merge is decided in the next, with
the two merges the read could not yet show forwarded by parallel compares. The 64 labels load
through a clock enable from one shared value, and one set of 16-way group multiplexers serves
both the edge read and the four-label copy into the record. The engine's `edge_ready` now reaches
only the output and skid registers of the edge stream, so the builder's internal stall is a
register. The node inputs are formed once in `core` for whichever lane takes the candidate, and
the event info is held once, with only bank and threshold kept per buffer.

### Arbitration

A slot is marked kept only when it wins with a score at or above the threshold, and the track
count is kept as a running count, so the above mask and the 64-bit adder tree are gone. The score
lane of each kept slot is recorded with the kept mark, which shares its decoder. The table
entries carry a valid bit, and each table copy is split by the lowest label bit so that both
halves are swept in 32 cycles after the last decision of an event, which replaces the two 64-bit
valid masks. This relies on the engine sending the next event's first score at least 35 cycles
after `done_valid`.

### Critical paths

The builder pair's worst path runs from the schedule stage's pending mask through the test for
a further cycle of the row to the enables of the front stages, 8.0 ns through nine LUTs. The path of the full-chip
run, from `a_remaining` through the table ownership to `x_label`, no longer exists. Every block
RAM output goes straight into a register, since the EBR output alone takes 4.1 ns. The
arbitration's worst path runs from the forwarding match through the winner decision to the
table write, 8.6 ns.

### Tried and dropped

| Change | Result |
|---|---|
| Two lookups a cycle on both ports of each bank EBR | yosys maps no block RAM with two read-before-write ports and falls back to flip-flops |
| Sixteen parts with one lane per stub | 2,726 LUT4 for the stub table alone, about half of it in the 16-way owner return and the logic feeding it |
| Four lookup lanes | 437 LUT4 more than three lanes for 1 to 5 cycles less at the commit check of `r5_worst_skew` |
| One score a cycle in the arbitration, through two lane queues | 845 LUT4 per unit, but the second lane's scores of a full event queue for up to 32 cycles, and `r5_worst_skew` events reach the 880-cycle commit check at age 886 and are dropped |
| Labels as parent pointers in distributed RAM | not built, since the final pass would add 64 cycles to every graph |

### Why the reduced version is not in the tree

The reduced version saves about 7,500 LUT sites, but the design still does not fit the device
without a change of the network, and the reduced version costs what the tree has today. Its
graph time is bounded by the lookups of one block rather than by the per-bank budget, so an
event with every stub in one block could hold the shared table past the partner lane's END,
which the review's builder finding rules out. It also moves `reset_tx` case event 5 into the
transmit reset and leaves `r5_worst_skew` 9 cycles inside the commit limit. It is kept as a
measured step for the capacity work, together with the cut of the full-chip path from
`a_remaining` to `x_label`, which that work needs.

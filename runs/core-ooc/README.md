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

## Arbitration at two words per cycle

### Change

The arbitration unit of the tree placed at 2,980 COMB sites and copied the kept list at one word
per cycle, so a full event committed 77 cycles after its last score. The unit now keeps the four
copies of the per-label best table in block RAM, one per writing and reading score lane, with
both event buffers in each block. The kept state is held as two slot masks (won at or above the
threshold, and beaten later), the count is updated with every decision, and the copy walks the
slot pairs in order, two words a beat, up to the last pair with a kept slot. The core reads its
track store twice a cycle from two copies and forms the words, and the result buffer has one bank
per word lane.

### Run

Each figure comes from the unit in the tree, with the flow the requirement names:

    yosys -p "read_slang rtl/rouen_pkg.sv rtl/core/arbitration.sv; \
              synth_ecp5 -nowidelut -top arbitration -json arbitration.json; stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json arbitration.json \
                 --freq 100 --seed 1 --placer static      # and --seed 2

### Results

The table compares the unit of the tree, the reduced version of the section Size reduction and
the new unit. The first two were placed without `-nowidelut` and `--placer static`.

| Version | LUT4 | CCU2C | DPR16X4 | FF | EBR | COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| Tree, one word a cycle | 2,218 | 60 | 96 | 940 | 0 | 2,980 | 120.0 MHz | |
| Reduced, one word a cycle | 1,479 | 63 | 96 | 769 | 0 | 2,251 | 116.1 MHz | |
| Two words a cycle | 719 | 107 | 32 | 656 | 4 | 1,203 | 110.5 MHz | 106.3 MHz |

The reports end as follows.

    seed 1  Info: Max frequency for clock 'clk': 110.47 MHz (PASS at 100.00 MHz)
    seed 2  Info: Max frequency for clock 'clk': 106.33 MHz (PASS at 100.00 MHz)
            Info:         TRELLIS_COMB:    1203/  83640     1%
            Info:               DP16KD:       4/    208     1%

The worst path runs from a table block's output (4.26 ns clock to output) through the
comparison with the new score and the winner decision to the write enable of a table block,
9.40 ns on seed 2. A sweep step of the idle buffer passes through the same decision as a win, so
the write enable is one LUT behind the compares.

### Where the sites go

The four score stores (score lane by slot parity, 64 entries of 8 bits for two event buffers)
take about 310 sites, 77 each, of which about 48 are the eight DPR16X4 of a store. The mask of
the lane that carried each kept slot and its selection add about 140. The rest divides between
the two slot masks with their half decoders, the eleven 15-bit comparators of the decision and
the copy.

A first version skipped slot pairs without a kept slot. It placed at 1,396 sites, because the
random pick needs four 32-to-1 multiplexers of mask bits, which take 31 LUT4 each without wide
LUTs. The pair walk shifts the copied masks instead and placed at 1,203 sites. It costs latency
on events with few tracks in high slots, and the commit check assumes all 32 pairs.

### Core and result buffer

The track store of the core is now two copies of 512 by 56 bits, one per word lane, which
takes 4 EBRs instead of 2. Candidates are written only into a free record buffer, so a copy read
never meets a write and its collision value is left undefined. A synthesis of the two copies
alone gives 43 LUT4 for the address multiplexers, against 175 LUT4 and 124 FF when synthesis has
to keep the old data on a collision. The result buffer keeps its 4 EBRs as two banks of 512
words and gains 65 LUT4 (155 against 90) for the multiplexer of the two banks on the read side.

### Tried and dropped

| Change | Result |
|---|---|
| Block RAM read without a defined collision value | synthesis adds a bypass of 26 LUT4 and 41 FF per block |
| Comparisons written as `a > b` | yosys forms the equality term as a LUT tree, and the path reaches 96 MHz |
| Set masks written as indexed assignments | 153 LUT4 per 64-bit mask against 96 with explicit half decoders |
| Pairs without a kept slot skipped | 1,396 sites, above the aim of 1,300 |
| One event buffer in the score stores | about 170 sites less, but the next event of a lane can score while the previous one waits for the result port and overwrite scores not yet copied |

### Top-level check

The top-level tests were run on the tree with the new units and, for comparison, on the same tree
with the arbitration unit, core, result buffer and transmit side of the last commit. The table
gives the slack from the commit to the header in `r5_worst_skew`, whose events keep about ten
tracks.

| Event | One word a cycle | Two words a cycle, pair walk |
|---|---|---|
| 0 | 910 ns | 690 ns |
| 1 | 750 ns | 540 ns |
| 2 | 670 ns | 420 ns |
| 3 | 620 ns | 410 ns |

The pair walk spends a beat on every slot pair up to the last kept slot, so an event with a few
tracks in high slots now commits up to 20 cycles later than before, while a full event commits
36 cycles earlier. `smoke`, `r2_back_to_back`, `r9_three_way` and `r8_reset_while_sending` pass.
`r5_worst_skew` fails on the error mask of event 3 and `reset_tx` on the output symbol boundary
at the transmit reset, and both fail the same way with the units of the last commit.

### Unchecked

The unit was placed out of context only. The full-chip timing of the new result port and of the
two-bank result buffer's read multiplexer on `tx_clk` was not run. The unit testbench keeps
`result_ready` high, so the abort on a transmit reset during a copy is covered only by the
top-level tests.

## Builder pair with event tags and row release

### Change

The builder pair now looks up each event in slot order while it arrives. A candidate is stored by
slot, at most one every 2 cycles, and position row p is released once its eight slots have
arrived and every lower row is released, or at END. The stub table serves one event from its
START to its last lookup and issues two lookups a cycle, one on each port of the bank blocks, so
a candidate takes one to three cycles. Each entry carries a 7-bit event tag, and an entry with
another tag is empty, so no event clears behind itself. The owner and the low three tag bits sit
in one block of 2,048 by 9 per bank and the high four bits in a block of 4,096 by 4 per bank pair.
Only the bank blocks are swept, to a low tag of 0, which takes 1,024 cycles on both ports after a
reset and runs in the free cycles otherwise. The stub store holds each stub as bank and address
with its valid, repeat and same-bank count, all formed on arrival, in 3 EBRs.

The table counts the distinct owners of every row and queues only rows with an edge, up to the
row that passes 128 edges. The builder sends one edge a cycle and labels on that stream. The
label of the earlier end is read in stage B and corrected in stage C by the two merges the read
could not see, and the 64 labels load the smaller label through their clock enables. Edges wait
while a candidate is offered, so the encoder takes nodes at its full rate.

### Run

The figures come from the units in the tree:

    yosys -p "read_slang --top builder_pair rtl/rouen_pkg.sv rtl/core/lutram_fifo.sv \
              rtl/core/node_features.sv rtl/core/edge_features.sv rtl/core/stub_table.sv \
              rtl/core/graph_builder.sv rtl/core/builder_pair.sv; \
              synth_ecp5 -nowidelut -top builder_pair -json builder_pair.json; stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json builder_pair.json \
                 --freq 100 --seed 1 --placer static      # and --seed 2

The graph times come from the core unit testbench, `tb/unit/core/run_tests.py verilator`, which
prints the cycles from END to graph done and to the last edge of every event.

### Results

The first row is the pair of the previous tree synthesized with `-nowidelut` and not placed.

| Version | LUT4 | CCU2C | DPR16X4 | FF | EBR | COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| Previous tree | 6,423 | 343 | 336 | 3,398 | 13 | | | |
| Tagged, row release | 4,857 | 174 | 280 | 2,759 | 15 | 7,031 | 114.1 MHz | 108.9 MHz |

The reports end as follows.

    seed 1  Info: Max frequency for clock 'clk': 114.13 MHz (PASS at 100.00 MHz)
    seed 2  Info: Max frequency for clock 'clk': 108.93 MHz (PASS at 100.00 MHz)
            Info:         TRELLIS_COMB:    7031/  83640     8%
            Info:               DP16KD:      15/    208     7%

The worst path of seed 2 runs from the earlier end in stage B through the label group
multiplexer to the registered label, 9.18 ns, and that of seed 1 from the walker's row through
the present mask to the taken mask, 8.76 ns. The aim of 4,000 COMB sites per pair is missed by
3,031. The EBRs stay within the 16 of a pair.

The graph times of the testbench, in cycles after END, are given below for the engine stand-in
without stalls.

| Case | Graph done | Last edge |
|---|---|---|
| Every stub in one bank, all sources at offset 16 | 35 | 34 |
| 128 edges, all sources at offset 16 | 132 | 131 |
| Edges behind 40 candidates of six stubs, offset 16 | 149 | 148 |
| Edges behind 42 candidates of six stubs, offset 16 | 155 | 154 |
| Edges behind 40 candidates, seven sources at 0 and one at 16 | 177 | 176 |
| Realistic events, link order | 42 to 109 | 41 to 107 |
| 64 candidates in random order, all rows released at END | up to 201 | up to 199 |

### Where the sites go

Synthesized alone, the stub table takes 1,384 LUT4 and 72 DPR16X4, and each graph builder
1,523 LUT4 and 104 DPR16X4. The rest of the pair, 426 LUT4, forms the stored stub fields on
arrival. The 64 labels with their rewrite compare take 430 LUT4 when synthesized as a module of
their own. The label read is a 16-to-1 group multiplexer of 24 bits and a 4-to-1 of 6, which
without wide LUTs comes to 378 LUT4 by count. Replacing the edge inputs and node inputs by wires
saves 222 LUT4 per builder. The two feature copies and the row queue are 64 deep, so each of
their output bits needs a 4-to-1 multiplexer.

### Tried and dropped

| Change | Result |
|---|---|
| Both ports of a block written in a nested generate loop | yosys maps the table to flip-flops; the flat form with `no_rw_check` maps to DP16KD |
| Sixteen blocks of 1,024 by 18 with 12-bit tags | 19 EBRs with the stub store, 8,129 COMB sites |
| Label copy by shifting the label array | 2,065 LUT4 per builder against 1,694 with clock enables |
| Label read in stage A | the read follows the owner priority select, 92.9 and 91.5 MHz |
| Owner dedupe in the builders behind the queue bypass | 94.5 to 98.6 MHz |
| Stub bank and same-bank count decoded after the stub store | 97.8 MHz on seed 1 |

### Misses and unchecked

The 150-cycle graph bound is missed by events whose edges all come behind more than 40
candidates of six stubs, and by events with rows that are released late: 155 cycles with every
source at offset 16 and 177 with one source at 16 and the others at 0. These events are kept in
the testbench case `bounds_adverse`, which fails. A candidate of six distinct stubs takes 3
cycles in the issue stage while rows arrive at 2 cycles a candidate, and only a per-bank lookup
order that lets candidates overtake on other banks would close it. The area aim is missed by
3,031 sites. The pair was placed out of context only, and the path from the record input through
the stub fields into the stub store was not timed against the record queue of `link_side`.

Of the top-level tests, `r4_core_reset` and `r8_reset_while_sending` were run with
`tb/top/run.py`. `r8_reset_while_sending` passes. `r4_core_reset` fails on one field, the error
mask of event 2 (`d0` against `00`), which comes before the reset and fails in the same way with
the previous builder, while the events after the reset that failed with the previous builder
now pass. The other top-level tests were not run.

## Builder pair with a shared edge former and block RAM stores

### Change

Most of the 7,031 sites of the pair sat in LUT RAM and in the label logic
of the two builders. Each DPR16X4 takes 6 COMB sites, so the 280 of them
came to about 1,700 sites, and each builder kept its own 64 labels with
their read multiplexer and rewrite compare.

The feature copies (64 by 36) and the row queue (64 by 69) are now block
RAM. The feature stores are addressed from stage A and their output is
registered again in stage B, because the block output into the edge
inputs gave 95 MHz. The row queue reads the next head every cycle and
takes an entry written at that address from a bypass register. The client
of the head row is kept in a two-entry register queue beside it, and the
empty and space flags are chosen from values formed a cycle earlier, so
the pop no longer follows the block output. An end marker no longer
clears the row fields, because the builder reads them only from a row.

The two builders of a pair now share one edge former: the three edge
stages, the 64 labels, the merge state and one pair of feature copies for
both lanes (128 by 36). A lane holds it from its first row or end marker
until its label record is copied, and rows of the other lane wait in the
row queue meanwhile. Each builder keeps its record input, nodes, event
sequence, info and label record. Label s stores only the bits that s
needs, because a label never exceeds its own slot. The record of the
current event sits in one register, and each buffer keeps only its
threshold and bank. The label record is stored as 24-bit groups, 12
DPR16X4 per copy instead of 16. The budget test uses the remaining count
limited to 7, kept beside the full count.

### Run

The figures come from the units in the tree, synthesized with `-nowidelut`
(the `run.sh` of this folder synthesizes without it):

    yosys -p "read_slang --top builder_pair rtl/rouen_pkg.sv rtl/core/lutram_fifo.sv \
              rtl/core/node_features.sv rtl/core/edge_features.sv rtl/core/stub_table.sv \
              rtl/core/graph_builder.sv rtl/core/builder_pair.sv; \
              synth_ecp5 -nowidelut -top builder_pair -json builder_pair.json; stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json builder_pair.json \
                 --pack-only                                  # COMB count of each step
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json builder_pair.json \
                 --freq 100 --seed 1 --placer static         # and --seed 2

The unit test is `tb/unit/core/run_tests.py verilator`.

### Results

The table gives every step in order. The unit test was run after every
step, the marker and label record step together with the next one, and
each run gave the same results and graph times as the previous section.

| Step | LUT4 | CCU2C | DPR16X4 | FF | EBR | COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| Previous section | 4,857 | 174 | 280 | 2,759 | 15 | 7,031 | 114.1 MHz | 108.9 MHz |
| Feature copies in block RAM | 4,405 | 174 | 136 | 2,615 | 19 | 5,715 | | |
| Row queue in block RAM | 4,337 | 177 | 64 | 2,680 | 21 | 5,225 | 95.4 MHz | 92.7 MHz |
| Head client and flags apart from the block | 4,349 | 177 | 64 | 2,683 | 21 | 5,237 | 94.7 MHz | 95.9 MHz |
| Marker fields, label record in groups | 4,289 | 177 | 48 | 2,683 | 21 | 5,081 | | |
| One info register | 4,102 | 177 | 48 | 2,599 | 21 | 4,894 | | |
| Feature stores read from stage A | 4,118 | 177 | 48 | 2,743 | 21 | 4,910 | 103.5 MHz | 108.4 MHz |
| Labels of their own width | 3,879 | 177 | 48 | 2,619 | 21 | 4,671 | 117.6 MHz | 113.2 MHz |
| Budget headroom | 3,854 | 177 | 48 | 2,643 | 21 | 4,646 | 111.2 MHz | 108.7 MHz |
| Shared edge former | 3,057 | 132 | 48 | 2,014 | 19 | 3,727 | 105.7 MHz | 110.9 MHz |

The reports of the last row end as follows.

    seed 1  Info: Max frequency for clock 'clk': 105.70 MHz (PASS at 100.00 MHz)
    seed 2  Info: Max frequency for clock 'clk': 110.94 MHz (PASS at 100.00 MHz)
            Info:         TRELLIS_COMB:    3727/  83640     4%
            Info:               DP16KD:      19/    208     9%

The worst path of seed 1 runs from the row queue block output through the
row fields to `a_valid`, 9.46 ns with 4.26 ns clock to output, and that of
seed 2 from `copy_done` through the label group select to `c_label`, 9.01
ns. The pair is 273 sites under the aim of 4,000. It takes 4 EBRs more
than before, 8 for the two pairs of the design.

### Where the sites go

Synthesized with the hierarchy kept, the stub table takes 1,147 LUT4 and
the row queue 105. Each builder takes 239 LUT4 and 24 DPR16X4. The edge
features take 60 LUT4 and 38 CCU2C. The 64 labels of reduced width take
337 LUT4 for the rewrite and 274 for the read, measured as modules of
their own.

### Tried and dropped

| Change | Result |
|---|---|
| Headroom formed with `remaining > 6` | 24 CCU2C added, 85 sites more than the bit form |
| Label read through a registered one-hot select | 214 LUT4 and an 80 LUT4 decoder against 274 |

### Misses and unchecked

`bounds_adverse` fails as before with stall 0 (graph at 177, 177 and 155
cycles). A lane now waits for the former while its partner's graph is
not taken, so a slow engine on one lane can delay the graph of the other.
The new unit test case `shared` places the heavy events of both lanes of a
pair back to back, keeps rows waiting for the former for 46 cycles without
stalls and 90 with them, and passes. With the ownership check removed it
fails with 372 errors. The icarus run of the unit test fails on the result
words of `graph` with 240,802 errors, and fails the same way with the units
of the previous section. Of the top-level tests, `smoke`, `r2_back_to_back`
and `r8_reset_while_sending` pass with `tb/top/run.py`, and the others were
not run. The full-chip timing was not run, and the queue file keeps its
name `lutram_fifo.sv` although it now holds block RAM.

## Arbitration with whole empty sweep entries

The sweep of the best-per-label tables wrote entries whose key bits came from
registers that hold no value between scores, which the four-state simulation
showed as unknown comparisons and an unknown track count. The sweep now
writes a whole empty entry. The unit was placed again with
`build/arbitration/ooc.sh`, which runs the commands of the section above.

| Version | Seed | TRELLIS_COMB | EBR | Fmax after routing |
|---|---|---|---|---|
| before the change | 1 / 2 | 1,203 | 4 | 110.5 / 106.3 MHz |
| empty sweep entries | 1 / 2 | 1,232 | 4 | 103.28 / 110.14 MHz |

The unit stays within its row of 1,300 sites. The arbitration unit test
passes under Verilator and Icarus, and the core unit test passes its graph
case under Icarus, which it failed before the change.

## Arbitration without the kept-list copy, and the result path

The arbitration unit no longer stores scores or copies the kept list. Its
scores leave through a register two cycles after they arrive, and after
the last mark it sends three commit words (header, keep mask, score-lane
mask) when the result path grants it. The new `result_path` holds the
four lanes' score queues in distributed RAM and the commit port
(specification section 7). Both were run with
`OUT=build/core-ooc-new runs/core-ooc/run.sh arbitration result_path`, and
the arbitration unit of the tree before the change with the same script.

| Unit | Version | LUT4 | CCU2C | DPR16X4 | FF | EBR | COMB | Fmax after routing |
|---|---|---|---|---|---|---|---|---|
| Arbitration | with the copy | 788 | 107 | 32 | 656 | 4 | 1,272 | 100.09 MHz |
| Arbitration | commit words only | 660 | 96 | 0 | 691 | 4 | 918 | 110.89 MHz |
| Result path | four lanes | 874 | 48 | 128 | 706 | 0 | 1,788 | 147.82 MHz |

Four arbitration units lose 1,416 sites and the result path adds 1,788,
so the core grows by 372 sites before the track store's logic is taken
out, and it frees the track store's 4 EBRs. The score queues take 128
DPR16X4, 64 beats by 31 bits for each lane, and the input registers of
the result path hold 468 bits. How the result path's sites divide between
the queues, the input registers and the port multiplexers was not
measured. Four arbitration units and the result path together take 5,460
sites, 260 more than the arbitration row of the unit budget.

The whole design was synthesized with `flow/synth.sh` and packed with
`nextpnr-ecp5 --pack-only`, on the tree of commit 2f96a16 and on that of
1b4809d before the change. It was not placed, so the crossing check of a
routed run and the timing of the full design are not known.

| Tree | TRELLIS_COMB | TRELLIS_RAMW | EBR |
|---|---|---|---|
| 1b4809d | 62,129 (74.3%) | 759 | 166 |
| 2f96a16, kept list by slot | 62,557 (74.8%) | 759 | 164 |

The design grows by 428 sites and frees 2 EBRs, and it stays within the
78% of the device that the unit budget allows.
## Builder pair and arbitration with their region boundaries

### Change

Each unit now sits in a module that holds the registers of its region
(specification, section 9.3). `pair_boundary` adds the record link from the
dispatcher (entry register and a 16-entry queue of 153 bits in distributed
RAM, with its head in a register), the sending registers and credit counters
of the two node and edge links, the graph offer and taken registers, the
registers of the label read, the record release and the sweep level, and the
bank level with a count of the STARTs in its queue. `arbitration_boundary`
takes the scores, done, threshold, age and label into registers of its own,
delays the scores and done by three cycles so that each score meets its
label, and adds back the cycle of the age.

`run.sh` now places these modules, synthesizes with `-nowidelut` and places
and routes the seeds of `SEEDS` side by side with the static placer:

    OUT=build/core/ooc_5959b6f runs/core-ooc/run.sh pair_boundary
    OUT=build/core/ooc_9682d3e runs/core-ooc/run.sh arbitration_boundary

Each ran from an export of the named commit. The arbitration side did not
change between 9682d3e and 5959b6f.

### Results

| Unit | Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| Builder pair, shared former (above) | | 3,057 | 132 | 48 | 2,014 | 19 | 3,727 | 105.7 MHz | 110.9 MHz |
| Builder pair with its boundary, record head from the queue | 9682d3e | 3,116 | 147 | 87 | 2,241 | 19 | 4,070 | 104.90 MHz | 95.91 MHz |
| Builder pair with its boundary, record head registered | 5959b6f | 3,117 | 147 | 87 | 2,391 | 19 | 4,071 | 110.25 MHz | 112.80 MHz |
| Arbitration, empty sweep entries (above) | | | | | | 4 | 1,232 | 103.28 MHz | 110.14 MHz |
| Arbitration with its boundary | 9682d3e | 749 | 117 | 32 | 932 | 4 | 1,261 | 111.02 MHz | 110.77 MHz |

```
pair_boundary 5959b6f   Info: 	        TRELLIS_COMB:    4071/  83640     4%
                        Info: Max frequency for clock 'clk': 110.25 MHz (PASS at 100.00 MHz)
                        Info: Max frequency for clock 'clk': 112.80 MHz (PASS at 100.00 MHz)
arbitration_boundary    Info: 	        TRELLIS_COMB:    1261/  83640     1%
                        Info: Max frequency for clock 'clk': 111.02 MHz (PASS at 100.00 MHz)
                        Info: Max frequency for clock 'clk': 110.77 MHz (PASS at 100.00 MHz)
```

With the record head read straight from the distributed RAM, seed 2 of the
pair reached only 95.91 MHz: its worst path ran from the queue's read
pointer through the RAM read and the stub row's repeat and prefix compare
into the data input of the stub store (10.43 ns, 7.92 ns of it routing).
The head register takes the RAM read off that path at the cost of 150
registers and one cycle per record. The worst paths of 5959b6f lie in the
edge former's label merge, from `former_owner` to `c_label` (9.07 ns) and
from `c_label` to `x_label` (8.86 ns). Those of the arbitration unit run
from the block output of a best table through the comparison (9.01 and
9.03 ns), as before.

### Where the sites go

Against the pair of the shared former, the boundary adds 39 DPR16X4, all
of them the record queue, 60 LUT4 and 15 CCU2C, which hold the node and
edge multiplexer in front of the two item links, the credit counters, the
count of STARTs in the queue and the bank level. At 6 sites a DPR16X4 the
queue is about 234 of the 344 sites. The node and edge buses of a lane
share one link, so that each engine needs one queue instead of two. The
arbitration side adds 29 sites, mostly the saturating increment of the two
ages.

### Misses and unchecked

The builder pair misses its row of 4,000 sites by 71, and the builder row
of section 15 by 142. The arbitration unit stays within its 1,300. The
unit test of the arbitration unit tests `arbitration` alone, so the
boundary's delay line and label registers are tested only by the core unit
test and the top-level testbench, which both pass.

## Final units: kept list, MARK records, registered credits

The builder pair, arbitration unit and result path were placed again after
the kept-list path, the MARK records and the source deadline had been
merged with the region boundaries. The first run of the builder pair
(commit 74e9178) reached 99.09 MHz on seed 1: its worst path ran from the
credit count of an item link through the link's ready into the edge
former's stall and the row queue's write address (10.09 ns, 7.51 ns of it
routing). The sender's ready is now a register set from the next cycle's
count (commit 436def8), and a returned credit is spent one cycle later.

    OUT=/var/cache/rouen-gnn/ooc_final/core runs/core-ooc/run.sh pair_boundary arbitration_boundary result_path   # export of 74e9178
    OUT=/var/cache/rouen-gnn/ooc2/core runs/core-ooc/run.sh pair_boundary                                        # export of 436def8

| Unit | Commit | COMB | EBR | Seed 1 | Seed 2 | Row |
|---|---|---|---|---|---|---|
| Builder pair with its boundary, ready from the count | 74e9178 | 4,211 | 19 | 99.09 MHz | 110.40 MHz | 4,000 |
| Builder pair with its boundary, registered ready | 436def8 | 4,214 | 19 | 106.79 MHz | 107.93 MHz | 4,000 |
| Arbitration unit with its boundary | 74e9178 | 938 | 4 | 106.80 MHz | 107.40 MHz | 1,300 |
| Result path | 74e9178 | 884 | 4 | 123.47 MHz | 124.69 MHz | with arbitration |

Every unit meets 100 MHz on both seeds. Four arbitration units and the
result path take 4,636 sites, within the arbitration row of 5,200. The
builder pair misses its half of the builder row by 214 sites, mostly the
record queue of the region boundary and the MARK handling, so the builder
row of section 15 is 428 sites over. The arbitration unit and the result
path did not change between 74e9178 and 436def8.

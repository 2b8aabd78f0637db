# Engine Out-of-Context Run

## Design Point

One message-passing engine with its aggregation crossbar (`rtl/engine/`, top
`engine`) was synthesized and placed and routed alone on the LFE5U-85F,
CABGA756, speed grade 8, with the core clock constrained at 100 MHz. The lane
runs at 75 MHz, and the 100 MHz target leaves the margin that a full device
takes back. The ports are left unplaced (`--out-of-context`).

The first figures below come from the engine of commit cb4b968, and the
section on area reduction from the engine of commit 8cb75d1.

## Commands

```
flow/ooc_engine.sh build/engine/ooc7 100 1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json build/engine/ooc7/engine.json --freq 100 --seed 2 --placer static \
  --report build/engine/ooc7s2/report.json --log build/engine/ooc7s2/nextpnr.log
```

The script runs `yosys` with `read_slang` and `synth_ecp5 -top engine`, then
`nextpnr-ecp5 --placer static`. Synthesis takes about 3 minutes and place and
route about 4 minutes. The second command places the same netlist with
another seed.

## Results

| Resource               | Used   | Device | Estimate      |
|------------------------|--------|--------|---------------|
| TRELLIS_COMB (LUT4)    | 19,406 | 83,640 | 6,000 to 8,000 |
| TRELLIS_RAMW           | 240    | 10,455 |               |
| TRELLIS_FF             | 11,601 | 83,640 |               |
| DP16KD (EBR)           | 31     | 208    | 24            |
| MULT18X18D             | 28     | 156    | 28            |

| Timing, routed         | Seed 1     | Seed 2     |
|------------------------|------------|------------|
| Maximum frequency      | 122.68 MHz | 120.19 MHz |
| Against 75 MHz         | met        | met        |
| Against the 100 MHz aim | met       | met        |

The COMB figure holds 8,344 logic LUTs, 7,316 carry LUTs (3,658 CCU2C) and
960 LUTs of distributed RAM before packing. Packing adds about 2,800 cells,
mostly about four at the ends of each of the 576 carry chains, which are short.

Report lines of the seed 1 run:

```
Info:         logic LUTs:   8344/83640     9%
Info:         carry LUTs:   7316/83640     8%
Info:           RAM LUTs:    960/10455     9%
Info: 	              DP16KD:      31/    208    14%
Info: 	          MULT18X18D:      28/    156    17%
Info: 	          TRELLIS_FF:   11601/  83640    13%
Info: 	        TRELLIS_COMB:   19406/  83640    23%
Info: Max frequency for clock 'clk': 122.68 MHz (PASS at 100.00 MHz)
```

The worst path of seed 1 is the node index and slot list read in the
sequencer (8.15 ns, 6.34 ns of it routing). The worst path of seed 2 runs from
the node sum of the main array through the residual update to the data input
of a working store EBR (8.32 ns, 5.78 ns routing).

## LUTs by Unit

The units were also synthesized alone. A CCU2C counts as two LUTs and a
16 x 4 RAM as six (four RAM LUTs and its write port).

| Unit            | LUT4  | CCU2C | 16x4 RAM | LUTs   | Main cost                              |
|-----------------|-------|-------|----------|--------|----------------------------------------|
| Main array      | 4,076 | 2,413 | 144      | 9,766  | 128 products of about 38 LUTs, trees   |
| Crossbar        | 1,438 | 336   | 0        | 2,110  | forwarding, sums, rescale              |
| Output unit     | 872   | 346   | 0        | 1,564  | 16 Booth products of 6 x 8 bits        |
| Encoder         | 455   | 445   | 80       | 1,825  | weight RAMs, row adder trees           |
| Sequencer       | 414   | 111   | 16       | 732    | slot list scanner, counters            |
| Top level       |       |       |          | 1,100  | store multiplexers, event queue        |

A 4-bit by 8-bit product costs 26 LUT4 for its partial products and a 12-bit
carry chain, 38 LUTs before packing and about 42 after, against the 28 of the
estimate. Each 8-input tree adds seven more chains. The main array alone
therefore exceeds the estimate for the whole engine.

## Runs

| Run    | Change                                                      | Routed   | Worst path                                     |
|--------|-------------------------------------------------------------|----------|------------------------------------------------|
| ooc1   | first full-size engine                                      | 87.29 MHz | later-end compare to store write enable        |
| ooc2   | compare of consecutive later ends taken a cycle early       | 111.47 MHz | node slot to presence lookup to EBR read reset |
| ooc3   | lint and simulator fixes                                    | 97.32 MHz | output unit weight entry decode                 |
| ooc4   | weight decode registered in the output unit                 | 92.64 MHz | a multiplier inferred from an index product     |
| ooc5   | index product replaced by a decode                          | 88.10 MHz | node slot to presence lookup to EBR read reset  |
| ooc6   | presence looked up a cycle ahead of every accumulator read  | 119.47 MHz | start decision to held event enables          |
| ooc7   | ready outputs held low in reset                             | 122.68 MHz | node index and slot list read                  |

The first run missed 100 MHz on the later-end stream: the equality of the
incoming later end with the running one was decided in the same cycle as the
store write it enables, across the die. That compare now uses the end pair one
cycle earlier. The schedule leaves no cycle between the last edge sums and the
first node read, so the stream write itself cannot take a register.

Runs 3 to 5 showed that a shallow path can still fail when placement stretches
it. The output unit decoded weight entries and formed its offset in the cycle
after the weight port register, and an index written as `6 * index` was mapped
to a MULT18X18D. Both were removed. The presence bits of the accumulators and
later-end sums drive the read reset of their EBRs, and the 64-to-1 lookup sat
between the node slot register and that reset. The slot is now looked up one
cycle ahead and the result registered, with the row written in that cycle
counted as present.

## Area Reduction

### Changes

The engine was reworked for area with its port list, its schedule and its
results unchanged. The unit test passes with Verilator for every run below,
and with Icarus from run ooc4 on.

**Main array arithmetic.** A 4-bit weight W is recoded as W = 2h + l, with h
in {-3, -1, 1, 3} and l in {-2, -1, 0, 1}. Each digit then selects one of
four values built from a, 2a or 3a, so every bit of a partial product is a
function of four signals and takes one LUT4. The triple 3a is formed once per
activation and shared by the eight neurons. Negative digits are formed in
ones' complement. The +1 of the low digit enters as the carry of the product
adder, the +1 of the high digit as the carry into one adder of the tree, and
those of taps 7 and 15 in the free low bits of the scaled bias terms. The
weight stores hold the 4-bit code instead of the weight. A tap now takes
19 LUT4 and a 12-bit adder, against 26 LUT4 and a 12-bit adder before.

**Multipliers.** The 11 MULT18X18D left by the encoders each form the products
of one activation with the weights of two neurons, packed as
4096 W_odd + W_even. They take taps 0 to 3 of neurons 0 to 3 and taps 0 to 2
of neurons 4 and 5, 22 of the 128 products. Bit 11 of the result is the
borrow of the even product and enters the tree of the odd neuron as a carry.

**Carry chains.** nextpnr adds a feed-in and a feed-out CCU2C, four
TRELLIS_COMB, to every carry chain, and every inferred adder is a chain of
its own. Independent sums of one pipeline stage now share one chain. A column
that holds the same value in both operands stops the carry from below and
passes that value on as the carry into the next field. Yosys splits a chain
at a column that is constant in both operands, so where no carry is wanted
the column holds the inverse of the stage's valid bit, which is zero for every
item that counts. The engine went from 576 chains to 184.

Sums that share a chain also share unknown values in four-state simulation.
Inputs that an item does not use, such as an absent second edge or node and
the end states outside the edge mode, are therefore cleared as they enter the
main array. The clear uses the synchronous reset of the flip-flops.

**Crossbar.** The base of an earlier-end update is the OR of four registers,
the stored row and the three sums in flight. All but the one the update
builds on are cleared a cycle ahead, which replaces a 4-to-1 multiplexer per
bit. The later-end run adds each message to a base register that is cleared
when the next message of the lane starts a new run, which replaces the
multiplexer after the adder.

**Smaller changes.** The clamp to 0..255 tests bits instead of comparing, as
yosys built a comparator chain for v > 255. The decoder bias is formed by the
edge bias adder, which gives 2 b as the mean when the end states are zero. The
node update adds on 13 bits, with the low bits of the sum reduced to a carry.
The encoder takes edge inputs in column order.

### Results

| Run             | Change                                             | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Routed      |
|-----------------|----------------------------------------------------|--------------|------------|--------|------------|-------------|
| engine2/base    | starting point                                     | 19,406       | 11,601     | 31     | 28         | 122.68 MHz  |
| engine2/ooc1    | array recoding, chains merged in the array         | 17,669       | 11,949     | 31     | 28         | 125.93 MHz  |
| engine2/ooc2    | 22 array products on MULT18X18D                    | 17,031       | 11,920     | 31     | 39         | 117.65 MHz  |
| engine2/ooc3    | chains kept whole, clamp on bits, output chains    | 16,116       | 11,945     | 31     | 39         | 121.15 MHz  |
| engine2/ooc4    | crossbar and encoder chains                        | 15,827       | 11,945     | 31     | 39         | 115.83 MHz  |
| engine2/ooc6    | node update on 13 bits                             | 15,947       | 11,945     | 31     | 39         | 121.42 MHz  |
| engine2/ooc7    | crossbar base OR, run base cleared, decoder bias   | 15,330       | 12,469     | 31     | 39         | 116.08 MHz  |
| engine2/ooc8    | encoder inputs in column order                     | 15,327       | 12,469     | 31     | 39         | 109.18 MHz  |
| engine2/ooc9    | write decodes on bits                              | 15,265       | 12,469     | 31     | 39         | 101.25 MHz  |
| engine2/ooc10   | own activation copy for each multiplier            | 15,270       | 12,501     | 31     | 39         | 117.54 MHz  |

The runs are in build/engine2/ and were made as below, the second command
placing the same netlist with seed 2. With seed 2, run ooc4 reaches
121.46 MHz, run ooc9 106.25 MHz and run ooc10 114.44 MHz. The count of a run is
fixed by synthesis and moves by about 100 between netlists of nearly equal
source, as runs ooc4 to ooc6 show.

```
flow/ooc_engine.sh build/engine2/ooc10 100 1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json build/engine2/ooc10/engine.json --freq 100 --seed 2 --placer static \
  --report build/engine2/ooc10s2/report.json --log build/engine2/ooc10s2/nextpnr.log
```

The worst path of run ooc9 with seed 1 ran from act1 across the die to a
multiplier in its DSP column (9.88 ns, 6.41 ns of it routing). Each multiplier
now takes its own copy of the activation. The worst path of run ooc10 with
seed 1 runs from a working edge store EBR through the array input multiplexer
(8.51 ns).

| Resource               | Before     | After      |
|------------------------|------------|------------|
| TRELLIS_COMB           | 19,406     | 15,270     |
| TRELLIS_FF             | 11,601     | 12,501     |
| TRELLIS_RAMW           | 240        | 240        |
| DP16KD (EBR)           | 31         | 31         |
| MULT18X18D             | 28         | 39         |
| Routed, seed 1         | 122.68 MHz | 117.54 MHz |
| Routed, seed 2         | 120.19 MHz | 114.44 MHz |
| Carry chains           | 576        | 184        |

The figures before are those of run engine2/base, a new run of the starting
source, and of run ooc7s2 above for seed 2. The figures after are those of run
engine2/ooc10 and of ooc10s2.

The COMB count is the sum of the LUT4 cells, two per CCU2C, six per
TRELLIS_DPR16X4 (four RAM cells and two cells blocked by the write port) and
the four feed-in and feed-out cells of each carry chain. Of the 15,270 of run
ooc10, 6,588 are LUT4, 6,504 carry cells, 1,440 belong to the 240 distributed
RAMs and 736 to the ends of the 184 chains. The flip-flops grew by 900,
mostly for the cleared crossbar registers and the corrections that follow the
adder tree.

Report lines of run ooc10:

```
Info:         logic LUTs:   6588/83640     7%
Info:         carry LUTs:   6504/83640     7%
Info:           RAM LUTs:    960/10455     9%
Info: 	              DP16KD:      31/    208    14%
Info: 	          MULT18X18D:      39/    156    25%
Info: 	          TRELLIS_FF:   12501/  83640    14%
Info: 	        TRELLIS_COMB:   15270/  83640    18%
Info: Max frequency for clock 'clk': 117.54 MHz (PASS at 100.00 MHz)
```

Each unit was also synthesized and packed alone, counted in the same way.

| Unit            | Before | After | Change                                          |
|-----------------|--------|-------|-------------------------------------------------|
| Main array      | 11,292 | 8,209 | recoding, 11 MULT18X18D, merged chains          |
| Crossbar        | 2,336  | 1,658 | merged chains, base as OR, run base cleared     |
| Encoder         | 2,063  | 1,830 | merged chains, clamp and write decode on bits   |
| Output unit     | 1,790  | 1,662 | merged chains, clamp and write decode on bits   |
| Sequencer       | 826    | 826   | unchanged                                       |
| Top level       | 1,099  | 1,085 | remainder of the engine run                     |

### Tried Without Gain

The output unit was recoded like the main array, with W = 8t + 2h + l for its
6-bit weights. It needs 3d for each of the 16 inputs and a three-operand adder
per product, and took 1,947 TRELLIS_COMB against 1,790. Its radix-4 Booth
rows were kept.

One read port for the node and decoder reads of the sequencer's slot lists
halves their distributed RAM. The unit alone lost 53 TRELLIS_COMB, but the
engine gained 41 (run ooc5, 15,868), and the change was dropped.

Gating the partial products in the LUTs of the first adder level is not
available. Yosys maps every adder to CCU2C with its LUTs fixed to the sum of
two inputs, and only I/O and clock primitives are instantiated, so a gated
bit costs a LUT of its own. Bit planes of the weight need 32 gated bits and
three adders per product, against 19 LUTs and one adder with the recoding.

Weights in EBR were examined and not built. The 512 code bits of a node layer
would be loaded into the tap registers between phases, through a shadow
register and a swap. For the smallest events the load windows of the edge and
node layers add up to 18 cycles, and each layer needs eight reads and the read
latency. Host writes of single 4-bit entries also need a 9-bit byte lane per
code, which leaves four EBRs per engine for 16 codes a cycle. The
array's 144 distributed RAMs (864 TRELLIS_COMB) and the encoder's 80 (480)
remain.

## Open Points

The engine takes 15,270 TRELLIS_COMB against a budget of about 9,500. Four
engines take 61,080, 73% of the device, and with the rest of the design at
about 24,000 the total exceeds the device's 83,640 LUTs.

The main array is most of the excess. Its 106 products in logic take about
3,300 cells, the adder trees, the triples and the bias, residual and clamp
arithmetic about 3,700, the weight stores 864 and the ends of its chains
about 330. At two edges or one node per cycle the array needs 128 products a
cycle, and the recoded tap, one LUT per partial-product bit and one adder, is
close to what LUT4 logic with carry chains allows. Meeting the budget needs a
change of the plan rather than of the circuit, such as a main array of half
the rate, which lengthens the engine schedule, or fewer engines.

All 156 MULT18X18D of the device are in use, 39 per engine.

## Four-Bit Activations

### Design Point

The engine was rebuilt for the 4-bit hidden activations of section 6.2 of
the specification, with its port list unchanged. Every product of the main
array is now a 4-bit signed weight times a 4-bit unsigned activation, and
the weights and biases of both banks are held in one block RAM and copied
into registers beside the products. The figures below come from the working
tree on top of commit 51e7eee. The placement settings are those of the runs
above, with `synth_ecp5 -nowidelut`.

### Commands

```
flow/ooc_engine.sh build/engine3/ooc11 100 1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json build/engine3/ooc11/engine.json --freq 100 --seed 2 --placer static \
  --report build/engine3/ooc11s2/report.json --log build/engine3/ooc11s2/nextpnr.log
```

### Results

The resources and the routed timing of run ooc11 are given below.

| Resource               | Used       | Device  | Budget  |
|------------------------|------------|---------|---------|
| TRELLIS_COMB           | 9,204      | 83,640  | 9,500   |
| TRELLIS_FF             | 10,201     | 83,640  |         |
| TRELLIS_RAMW           | 16         | 10,455  |         |
| DP16KD (EBR)           | 19         | 208     | 19      |
| MULT18X18D             | 39         | 156     | 39      |
| Routed, seed 1         | 121.08 MHz |         | 100 MHz |
| Routed, seed 2         | 121.95 MHz |         | 100 MHz |

Report lines of run ooc11 with seed 1:

```
Info:         logic LUTs:   4134/83640     4%
Info:         carry LUTs:   4592/83640     5%
Info:           RAM LUTs:     64/10455     0%
Info: 	              DP16KD:      19/    208     9%
Info: 	          MULT18X18D:      39/    156    25%
Info: 	          TRELLIS_FF:   10201/  83640    12%
Info: 	        TRELLIS_COMB:    9204/  83640    11%
Info: Max frequency for clock 'clk': 121.08 MHz (PASS at 100.00 MHz)
```

The COMB count holds 4,134 LUT4, 4,592 carry cells (2,296 CCU2C), 64 RAM
cells of 16 distributed RAMs with their 32 write-port cells, and the feed-in
and feed-out cells of 95 carry chains.

### Changes

**Arithmetic.** The weight recoding of the main array was kept. With 4-bit
activations a partial-product row is 8 bits wide and takes one LUT4 a bit,
and a tap costs 11 LUT4 and an 8-bit adder. The triple 3a is a function of
four bits, so it is written out in gates. The eleven MULT18X18D of the main
array each form one activation times 256 W_odd + W_even, and bit 7 of the
result enters the tree of the odd neuron as a carry. The output unit forms
w d as the multiple of w chosen by d[1:0] plus four times the one chosen by
d[3:2], with 3w formed once per weight.

**Weights in block RAM.** Both banks sit in one DP16KD, four entries to a
word in 9-bit byte lanes, written by the host through the write port. The
read port copies the next layer into shadow registers while a phase runs,
and the working registers take the copy as the first item of the next phase
enters the array. A node layer takes 34 words, so an edge phase lasts at
least 27 cycles, and an edge layer or the decoder 18 or 21 words, so a node
phase lasts at least 16. The encoder holds one bank and reloads it, with its
input held, when a transfer names the other bank. This removed the 144
distributed RAMs of the main array and the 80 of the encoder (1,344 COMB).

**Sums and presence.** Partial sums are 8 bits without the sticky bit. The
earlier-end rows were cleared through 64 presence bits per lane, and the
later-end sums were masked by 64 more. Each set cost about 140 LUT4 a lane
in its decoders and its 64-to-1 lookups. The node read now writes zero
behind itself into the accumulator row, and into a 64 by 1 distributed RAM
that holds the presence of the later-end sum, and a 64-cycle sweep after
reset clears both once.

**Present-slot list.** The list was built by taking the lowest set bit of a
64-bit mask each cycle, a 64-bit subtraction, and the node count by a
popcount tree. The mask is now scanned two slots a cycle, the list count is
the node count, and the node and decoder reads share one read port.

**Carry chains.** Synthesis splits a chain at a column that is constant in
both operands. Zero-extension columns and the corrections of the even
multiplier products, which are zero, did that in the ends sums, the node
update, the crossbar pair sums and levels 1 to 3 of the tree. Those columns
now return the carry out of their field or hold the inverse of the valid
bit, and independent sums of one stage share chains across neurons. The
engine went from 223 chains in run ooc1 to 95.

**Timing.** The worst path of run ooc8 ran from the pair registers of the
crossbar through one 80-bit chain of the m4 sums into the array input
(9.48 ns), and is now on chains of two features. In run ooc9 the worst path
ran from an edge store EBR (4.10 ns clock to output) through the array input
multiplexer to the activation register, with 3a computed ahead of it: the
table of 3a had become a ROM that took the activation register in as its
address register.

### Runs

| Run    | Change                                                   | TRELLIS_COMB | Seed 1      |
|--------|----------------------------------------------------------|--------------|-------------|
| ooc1   | first 4-bit engine, weights in block RAM                 | 10,718       | 111.23 MHz  |
| ooc2   | stage sums of the array on shared chains                 | 10,515       | 106.37 MHz  |
| ooc3   | constant columns removed from the chains                 | 10,231       | 105.06 MHz  |
| ooc4   | list scanned two slots a cycle, rows cleared on read     | 9,641        | 107.58 MHz  |
| ooc5   | one list read port, encoder total and bias chains        | 9,595        | 108.33 MHz  |
| ooc6   | encoder narrow column on shared chains                   | 9,589        | 102.05 MHz  |
| ooc7   | products of a neuron on one chain, narrower terms        | 9,456        | 107.76 MHz  |
| ooc8   | later-end presence in distributed RAM                    | 9,277        | 105.49 MHz  |
| ooc9   | m4 sums on short chains                                  | 9,293        | 104.06 MHz  |
| ooc10  | 3a in gates                                              | 9,200        | 109.67 MHz  |
| ooc11  | a bank write restarts a copy from it                     | 9,204        | 121.08 MHz  |

With seed 2, run ooc8 reaches 107.49 MHz, run ooc9 103.63 MHz, run ooc10
113.84 MHz and run ooc11 121.95 MHz. The runs are in build/engine3/. The
worst path of run ooc11 runs with both seeds from a working weight register
through the borrow of the packed weight and a MULT18X18D to its result
register in the fabric (8.26 ns and 8.20 ns). It is taken by the first item
after a swap.

### Before and After

The figures before are those of run engine2/ooc10 above, for the 8-bit
engine. The 8-bit source of commit 51e7eee, synthesized again with
`-nowidelut` and packed, takes 15,138 TRELLIS_COMB.

| Resource               | Before     | After      |
|------------------------|------------|------------|
| TRELLIS_COMB           | 15,270     | 9,204      |
| TRELLIS_FF             | 12,501     | 10,201     |
| TRELLIS_RAMW           | 240        | 16         |
| DP16KD (EBR)           | 31         | 19         |
| MULT18X18D             | 39         | 39         |
| Routed, seed 1         | 117.54 MHz | 121.08 MHz |
| Routed, seed 2         | 114.44 MHz | 121.95 MHz |
| Carry chains           | 184        | 95         |

Each unit was also synthesized alone and packed with `nextpnr-ecp5
--pack-only`. The top level is the remainder of the engine run. The
encoder datapath stays above the 1,300 sites planned for it. Its 32 weights
change with every item between three layers, which costs two LUT4 a bit.

| Unit            | Before | After | Plan  | Main cost                                  |
|-----------------|--------|-------|-------|--------------------------------------------|
| Main array      | 8,209  | 4,511 | 5,000 | 106 tap products, adder trees              |
| Encoder         | 1,830  | 1,692 | 1,300 | weight selection, row adder trees          |
| Output unit     | 1,662  | 942   | 1,000 | 16 products of 6 x 4 bits                  |
| Crossbar        | 1,658  | 951   | 1,100 | accumulator updates, later-end runs, m4    |
| Sequencer       | 826    | 446   |       | counters, present-slot list                |
| Weight store    |        | 73    |       | copy addresses                             |
| Top level       | 1,085  | 589   |       | store and array input multiplexers         |

### Not Checked

The unit testbench passes with Verilator for every run, and with Icarus for
the source of run ooc11. It holds two full events of 64 nodes and 128 edges,
events on both banks, a crowded event whose nodes have up to 15 edges, and
a rewrite of bank 1 between two events on it. The encoder reloads its bank
four times in the test, and its reads wait for the copies of the main array
for about 100 cycles. A single flipped weight bit of the testbench's
`+wrong_weight` option fails the test wherever the reference model's scores
change, a schedule floor of 26 pairs in the expected cycle counts fails it
on the done cycles, and an encoder that keeps its weights across the
rewrite fails it on two scores. A host write during a copy from the same
bank occurs in no test, and the engine was not placed with the rest of the
design.

## Encoder with both banks

In the full design the encoder reloaded its single bank whenever a lane's
first node of a bank arrived, after every reset, bank switch and rewrite,
and held `node_ready` low for about 30 cycles while it did. The builder
takes a candidate only when its node register is free, so the record
stream of all four lanes stopped, the record queue filled and the receive
side flagged sources with errors (top-level tests `r1_bank_switch`,
`r5_worst_skew`, `r12_offsets16`). The encoder now keeps the weights of
both banks, each column's six weights in a small distributed RAM addressed
by bank, kind and beat, and loads a bank after reset and after every host
write to it, in read-port cycles that the main array's copies leave free.

The engine of the tree at commit f5b2609 with this change was placed with
`flow/ooc_engine.sh DIR 100 SEED` on two seeds.

| Version | Seed | TRELLIS_COMB | EBR | MULT18X18D | Fmax after routing |
|---|---|---|---|---|---|
| one encoder bank | 1 / 2 | 9,204 | 19 | 39 | 121.08 / 121.95 MHz |
| both banks in registers | 1 | 9,747 | 19 | 39 | 117.99 MHz |
| both banks in distributed RAM | 1 / 2 | 9,438 | 19 | 39 | 117.04 / 121.98 MHz |

```
Info: 	        TRELLIS_COMB:    9438/  83640    11%
Info: Max frequency for clock 'clk': 117.04 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 121.98 MHz (PASS at 100.00 MHz)
```

The engine stays within its row of 9,500 sites per engine.

## Region boundaries

The engine now sits in `engine_boundary` with the registers of its region
(specification, section 9.3): the entry register and 16-entry distributed-RAM
queue of the node and edge link, the registered graph handshake with its
edge count and bank, the weight-port registers and the bank-in-use level.
`flow/ooc_engine.sh` places that module, so the figure below is the engine
as the full design holds it. The run is from commit 9682d3e:

    flow/ooc_engine.sh build/engine/ooc_9682d3e 100 "1 2"

The script synthesizes once and places and routes the two seeds side by
side.

| Version | Seed | TRELLIS_COMB | RAMW | FF | EBR | MULT18X18D | Fmax after routing |
|---|---|---|---|---|---|---|---|
| engine alone, f5b2609 (section above) | 1 / 2 | 9,438 | | | 19 | 39 | 117.04 / 121.98 MHz |
| with its boundary registers, 9682d3e | 1 | 9,585 | 114 | 9,088 | 19 | 39 | 114.82 MHz |
| with its boundary registers, 9682d3e | 2 | 9,585 | 114 | 9,088 | 19 | 39 | 113.44 MHz |

```
Info: 	        TRELLIS_COMB:    9585/  83640    11%
Info: Max frequency for clock 'clk': 114.82 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 113.44 MHz (PASS at 100.00 MHz)
```

The link adds 26 DPR16X4 for its 104-bit queue and 147 sites in all. The
worst paths stay inside the main array: seed 1 from an activation register
through a product adder chain (8.71 ns), seed 2 from a node sum into the
data input of a working store (8.81 ns). No path of the boundary is among
them.

The engine misses its row of 9,500 sites by 85. The queue cannot be made
narrower than a node (flag, bank, slot and 96 bits of inputs) without
dropping the constant bits of the node inputs at the builder and putting
them back in the engine, which saves 6 DPR16X4 at most and ties the link
to the node feature layout, so it was not done. The row of section 15 was
not changed.

## Node and edge queue in block RAM

The whole design packed above the device budget of 78%, so the node and
edge queue of each engine moved from distributed RAM into block RAM
(specification, section 9.3). With the block RAM's read register as the
head, the RAM's clock-to-output of 4.26 ns ran straight into the encoder's
take decision and back into the queue's count, and the engine reached only
85.30 and 87.02 MHz (commit 74e9178, worst path from `item_link`'s RAM
output through `prefer_edge` and `take_edge` to `item_link.count`, 11.49 ns
on seed 2). The queue is now read into the RAM's register and then into a
head register in the fabric, one more cycle on the link, and the RAM output
reaches only that register.

    flow/ooc_engine.sh /var/cache/rouen-gnn/ooc2/engine 100 "1 2"   # export of 436def8

| Version | Seed | TRELLIS_COMB | RAMW | EBR | MULT18X18D | Fmax after routing |
|---|---|---|---|---|---|---|
| RAM register as head, 74e9178 | 1 / 2 | | | 22 | 39 | 85.30 / 87.02 MHz |
| RAM register and head register, 436def8 | 1 / 2 | 9,540 | 88 | 22 | 39 | 107.45 / 109.64 MHz |

```
Info: 	        TRELLIS_COMB:    9540/  83640    11%
Info: Max frequency for clock 'clk': 107.45 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 109.64 MHz (PASS at 100.00 MHz)
```

The engine meets 100 MHz on both seeds with a third to spare over the
core's 75 MHz. It misses its row of 9,500 sites by 40, so the engine row
of section 15 is 160 sites over.

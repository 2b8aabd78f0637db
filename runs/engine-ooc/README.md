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

# Engine Out-of-Context Run

## Design Point

One message-passing engine with its aggregation crossbar (`rtl/engine/`, top
`engine`) was synthesized and placed and routed alone on the LFE5U-85F,
CABGA756, speed grade 8, with the core clock constrained at 100 MHz. The lane
runs at 75 MHz, and the 100 MHz target leaves the margin that a full device
takes back. The ports are left unplaced (`--out-of-context`).

Commit: added at integration.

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

## Open Points

The engine takes 2.4 times the upper end of the LUT estimate and 31 EBRs
against 24. At 19,400 LUTs the four engines alone take 93% of the device's
LUTs, against a target of 75% for the whole design.

The 44 MULT18X18D left by the encoders could carry 22 main-array products per
engine, two 4-bit weights against one activation per block, which saves about
850 LUTs per engine. They could instead take half of each output unit, about
650 LUTs per engine. Neither is done here, since the engine keeps to 28
MULT18X18D.

# link-ooc : receive side out of context

The figures come from the receive side of commit cb4b968, before the record FIFO was deepened
to 32 entries in commit cd75c2b.

`link_side` (8 sources of 3 lanes, timebase, collection and the record queue) was synthesized
with `yosys` (`read_slang`, `synth_ecp5`) and placed and routed alone with `nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context`, link_clk constrained to 133 MHz and core_clk
to 100 MHz (`clocks.py`). The commands are in `run.sh`; results land in `build/link/ooc*/`.

nextpnr refuses DELAYF and IDDRX2F whose pad is not a package pin, so this run replaces the two
primitives by the fabric stand-ins in `io_standins.sv`: DELAYF becomes a wire and IDDRX2F a
4-bit register on SCLK. Everything behind the primitive outputs is the real RTL. The I/O logic
itself, the rx_eclk domain and hold times are not checked here.

## Results

The final RTL gave the figures below. Logic LUTs are LUT4s outside carry chains and RAM; the
total adds 654 to 670 carry LUTs and 660 LUT positions taken by the 110 distributed RAMs
(record queue and deskew queues). The 8 block RAMs hold the 8b/10b table of each source.

| Synthesis          | Seed | Logic LUTs | Total LUT4 | FFs   | EBR | link_clk Fmax | core_clk Fmax |
|--------------------|------|-----------:|-----------:|------:|----:|--------------:|--------------:|
| `synth_ecp5`       | 1    | 5,370      | 6,684      | 5,263 | 8   | 160.98 MHz    | 328.73 MHz    |
| `synth_ecp5`       | 2    | 5,370      | 6,684      | 5,263 | 8   | 150.06 MHz    | 346.62 MHz    |
| `-nowidelut`       | 1    | 5,250      | 6,580      | 5,263 | 8   | 137.25 MHz    | 279.72 MHz    |
| `-nowidelut`       | 2    | 5,250      | 6,580      | 5,263 | 8   | 137.72 MHz    | 291.29 MHz    |

Both settings meet the 133 MHz target on both seeds, and the LUT target of about 5,600 is met
on logic LUTs but not on the total with carry and RAM positions. The longest routed crossing
path is a Gray pointer bit of the record queue, 1.14 ns against periods of 10 and 13.3 ns.

```
Info:         logic LUTs:   5370/83640     6%
Info: 	              DP16KD:       8/    208     3%
Info: Max frequency for clock 'link_clk': 160.98 MHz (PASS at 133.01 MHz)
```

## Run history

The first complete netlist kept the 8b/10b decoder in LUTs and a register-based deskew queue
and came to 10,680 LUT4s. The decoder became a table in one block RAM per source, shared by
the three lanes through its two ports, and the deskew queues moved to distributed RAM, which
gave 5,320 LUT4s. The runs after that are listed below; a dash means the seed was not run or
its log was overwritten before it was read.

| Step | Change before the run                                   | Seed 1     | Seed 2     | Limiting path                                          |
|------|---------------------------------------------------------|------------|------------|--------------------------------------------------------|
| 1    | decoder table in block RAM                              | 137.48 MHz | -          | RAM clock-to-output (4.3 ns) into the disparity logic  |
| 2    | record queue reset on either side                       | -          | 123.41 MHz | timebase acquisition fanned out to 144-bit load enables |
| 3    | RAM output register, window decodes registered          | -          | 107.81 MHz | queue arbitration into the 144-bit load enables         |
| 4    | candidate load decoupled from the arbitration           | 117.04 MHz | 115.17 MHz | deskew head compare to pop; acquisition offset to phase |
| 5    | acquisition one cycle later, deskew pops registered     | 112.69 MHz | 154.34 MHz | seed 1 not analysed                                     |
| 6    | t0 counted at the SOF decode, early SOF held for t0     | 147.93 MHz | 147.34 MHz | frame parser; queue multiplexer into the RAM data       |
| 7    | EOF after H1 candidates, code-error count               | 143.51 MHz | 145.50 MHz | 6,192 logic LUTs, wide multiplexers in the arbitration  |
| 8    | next queue grant chosen a cycle ahead                   | 156.47 MHz | 147.30 MHz | frame parser; queue multiplexer into the RAM data       |
| 9    | IDDRX2F reset taken from its own input                  | 160.98 MHz | 150.06 MHz | final, see the table above                              |

Step 7 met timing but grew to 6,192 logic LUTs, because the 8-way candidate multiplexer was
mapped onto wide LUTs behind a combinational grant. Registering the grant in step 8 brought it
back to 5,437. The `-nowidelut` runs of step 8 gave 139.90 and 143.97 MHz at 5,237 logic LUTs.

## Not checked

The I/O primitives, the rx_eclk domain, hold times and the placement next to the real input
banks were not checked. Only two seeds were run for each setting.

## Record bus and idle counters

These figures come from the receive side on top of commit cacfb83, where the record queue had
moved to block RAM. The runs are `SYNTH_FLAGS=-nowidelut runs/link-ooc/run.sh 1` and the same
with seed 2, and the area figure is the TRELLIS_COMB count after packing.

At 6,866 packed sites the receive side was 366 above its row of 6,500. The packed netlist
(`nextpnr-ecp5 --pack-only --write`) put the sites in the parts below. The record multiplexer is
the logic in front of the record queue's write data, and the last row holds the carry cells
that nextpnr adds at the start and end of every carry chain.

| Part                              | Before | After |
|-----------------------------------|-------:|------:|
| Record multiplexer                | 973    | 520   |
| Lanes, 24                         | 2,028  | 1,818 |
| Sources, 8, other logic           | 2,296  | 2,279 |
| Deskew queues, 24                 | 755    | 758   |
| Decoders, 8                       | 248    | 248   |
| Timebase and record path state    | 275    | 271   |
| Carry chain start and end cells   | 291    | 216   |
| Total                             | 6,866  | 6,110 |

The 150-bit 8:1 multiplexer cost about 6.4 LUT4 per bit, because without wide LUTs it is a
tree of 2:1 stages with the record type selection on top. Each source now has a 150-bit bus
register, loaded from its holding register when the source is chosen and cleared by the
flip-flop's synchronous reset otherwise. The multiplexer becomes an OR of eight registers at
three LUT4 per bit. The bus registers take the flip-flop count from 5,458 to 6,654, and they
take their data on the M input and need no LUT.

A carry chain costs its CCU2C cells and, in nextpnr, one more CCU2C at its start and often one
at its end. The 8-bit idle gap counter of every lane is now an LFSR, with the state reached
after 160 symbols worked out at elaboration, which removes 24 chains.

The first bus form cleared the bus registers from a choice made in the same cycle, behind the
queue's full flag. The steps below moved that choice one register away from the clears. The
last step is the final RTL.

| Step | Change before the run                                     | Sites | Seed 1     | Seed 2     | Limiting path                                  |
|------|-----------------------------------------------------------|------:|------------|------------|------------------------------------------------|
| 10   | bus registers cleared from the current choice             | 6,454 | 90.34 MHz  | 105.16 MHz | full flag through the choice into the clears   |
| 11   | the choice passes over the offered source                 | 6,411 | 129.23 MHz | 125.13 MHz | pending flags through the choice to the clears |
| 12   | the choice passes over the source chosen last             | 6,420 | 119.83 MHz | 138.33 MHz | hold_valid through select_end into write data  |
| 13   | select_candidate without the hold_valid test              | 6,438 | 124.49 MHz | 140.63 MHz | choice into the clears, 4.0 ns of routing      |
| 14   | choice registered two cycles ahead, idle gap LFSR         | 6,110 | 139.68 MHz | 146.46 MHz | see below                                      |

The final RTL gave the figures below, next to those of commit cacfb83 run the same way.

| RTL          | Seed | Packed sites | Logic LUTs | FFs   | EBR | link_clk Fmax | core_clk Fmax |
|--------------|------|-------------:|-----------:|------:|----:|--------------:|--------------:|
| cacfb83      | 1    | 6,866        | 5,350      | 5,458 | 13  | 142.69 MHz    | 172.74 MHz    |
| cacfb83      | 2    | 6,866        | 5,350      | 5,458 | 13  | 142.86 MHz    | 169.00 MHz    |
| final        | 1    | 6,110        | 4,890      | 6,654 | 13  | 139.68 MHz    | 171.14 MHz    |
| final        | 2    | 6,110        | 4,890      | 6,654 | 13  | 146.46 MHz    | 178.13 MHz    |

```
Info: 	        TRELLIS_COMB:    6110/  83640     7%
Info: 	              DP16KD:      13/    208     6%
Info: Max frequency for clock 'link_clk': 139.68 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'link_clk': 146.46 MHz (PASS at 133.01 MHz)
```

Seed 1 is limited by the pending flags through select_candidate into the queue's write data
(7.16 ns, 5.74 ns of it routing), and seed 2 by the frame parser into the load enable of the
candidate bytes (6.83 ns).

A candidate now reaches the queue one cycle later than before, and one that the queue refuses
is offered again three cycles later at the earliest. With eight sources in step the last
candidate is offered 9 cycles after the first becomes held, within the 15 cycles between the
candidates of one source.

The DELAYF stand-in is a wire, so synthesis removes the delay setting logic behind MOVE (the
run starts, the centres and the move count of the final setting). With DELAYF kept as a black
box, the same RTL synthesizes to 76 more LUT4 and 2 more CCU2C, so the real receive side is
about 90 sites above the figure here. Seed 3, run once for comparison, gave 149.43 MHz.

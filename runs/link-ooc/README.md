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

# host-ooc : host port out of context

The figures come from the host port of commit 400183e.

`host_bridge` (RGMII pins, receive MAC and clock crossing, frame checks, protocol engine,
port counters, transmit MAC) was synthesized with `yosys` (`read_slang`, `synth_ecp5`) and
placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context`, with `host_clk` and `rgmii_rxc` constrained to 166 MHz, a third above
their 125 MHz (`clocks.py`). The register block is synthesized alongside for its size but
not placed. The commands are in `run.sh` (`runs/host-ooc/run.sh [seed] [--place-only]`);
results land in `build/host/ooc/`.

nextpnr refuses the I/O primitives without package pins, so `io_standins.sv` replaces them:
DELAYF becomes a wire, IDDRX1F a rising and a falling register, ODDRX1F two rising
registers. The paths into and out of the I/O registers are therefore timed, the I/O logic
itself is not.

## Results

| Seed | Logic LUTs | Carry LUTs | RAM LUTs | Total LUT4 | FFs   | EBR | host_clk Fmax | rgmii_rxc Fmax |
|------|-----------:|-----------:|---------:|-----------:|------:|----:|--------------:|---------------:|
| 1    | 1,374      | 506        | 76       | 1,956      | 1,030 | 2   | 172.32 MHz    | 244.98 MHz     |
| 2    | 1,374      | 506        | 76       | 1,956      | 1,030 | 2   | 166.83 MHz    | 251.83 MHz     |

```
Info:         logic LUTs:   1374/83640     1%
Info: 	              DP16KD:       2/    208     0%
Info: Max frequency for clock 'rgmii_rxc': 244.98 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock  'host_clk': 172.32 MHz (PASS at 166.00 MHz)
```

The register block alone synthesizes to 1,052 LUT4, 345 CCU2C (690 carry LUTs), 5
distributed RAMs and 1,205 FFs, most of it in its twenty 32-bit counters. Host port and
registers together come to about 3,700 LUT4 against the estimate of 2,500 and use 2 of the
4 EBRs. The estimate is not met. Moving the register block's counters into distributed
RAM with one incrementer, as `port_counters.sv` does for the port's own five, would save an
estimated 500 LUTs.

`scripts/check_crossings.py` on the seed 1 report finds 7 synchronized paths from
`host_clk` to `rgmii_rxc` (worst 1.13 ns) and 6 back (worst 0.92 ns), against a 4.52 ns
bound. It also reports the receive reset synchronizer (`rx_reset_request` into
`rx_reset_sync.chain`) as a crossing without a synchronizer, because its pattern only knows
the `sync_bit` stages. The full-chip run reports every other `reset_sync` the same way.

## Run history

The first netlist placed at 82.66 MHz. Every step below fixed the path that the previous
run reported; the LUT count is logic, carry and RAM LUTs together.

| Step | Change before the run                                                | host_clk, seed 1 | LUT4  |
|------|----------------------------------------------------------------------|-----------------:|------:|
| 1    | first complete netlist                                               | 82.66 MHz        | 2,318 |
| 2    | receive buffer read register, scan in two steps                      | 143.68 MHz       | -     |
| 3    | frame verdict registered after the end mark                          | 144.97 MHz       | 2,515 |
| 4    | response lengths registered, payload flag for the sum                | 150.01 MHz       | 2,455 |
| 5    | frame header as a flat case                                          | 158.43 MHz       | 2,521 |
| 6    | checksum addends registered                                          | 169.09 MHz       | 2,639 |
| 7    | fixed header bytes as buffer contents, requester fields copied       | 172.09 MHz       | 2,106 |
| 8    | port counters in distributed RAM                                     | 119.85 MHz       | 1,863 |
| 9    | second RAM read port for the engine                                  | 153.40 MHz       | 1,998 |
| 10   | counter sweep on the increment address register                      | 164.28 MHz       | 2,005 |
| 11   | length checks narrowed to 10 bits, PHY reset counter counts down     | 172.32 MHz       | 1,956 |

Step 1 was limited by the receive buffer's block RAM output (4.26 ns clock to output) feeding
the scan arithmetic directly. Step 6 met the target but the 42-way header multiplexer alone
took about 600 LUTs. In step 7 the fixed header bytes of a response and of an ARP reply
became the power-up contents of the transmit buffer, and the requester's MAC, address, port
and tag are copied from the receive buffer into place, so only lengths and checksums are
written at the end. In step 8 the engine's read address reached the counter RAM's increment
path, which step 9 removed with a second read port.

The remaining critical path of seed 1 (5.80 ns) runs from the sequencer's step counter
through its compares back into the step counter. In step 10 it was the transmit buffer's
block RAM output into its read register (6.09 ns), which the EBR output register would
shorten.

## Not checked

The I/O primitives, the RGMII pin timing (section 7 of the interface document) and hold
times were not checked, and only two seeds were run. The design was not placed next to its
bank 1 pins.

# Area of host port, registers and spy buffer

The host port and the register block, now with the PHY management master, were placed
together as `host_registers.sv`, and the spy buffer alone, with every clock at its own rate
(`area_clocks.py`, `host_clk` and `rgmii_rxc` at 125 MHz, `core_clk` at 75 MHz, `tx_clk`
and `link_clk` at 100 MHz). The commands are in `area.sh` (`runs/host-ooc/area.sh [seed
...]`), with `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static`. The figure is the packed TRELLIS_COMB count, which holds
the carry cells and the LUTs taken by distributed RAM. The script fails when nextpnr fails,
which it does when a clock misses its target, and when a unit is above its budget
(`HOST_BUDGET`, `SPY_BUDGET`). With `SPY_BUDGET=900` it stops with
`FAIL spy_buffer seed 1: 969 sites against 900`.

The budget is 3,300 sites for the host port and registers and 1,000 for the spy buffer.
Before the change the two units came to 3,877 and 807 sites.

| Unit                     | Seed | TRELLIS_COMB | RAMW | FFs   | EBR | host_clk Fmax | Before |
|--------------------------|-----:|-------------:|-----:|------:|----:|--------------:|-------:|
| host port and registers  | 1    | 3,151        | 56   | 1,789 | 2   | 145.73 MHz    | 3,877  |
| host port and registers  | 2    | 3,151        | 56   | 1,789 | 2   | 147.30 MHz    | \-     |
| spy buffer               | 1    | 969          | 30   | 875   | 13  | 156.74 MHz    | 807    |
| spy buffer               | 2    | 969          | 30   | 875   | 13  | 152.60 MHz    | \-     |

```
Info: 	        TRELLIS_COMB:    3151/  83640     3%
Info: Max frequency for clock  'host_clk': 145.73 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'rgmii_rxc': 238.78 MHz (PASS at 125.00 MHz)
Info: 	        TRELLIS_COMB:     969/  83640     1%
Info: Max frequency for clock 'core_clk': 141.42 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock   'tx_clk': 152.72 MHz (PASS at 100.00 MHz)
```

Most of the saving comes from the twenty 32-bit event counters of the register block, which
had their own incrementers and a 20-way read multiplexer. They now sit in distributed RAM,
and one incrementer visits the entries in turn while a pending bit per source holds an
event until its visit (at most 32 cycles). A clear sweeps the entries with the same address,
and reads answer 0 until the sweep ends. The code error counts are converted from Gray code
after the read selection rather than all eight at once. The PHY management master placed
alone takes 150 sites.

The spy buffer grew by 162 sites for its two dropped-entry counts, each a 4-bit Gray count
in the writing clock and a 32-bit accumulator in `host_clk`. It is 31 sites under its
budget, so any further spy feature needs room made elsewhere first.

## Not checked

Only two seeds were run, and the paths through the I/O primitives are not timed out of
context (section 7 of the interface document). The MDIO pin was checked to map to the pad's
tristate (a bidirectional TRELLIS_IO with its T input driven) in a small placed design with
the board constraints, not in the full chip.

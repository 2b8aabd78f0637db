<!-- ======================================================================
     README.md : rouen-gnn overview, status and known issues
     ====================================================================== -->

# rouen-gnn

rouen-gnn is a graph-neural-network track-candidate cleaner for a Level-1
track trigger, written in SystemVerilog for the Lattice LFE5U-85F in
CABGA756. Eight track-finder sources send up to 64 candidates per 2 µs
event over 24 LVDS lanes. The board builds a graph of shared stubs, scores
every candidate with a quantized interaction network in four engines,
keeps the best candidate of each connected group above a threshold, and
sends the kept tracks on 8 LVDS lanes exactly 12 µs after the event's
first input word. A bit-exact Python model in `model/` is the reference.

The function, the formats and every rule that verification needs are in
`doc/specification.rst`. The ports, registers and host protocol are in
`doc/interface.rst`, the pins and banks in `doc/pinout.rst`, and the
review findings with the tests that cover them in `doc/design_review.rst`.

## Layout

The repository is organised as follows.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, pinout and review record |
| `model/` | bit-exact Python model, event generator, weight fitting, fitted bank |
| `rtl/` | SystemVerilog design, `rtl/files.f` lists the files in order |
| `sim/ecp5/` | simulation models of the ECP5 primitives in use, written from their documented behaviour |
| `tb/` | unit testbenches and the top-level testbench |
| `constraints/` | pin, standard and input clock constraints |
| `flow/` | synthesis and place-and-route scripts |
| `tests/cases/` | test inputs written by the project, `tests/mutants.tsv` the planted faults |
| `runs/` | records of the runs that decided something |
| `scripts/` | lint, checks, report readers and runners |

## Test

The test command is `make test`, which `.ci/run` calls after it has made
a Python environment with numpy and pytest. The yosys, nextpnr-ecp5,
ecppack, Verilator and Icarus Verilog of the machine image are used where
they lie, and a missing tool fails the run. The steps are listed below.

| Target | What it runs |
|---|---|
| `model-test` | model tests, the specification tests among them |
| `lint` | Verilator `-Wall`, Icarus and yosys `read_slang` on the whole top level |
| `constraints` | pin plan against the Trellis database, with its planted faults, and the input clocks |
| `units` | unit testbenches of engine, receive side, core, transmit side, encoder, clocking and spy buffer |
| `tb` | the top-level testbench on every case, with the listed misses of `tb/top/known_misses.txt` |
| `tb-four-state` | a short Icarus run that fails on any unknown output value |
| `synth-check` | synthesis of the whole top level and nextpnr packing |
| `mutants` | each live row of `tests/mutants.tsv` planted in a copy, which must fail its check |

Synthesis of the whole design takes about 28 minutes, so a CI run from a
clean clone took 40 minutes (commit 5863493) against an aim of 20.

The full-size runs are outside CI. `make full SEED=n GRADE=8` synthesizes,
places and routes, packs the bitstream and writes the clock, hold,
utilization and crossing reports and a placement picture under
`build/full/`, and stops with a capacity report when the packed design
does not fit. `make release` runs seeds 1 to 4 side by side, and `make
coverage` measures the line coverage of the top-level testbench.

## Status

The figures below name their run record in `runs/` or the commit that
gave them.

| Item | State | Run or commit |
|---|---|---|
| Specification, interface, pinout, review table | written | |
| Bit-exact model, generator, fitted bank | model tests pass | |
| Duplicate-removal rate | 1.0000 on 10,000 events | `runs/physics`, fa1b79d |
| True-candidate-loss rate | 0.0194 at threshold 101 | `runs/physics`, fa1b79d |
| Fake-rejection rate | 0.7959 | `runs/physics`, fa1b79d |
| Full-width RTL of every unit | in the top level, under the testbench | |
| Top-level testbench | 12 of 14 tests pass, 2 listed misses | 61ebb88 |
| Line coverage of the RTL by the top-level testbench | 96.65% of 3,196 lines, branches 90.8% | 61ebb88 |
| Planted faults | 3 live rows caught, 1 equivalent row listed | `tests/mutants.tsv` |
| Edge-clock topology and LVDS pair types | accepted by nextpnr and ecppack | `runs/full-1` |
| Engine out of context | 117.54 MHz against 75 MHz, 15,270 LUT sites | `runs/engine-ooc` |
| Fit in the device | not met | `runs/full-2`, `runs/full-3` |
| Timing of the full chip, every clock and hold | not met, the whole netlist could not be placed | `runs/full-1` |
| Grade 7 | not started | |

## Known Issues

1. The design does not fit the LFE5U-85F. The third full run packs into
   123.6% of the LUT sites (103,406 of 83,640). Each engine takes 15,270
   sites out of context, because it forms 128 products of 4 by 8 bits per
   cycle and 106 of them sit in LUTs once all 156 MULT18X18D blocks are
   used. The builders and arbitration units take about twice their rows of
   the requirement's table. The reductions tried are recorded in
   `runs/engine-ooc` and `runs/core-ooc`. Fitting needs a change of the
   network, such as 4-bit hidden activations, which the reference paper
   supports (Online track reconstruction with graph neural networks on
   FPGAs for the ATLAS experiment, section 4) and which needs its own
   review.
2. No full-chip timing figure exists for the whole netlist, because it could
   not be placed. The first full run, whose network was removed by
   synthesis, failed `core_clk` at 55.54 MHz on the builder's label path
   and `tx_clk` at 91.49 MHz on the formatter's encoder input.
3. Grade 7 has not been run.
4. `r4_core_reset` and `r8_reset_while_sending` fail, because the core's
   reset sweep of the stub tables takes 2,048 cycles (27.3 µs) where the
   plan allows about 14 µs, so events up to 27 µs after the reset leave as
   incomplete headers.
5. The latency budget of the specification (section 14) closes on the
   worst-skew event of the test set with 630 ns to spare, but not in the
   back-to-back order with the builder's longest measured time, and not at
   the edge cap of 140. The builder's time bound is measured, not proven.
6. The PLL lock time of 10 µs used in the recovery budget is assumed, not
   taken from a device figure. The DELAYF tap of 25 ps, the ODDRX2F latency
   of one SCLK cycle and the PLL phase settings are also taken from the
   primitives' documentation without a board check.
7. The RGMII pin timing is a budget with assumed PHY and board figures, and
   nextpnr does not check it. MDIO is never driven.
8. The netlist smoke test and the four-seed release runs have not been
   made.
9. The `link_clk` to `tx_clk` handoff is checked by
   `scripts/check_crossings.py` against one `tx_clk` period, not against
   the fixed phase that the clocking sets.
10. A CI run takes about 40 minutes against an aim of 20, most of it the
    synthesis of the whole design.
11. Under Icarus, `r3_reference_loss` shows source 4 relocking 75.7 µs
    after the restore, inside the 100 µs budget but after the case starts
    comparing. CI runs this test under Verilator only.
12. The duplicate-removal rate of 1.0 follows from the generator, in which
    every duplicate shares a stub with another candidate of its particle.
    The fake-rejection rate moves between about 64% and 80% between fits.
13. The host port and the register block take about 3,700 LUT sites
    against a row of 2,500.
14. A host reset clears the spy buffer's freeze and its view of both
    rings, and records dropped between an END and the next START are not
    counted.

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

Synthesis of the whole design takes about 28 minutes, so the CI run takes
about 50 minutes against an aim of 20.

The full-size runs are outside CI. `make full SEED=n GRADE=8` synthesizes,
places and routes, packs the bitstream and writes the clock, hold,
utilization and crossing reports and a placement picture under
`build/full/`. `make release` runs seeds 1 to 4 side by side.

## Status

The figures below name their run record in `runs/`.

| Item | State | Run |
|---|---|---|
| Specification, interface, pinout, review table | written | |
| Bit-exact model, generator, fitted bank | model tests pass | |
| Duplicate-removal rate | 1.0000 on 10,000 events | `runs/physics` |
| True-candidate-loss rate | 0.0194 at threshold 101 | `runs/physics` |
| Fake-rejection rate | 0.7959 | `runs/physics` |
| Full-width RTL of every unit | in the top level, under the testbench | |
| Top-level testbench | see the known issues for the failing tests | |
| Edge-clock topology and LVDS pair types | accepted by nextpnr and ecppack | `runs/full-1` |
| Engine out of context | 122.68 MHz against 75 MHz, 19,406 LUT sites | `runs/engine-ooc` |
| Fit in the device | not met, 142% of the LUT sites | `runs/full-2` |
| Timing of the full chip | not met, not reached with the whole netlist | `runs/full-1` |
| Grade 7 | not started | |

The physics figures come from commit fa1b79d. The engine figure comes from
commit cb4b968 and the full runs from the commits their records name.

## Known Issues

1. The design does not fit the LFE5U-85F. The second full run packs into
   142% of the LUT sites. Four engines take about 64,000 sites, because a
   4 by 8 product costs about 38 LUTs and each engine has 128 of them, and
   the builders and arbitration units take about twice their rows of the
   requirement's table. Reductions of the engine and of the core side are
   recorded in `runs/engine-ooc` and `runs/core-ooc`.
2. No full-chip timing figure exists for the whole netlist, because the
   design could not be placed. The first full run, whose network was
   removed by synthesis, failed `core_clk` at 55.54 MHz and `tx_clk` at
   91.49 MHz.
3. Grade 7 has not been run.
4. Top-level tests listed in `tb/top/known_misses.txt` fail, each for the
   cause given there.
5. The latency budget of the specification (section 14) closes on the
   measured worst-skew event with 630 ns to spare, but not in the
   back-to-back order with the builder's longest measured time, and not at
   the edge cap of 140. The kept list is copied at one word per cycle.
6. The PLL lock time of 10 µs used in the recovery budget is assumed, not
   taken from a device figure.
7. The RGMII pin timing is a budget with assumed PHY and board figures, and
   nextpnr does not check it. MDIO is never driven.
8. The line coverage of the testbench, the netlist smoke test and the
   four-seed release runs have not been made.
9. The routed delay of the `link_clk` to `tx_clk` handoff is reported by
   nextpnr as a cross-domain path between two PLLs and is checked by
   `scripts/check_crossings.py` against one `tx_clk` period, not against
   the fixed phase that the clocking sets.

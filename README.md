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
`doc/interface.rst`, the pins and banks in `doc/pinout.rst`, the
floorplan in `doc/floorplan.rst`, and the review findings with the tests
that cover them in `doc/design_review.rst`.

## Layout

The repository is organised as follows.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, pinout, floorplan and review record |
| `model/` | bit-exact Python model, event generator, weight fitting, fitted banks |
| `rtl/` | SystemVerilog design, `rtl/files.f` lists the files in order |
| `sim/ecp5/` | simulation models of the ECP5 primitives in use, written from their documented behaviour |
| `tb/` | unit testbenches and the top-level testbench |
| `constraints/` | pin, standard and input clock constraints |
| `flow/` | synthesis and place-and-route scripts and their settings |
| `tests/cases/` | test inputs written by the project, `tests/mutants.tsv` the planted faults |
| `runs/` | records of the runs that decided something |
| `scripts/` | lint, checks, report readers and runners |

## Test

The test command is `make test`, which `.ci/run` calls with one job per
core after it has made a Python environment with numpy and pytest. The
yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog of the machine
image are used where they lie, and a missing tool fails the run. Every
target runs even after another has failed, and the run fails if any did.
The steps are listed below.

| Target | What it runs |
|---|---|
| `model-test` | model tests, the specification tests among them |
| `lint` | Verilator `-Wall`, Icarus and yosys `read_slang` on the whole top level |
| `constraints` | pin plan against the Trellis database, with its planted faults, and the input clocks |
| `handoff` | the clocking and the `link_clk` to `tx_clk` handoff placed and routed alone, checked against the window of the fixed phase |
| `units` | unit testbenches of engine, receive side, core, arbitration, transmit side, encoder, line code, clocking, spy buffer, host port and PHY management, with the listed misses of `tb/unit/core/known_misses.txt` |
| `tb` | the top-level testbench on every case, with the listed misses of `tb/top/known_misses.txt` |
| `tb-four-state` | a short Icarus run that fails on any unknown output value |
| `synth-check` | synthesis of the whole top level and nextpnr packing |
| `mutants` | each live row of `tests/mutants.tsv` planted in a copy, which must fail its check |

A CI run from a clean clone of commit d6b4cfb took 12 minutes 7 seconds
with 15 jobs and passed, with no place-and-route run beside it. The
synthesis and packing of the whole design run beside the simulations, so
the longest branch is the top-level testbench with its three Verilator
builds and the planted faults that run it again.

The full-size runs are outside CI. `make full SEED=n GRADE=8` synthesizes,
places with the region constraints of `flow/floorplan.py` and routes,
packs the bitstream and writes the clock, hold, utilization and crossing
reports and a placement picture under `build/full/`, and stops with a
capacity report when the packed design does not fit. Synthesis takes
about 9 minutes, placement 7 and routing 25 to 50. `make release` runs
seeds 1 to 4 side by side, and `make coverage` measures the line coverage
of the top-level testbench.

## Status

The figures below name their run record in `runs/` or the commit that
gave them. Documents and figures are current at commit 25c01f0, the last change to
the design and its tests.

| Item | State | Run or commit |
|---|---|---|
| Specification, interface, pinout, floorplan, review table | written, revision round R11 to R15 included | |
| Bit-exact model with 4-bit hidden activations, generator, fitted bank | 509 model tests pass | 25c01f0 |
| Duplicate-removal rate, 4-bit, three fits | 0.9907 to 0.9915 on 10,000 events | `runs/physics`, 979c057 |
| True-candidate-loss rate, 4-bit, three fits | 0.0158 to 0.0174 | `runs/physics`, 979c057 |
| Fake-rejection rate, 4-bit, three fits | 0.6966 to 0.7194, against 0.7517 for the 8-bit network at its chosen threshold | `runs/physics`, 979c057 |
| Top-level testbench | 19 of 20 tests pass, `reset_tx` a listed miss | 25c01f0 |
| `r3_reference_loss` under Icarus | passes, relock awaited within the 100 µs allowed | 98f8c7e |
| Four-state run (Icarus) | passes | 25c01f0 |
| Line coverage of the RTL by the top-level testbench | 94.92% of 3,505 lines, branches 90.1% | 25c01f0 |
| Unit testbenches | every unit passes, the core's `bounds` and `bounds_adverse` runs with no stall listed misses | 25c01f0 |
| PHY management master | frames checked bit for bit against a PHY model, both turnarounds, a PHY that does not answer | 8e7e4e2 |
| Spy buffer across a host reset, dropped records | kept and counted, unit test passes | 8e7e4e2 |
| Latency | 1,199 `link_clk` cycles from the nominal `t0` on every compared event | 25c01f0 |
| Slack from commit to header, worst-skew, all-offsets-16 and worst-bank events | at least 730, 650 and 2,900 ns | 2c31aa7 |
| Planted faults | 4 live rows, each caught | `tests/mutants.tsv`, 25c01f0 |
| Engine out of context | 9,438 sites, 19 EBR, 39 MULT18X18D, 117.04 and 121.98 MHz | `runs/engine-ooc` |
| Builder pair out of context | 3,727 sites, 19 EBR, 105.7 and 110.9 MHz | `runs/core-ooc` |
| Arbitration out of context | 1,232 sites, 4 EBR, 103.3 and 110.1 MHz | `runs/core-ooc` |
| Receive side out of context | 6,110 sites, 13 EBR, 139.7 and 146.5 MHz | `runs/link-ooc` |
| Transmit side out of context | 1,773 sites, 4 EBR, 140.8 and 139.4 MHz | `runs/tx-ooc` |
| Host port and registers, spy buffer out of context | 3,151 and 969 sites | `runs/host-ooc` |
| Whole design packed | 62,129 of 83,640 LUT sites (74.3%) within 78%, 166 of 208 EBR (79.8%) within 90%, 156 MULT18X18D | `runs/full-5`, run 15, 25c01f0 |
| Whole design placed and routed, grade 8 | routes with the floorplan of `doc/floorplan.rst` in 25 and 31 minutes on two seeds, no hold violation | `runs/full-5`, run 15, 25c01f0 |
| `core_clk`, 75 MHz | met, 83.63 MHz on seed 1 and 77.86 MHz on seed 2 | `runs/full-5`, run 15, 25c01f0 |
| `link_clk` and `tx_clk`, 100 MHz | met, 117.54 and 127.99 MHz on seed 1, 123.44 and 119.36 MHz on seed 2 | `runs/full-5`, run 15, 25c01f0 |
| `host_clk`, 125 MHz | not met, 88.20 MHz on seed 1 and 84.76 MHz on seed 2 | `runs/full-5`, run 15, 25c01f0 |
| Crossing check on the routed design | passes, the `link_clk` to `tx_clk` handoff as a listed known fault | `runs/full-5`, run 15, 25c01f0 |
| Grade 7, four-seed release, netlist smoke test | not run | |

## Known Issues

1. `host_clk` does not meet 125 MHz: run 15 reaches 88.2 MHz on seed 1 and
   84.8 MHz on seed 2, and the best routed figure is 104.2 MHz (run 9,
   seed 2). Its critical paths lie in the register block, which connects
   to every clock domain and spreads over about 65 columns, so half or
   more of each path is routing: from the weight FIFO's room or the core's
   reset state through the bus handshake to the PHY management request and
   the drain timer, and from the bus address through the counter memory to
   the response (`runs/full-5`). Three attempts were made. A region for
   the host port, register block and spy buffer below the engine stripes
   (run 11) left the static placer's legaliser unfinished on three seeds,
   and so did a region for their LUTs alone. The heap placer with the same
   region found no legal site for a distributed-RAM cell of the weight
   FIFO. A register bus whose read value is taken a cycle after the
   request and whose ready comes from a register (run 13, not taken into
   the tree) reached only 87.9 and 93.7 MHz, because the path moved to the
   host reset and the spread of the block, and it lengthens every register
   access by a cycle, so the testbench's configuration of two weight banks
   no longer fits the 70 µs preamble of its cases. The next steps are a
   placement that holds the register block together and local copies of
   `host_rst` and of the core's reset state.
2. `core_clk` meets 75 MHz in runs 12 and 15, but its margin
   depends on the placement: run 13, with the same core and a changed
   register block, reached 66.5 MHz on seed 1. The remaining long path
   runs from the engine's node ready through the builder's record
   handshake and the dispatcher back into the builder, between the
   engine's stripe and its builder pair. A register slice on the node bus
   would cut it.
3. Grade 7, the four-seed release and the netlist smoke test have not
   been run.
4. The builder's bound on graph done is proven at 156 cycles after END
   (162 at 140 edges), not at the required 150 cycles, for an event
   with every source at offset 16 and six distinct stubs in every
   candidate. The record slice adds one or two cycles between the core's
   record input and the builder, and the core unit test, which counts from
   the record input, measures 151 cycles on its `bounds` case; that run
   with no stall is a listed miss. When a present source sends fewer than
   eight candidates, the rows wait for END and no bound is proven; the
   core unit test measures 179 cycles, and its run `bounds_adverse` with
   no stall is a listed miss (`tb/unit/core/known_misses.txt`). The
   last-edge bound of 180 cycles holds wherever the graph bound is proven.
5. The latency budget closes by 0.25 µs at 128 edges but misses the core's
   commit limit by 0.07 µs at 140 edges (specification section 14). The
   END record waits about 0.58 µs behind the event's candidates in the
   record queue, because the builder takes one candidate every 2 cycles.
   The top-level testbench measures END taken 2,520 ns after `t0` on the
   all-offsets-16 event (commit 2c31aa7).
6. `reset_tx` fails and is listed: after a transmit reset the lanes send
   IDLE from 115 ns on, but take a new symbol boundary again at the next
   `t0`, with two slots of code errors.
7. The `link_clk` to `tx_clk` handoff is captured one `tx_clk` cycle
   earlier than the transmit side counts, because PLL_TX takes the
   reference through the fabric and `tx_clk` rises 3.7 to 4.9 ns after
   `link_clk` instead of 5 ns, so the header would leave 10 ns early. The
   crossing check names this as a known fault on every routed run and
   still checks the data against the edge that captures it. The phase
   detectors of the two dividers sample within 1 ns of the edge they
   measure, which the flow does not check.
8. The 4-bit network rejects 69.7% to 71.9% of fakes over three fits,
   against 75.2% for the 8-bit network at a comparable loss, and its
   scores are coarse, so the threshold moves in large steps. The
   generator's missed-stub probabilities are chosen, not measured.
9. The PLL lock time of 10 µs used in the recovery budget is assumed, not
   taken from a device figure. The DELAYF tap of 25 ps, the ODDRX2F
   latency and the PLL phase settings are taken from the primitives'
   documentation. The RGMII pin timing is a budget with assumed PHY and
   board figures that nextpnr does not check, and the MDIO tristate was
   checked in a small placed design only.
10. A bank counts as being written for 64 `host_clk` cycles after its last
    weight write, a timer rather than the weight queue's level, which is
    right only while `core_clk` drains the queue at full rate. The
    register block's event counters lose a second event of one source
    that comes within 32 `host_clk` cycles of the first.
11. An engine whose bank is written shortly before an event uses it can
    still hold the encoder while the bank loads, because the main array's
    weight copies can take the read port for most of a phase. A host
    write that meets a load is handled but not tested. The engine unit
    test does not catch a flipped low bit of an edge bias.
12. The two lanes of a builder pair share one edge former, so a slow
    engine on one lane can delay its partner's graph. The bounds hold
    while the partner's graph is taken within 22 cycles of being done.
13. The kept-list copy walks every slot pair up to the last kept one, so a
    sparse event with tracks in high slots commits later than a dense one
    would need, and the core's commit check assumes all 32 pairs.
14. The engines use 76 EBRs against the requirement's 72 and the builders
    38 against 16, because stores moved from distributed RAM into block
    RAM to meet the site budget. The design uses 166 of 208 EBRs (79.8%).
15. The full flow maps memories before it flattens the design, so a
    memory whose read register sits in another module stays in
    distributed RAM, as the stub store did until commit 089a6e2. No check
    compares the memories of the full flow with those of the unit runs.
16. yosys merges the eight lanes' copies of the transmit phase and idle
    registers, so the lane input register cuts the slot byte's path but
    not the phase's fan-out. The transmit side was placed out of context
    with the default placer, because the static placer did not converge
    on it.
17. A full run takes 7 minutes to place and 25 to 50 minutes to route,
    and the frequency of `core_clk` moves by up to 15 MHz from one seed
    to the next.
18. The planted faults rerun the top-level testbench one after another,
    so they set the length of a CI run, 12 minutes with 15 jobs (commit
    d6b4cfb), and that length grows with every planted row.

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
`doc/specification.rst`, whose section 12 is the clock and reset plan.
The ports, registers and host protocol are in `doc/interface.rst`, the
pin and bank plan in `doc/pinout.rst`, the timing budgets of the external
interfaces in `doc/io_timing.rst`, the floorplan with its engine stripes
and host region in `doc/floorplan.rst`, and the review findings with the
tests that cover them in `doc/design_review.rst`.

## Layout

The repository is organised as follows.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, pin and bank plan, I/O timing, floorplan and review record |
| `model/` | bit-exact Python model, event generator, weight fitting, fitted banks |
| `rtl/` | SystemVerilog design, `rtl/files.f` lists the files in order |
| `sim/ecp5/` | simulation models of the ECP5 primitives in use, written from their documented behaviour |
| `tb/` | unit testbenches, the top-level testbench and its netlist wrapper |
| `constraints/` | pin, standard and input clock constraints |
| `flow/` | synthesis and place-and-route scripts and their settings |
| `tests/cases/` | test inputs written by the project, `tests/mutants.tsv` the planted faults |
| `runs/` | records of the runs that decided something |
| `scripts/` | lint, checks, report readers and runners |

## Test

The test command is `make test`, which `.ci/run` calls with one job per
core after it has made a Python environment with numpy, pytest and
docutils. The yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog
of the machine image are used where they lie, and a missing tool fails
the run. Every
target runs even after another has failed, and the run fails if any did.
The steps are listed below.

| Target | What it runs |
|---|---|
| `model-test` | model tests, the specification tests among them |
| `lint` | Verilator `-Wall`, Icarus and yosys `read_slang` on the whole top level |
| `docs` | every document parsed as reStructuredText, failing on any warning, with a planted broken table |
| `constraints` | pin plan against the Trellis database, with its planted faults, and the input clocks |
| `handoff` | the clocking, the `link_clk` to `tx_clk` handoff and the clock status into `reg_clk` placed and routed alone, checked against the window of the fixed phase and the crossing rules, and the same design with a planted `osc_clk` level decoded ahead of its synchronizer, which both crossing checks must refuse |
| `units` | unit testbenches of engine, receive side, core, arbitration, result path, transmit side, encoder, line code, clocking, the input delay and output serializer models, spy buffer, host port and PHY management, with the listed misses of `tb/unit/core/known_misses.txt` |
| `tb` | the top-level testbench on every case, with the listed misses of `tb/top/known_misses.txt` |
| `tb-four-state` | a short Icarus run that fails on any unknown output value |
| `crossing-faults` | three small two-clock designs placed and routed, a status level registered before its synchronizer and a level and a Gray bus decoded ahead of theirs, which the crossing check must pass and refuse |
| `synth-check` | synthesis of the whole top level, the check that no logic path joins two core regions, the crossing check of every path between clocks, and nextpnr packing |
| `netlist-smoke` | the smoke case over the RGMII pins on the synthesized netlist with the simulation library of the installed yosys, with the listed misses of `tb/netlist/known_misses.txt` |
| `mutants` | each live row of `tests/mutants.tsv` planted in a copy, which must fail its check |

A CI run from a clean clone of commit 562e606 with an empty home folder
took 16 minutes 23 seconds with 15 jobs and passed. The planted faults,
which run the top-level testbench again, ended last, after the
whole-design synthesis and the netlist smoke test that follows it, whose
Verilator build took about 7 minutes.

The full-size runs are outside CI. `make full SEED=n GRADE=8` synthesizes,
places with the region constraints of `flow/floorplan.py` and routes,
packs the bitstream and writes the clock, hold, utilization, per-unit and
crossing reports and a placement picture under `build/full/`, and stops
with a capacity report when the packed design does not fit. `make release`
runs seeds 1 to 4 side by side, `make coverage` measures the line
coverage of the top-level testbench, and `make rates` runs 1,000
consecutive events at the worst input and output fill and a weight load
over the host port (about 6 minutes).

## Status

The figures below name their run record in `runs/` or the commit that
gave them. The design is that of commit 0c86b02 and its tests those of
562e606, and the later commits change the README only. The routed figures
come from earlier commits, named in each row.

| Item | State | Run or commit |
|---|---|---|
| Specification, interface, pin and bank plan, I/O timing, floorplan, review table | written, closure round R16 to R22 included | |
| Bit-exact model with 4-bit hidden activations, source deadline, generator, fitted bank | 516 model tests pass | CI run of 562e606 |
| Duplicate-removal rate, 4-bit, three fits | 0.9907 to 0.9915 on 10,000 events | `runs/physics`, 979c057 |
| True-candidate-loss rate, 4-bit, three fits | 0.0158 to 0.0174 | `runs/physics`, 979c057 |
| Fake-rejection rate, 4-bit, three fits | 0.6966 to 0.7194, against 0.7517 for the 8-bit network at its chosen threshold | `runs/physics`, 979c057 |
| Top-level testbench | 59 of 59 tests pass, 9,156 checks, no listed miss | 0c86b02 |
| Latency | within one cycle of 12 µs on every compared event of every test, 11,993.9 to 12,008.6 ns from the reference; 11,996.9 to 12,005.6 ns over one cycle of input phase at the nominal capture phase | `runs/port-probes`, 0c86b02 |
| Slack from commit to header, worst-skew, all-offsets-16 and worst-bank events | at least 910, 830 and 3,080 ns | 436def8 |
| Latency budget, specification section 14 | closes by 0.33 µs at 128 edges and by 0.01 µs (1 cycle) at 140 edges for every legal event | 436def8 |
| Builder bounds from START, specification section 5.2 | graph done within 345 and 351 cycles at 128 and 140 edges, every start pattern, announcement and frame length | 436def8 |
| Four-state run (Icarus) | passes, 75 checks | CI run of 562e606 |
| Netlist smoke test | passes on the synthesized netlist, 224 checks, latency 1,200 cycles | `runs/netlist-1`, CI run of 562e606 |
| Line coverage of the RTL by the top-level testbench | 93.14% of 3,904 lines, branches 91.4% of 2,296 (`make coverage`) | 0c86b02 |
| Unit testbenches | all 13 units pass; the core's `bounds`, `bounds_adverse` and `bounds_marks` runs pass with no stall | 0c86b02 |
| Region boundaries | no logic path joins two core regions in the synthesized netlist (`scripts/check_regions.py`) | CI run of 562e606 |
| Full-length rates, 1,000 events at 65% input and 81.25% output fill | every word compared and equal, latency 1,200 cycles on every event, nothing dropped, least slack 730 ns | `runs/rates`, e7f11a4 |
| Weight load of both banks over the host port | 51.9 µs per bank, 50.7 ns per word | `runs/rates`, e7f11a4 |
| Planted faults | 4 live rows, each caught; the crossing plants of `make handoff` and `make crossing-faults` and the broken table of `make docs` caught | `tests/mutants.tsv`, CI run of 562e606 |
| Engine out of context | 9,540 sites, 22 EBR, 39 MULT18X18D, 107.45 and 109.64 MHz | `runs/engine-ooc`, 436def8 |
| Builder pair out of context | 4,214 sites, 19 EBR, 106.79 and 107.93 MHz | `runs/core-ooc`, 436def8 |
| Arbitration unit and result path out of context | 938 and 884 sites, 4 EBR each, 106.80 and 107.40 MHz, 123.47 and 124.69 MHz | `runs/core-ooc`, 74e9178 |
| Whole design packed | 67,186 of 83,640 LUT sites (80.3%), over the budget of 78%; 60,673 flip-flops (72.5%); 180 of 208 EBR (86.5%) within 90%; 156 MULT18X18D | `make synth-check`, 0c86b02 (run 20 of 436def8: 66,789) |
| Whole design placed and routed, grade 8 | not routed: runs 20 and 21 of the final design, four seeds each, did not finish router1 within the session; the overused wires are spread over the device with their peak in the stripe of lane 1 | `runs/full-6` |
| `core_clk`, 75 MHz | met by the design with the region boundaries, 85.70 and 84.10 MHz on two seeds (run 18, 5959b6f); not known for the final design | `runs/full-6` |
| `host_clk`, 125 MHz, and `reg_clk`, 62.5 MHz | 122.41 and 67.57 MHz on seed 1 of the host port split (66cc95c); not known for the final design | `runs/host-split` |
| `link_clk` and `tx_clk`, 100 MHz | met in runs 16 to 18, 106.43 to 131.34 MHz | `runs/full-6` |
| Crossing check and phase-detector margins on a routed design | pass on run 16 (22c4693) with an empty known-fault list: capture phase 4.48 ns inside 2.5 to 7.5 ns, detector margins 1.76 to 2.36 ns; that check did not follow paths through logic | `runs/full-6` |
| Crossing checks through logic | the netlist check of the whole design passes (`make synth-check`); the routed check passes on the handoff design and on the register block with the clocking, and refuses every planted path through logic | `runs/crossings`, 0c86b02 |
| Four-seed release | not made | |
| Grade 7 probe | one run of the final netlist on seed 1, not routed within the session | `runs/full-6` |

## Known Issues

1. The final design does not route within the session. Run 20 (commit
   436def8, four seeds) still had 98,943 to 144,273 arcs to route
   after 104 minutes of router1, router2 diverged after five
   iterations, and the grade 7 probe was in the same state, so
   the clocks, hold, crossings and phase-detector margins of the final
   design are not known and release 1.0 is not recorded. The overused
   wires are spread over the whole device, 63% of them on engine nets,
   with their peak in the stripe of lane 1 (`runs/full-6`). The cause is
   density: 79.9% of the LUT sites and 72.4% of the flip-flops against
   74.3% and 62.7% in run 15, where router1 finished in 25 to 31
   minutes. Giving the stripes of lanes 1 and 3 back the rows that the
   host region takes (run 21) made routing slower and was taken back.
   The fix that follows is to bring the design back within the budget of
   78% (known issue 2). Before the merge, the region boundaries alone met
   `core_clk` on two seeds (85.70 and 84.10 MHz, run 18), and the host
   port split met `reg_clk` and reached 122.41 MHz for `host_clk` on seed
   1, its critical path in the transmit MAC, which commit f292c2b shortens
   but no routed run has checked.
2. The whole design packs into 67,186 LUT sites (80.3%), 1,947 over the
   specification's budget of 78% (`make synth-check` of commit 0c86b02;
   66,789 at run 20), and six unit rows exceed their budget (specification
   section 15, figures of run 20). The timebase acquisition, the delay
   scan and the code error count added about 400 sites since run 20. The receive side takes 8,192 sites against
   6,500: about 1,240 of them are decoder logic that every netlist before
   commit 56bd935 had lost, because yosys `read_slang` evaluated the code
   table that an initial block fills from a function wrongly, and about
   700 are the source deadline and the MARK records. The host port takes
   4,017 against 3,300 after its split into two clocks, the builder pairs
   8,393 against 8,000 and the engines 38,120 against 38,000 with the
   queues and registers of the region boundaries. The placed wirelength
   rose from about 628,000 (run 15) to 857,000 to 898,000 (run 20). All
   packed and routed figures of `runs/full-5` and earlier come from
   netlists with the wrong code table and host template.
3. The 140-edge column of the latency budget closes by one `core_clk`
   cycle, and only by arithmetic. An event in which a candidate is dropped
   for a code error can release its row 6 cycles later and would miss the
   140-edge column by 5 cycles (0.07 µs), leaving as an incomplete header.
   At 128 edges such an event keeps 19 cycles of slack.
4. A bank counts as being written until the core has taken its last word,
   but an engine's encoder can still be loading the bank: the load waits
   up to 211 cycles for the main array's weight copies (specification
   section 6.4). An activation accepted just after the last word can hold
   the first event on the bank for up to about 210 cycles and stop the
   record stream of all lanes (review row R22). The fix, a level of the
   banks not yet loaded from each engine into the bank write state, is not
   made, and the activation time is not tested.
5. The grade 7 probe, one run of the final netlist on seed 1, did not
   finish routing (known issue 1), and release 1.0 has not been recorded.
6. The shared edge former serves both lanes of a pair as long as graph
   done stays below 413 cycles after START, and the proof of section 5.2
   relies on it. `scripts/builder_bound.py`, which evaluates the bound over
   every start pattern, is run by hand and is not part of `make test`. The
   top-level probes report the builder's cycles from END only.
7. The receive-eye budget leaves 50 ps per side, and all its terms except
   the I/O register's aperture are assumed (`doc/io_timing.rst`). The PLL
   lock time of 10 µs, the DELAYF tap of 25 ps, the ODDRX2F latency and
   the RGMII and PHY figures are assumed or taken from the primitives'
   documentation, and nextpnr checks none of the pin timing.
8. The 4-bit network rejects 69.7% to 71.9% of fakes over three fits,
   against 75.2% for the 8-bit network at a comparable loss, and its
   scores are coarse, so the threshold moves in large steps. The
   generator's missed-stub probabilities are chosen, not measured.
9. Counters: CODE_ERRORS is still cleared by a link reset, the port
   counters and the spy buffer's dropped counts by a host reset, and more
   than 15 events of one source within 0.51 µs would be miscounted. The
   framer waits for the previous response to leave (about 0.75 µs) before
   it starts the next request, so the weight load measures 50.7 ns per
   word against 36.3 ns that the line allows.
10. The result path's score queue of 64 beats per lane relies on the
    engine giving its scores in pairs. After a core reset or a skipped
    event the lane order can serve a younger event first until every lane
    has committed once.
11. The boundary wrappers of the engine and the arbitration unit are
    tested by the core unit and top-level testbenches only; their unit
    testbenches test the bare units.
12. The phase detectors' sample clocks reach global buffers only through
    nextpnr's promotion of clocks with five or more loads; the crossing
    check fails any run where the margin is lost. No planted fault covers
    the detector check, because the two PLLs' lines are identical and the
    fault script needs a unique line.
13. The netlist smoke test runs `host_path` only, because synthesis folds
    the register bus into the host bridge and the probes have no names in
    the netlist; its Verilator build takes about 7 minutes at `-O0`.
14. The spy input ring keeps MARK records, at most 66 entries per event.
    The model's deadline takes the offsets in whole symbols rounded down,
    which leaves as little as half a cycle of margin at the boundary for
    other offset values.
15. yosys merges the eight lanes' copies of the transmit phase and idle
    registers, so the lane input register cuts the slot byte's path but
    not the phase's fan-out.
16. The frequency of `core_clk` moves by up to 15 MHz from one seed to
    the next (runs 8 to 18).
17. The cycle that `t0` takes depends on the input phase to within about
    one bit, so a source whose phase sits near the point where `t0` steps
    by a cycle can move the latency by 10 ns across a relock. Over one
    cycle of input phase the testbench measures 11,996.9 to 12,005.6 ns at
    the nominal capture phase. Where that point lies on the board depends
    on the real input delays, which the simulation models only assume.
18. The acquiring source's lag count relies on the decoder's fixed latency
    of 4 cycles and on no slip after alignment. A stray or corrupted SOF on
    one lane within about 13 cycles before the acquiring SOF gives a wrong
    lag, and `t0` stays wrong until the next relock.
19. The delay scan's margins are simulated on clean eyes only. Narrower
    eyes are covered by `scripts/delay_scan.py` alone, and a rescan after
    a source is disabled and enabled again is not tested at the top level.
    The bound of the pending code-error count (11 of 15) comes from a
    cycle model, not from a simulated worst burst.
20. The crossing checks recognise the synchronizer classes by instance
    name, and the FIFO-word class accepts a read of any distributed RAM
    named `storage` without checking its pointer synchronizer. Routed
    bounds leave out cell delays, and the clock-control pins (ECLKSYNCB
    STOP, CLKDIVF RST, PLL RST) are not searched. The routed check has run
    on the handoff design, the register block (`runs/crossings`) and the
    planted designs, not on the whole design (known issue 1).
21. The netlist leaves the transmit and link resets about 2.8 µs earlier
    than the RTL, before the dividers are aligned, because its PLL model
    runs at the nominal phase. The running-disparity check of the output
    lanes holds until TX_ALIGNED.
22. The running-disparity check lets up to two failing groups pass ahead
    of a comma at a new boundary and does not count boundary moves. The
    transmit-reset case of the disparity mend was not seen to fail before
    it, and `host_ip_options` waits 20 µs for the response that must not
    come.
23. Verilator runs before commit 41ce329 used a DELAYF model that lost
    edges at delays above one bit, so the delay scan saw its last step
    bad, and runs before commit 0c86b02 used an ODDRX2F model that could
    move an output bit by 2.5 ns. Earlier figures of the delay scan and of
    the output line come from those models.

.. ============================================================================
.. design_review.rst : review findings, fixes and their coverage
.. ============================================================================

====================
Design Review Record
====================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. The table below keeps every finding that could be shown with a
failing case, its severity, the fix taken into the specification, and the
test or run that covers it. A row whose test does not pass yet is listed in
the known issues of the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bank activation at one ``t0`` switches the weights of four events in
       flight at a clock-phase-dependent cycle, and a write to the new shadow
       bank lands in weights still being read.
     - serious
     - Every event latches its bank and threshold at ``t0``, every engine
       stage selects weights by that tag, and a write to a bank in use is
       refused as busy (specification section 8).
     - top-level test ``r1_bank_switch``
   * - R2
     - The lane's next event resets the labels of an event still being
       decided, so two duplicates of slots 19 and 20 are both kept.
     - serious
     - Labels, counts, track words, flags and the bank tag form a per-event
       record that travels with the event or is double-buffered by event
       (specification section 9).
     - top-level test ``r2_back_to_back`` and the core unit test
   * - R3
     - Re-taking ``t0`` from whichever source aligns first after a relock
       moves the output by up to 400 ns and marks the earliest source late
       for good.
     - serious
     - ``t0`` is always a source's start of frame less its nominal offset,
       held in host registers that survive relocks (specification section
       4.1). An output event that would overlap the previous one is dropped
       and counted.
     - top-level tests ``r3_reference_loss`` and ``r3_link_reset``
   * - R4
     - A core reset in mid-event leaves stub entries and partial sums that
       create a phantom edge in the lane's next event.
     - serious
     - Stub tables are swept by the core reset with the record input closed,
       and the accumulator is cleared at event start (specification section
       11).
     - top-level test ``r4_core_reset`` and the core unit test
   * - R5
     - Five of six stub IDs of every candidate in one bank give 320 lookups
       in that bank, so the builder's time depends on the data and the cut of
       the kept list on the clock phase.
     - serious
     - Each bank accepts 96 lookups per event, counted in slot and stub
       order, and the excess is dropped and flagged (specification section
       5.2). The latency budget starts from the real arrival with worst skew.
     - model test of the one-bank event, top-level test ``r5_one_bank`` and
       ``r5_worst_skew``
   * - R6
     - Four private accumulators per lane need about 19,000 LUTs against a
       6,000-LUT row, or 64 more EBRs than the device has.
     - serious
     - One banked accumulator per lane takes only the messages to the
       earlier end, at most six per node. Messages to the later end are
       summed as a stream.
     - out-of-context run of one engine with its crossbar
   * - R7
     - An engine with 176 multipliers needs at least 6,850 LUTs and about 24
       EBRs, more than its row.
     - serious for LUTs, minor for EBRs
     - The specification gives the unit estimates and the memory port plan,
       and the synthesized figures are recorded against them.
     - out-of-context engine run and the first full place and route
   * - R8
     - A core reset while an event is being sent cuts the tracks that its
       header already announced.
     - minor
     - The formatter sends only from a complete copy in its own ``tx_clk``
       buffer, and an incomplete copy gives a flagged empty header.
     - top-level test ``r8_reset_while_sending``
   * - R9
     - The count the table can see differs from the true number of shared
       stubs in a three-way duplicate.
     - minor
     - The count is defined as what the table sees, in the specification
       (section 5.3) and the model.
     - model test of the three-way duplicate, top-level test
       ``r9_three_way``
   * - P1
     - The PLL lock time against the 100 µs recovery budget was not shown
       either way.
     - open
     - The specification states the lock time it assumes and marks it as
       assumed (section 12).
     - top-level test ``r3_reference_loss`` with the simulation PLL set to
       the assumed lock time
   * - S1
     - A source that starts before the others but comes up late finds no
       window, and ``t0`` has no stored offset for it.
     - serious
     - Nominal offsets for all eight sources are host registers written
       before the sources are enabled, and every ``t0`` is derived from them
       (specification section 4.1).
     - top-level test ``r3_reference_loss`` with a different source first
   * - S2
     - Independent bank queues release lookups out of slot order, so an
       edge is stored twice and the cap keeps a skew-dependent set.
     - serious
     - The six lookup results of a candidate are collected and released in
       slot order, then stub order, before edges are numbered
       (specification section 5.3).
     - core unit test and top-level test ``r5_one_bank``, where one bank
       holds a backlog while the others are idle
   * - S3
     - A divided clock can restart in either phase, so the transmit handoff
       and the output time move by 5 ns or one cycle after a relock.
     - serious
     - After every lock each CLKDIVF output is compared with the reference
       and restarted until it has the one fixed phase (specification section
       12).
     - clocking unit test with a random-start divider model, and
       ``r3_reference_loss``
   * - S4
     - A Gray pointer bus whose bits have routed delays that differ by more
       than the source period can be sampled as an older value.
     - serious
     - The routed delay of every Gray bus is limited to the shorter of its
       two clock periods less 1.5 ns (specification section 12).
     - ``scripts/check_crossings.py`` on every routed run
   * - S5
     - The RGMII transmit clock is delayed twice, by a 90° copy and by the
       PHY, so the PHY samples at the next data transition.
     - serious
     - TXC is driven in phase with the data from ``host_clk``, and the
       PHY's delay is part of the RGMII budget and of the testbench PHY.
     - host unit test with a PHY model that adds 2 ns in both directions,
       and the RGMII timing budget in the interface document
   * - R10
     - The whole netlist packs into 119,430 LUT sites, 142% of the device.
       Each engine has 128 products of 4 by 8 bits at about 38 LUTs, and the
       builders and arbitration units take twice their rows.
     - serious
     - The engine and the core side are being reduced. The larger step,
       4-bit hidden activations, is supported by the reference paper
       (Online track reconstruction with graph neural networks on FPGAs
       for the ATLAS experiment, section 4) but changes the network and
       needs its own review.
     - full runs 2 and 3 in ``runs/``

2 Revision Round
================

The first full runs placed the design at 124% of the device's LUT sites,
so the plan was revised: 4-bit hidden activations, weights in block RAM,
event-tagged stub entries, slot-order lookups through a row buffer, a
labelling that runs behind the edge stream, and a budget in packed sites
for every unit. The revised plan was reviewed in the same way, and the
table below continues the row numbers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Slots 0, 1 and 8 share one stub. With source 1 seven symbols late the
       lookups run 0, 8, 1 and give the edges (0, 8) and (8, 1) instead of
       (0, 1) and (1, 8), so the scores depend on link skew.
     - serious
     - Lookups are issued in slot order through a row buffer that releases
       position row p once every present source has delivered it or the
       window has closed (specification section 5.2).
     - top-level test ``r11_offsets`` (one event repeated with the sources
       at different legal positions), ``r12_worst_bank``
   * - R12
     - With every source at offset 16 the encoder starts late, and a last
       position row released at the builder's bound with 48 edges leaves
       0.21 µs of slack at 140 edges instead of the budgeted figure.
     - serious
     - The graph is complete within a bound after END and the last
       released edge is encoded within 180 cycles, both proven in the
       specification (section 5.2). The proven graph bound is 156 cycles
       against the required 150, and rows released at END have no
       bound, both listed in the known issues. The latency budget takes
       the later of the encoder's work and the builder's last release
       (section 14).
     - top-level tests ``r12_offsets16`` and ``r12_worst_bank`` with the
       bounds and the slack measured by the testbench, core unit test
       cases ``bounds`` and ``bounds_adverse``
   * - R13
     - Thirty-one chained merges, each rewriting the larger label across 64
       entries at two labels a cycle, take 992 cycles, longer than a turn.
     - serious
     - Labelling runs on the edge stream at one edge a cycle, pipelined
       with forwarding, and ends a fixed depth after the last edge.
     - top-level test ``r13_chained_merge``, with every score checked to
       reach the arbitration unit with the label of the finished graph,
       and the core unit case ``bounds``
   * - R14
     - An activation of bank 1 followed by a block write to it lets the
       write run into events that already use bank 1.
     - serious
     - A bank is busy from the moment an activation names it, and an
       activation of a bank with a write in progress is refused (interface
       document, section 5).
     - top-level tests ``r14_activate_then_write`` and
       ``r14_activate_during_write``
   * - R15
     - The first-version column of the unit budget summed to 106,436 sites,
       not the 103,406 of the full run, because its figures were placed out
       of context.
     - minor
     - The unit budget names the run of every figure and gives the full
       run's total beside the out-of-context sum (specification section 15).
     - unit budget table of the specification


3 Closure Round
===============

After the first routed runs the plan was revised for timing closure, and
the revision was reviewed by working cases through it against the
requirements. The table below keeps its findings in the same form, with a
finding of the engine cases that came up while the revision was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Sources 0 to 6 at offset 0 and source 7 at 16 leave the last three
       rows complete only near END, and the issue stage still holds 72
       cycles of lookups (179 cycles from END to graph done measured). A
       source that stays aligned but sends only commas holds every row
       until END, and the graph is done about 245 cycles after END, past
       the budget.
     - serious
     - Each source has a start-of-frame deadline at its offset plus 11
       ``link_clk`` cycles, after which it is absent with its late bit
       set. Slots that will not arrive (absent source, short announcement,
       short frame, dropped candidate) are sent as MARK records, and a
       row is released when each slot has arrived or is marked. The
       builder's bounds are proven from START over every start pattern
       (specification sections 4.2, 5.2 and 9.1), and the issue stage
       stays at two lookups a cycle.
     - core unit runs ``bounds``, ``bounds_adverse`` and ``bounds_marks``
       with no stall, each event against its own bound; top-level tests
       ``r16_silent_source`` and ``r16_late_start``; the bound script
       ``scripts/builder_bound.py``, run by hand
   * - R17
     - The host pins sit above the stripes of lanes 1 and 3, so no free
       area lies beside bank 1 for the host region.
     - serious
     - The ``host_clk`` logic takes a region above the first multiplier
       row under the bank 1 pins, the register side moves to ``reg_clk``
       (specification section 12), and the floorplan script fails on a
       tile given to both the host region and a stripe.
     - the floorplan script stopping a run on an overlapping region
       (floorplan document); the run of commit 66cc95c (``host_clk``
       122.41 MHz, ``reg_clk`` 67.57 MHz, seed 1). A routed run of the
       final design with ``host_clk`` met is still missing (run record
       of full runs 16 to 21)
   * - R18
     - At 140 edges the commit comes 41 cycles after the last score and
       misses the core's limit, and the region registers add more.
     - serious
     - Track words and scores are written by slot into the result buffer
       as they come, and only the keep mask and header are committed, 14
       cycles after the last score (specification sections 7 and 9.2).
       Both columns of the latency budget are kept (section 14).
     - latency budget of section 14 at both caps; the testbench's slack
       report on the worst-skew, all-offsets-16 and worst-bank events;
       the core unit test's commit timing
   * - R19
     - The divided clock has two phases 5 ns apart, so a phase detector's
       decision point cannot lie 2.5 ns from both with the routed sample
       delays.
     - minor
     - The decision point lies at least 1.5 ns (2.5 ns less U) from both
       edges, computed from the routed delays of every run
       (specification section 12.2).
     - crossing check of every routed run and of ``make handoff``, seen to
       fail on the reports of full run 15 and on a ``CLKOS2`` phase of 0
   * - R20
     - A relock resets source-domain counters that explain it, and a clear
       of a Gray-coded count can be read with a wrong value.
     - minor
     - Counters count in their sources' domains, are reset only at
       power-up, and a clear stores a baseline in ``reg_clk`` that reads
       subtract (interface document, counters).
     - top-level test ``counters_relock``; host unit cases of events of
       one source 30 ns apart and of a clear in mid-traffic
   * - R21
     - With one access outstanding a weight word takes about 160 ns over
       the host port, far below the line rate.
     - minor
     - The framer streams requests into the request FIFO without waiting
       for each response, and the register block takes one per ``reg_clk``
       cycle (interface document, host protocol).
     - weight load of both banks over the host port in the top-level
       testbench and the ``host_load`` rate run (run record of the rate
       runs)
   * - R22
     - Bank 1 is written while the lane runs events at the schedule floors,
       and the host names it 0.51 µs after the last write. The encoder's
       load of the bank waits up to 211 cycles for the main array's weight
       copies and ends up to 243 cycles after the write reaches the engine,
       while the first transfer of an event on bank 1 can come after 33
       cycles. The transfer is held for up to 210 cycles, and the record
       stream of all four lanes stops with it.
     - serious
     - The load bound is derived (specification section 6.4). A bank now
       counts as being written until the core has taken its last word,
       which does not cover the encoder's load. Proposed fix, not yet
       made: each engine sends a registered level of the banks that its
       encoder has not loaded, and the register block counts the bank as
       written until that level, seen in ``reg_clk``, has fallen.
     - engine unit case ``collision``, which measures the 241-cycle load
       bound; the activation time is not tested

4 Port Probes
=============

After the closure round the design was probed at its ports and registers
with cases that the earlier tests did not hold, and the crossing check was
read against the netlist. The table below keeps those findings in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - A source with lane 2 two symbols late takes the timebase alone, and
       a skew-free source at the same offset then joins. ``t0`` comes 5
       cycles late, the second source is a window error and late in every
       header, and the latency is 12,051.7 ns. A source at 3 symbols
       (register 7) that takes the timebase after a relock moves the
       latency by one cycle.
     - serious
     - The timebase is taken from the SOF of the acquiring source's
       earliest lane, placed to the bit, less the nominal start, which
       has half a cycle more for an offset register rounded down from an
       odd number of symbols (specification section 4.1).
     - top-level tests ``t0_lane_skew``, ``t0_odd_offset_link_reset`` and
       ``t0_odd_offset_reference_loss``; link unit tests ``acquire_skew``
       and ``acquire_half`` with three planted faults
   * - R24
     - Every source sits 1.5 to 2.3 ns after the bit grid. The delay scan
       moves the sampling point past a word boundary, ``t0`` is counted
       from the next cycle, and the latency is 12,010.2 to 12,011.2 ns,
       more with the transmit capture phase late.
     - serious
     - The header is sent from one cycle before ``t0`` when the acquiring
       frame's nominal start lies in the earlier half of the ``t0``
       cycle, so the latency spans one cycle around 12 µs
       (specification section 4.1).
     - top-level tests ``latency_phase_625`` to ``latency_phase_9375``
       and three at the ends of the capture range
   * - R25
     - Jitter-free lanes 1,251 ps after the bit grid. The delay scan
       hunts for the comma again after every step, so a step across a bit
       edge counts as good, the good run spans the edge, and the tap set
       lies within 50 ps of it. A 50 ps move of the lanes loses every
       source.
     - serious
     - A lane hunts again only after a bad step, so a move across an edge
       leaves the next window misframed and bad (specification section
       4.4, I/O timing document section 1.1).
     - top-level tests ``delay_scan_1251``, ``delay_scan_sweep_0`` to
       ``_5`` and ``delay_scan_relock``; link unit test ``scan``; the
       input delay model's unit test, which found that the model lost
       edges under Verilator at delays above one bit
   * - R26
     - The output grid moves at the first timebase. The symbol cut by the
       move has already advanced the lane's running disparity, so two
       K28.5 of RD- follow each other.
     - minor
     - Each transmit lane keeps the disparity after each of its two
       symbols, and each symbol is encoded from that of the symbol before
       it on the line.
     - top-level tests ``grid_move_*`` and the running-disparity check of
       every output lane in every test; transmit unit test
   * - R27
     - All three lanes of a source send an invalid group in the same idle
       symbol. CODE_ERRORS counts one.
     - minor
     - Every errored group counts, through a pending count that steps the
       Gray-coded total once a cycle.
     - top-level test ``idle_code_errors``; link unit test ``code_count``
   * - R28
     - A register request with IHL 6 is not counted in HOST_DROPPED,
       because the UDP port is read at fixed offsets.
     - minor
     - The port is read behind the IPv4 options, so the request is
       recognised and dropped (interface document, section 6.2).
     - top-level test ``host_ip_options``; host unit case and planted
       fault
   * - R29
     - The crossing check bounds only nets from a register's output, so a
       level decoded by logic ahead of a synchronizer passes. Four status
       groups crossed into ``reg_clk`` that way.
     - serious
     - The levels are registered in their own domains, and both crossing
       checks follow every path between clocks through logic and fail on
       any but a FIFO word read (specification section 12.2).
     - ``make crossing-faults`` and the planted path of ``make handoff``;
       the netlist crossing check in ``make synth-check``; the routed
       check is run on the handoff design only, because the whole design
       does not route

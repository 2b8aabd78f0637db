.. ============================================================================
.. floorplan.rst : floorplan of the LFE5U-85F
.. ============================================================================

=====================
Floorplan
=====================

1 Device Geometry
=================

The coordinates below are those of nextpnr-ecp5 for the LFE5U-85F: X runs
from 0 on the left to 126 on the right, Y from 0 at the top to 95 at the
bottom. The figures are read from the placements of the full runs, and
the pin positions from the Trellis database of the device.

====================  ==========================================================
Resource              Where
====================  ==========================================================
MULT18X18D, 156       three rows at Y 10, 34 and 58, 52 sites each, in 52
                      columns from X 4 to X 119
DP16KD, 208           four rows at Y 22, 46, 70 and 82, 52 sites each
Receive pins          left side, X 0, Y 14 to 29 (sources 0 to 3) and Y 53 to
                      71 (sources 4 to 7), see the pin and bank plan
Transmit pins         right side, X 126, Y 53 to 77
Host port and MDIO    top side, Y 0, X 71 to 89 (bank 1); oscillator at X 121
Reference clock       left side, X 0, Y 11
====================  ==========================================================

2 Engine Stripes
================

Each engine uses 39 of the 156 multipliers. Placed without constraints, the
multipliers of all four engines were mixed along the three rows, and one
engine spread over most of the width of the device. Its nets from the
weight registers to the multipliers then spanned up to 131 tiles, and the
placement's wirelength was 804,000 (full run 8, seed 1).

The floorplan holds each engine, with its crossbar, encoder, output unit
and weight store, in a vertical stripe of the device. Stripe n holds the
multiplier columns 13n to 13n + 12 in all three rows, which are exactly the
39 sites that the engine needs, widened by four columns on each side for
its logic and block RAM. The stripes end at row 72, below the last
multiplier row and the third block-RAM row. In full run 20 the engine of
lane 1 held half as many again of the router's overused wires as any
other engine. Full run 21 gave the stripes of lanes 1 and 3 the ten rows
below row 72 that the host region takes from their top, and routed more
slowly than run 20, so the stripes end at row 72 again.

Lanes 0 and 2 share one stub table and builder pair, and lanes 1 and 3
the other (specification, section 5.1), so the lanes of a pair take
neighbouring stripes: lanes 0 and 2 on the left, lanes 1 and 3 on the
right.

======  ======  ======================  ===================  ==============
Lane    Stripe  Multiplier columns, X   Region, X            Region, Y
======  ======  ======================  ===================  ==============
0       0       4 to 31                 0 to 35              0 to 72
2       1       32 to 58                28 to 62             0 to 72
1       2       59 to 88                55 to 92             10 to 72
3       3       91 to 119               87 to 123            10 to 72
======  ======  ======================  ===================  ==============

Neighbouring regions overlap by up to eight columns, where the placer may
put cells of either engine; the multiplier columns themselves do not
overlap, so each engine gets its own 39 sites. The stripes of lanes 1 and
3 start at the first multiplier row, below the host region, which leaves
each of them its 39 multipliers. An engine fills about half
of its region. The other units are not constrained and take the
rest of the device, the rows below the stripes and what the engines leave
free in them.

The constraints are written by ``flow/floorplan.py``, which nextpnr runs
before placement. It stops the run when it does not find 39 multipliers in
each engine, so that a renamed hierarchy cannot leave the engines free
without notice. Run on the netlist of one engine placed alone, whose cells
carry no lane names, it stopped nextpnr with exit status 1.

Every bus between regions is registered on both sides (specification,
section 9.3). The registers and the link queue that take the node, edge,
graph and weight buses into an engine sit in the engine's own hierarchy,
``lanes.lane_gen[n].lane_engine``, so the floorplan holds them in the
engine's stripe, and the registers that send them sit in the builder pair
and the register block outside it. Synthesis names a register after one
of the nets that its output drives, so a register that drives a port
directly can take the name of the unit it feeds. The sending registers
are therefore registers of their own inside the sender, and
``scripts/check_regions.py`` reports any register that lands in the
wrong region as a path between regions.

3 Host Region
=============

The host port's ``host_clk`` logic is byte-serial and sits under its pins:
the RGMII receive and transmit pins and the management pins lie at Y 0,
X 71 to 89. Its region takes the rows above the first multiplier row, Y 1
to 9, from X 63 to X 111. Row 1 holds no logic tile, so the region has
392 logic tiles, with 3,136 LUT and flip-flop sites and 392 sites for the
write port of a distributed RAM. The region holds the LUTs, flip-flops and
distributed RAM of every cell under ``bridge`` but its register-bus master,
which runs on ``reg_clk``. Its two block RAMs are not constrained, because
the first block-RAM row lies at Y 22, and its I/O registers sit in the
pins' own I/O logic.

The netlist of commit 66cc95c puts the figures below into the region.

==================  ======  ======  ======
Resource            Cells   Sites   Share
==================  ======  ======  ======
LUT (TRELLIS_COMB)  2,230   3,136   71%
flip-flop           1,062   3,136   34%
distributed RAM     43      392     11%
==================  ======  ======  ======

The static placer legalised the whole design with this region in the full
run of commit 66cc95c, and the wirelength after refinement was 651,390
against 627,890 in run 15 on the same seed (run record of the host port on
two clocks). ``host_clk`` then reached 122.4 MHz, with its critical path
inside the transmit MAC.

The region starts at X 63, because the stripe of lane 2 reaches X 62, and
it reaches past the pins to X 111, because the 2,112 LUT sites of X 63 to
95 are fewer than the logic needs. The register block, the spy buffer's
read side and the rest of the ``reg_clk`` logic are not constrained. A
region for the whole host port, register block and spy buffer below the
stripes had left the static placer's legaliser unfinished, and the heap
placer had found no legal site for a distributed-RAM cell of the weight
FIFO (run record of full runs 8 to 15).

``flow/floorplan.py`` stops the run when a tile belongs to both the host
region and a stripe, before any region is made. With the region moved to
start at X 62 it stopped nextpnr with exit status 1 and the message
``tiles given to the host region and a stripe: lane 2, 9 tiles from (62,
1)``. It also stops the run when it finds no ``host_clk`` logic or when the
logic needs more sites of one kind than the region has, which it did with
the region ending at X 95.

4 Placement
===========

The placement picture of each full run is kept with its run record under
``runs/``.

.. ============================================================================
.. io_timing.rst : timing budgets of the external interfaces
.. ============================================================================

======================
I/O Timing Budgets
======================

Every external interface is captured or launched by an I/O register in the
pin's own I/O logic, so the timing at the pins depends on the device's I/O
figures and on the board, not on the placement. nextpnr-ecp5 takes no input
setup or clock-to-output constraint, so none of these budgets is checked by
the flow. They rest on the figures below. A figure marked assumed is a board,
source, PHY or device figure that was not found in a document on hand and
must be confirmed against the data sheet of the part that is chosen. The
device figures that are cited were read in the Lattice technical note listed
in section 6.

1 Receive Lanes
===============

1.1 Eye and Delay Scan
----------------------

Each of the 24 lanes is captured by an IDDRX2F on ``rx_eclk`` (200 MHz)
behind a DELAYF. The lanes are mesochronous, so the sampling point is
found by the delay scan of the link receiver: 8 steps of 16 taps from tap 0,
each step good or bad after a 200-cycle window, and the delay set to the
middle of the longest good run (specification section 4.4). The scan covers
taps 0 to 112, which spans one unit interval while a tap is at least
22.3 ps. The tap is taken as 25 ps (assumed), so a step is 400 ps.

A lane keeps its word boundary from one step to the next and hunts for the
comma again only after a bad step. A move that carries the sample across a
bit edge slips the lane by one bit, so the next window sees no IDLE and
that step is bad. A good run therefore never spans a bit edge, however
clean the eye is.

The eye budget of one lane is listed below. One unit interval at 400 Mb/s
is 2,500 ps.

===================================================  ========  ==================
Item                                                 ps        Source
===================================================  ========  ==================
unit interval                                        2,500     specification 2.1
source transmit jitter, total peak to peak           −500      assumed
backplane intersymbol interference and crosstalk     −300      assumed
eye at the pins                                      1,700
IDDRX2F setup and hold (GDDRX2_RX.ECLK.Centered,     −640      technical note
0.32 ns each)                                                  5.13.2
``rx_eclk`` jitter at the I/O register, peak to      −200      assumed
peak
window in which a sample is good                     860
===================================================  ========  ==================

The setup and hold figure is the one given for a centred receive interface
at the highest edge clock rate (400 MHz). It is used here as the sampling
aperture of the I/O register at 200 MHz, which is not listed separately.

The scan measures the window in whole steps, so the chosen delay lies off
the middle of the window. It is off by at most half a step (200 ps) while
the good run lies inside the scan range. When the window straddles the end
of the range, or a bit edge cuts a wide window short, the error grows. A
sweep of the eye position over one unit interval in 0.1 ps steps with the
rule of the link receiver (``scripts/delay_scan.py 860``) gives a worst
error of 230 ps for an 860 ps window. The margin on the nearer side of the
window is listed below.

===================================================  ========  ==================
Item                                                 ps        Source
===================================================  ========  ==================
half window                                          430
worst placement error of the scan                    −230      ``delay_scan.py``
phase wander of a source after its scan              −150      assumed
margin                                               50
===================================================  ========  ==================

A cleaner source never leaves less. Swept over every window from 860 ps to
a whole unit interval in 10 ps steps, at 1 ps resolution
(``scripts/delay_scan.py --every 10 --resolution 1 860 2500``), the margin
on the nearer side never falls below 200 ps, and it is at least 600 ps for
every window of 1,900 ps or more. A jitter-free lane in simulation has a
window of a whole unit interval.

The margin is thin, and every term but the aperture is assumed, so the
source jitter and the backplane must be measured before the figures can be
relied on. A lane whose phase wanders out of the window shows code errors
and is declared lost after 8 of them in one event period, and it then
rescans by itself (specification section 4.4). The testbench drives the
lanes with 150 ps of wander, 20 ppm of drift and 40 ps of jitter.

1.2 Lane Skew
-------------

The three lanes of a source may be skewed by up to 2 symbols at the pins
(specification section 2.2). The deskew queue of each lane holds 4 symbols.
The skew that the queues must absorb is listed below, in symbols of 25 ns.

===================================================  ========  ==================
Item                                                 symbols   Source
===================================================  ========  ==================
lane skew at the pins                                2.00      specification 2.2
difference of the delay settings, 0 to 112 taps      0.11      2.8 ns
(2.8 ns)
gearbox phase, up to 0.8 ``link_clk`` cycles         0.32      4 bits a cycle
total                                                2.43
===================================================  ========  ==================

The earliest lane therefore holds at most 3 symbols when the latest lane
delivers, one fewer than its queue holds. A fifth symbol sets the queue's
overflow, which declares the source lost. The collection window allows for
the same 2 symbols of skew on top of the largest offset (specification
section 4.2).

2 Transmit Lanes
================

The 8 output lanes are driven by ODDRX2F registers in bank 3 from one edge
clock, ``tx_eclk``, and their gearboxes share one phase, so every lane
starts a symbol slot on the same ``tx_clk`` edge. The skew between any two
lanes at the correlator is listed below.

===================================================  ========  ==================
Item                                                 ns        Source
===================================================  ========  ==================
ODDRX2F outputs against their edge clock (tDIA,      0.32      technical note
tDIB 0.16 ns each, GDDRX2_TX aligned), lane to lane            5.13.3
board trace mismatch between pairs                   0.15      assumed
backplane or cable pair skew                         0.50      assumed
total                                                0.97
===================================================  ========  ==================

The total is 0.39 of a unit interval (0.04 of a symbol). The correlator is
assumed to deskew its lanes as this board does, by up to 2 symbols
(50 ns), which leaves 49 ns. PLL_TX takes the reference through the fabric
(specification section 12.2), so the output lanes carry more jitter than
an edge clock from a dedicated PLL input would give. No figure for this
jitter is available, and the correlator's own eye budget must allow for it.

3 RGMII
=======

RGMII runs on ``host_clk`` at 125 MHz in both directions. One unit interval
is 4.0 ns. Figures marked assumed are PHY or board settings that the data
sheet of the chosen PHY must confirm, and the RGMII figures are those of
version 2.0 of that specification with the internal delay enabled.

3.1 Receive
-----------

The PHY delays RXC inside itself, so clock and data arrive centred at the
FPGA pins. RXC enters on a primary clock pin (``PCLKT1_0``). Each data
input passes the ``SCLK_CENTERED`` delay of its DELAYF, which matches the
injection delay of the clock pin, into an IDDRX1F clocked by RXC. The
receive budget at the FPGA pins is listed below.

===================================================  =======  =======  ========
Item                                                 Setup    Hold     Source
                                                     ns       ns
===================================================  =======  =======  ========
PHY output with delay (TsetupT, TholdT)              1.2      1.2      assumed
board skew, clock against data                       −0.2     −0.2     assumed
window at the FPGA pins                              1.0      1.0
FPGA requirement, GDDRX1 centred input with          0.6      0.6      assumed
``SCLK_CENTERED`` delay
margin                                               0.4      0.4
===================================================  =======  =======  ========

3.2 Transmit
------------

TXC is driven by an ODDRX1F in phase with the data, and the PHY delays TXC
by its internal delay before it samples. A 90° copy of TXC must not be
used, because the PHY's delay would then move its sampling point onto the
next edge. Data leave within the output skew of the TXC edge and stay for
one unit interval. The transmit budget at the PHY is listed below.

===================================================  =======  =======  ========
Item                                                 Setup    Hold     Source
                                                     ns       ns
===================================================  =======  =======  ========
sampling point after the TXC edge, PHY delay 1.5     1.5      2.0      assumed
to 2.0 ns (setup at 1.5 ns, hold at 2.0 ns)
output skew, TXC against data, ODDRX1F in one        −0.2     −0.2     assumed
bank
board skew, clock against data                       −0.2     −0.2     assumed
window at the PHY, setup as delay less skew, hold    1.1      1.6
as 4.0 ns less delay less skew
PHY requirement (TsetupR, TholdR)                    1.0      1.0      assumed
margin                                               0.1      0.6
===================================================  =======  =======  ========

The setup margin is small at the shortest PHY delay, so a PHY whose delay
can be set is best set towards 2.0 ns. The constraint file names both
budgets in a comment, because nextpnr ignores such lines.

4 PHY Management
================

MDC is the register clock divided by 32, 1.953 MHz at a 62.5 MHz register
clock, with a period of 512 ns and high and low times of 256 ns each. The
master changes MDIO on the register clock edge at which MDC falls. It
samples MDIO through a two-stage synchronizer whose first stage takes the
pin two register clock cycles (32 ns) before MDC rises (interface section
9). MDC, MDIO and their output enable come from fabric registers, not from
I/O registers. The clause 22 figures are those of IEEE 802.3, clause 22.3.4,
which was not on hand, so they are marked assumed. The budget of a write
frame at the PHY is listed below.

===================================================  =======  =======  ========
Item                                                 Setup    Hold     Source
                                                     ns       ns
===================================================  =======  =======  ========
MDIO change to MDC rise, and MDC rise to the next    256      256
change
output skew, MDC against MDIO                        −2       −2       assumed
board skew, MDC against MDIO                         −1       −1       assumed
PHY requirement                                      10       10       assumed
margin                                               243      243
===================================================  =======  =======  ========

In a read frame the PHY drives MDIO after each rising edge of MDC, and the
master's sample must see the new bit before the next one. The budget is
listed below, counted from the register clock edge at which MDC rises.

===================================================  ========  ==================
Item                                                 ns        Source
===================================================  ========  ==================
next sample, 512 ns less 32 ns                       480
MDC clock to output and flight to the PHY            −7        assumed
PHY clock to output, maximum                         −300      assumed
flight back and input delay to the first stage       −5        assumed
margin, setup side                                   168
PHY clock to output, minimum                         0         assumed
sample ahead of the next MDC rise                    32
margin, hold side                                    32
===================================================  ========  ==================

MDC stays far below the 2.5 MHz that clause 22 allows, and the write and
hold margins are large, so the budget is not sensitive to the board.

5 Reference and Local Oscillator
================================

5.1 PLL Settings
----------------

The PLLs are set as listed below. Each PLL's phase detector runs at its
input frequency, because no input divider is used.

==========  =========  ======  ========  ========================================
PLL         Input      PFD     VCO       Outputs
==========  =========  ======  ========  ========================================
PLL_LINK    ref_clk    100     600 MHz   CLKOP 200 MHz ``rx_eclk``, CLKOS
            100 MHz    MHz               100 MHz feedback
PLL_TX      ref_clk    100     600 MHz   CLKOP 200 MHz ``tx_eclk``, CLKOS
            100 MHz    MHz               100 MHz feedback
PLL_LOCAL   osc_clk    25      750 MHz   CLKOP 75 MHz ``core_clk``, CLKOS
            25 MHz     MHz               125 MHz ``host_clk``
==========  =========  ======  ========  ========================================

The device figures that these settings depend on are listed below. None
was found in a document on hand, so all are assumed.

===================================================  ==================  ========
Item                                                 Value               Source
===================================================  ==================  ========
PLL input frequency                                  8 to 400 MHz        assumed
VCO frequency                                        400 to 800 MHz      assumed
lock time after a valid input returns                10 µs               assumed
static phase error and jitter of the divided         within U = 1.0 ns   assumed
clocks, with the cell delays of ECLKSYNCB and
CLKDIVF
``rx_eclk`` jitter at the I/O register               200 ps peak to      assumed
                                                     peak
===================================================  ==================  ========

The lock time sets the recovery budget of 100 µs, which is checked in
simulation with this value (specification section 12.1). The uncertainty U
sets the window of the ``link_clk`` to ``tx_clk`` handoff (specification
section 12.2).

5.2 Reference
-------------

The 100 MHz reference enters bank 7 on the upper-left PLL input. The lanes
are mesochronous to it, so a frequency offset of the reference is shared by
the sources and the receive side and costs nothing in the eye budget. Its
jitter reaches the receive side through PLL_LINK, and the 200 ps assumed
for ``rx_eclk`` in section 1.1 includes it. The reference must therefore
stay within the input jitter that the PLL tolerates while meeting that
figure, which is not documented on hand.

The reference watchdog counts the edges of the reference divided by 16 in
windows of 64 ``osc_clk`` cycles (2.56 µs), where 16 are expected, and
takes 15 to 17 as in range. Its behaviour is listed below, with the
reference frequency counted relative to the oscillator.

===================================================  ==================================
Case                                                 Result
===================================================  ==================================
reference within ±6.25% of 100 MHz                   always in range
reference more than 12.5% away from 100 MHz          always out of range
reference between these limits                       in or out of range, depending on
                                                     the phase within the window
reference stops                                      declared lost at the end of the
                                                     first or second window, within
                                                     5.12 µs
reference returns                                    declared good after two whole
                                                     windows in range, within 7.68 µs
===================================================  ==================================

The divided reference is sampled by ``osc_clk``, which sees every edge
while the reference stays below 200 MHz.

5.3 Local Oscillator
--------------------

The 25 MHz oscillator enters bank 1 on the upper-right PLL input and drives
``core_clk``, ``host_clk`` and the reset synchronizers. Its requirements
are listed below.

===================================================  ==================  ========
Item                                                 Value               Source
===================================================  ==================  ========
frequency tolerance, for the 125 MHz RGMII clock     ±100 ppm            assumed
offset against the reference seen by the watchdog    within ±6.25%
as in range
cost of the offset to the 12 µs latency, ±150 ppm    1.8 ns              derived
of oscillator and reference together
===================================================  ==================  ========

The core and the engines run from the oscillator while the event rate
follows the reference, so an offset moves the core's share of the latency
budget. At ±150 ppm it costs at most 1.8 ns, against 0.25 µs of slack at
128 edges (specification section 14).

6 Documents
===========

The device figures marked with a section number above were read in the
technical note "ECP5 and ECP5-5G High-Speed I/O Interface" (Lattice
Semiconductor, revision 1.3), section 5.13.2 for the receive interfaces and
section 5.13.3 for the transmit interfaces. That note takes them from the
external switching characteristics of the "ECP5 and ECP5-5G Family Data
Sheet", which was not read. The RGMII figures follow "Reduced Gigabit Media
Independent Interface (RGMII)", version 2.0, section 3, and the management
figures IEEE 802.3, clause 22.3.4. Neither was on hand, so their figures
are marked assumed.

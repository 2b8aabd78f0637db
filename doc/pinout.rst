.. ============================================================================
.. pinout.rst : pin and bank plan of the LFE5U-85F in CABGA756
.. ============================================================================

=====================
Pin and Bank Plan
=====================

1 Banks
=======

The inputs sit on the left side, the outputs on the right side and the host
port on the top, as the backplane requires. Every bank in use runs at
2.5 V. Bank 8 holds the configuration flash on its dedicated pins and is not
used by the design. Pin numbers, banks and pair functions are taken from the
Trellis device database for this device and package.

======  ======  =====  =====================================================
Bank    Side    VCCIO  Signals
======  ======  =====  =====================================================
7       left    2.5 V  reference pair, receive lanes 0 to 11 (sources 0 to 3)
6       left    2.5 V  receive lanes 12 to 23 (sources 4 to 7)
3       right   2.5 V  transmit lanes 0 to 7
1       top     2.5 V  oscillator, RGMII, MDC, MDIO, PHY reset
0, 2    \-      \-     not used
======  ======  =====  =====================================================

2 Differential Pairs
====================

Every pair uses the LVDS standard. Only the true pin of a pair (pio A or C)
is named in the constraints, and the complement pin follows from the pair.
Receivers use the on-chip 100 Ω termination (``DIFFRESISTOR=100``), which
the device offers in the left and right banks. Transmitters sit on A/B pairs
of bank 3, which have true LVDS drivers.

Receive lane ``3s + l`` carries lane l of source s. The receive pins are
listed below.

========  ======  ====  ==========  ========  =====================
Lane      Source  Pin   Complement  Bank      DQS group
========  ======  ====  ==========  ========  =====================
0         0       D4    E4          7         LDQ17
1         0       F4    F5          7         LDQ17
2         0       B1    C2          7         LDQ17
3         1       D3    D2          7         LDQ17
4         1       F3    E3          7         LDQ17
5         1       C1    D1          7         LDQ17
6         2       F2    E1          7         LDQ29
7         2       F1    H1          7         LDQ29
8         2       H2    H3          7         LDQ29
9         3       J3    K3          7         LDQ29
10        3       K2    J1          7         LDQ29
11        3       K1    L1          7         LDQ29
12        4       R4    T5          6         LDQ53
13        4       T4    U5          6         LDQ53
14        4       V6    V7          6         LDQ53
15        5       P2    P3          6         LDQ65
16        5       R3    T3          6         LDQ65
17        5       N1    P1          6         LDQ65
18        6       U2    U3          6         LDQ65
19        6       R1    T2          6         LDQ65
20        6       W3    Y3          6         LDQ65
21        7       T1    U1          6         LDQ65
22        7       V1    W1          6         LDQ65
23        7       Y7    Y6          6         LDQ77
========  ======  ====  ==========  ========  =====================

The transmit pins and the reference pair are listed below.

===========  ====  ==========  ====  ======================================
Port         Pin   Complement  Bank  Note
===========  ====  ==========  ====  ======================================
ref_clk      C5    D5          7     upper-left PLL input ULC_GPLL0T_IN
tx_lane[0]   R29   T28         3
tx_lane[1]   P31   P30         3
tx_lane[2]   N32   P32         3
tx_lane[3]   R32   T31         3
tx_lane[4]   T32   U32         3
tx_lane[5]   Y26   Y27         3
tx_lane[6]   Y29   W29         3
tx_lane[7]   AB28  AB27        3
===========  ====  ==========  ====  ======================================

The pins with special functions in these banks (primary clock inputs, the
lower-left PLL input and the reference voltage pins) are left free, so they
remain available for board changes.

3 Single-Ended Pins
===================

The host port and the oscillator use LVCMOS25 in bank 1, next to the
upper-right PLL whose input takes the oscillator. The RGMII receive clock
sits on a primary clock pin. The pins are listed below.

================  ====  ===============================================
Port              Pin   Note
================  ====  ===============================================
osc_clk           B29   25 MHz, upper-right PLL input URC_GPLL1T_IN
rgmii_rxc         A18   125 MHz, primary clock input PCLKT1_0
rgmii_rx_ctl      A19
rgmii_rxd[3:0]    E19, D19, C19, B19
rgmii_txc         F19   driven in phase with the data, the PHY adds the delay
rgmii_tx_ctl      A20
rgmii_txd[3:0]    A22, F20, D20, C20
mdc               B22
mdio              C22   pull-up enabled
phy_reset_n       D22
================  ====  ===============================================

4 Clock Resources
=================

The clock resources that the pins imply are listed below. The PLLs are
placed by attribute. PLL_LINK and PLL_LOCAL sit at the corners whose
dedicated inputs take the reference and the oscillator, and PLL_TX takes
the lower-right corner next to bank 3, which leaves the lower-left PLL
free.

==================  ==========================================================
Resource            Use
==================  ==========================================================
PLL upper-left      PLL_LINK, reference on its dedicated input
PLL lower-right     PLL_TX, reference through the fabric
PLL upper-right     PLL_LOCAL, oscillator on its dedicated input
ECLKSYNCB bank 7    ``rx_eclk[0]`` for the IDDRX2F of lanes 0 to 11
ECLKSYNCB bank 6    ``rx_eclk[1]`` for the IDDRX2F of lanes 12 to 23
ECLKSYNCB bank 3    ``tx_eclk`` for the ODDRX2F of the 8 output lanes
CLKDIVF left        ``link_clk`` from ``rx_eclk[0]``, the SCLK of both banks
CLKDIVF right       ``tx_clk`` from ``tx_eclk``
==================  ==========================================================

An IDDRX2F takes its edge clock from the ECLKSYNCB of its own bank, so the
two left banks each have one, both fed by PLL_LINK through the dedicated
edge clock routing. Both share one CLKDIVF output as SCLK. The DQS groups
are not used, because no lane needs a DQSBUFM.

5 Checking
==========

``scripts/check_pins.py`` reads ``constraints/rouen.lpf``, the port list of
``rtl/rouen_top.sv`` and the Trellis database. It fails when a port has no
pin or no I/O standard, a pin does not exist in the package or is used
twice, a signal is outside its bank, a differential pin is not a true pin,
a complement pin is used by another port, a receiver lacks its termination,
a transmitter is not on an A/B pair, a bank mixes supply voltages, or a
clock input has no frequency. ``--self-test`` also plants faults in a copy
of the constraints and fails unless every one is caught.

.. ============================================================================
.. pinout.rst : pin and bank plan of the LFE5U-85F in CABGA756
.. ============================================================================

=====================
Pin and Bank Plan
=====================

The inputs sit on the left side, the outputs on the right side and the host
port on the top, as the backplane requires. Every bank in use runs at
2.5 V, which the true LVDS drivers of bank 3 need and which the RGMII PHY
shares. Pin numbers, banks, pairs and pin functions are those of the
Trellis device database for this device and package, and every column of
the tables in sections 1 and 2 except the edge clock and the use is checked
by ``scripts/check_pins.py`` (section 4).

1 Banks
=======

The banks of the device are listed below with their supply, the edge clock
that each one drives and the reason for its use.

====  ======  =====  ==============  ==============================================
Bank  Side    VCCIO  Edge clock      Use
====  ======  =====  ==============  ==============================================
7     left    2.5 V  ``rx_eclk[0]``  reference pair on the upper-left PLL input,
                                     receive lanes 0 to 11 (sources 0 to 3)
6     left    2.5 V  ``rx_eclk[1]``  receive lanes 12 to 23 (sources 4 to 7)
3     right   2.5 V  ``tx_eclk``     transmit lanes 0 to 7 on A/B pairs, which
                                     have true LVDS drivers
1     top     2.5 V  \-              oscillator on the upper-right PLL input,
                                     RGMII with RXC on a primary clock pin, MDC,
                                     MDIO and PHY reset
0     top     \-     \-              not used
2     right   \-     \-              not used, its true LVDS drivers are spare
4     bottom  \-     \-              not used
8     bottom  \-     \-              configuration flash on its dedicated pins,
                                     not used by the design
====  ======  =====  ==============  ==============================================

The 24 receive lanes need two left banks, because an IDDRX2F takes its edge
clock from the ECLKSYNCB of its own bank. Bank 7 holds 12 lanes and the
reference pair in its 24 pairs, and bank 6 the other 12 lanes. The eight
outputs fit in bank 3, next to the lower-right PLL that drives their edge
clock. Bank 1 is the top bank next to the upper-right PLL, whose dedicated
input takes the oscillator.

2 Ports
=======

2.1 Differential Pairs
----------------------

Every pair uses the LVDS standard. Only the true pin of a pair (pio A or C)
is named in the constraints, and the complement pin follows from the pair.
Receivers use the on-chip 100 Ω termination, which the device offers in
the left and right banks. Receive lane ``3s + l`` carries lane l of source
s. The receive pins and the reference pair are listed below.

===========  =========  ====  ==========  ====  ========  ================  =============
Port         Direction  Pin   Complement  Bank  Standard  Settings          Function
===========  =========  ====  ==========  ====  ========  ================  =============
rx_lane[0]   in         D4    E4          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[1]   in         F4    F5          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[2]   in         B1    C2          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[3]   in         D3    D2          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[4]   in         F3    E3          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[5]   in         C1    D1          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[6]   in         F2    E1          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[7]   in         F1    H1          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[8]   in         H2    H3          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[9]   in         J3    K3          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[10]  in         K2    J1          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[11]  in         K1    L1          7     LVDS      DIFFRESISTOR=100  \-
rx_lane[12]  in         R4    T5          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[13]  in         T4    U5          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[14]  in         V6    V7          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[15]  in         P2    P3          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[16]  in         R3    T3          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[17]  in         N1    P1          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[18]  in         U2    U3          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[19]  in         R1    T2          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[20]  in         W3    Y3          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[21]  in         T1    U1          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[22]  in         V1    W1          6     LVDS      DIFFRESISTOR=100  \-
rx_lane[23]  in         Y7    Y6          6     LVDS      DIFFRESISTOR=100  \-
ref_clk      in         C5    D5          7     LVDS      DIFFRESISTOR=100  ULC_GPLL0T_IN
===========  =========  ====  ==========  ====  ========  ================  =============

The transmit pins are listed below. Every one is the A pin of an A/B pair,
the only pairs with true LVDS drivers.

==========  =========  ====  ==========  ====  ========  ========  ========
Port        Direction  Pin   Complement  Bank  Standard  Settings  Function
==========  =========  ====  ==========  ====  ========  ========  ========
tx_lane[0]  out        R29   T28         3     LVDS      \-        \-
tx_lane[1]  out        P31   P30         3     LVDS      \-        \-
tx_lane[2]  out        N32   P32         3     LVDS      \-        \-
tx_lane[3]  out        R32   T31         3     LVDS      \-        \-
tx_lane[4]  out        T32   U32         3     LVDS      \-        \-
tx_lane[5]  out        Y26   Y27         3     LVDS      \-        \-
tx_lane[6]  out        Y29   W29         3     LVDS      \-        \-
tx_lane[7]  out        AB28  AB27        3     LVDS      \-        \-
==========  =========  ====  ==========  ====  ========  ========  ========

The pins with special functions in banks 6 and 7 (primary clock inputs,
the lower-left PLL input and the reference voltage pins) are left free, so
they remain available for board changes. The DQS groups are not used,
because no lane needs a DQSBUFM.

2.2 Single-Ended Pins
---------------------

The host port and the oscillator use LVCMOS25 in bank 1. The RGMII outputs
use the fast slew rate, and MDIO has the pad's pull-up, which holds it high
between frames. The pins are listed below.

============  =========  ====  ==========  ====  ========  =============  =============
Port          Direction  Pin   Complement  Bank  Standard  Settings       Function
============  =========  ====  ==========  ====  ========  =============  =============
osc_clk       in         B29   \-          1     LVCMOS25  \-             URC_GPLL1T_IN
rgmii_rxc     in         A18   \-          1     LVCMOS25  \-             PCLKT1_0
rgmii_rx_ctl  in         A19   \-          1     LVCMOS25  \-             \-
rgmii_rxd[0]  in         B19   \-          1     LVCMOS25  \-             \-
rgmii_rxd[1]  in         C19   \-          1     LVCMOS25  \-             \-
rgmii_rxd[2]  in         D19   \-          1     LVCMOS25  \-             \-
rgmii_rxd[3]  in         E19   \-          1     LVCMOS25  \-             \-
rgmii_txc     out        F19   \-          1     LVCMOS25  SLEWRATE=FAST  \-
rgmii_tx_ctl  out        A20   \-          1     LVCMOS25  SLEWRATE=FAST  \-
rgmii_txd[0]  out        C20   \-          1     LVCMOS25  SLEWRATE=FAST  \-
rgmii_txd[1]  out        D20   \-          1     LVCMOS25  SLEWRATE=FAST  \-
rgmii_txd[2]  out        F20   \-          1     LVCMOS25  SLEWRATE=FAST  \-
rgmii_txd[3]  out        A22   \-          1     LVCMOS25  SLEWRATE=FAST  \-
mdc           out        B22   \-          1     LVCMOS25  \-             \-
mdio          inout      C22   \-          1     LVCMOS25  PULLMODE=UP    \-
phy_reset_n   out        D22   \-          1     LVCMOS25  \-             \-
============  =========  ====  ==========  ====  ========  =============  =============

``rgmii_txc`` is driven in phase with the data, and the PHY adds the
delay. The timing of every interface at its pins is budgeted in the I/O
timing document (``doc/io_timing.rst``).

3 Clock Resources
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

Both left ECLKSYNCB are fed by PLL_LINK through the dedicated edge clock
routing, and both banks share one CLKDIVF output as SCLK. The RGMII
receive clock enters on ``PCLKT1_0`` and reaches the IDDRX1F of the
receive pins through the primary clock network.

4 Checking
==========

``scripts/check_pins.py`` reads ``constraints/rouen.lpf``, the port list of
``rtl/rouen_top.sv``, the Trellis database and this document. It fails when
a port has no pin or no I/O standard, a pin does not exist in the package
or is used twice, a signal is outside its bank, a differential pin is not a
true pin, a complement pin is used by another port, a receiver lacks its
termination, a transmitter is not on an A/B pair, a bank mixes supply
voltages, or a clock input has no frequency.

Against this document it fails when a port of ``rouen_top`` is missing
from the port tables or listed twice, or when a row differs from the
constraints or the database in its direction, pin, complement, bank,
standard, settings or pin function. In the bank table it fails when a
bank's side differs from that of its pins, its supply differs from that of
its standards, a bank in use is missing or a bank marked unused holds a
port. The edge clock and use columns and section 3 are not checked.
``--self-test`` plants faults in copies of the constraints and of this
document and fails unless every one is caught.

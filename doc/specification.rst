.. ============================================================================
.. specification.rst : rouen-gnn functional specification
.. ============================================================================

=====================================
rouen-gnn Track-Candidate Cleaner
=====================================

1 Function
==========

The board takes one event every 2 µs from eight track-finder sources. Each
source sends at most 8 candidates of 144 bits per event over three LVDS
lanes. The board builds a graph whose nodes are candidates and whose edges
are shared stubs, scores every candidate with a quantized interaction
network, keeps the best candidate of every connected group whose score
reaches a programmable threshold, and sends the kept tracks to the
correlator on eight LVDS lanes. The header of event k leaves the output
pins exactly 1,200 ``link_clk`` cycles (12.00 µs) after the event's
``t0``.

Events are dealt in turn to four lanes, so each lane has 8 µs per event.
A lane holds one graph builder, one message-passing engine with its
aggregation crossbar, and one arbitration unit. Lane ``n`` takes every
event whose event number is ``n`` modulo 4.

The Python model in ``model/`` is the reference. It is bit-exact at the
output words, the flags and the counts that this document defines.

The main sizes are listed in the following table.

=============================  =========  ==============================
Quantity                       Value      Derivation
=============================  =========  ==============================
Event period                   2.00 µs    200 ``link_clk`` cycles
Sources                        8          3 lanes each, 24 lanes
Candidates per source          8          per event, more is truncated
Candidates per event (nodes)   64         8 × 8
Edge cap                       128        140 in a later release
Candidate width                144 bits   6 × 14 stub bits, 56, 4
Output word                    64 bits    one symbol on each of 8 lanes
Latency                        1,200      ``link_clk`` cycles from ``t0``
Lanes                          4          8 µs per event and lane
=============================  =========  ==============================

2 Input Link
============

2.1 Lane Coding
---------------

Each lane runs at 400 Mb/s with 8b/10b coding, which is 40 M symbols/s and
80 symbols per event period per lane. A ``link_clk`` cycle (10 ns) carries
4 bits, so one symbol takes 2.5 cycles. The lanes are mesochronous to the
100 MHz crate reference. Symbols are sent with the usual running disparity,
and a code error is a 10-bit group that is not a valid code for the
current disparity. Bit a of each 10-bit group is sent first, as in IEEE
802.3, clause 36.

The control symbols in use are listed below. Any other K symbol is a code
error.

=====  =========  ====================================
Name   Symbol     Use
=====  =========  ====================================
IDLE   K28.5      idle comma, between frames
SOF    K27.7      start of frame
EOF    K29.7      end of frame
=====  =========  ====================================

2.2 Frame
---------

A source sends one frame per event on its three lanes at once. The lanes
of one source may be skewed by up to 2 symbols at the pins. The skew of a
source is constant while the source is aligned. A source whose skew
changes is declared lost and relocks. The frame on
every lane is the SOF symbol, two header symbols, 6 data symbols per
candidate and the EOF symbol.

======  ==================  ==========================================
Symbol  Content             Rule
======  ==================  ==========================================
0       SOF                 K27.7
1       H0                  source event number, low 8 bits, not checked
2       H1                  announced candidate count, 0 to 255
3+6p+j  candidate p, j      data byte j (0 to 5) of candidate p
3+6n    EOF                 n candidates sent
======  ==================  ==========================================

H0 and H1 are identical on the three lanes. A frame whose lanes disagree
on H1 is dropped whole and sets the source's error bit (section 4.4).
A frame that announces more than 8 candidates is cut to its first 8, the
rest of its data is discarded, and the event's truncation flag is set.
The largest legal frame is 3 + 48 + 1 = 52 symbols per lane, which fills
52 / 80 = 65.0% of the input.

The EOF is expected at symbol ``3 + 6 × H1`` even when H1 is above 8. A
frame whose number of candidates sent differs from H1 sets the error bit
(and the truncation flag when H1 is above 8),
and the candidates kept are the first ``min(sent, H1, 8)`` that arrive
complete. A code error on H1 counts as a disagreement between the lanes,
so the frame is dropped with its present and error bits set and its late
bit clear. A code error on H0 sets only the error bit, and one on the EOF
counts as a missing EOF. A code error on the SOF hides the frame, which
then counts as missing. A code error between frames is only counted.

Candidate p is striped over the three lanes as 48 bits per lane. Data
byte j of lane l carries candidate bits ``[48l + 8j + 7 : 48l + 8j]``.

2.3 Candidate Fields
--------------------

The 144-bit candidate is laid out as follows.

==========  =====  ==================================================
Bits        Width  Field
==========  =====  ==================================================
13:0        14     stub 0 ID
27:14       14     stub 1 ID
41:28       14     stub 2 ID
55:42       14     stub 3 ID
69:56       14     stub 4 ID
83:70       14     stub 5 ID
139:84      56     track word T, forwarded unchanged to the output
143:140     4      reserved, ignored and not forwarded
==========  =====  ==================================================

The stub ID ``14'h3FFF`` means no stub. It is never looked up or entered.

The 56-bit track word T holds the track parameters and flags.

========  =====  ===========  ========================================
T bits    Width  Name         Coding
========  =====  ===========  ========================================
11:0      12     ``invpt``    q/pT, two's complement
23:12     12     ``phi0``     azimuth, unsigned, 4,096 counts per turn
35:24     12     ``tanl``     tan λ, two's complement
47:36     12     ``z0``       z0, two's complement
51:48     4      ``chi2``     χ² bin, unsigned
55:52     4      ``quality``  track-finder flags, unsigned
========  =====  ===========  ========================================

3 Output Link
=============

The eight output lanes use the same coding and rate as the inputs. A
64-bit output word occupies one symbol slot on all eight lanes at once,
and lane l carries bits ``[8l + 7 : 8l]`` as a data symbol. An event
period holds 80 word slots.

Event k occupies the 80 slots that start at ``t0 + 1,200`` cycles. Slot 0
holds the header word and slots 1 to n hold the n kept tracks in slot
order. Every other slot carries IDLE on all lanes. An event uses at most
65 slots, which is 65 / 80 = 81.25% of the output. The correlator finds
the header by its time and by its marker.

The header word is laid out as follows.

======  =====  ===========================================================
Bits    Width  Field
======  =====  ===========================================================
15:0    16     event number
22:16   7      track count n, 0 to 64
23      1      weight bank used by the event
31:24   8      present mask, source sent a frame that started in the window
39:32   8      late mask, source lost data at the window close
47:40   8      lost mask, source not aligned at ``t0``
55:48   8      error mask, source had a code or frame error in the event
56      1      edge overflow, more than 128 edges were found
57      1      truncation, a source announced more than 8 candidates
58      1      lookup cut, a stub bank exceeded its lookup budget
59      1      incomplete, the result missed the deadline and no track follows
63:60   4      marker ``4'hA``
======  =====  ===========================================================

An incomplete header carries its event number, the incomplete bit and the
marker, and every other field is 0.

A track word holds the candidate's track word T in bits 55:0 and its
8-bit score in bits 63:56.

4 Event Timebase and Collection
===============================

4.1 Timebase
------------

The event timebase is a 200-cycle counter in ``link_clk``. Its zero is
``t0``, the nominal arrival of the event's first input word at the pins.
The event number is a 16-bit counter that steps at every ``t0``.

Every source s has a nominal offset ``o[s]`` in ``link_clk`` cycles, 0 to
40 (0 to 16 symbols), held in a host register that keeps its value across
reference loss and link resets. The reset value is 0. The offsets must be
written before the sources are enabled, and the earliest source must have
offset 0. A source whose frames start k symbols after ``t0`` is given
``o[s] = ⌊5k / 2⌋``. Its nominal start is then ``o[s]`` cycles after
``t0``, or ``o[s] + 0.5`` cycles when ``o[s]`` mod 5 is 2 (an odd number
of symbols). Any other register value is taken as a start of exactly
``o[s]`` cycles.

The start of a frame is the arrival of its SOF at the pins on the
source's earliest lane, so lane skew does not move it. The timebase is
acquired from the first frame that the collection stage sees from any
aligned source s, and ``t0`` is then the start of that frame less the
nominal start of s. The event of that first frame is event 0. Every later
acquisition, after a lost reference or a link-domain reset, uses the same
rule with whichever source aligns first, so ``t0`` never depends on which
sources are present. A source that comes up late is measured against the
same offsets and is never discarded for good.

Only a source that has finished its relock, including one good frame, can
acquire the timebase or join it. When two sources show a start of frame in
the same cycle, the lower source number is used. A start of frame seen up
to 2 cycles before ``t0`` belongs to the coming event, so that the receive
gearbox phase cannot window-error a source at offset 0.

After a link reset or a reference loss the event number continues from
the number of the last ``t0`` before it, plus 1, and event 0 comes only
after power-up. No timebase is taken within 1,400 cycles of a link reset,
so that every event of the old timebase has left or been dropped first.

``t0`` is quantized to the ``link_clk`` cycle in which the collection stage
sees the start of frame of a source at offset 0 without lane skew. The
acquiring frame is placed to the bit by its earliest lane, so every
source, lane skew and offset register gives the same ``t0`` cycle. The
receive pipeline from the pins to the end of that cycle is 14 cycles (9
registers after the IDDRX2F, the gearbox and the deskew) plus the input
delay that the scan sets, up to 3.2 ns, so one ``t0`` cycle holds a whole
cycle of pin phases. The acquisition also notes whether the nominal start
lies in the earlier half of that cycle, which is when the first SOF group
of the earliest lane ended in the first half of its word, or in the
second half for an offset register with half a cycle. The transmit side
then counts from one cycle before ``t0``, and the header of event k leaves
the output pins 1,200 cycles after that point plus the capture phase of
the transmit handoff, 2.5 ns to 7.5 ns (section 12.2). The latency from
the first input word therefore spans one cycle around 12.00 µs over the
input phase and stays within one ``link_clk`` cycle of it over the capture
range. It is the same for every event, and it stays the same across a
relock, whichever source acquires, while the sources' phases stay clear of
the point where ``t0`` steps by a cycle.

4.2 Collection Window
---------------------

``t0`` is the instant given in section 4.1. The collection stage sees a
start of frame when the SOF symbol has been decoded on the source's latest
lane, one symbol later plus the fixed receive pipeline, which is the same
for every source. All window times below are counted at the collection
stage input from the cycle in which it sees ``t0``, so the receive
pipeline cancels.

A frame of source s belongs to event k when its SOF is seen at most
``o[s] + 11`` cycles after ``t0``, the source's start-of-frame deadline. A
frame whose SOF is seen later belongs to no event. It is discarded and
counted in the source's window-error counter, and the source is absent for
the event with its late bit set. The deadline allows the legal lane skew of
2 symbols (5 cycles) and a margin of 2.4 symbols (6 cycles) for the
receive gearbox phase, the bit phase of the deskew and the phase wander of
a source against the reference. A legal frame, lane skew included, is seen
by ``o[s] + 5`` cycles plus up to 1 cycle of gearbox phase, and the latest
deadline, 51 cycles, lies well before the window close.

The collection window closes 171 cycles (68.4 symbols) after ``t0`` is
seen. A candidate is accepted when its last data symbol on all three
lanes has been decoded by then. A source whose frame started in the
window but still owed announced candidates (at most 8) at the close, or
an aligned and enabled source whose frame did not start by its deadline,
has its late bit set, and so has a frame whose H1 is decoded after the
close. A frame that ends early before the close sets the error bit and not
the late bit. Faults seen after the close do not set the error bit,
because the END record is written at the close.

The model works in whole symbols measured at the pins. Lane l of a source
that starts d symbols after ``t0`` ends candidate p at symbol
``d + skew[l] + 9 + 6p``, and the candidate is accepted when this value
is at most 69 on all three lanes. At value 69 the candidate is decoded 1
cycle before the close, and at 70 it is decoded 1.5 cycles after it, which
leaves margin on both sides for the receive gearbox phase. The frame is
present when ``d`` plus the largest lane skew is at most
``⌊(2 o[s] + 22) / 5⌋`` symbols, which is 4 symbols past the nominal
offset for every offset register that holds a whole symbol rounded down
(``⌊5k / 2⌋`` for k symbols). The last start that is taken is seen about
1 cycle before the deadline and the first that is refused 1.5 cycles
after it.

With a full frame the latest start that still delivers all 8 candidates
is 18 symbols. The offsets allow 16 and the lane skew 2, so every legal
configuration delivers every candidate. A source at offset 16 whose frame
starts in its margin, 19 or 20 symbols, loses its last candidate at the
close.

4.3 Slots
---------

Candidate p of source s takes slot ``8p + s``. A slot depends only on the
frame contents, and every rule that needs an order uses slot order, so no
result depends on link skew.

4.4 Source Status
-----------------

A source is declared lost when a lane sees no IDLE for 160 symbols or 8
code errors within one event period. Its candidates are dropped and its
lost bit is set in every header until it rejoins. It relocks by itself
through the delay scan, comma alignment, lane deskew and one good frame,
and it rejoins at the next ``t0``. The delay scan takes 8 steps of 16
taps. A step is good when the lane stayed aligned, saw an IDLE and had no
code error in a 200-cycle window, and the delay is set to the middle of the
longest good run. A deskew overflow, or lanes that disagree on a control
symbol, also declare the source lost. A second start of frame from one
source in one window is a window error. The lost mask of a header is the
state of the sources at the event's ``t0``, and a lost source sets no
present bit. A disabled source is held. It is never aligned, takes no
timebase and sets no mask bit. A source that is enabled relocks as above
before it joins. A source joins within 100 µs of power-up, of being
enabled or of its loss. Candidates of a
source that is declared lost in mid-frame are dropped from the symbol that
declares it. The events around a loss and a relock depend on the
receiver's timing, which the model does not follow, so test cases leave
them out of the comparison. A candidate containing a code error in
any of its 18 symbols is dropped and sets the source's error bit. A frame
that ends early, or whose EOF is missing, keeps the candidates completed
before the fault and sets the error bit.

5 Graph Construction
====================

5.1 Stub Table
--------------

The stub table has 16,384 entries in 8 banks. The bank of stub ID ``id``
is ``id[2:0] ^ id[5:3] ^ id[8:6] ^ id[11:9] ^ {1'b0, id[13:12]}`` and the
address inside the bank is ``id[13:3]``. Each entry holds the owner slot
of the stub, and an entry not written by the current event is empty.
Lanes 0 and 2 share one table and lanes 1 and 3 the other.

Each entry holds the owner slot and the 7-bit tag of the event that wrote
it. The owner and the low three tag bits sit in one block of 2,048 by 9 per
bank, and the high four tag bits in a block of 4,096 by 4 shared by two
banks, so a table takes 12 EBRs. The tag steps at every event that the
table serves, and its low part runs from 1 to 7. The sweep writes a low
tag of 0, which no event uses, into every entry of the bank blocks, one
entry per port and cycle while no event holds the table. One round takes
1,024 free cycles. No event is granted the table once 55 have been granted
within one round, so an entry is swept before its tag comes round again.

5.2 Lookup Order and Budget
---------------------------

Candidates are taken in slot order and their stubs in stub order (0 to
5). Every stub ID other than ``14'h3FFF`` is a lookup, a repeat inside one
candidate included. Each bank accepts at most 96 lookups per event. A
lookup past the budget is dropped, which means that it neither reads nor
writes the table, and the event's lookup-cut flag is set. Because the count
runs in slot order and then stub order, the cut depends on the data alone.

A lookup of stub ``id`` by candidate X reads the owner L and writes X as
the new owner. When the entry was empty, or L equals X (a stub repeated
inside one candidate), the lookup makes no edge.

The builder stores each candidate by slot as it arrives and takes at most
one candidate every 2 cycles, the rate at which the encoder takes nodes.
Position row p (slots 8p to 8p + 7) is released once each of its eight
slots has arrived or is marked by a MARK record (section 9.1) and every
lower row is released, or when END arrives. The builder takes a MARK in
any cycle and ORs it into its arrival state.
A row therefore never overtakes a lower one, and the lookups run in slot
order whatever the arrival order, link skew or clock phase.

One event holds the stub table from its START until its last lookup. The
table reads the released candidates in slot order and issues two lookups a
cycle, one on each port of the bank blocks, so a candidate with d distinct
accepted stubs takes ``max(1, ⌈d/2⌉)`` cycles, at most 3. A repeated stub is
not issued, because its second lookup always finds the candidate itself.
The owners of a candidate form a row, and the rows that hold an edge are
queued for the builder in slot order. Once the queued rows hold 128 edges
or more, later rows are not queued, and when one of them has an edge the
end marker carries the edge-overflow flag.

The two lanes of a pair share one edge former, which holds the labels,
the feature stores and the three edge stages. A lane takes the former with
its first row or end marker and keeps it until its label record is copied,
17 cycles after its graph is taken. Rows of the other lane wait in the row
queue meanwhile. The edges of a row leave at one a cycle. The label of the
earlier end is read one stage ahead and corrected in the merge stage by the
two merges that the read could not yet see. The rewrite of all 64 labels
follows the merge by one cycle, so the labels are final in the cycle after
the last edge is taken, whatever the number of merges. While a candidate is
offered to the lane that holds the former no edge leaves, so the encoder
takes the nodes at its full rate.

The time of an event is counted in ``core_clk`` cycles from the cycle in
which the builder takes its START (cycle 0). The builder takes a record
five or six cycles after the core's record input, through the record
slice of section 9.1 and the record link of section 9.3. The core unit
testbench counts from the record input, so its figures include those
cycles. The pipeline gives the
following delays.

=====  ==================================================================
Step   Delay
=====  ==================================================================
D1     A row is released in the cycle after its last CAND or MARK is
       taken, or in the cycle after END
D2     A released candidate enters the issue stage 3 cycles after it is
       read, and the reader takes one candidate a cycle
D3     A candidate stays ``c(X) = max(1, ⌈d/2⌉) ≤ 3`` cycles in the issue
       stage, and candidates follow back to back
D4     The row of candidate X is offered 4 cycles after its last issue
       cycle ``i(X)``, and its first edge leaves stage A one cycle later
D5     An edge is taken into the pair's link register 3 cycles after it
       leaves stage A, and after END the link takes one edge a cycle
D6     Graph done follows the last edge taken by 1 cycle
=====  ==================================================================

The link of section 9.3 brings each node and edge to the encoder 5 cycles
after the pair's link register takes it, so the last edge reaches the
encoder 5 cycles after the last edge of the bounds below, and the engine
takes the graph at most 5 cycles after graph done.

**Arrival.** Candidate p of a source whose frame starts d symbols after
``t0`` (lane skew included) ends at symbol ``V = d + 9 + 6p``, and its
CAND reaches the builder by ``a = 1.875 V + 3``. The START and the CAND
share the path from the record queue on. The collection stage writes a
CAND 3 ``link_clk`` cycles after its last symbol is decoded and the START
1 cycle after ``t0``, which gives ``1.875 V + 0.4``, and the remainder
covers the synchronizer phase. A legal source starts at most 18 symbols
after ``t0``, and the deadline admits 20.

A MARK reaches the builder no later than the CAND that it stands for
would have. H1 is decoded 6 symbols (11.25 cycles) before candidate 0
ends, the deadline of an absent source (``0.75 (o[s] + 11)`` cycles) lies
before the end of its candidate 0 at the nominal start, and an early EOF
comes 5 symbols (9.4 cycles) before the candidate it replaces would end,
while a MARK takes at most 8 cycles from its cause to the builder. The
exception is a candidate dropped for a code error or a full holding
register. Its MARK waits until the up to seven candidates of its step
have been granted, so it can come up to 6 cycles after the CAND would
have.

**Bound.** The builder takes a CAND at most every 2 cycles and a MARK in
the next cycle, so with the records in queue order the k-th is taken at
``T(k) ≤ max over j ≤ k of (a(j) + 2 (k - j))``. END is taken after the
last record and not before the close, ``T_END ≥ 131``. Row r is complete at
``R(r)``, the latest take of a CAND or MARK of rows 0 to r, or ``T_END``
if that is earlier. By D1 to D3 candidate X enters the issue stage at
``e(X) = max(R(row X) + 4, e(X') + c(X'))`` with X' the present slot
before it, and ``i(X) = e(X) + c(X) - 1``. With ``K(X)`` the kept edges of
X and all later slots, K all kept edges and F the cycle from which the
partner lane leaves the edge former free, the last edge is taken at

``h ≤ 3 + max(max(T_END, F) + K, max over X of (i(X) + 4 + K(X)))``

because stage A sends one edge a cycle from ``max(T_END, F)`` on, and no
later than the first edge of X plus the edges that follow it. Edges that
leave before END only make h smaller. Graph done comes at ``h + 1``.

Every term grows with the arrival times and the number of candidates. A
source that announces fewer than eight or none, a frame that ends short,
an absent source and a dropped candidate each replace a CAND by a MARK
that comes no later (6 cycles later for a dropped candidate) and take a
candidate out of the issue stage, and an event whose stubs fall in one
bank has ``K ≤ 96`` and ``c(X) ≤ 3``. The worst case is therefore an event
of full frames with six distinct stubs per candidate, evaluated over its
frame starts, with 6 cycles added for dropped candidates. The script
``scripts/builder_bound.py`` evaluates the bound for every multiset of
eight starts, ties in arrival going to the higher row, and fails when the
result exceeds the limits of section 14 (378 and 360 cycles). It is run
by hand and is not part of the CI targets. Its runs at commit 21cfcf1,
over the legal starts and over the starts the deadline admits, gave the
figures below, in cycles from the builder taking START.

=======================  ==============  ==============  ========================
Starts (symbols)         128 edges       140 edges       Worst pattern
=======================  ==============  ==============  ========================
0 to 18, legal           345 (last 344)  351 (last 350)  seven at 0, one at 18
0 to 18, dropped CANDs   351             357             as above, plus 6
0 to 20, deadline        349 (last 348)  355 (last 354)  seven at 2, one at 20
0 to 20, dropped CANDs   355             361             as above, plus 6
After END, 0 to 20       198             204             seven at 0, one at 18
=======================  ==============  ==============  ========================

Graph done therefore comes within 351 cycles of START at 128 edges and
within 357 cycles at 140 edges for every legal event, fault and frame
length, and the issue stage stays at two lookups a cycle. A frame that
starts in the deadline margin, 19 or 20 symbols after ``t0``, is outside
the legal configuration and adds up to 4 cycles. With a dropped candidate
in the same event and 140 edges, graph done can then come 361 cycles
after START, 1 cycle past the 360 cycles of the budget. From END the bound is
198 and 204 cycles, and 6 more with dropped candidates. It is larger than
from START because a late source moves END forward while the candidates
of the early sources wait in the issue stage.

**Every source at offset 16 symbols.** For the reader the bound can be
followed in closed form. With every start at 18 the first CAND comes at
``a0 = 1.875 × 27 + 3 = 53.6``, the sources deliver a row every 11.25
cycles and the builder takes one in 16, so ``T(k) = a0 + 2k``, row r is
complete at ``a0 + 14 + 16r`` and the issue stage never waits after
candidate 0, which gives ``i(X) ≤ a0 + 20 + 3X``. With
``K(X) ≤ min(K, 6 (64 - X))`` the largest term is at X = 43, where the 21
later candidates hold at most 126 edges, so
``h ≤ 3 + a0 + 24 + 129 + 126 = 335.6`` and graph done comes by 337. The
END term is ``3 + T_END + 128 = 312.6``. At 140 edges the largest term lies at
X = 41 and graph done comes by 343.

**Partner lane.** The partner's START comes 300 cycles earlier, and by the
bound above its graph is done by cycle ``-300 + 361 = 61``. Its engine
takes the graph in that cycle. An engine serves every fourth event, 600
cycles apart, and runs an event for at most 502 cycles from its start
decision (section 6.4), so the engine's previous event has left the
waiting stage long before. The former is then free 18 cycles later, ``F ≤ 79``, which is before the earliest END at 131. The row queue
holds 64 rows, so rows that wait for the former never stop the issue
stage, and the partner at its own worst case adds nothing to the bound.
The argument holds as long as the graph bound stays below
``300 + 131 - 18 = 413`` cycles, so one former per pair suffices and no
lane needs a former of its own.

**Measurements.** The core unit testbench checks every event of its bounds
cases against the bound computed from that event's own record times, with
the 6 cycles from the record input to the builder and the 5 of the edge
link, and against the figures above. At commit 436def8, from the record
input, it measures graph done at most 338 cycles after START and 199
after END (case ``bounds_adverse``), 311 and 163 for the cases of
``bounds``, and 275 to 307 after START and at most 163 after END for the
events with a short announcement, an absent source and short frames
(case ``bounds_marks``). The last edge reaches the encoder at most 342
cycles after START.

5.3 Edges
---------

The lookups of candidate X that found owners are grouped by owner. Each
distinct owner L gives one edge (L, X) whose count is the number of X's
lookups that found L. The edges of X are numbered in order of the stub
index at which each owner was first found, after all edges of earlier
slots. Edges with numbers 0 to 127 are kept. Every later edge is dropped
and sets the edge-overflow flag, and a dropped edge takes no part in the
network or in the grouping.

Under this chain rule a node is the later end of at most 6 edges and the
earlier end of at most 6, so no node has more than 12 edges.

The count is what the table can see, not the true number of shared stubs.
For example, when A (slot 2) and C (slot 10) share six stubs and B (slot
3) shares five of them, C finds B on five stubs and A on one, so edge
(A, C) has count 1.

5.4 Components
--------------

Connected components are formed over the kept edges. The label of a
candidate is the lowest slot in its component, and a candidate without
kept edges is its own component.

6 Interaction Network
=====================

6.1 Inputs
----------

Every node has eight inputs and every edge four, each a 12-bit two's
complement number. The node inputs are derived from the candidate as
follows, where ``nstub`` is the number of stub IDs other than ``14'h3FFF``.

=====  ==========================================
Input  Value
=====  ==========================================
x0     ``invpt``
x1     ``phi0 - 2048``
x2     ``tanl``
x3     ``z0``
x4     ``chi2 × 128``
x5     ``nstub × 256``
x6     ``min(|invpt|, 2047)``
x7     ``quality × 128``
=====  ==========================================

The edge inputs for edge (L, X) are given below. The azimuth difference
wraps modulo 4,096 into -2,048 to 2,047 before the magnitude is taken.

=====  ===================================================
Input  Value
=====  ===================================================
f0     ``count × 256``
f1     ``min(|wrap(phi0[X] - phi0[L])|, 2047)``
f2     ``min(|tanl[X] - tanl[L]|, 2047)``
f3     ``min(|z0[X] - z0[L]|, 2047)``
=====  ===================================================

6.2 Layers
----------

Every shift is arithmetic, so it rounds toward minus infinity, and
``sat4`` limits to 0 to 15. Hidden activations are 4-bit unsigned, as in
the reference design (Online track reconstruction with graph neural
networks on FPGAs for the ATLAS experiment, section 4). Weights are
signed, 6 bits in the encoders and in the decoder's output layer and 4
bits elsewhere. Biases are signed 8-bit and are added at a scale 16 times
finer than the activation, so every hidden layer forms a pre-activation
``p`` and outputs ``sat4(p >> 4)``.

============  =============================================================
Layer         Rule, for output k
============  =============================================================
Node encoder  ``h[k] = sat4(((Σj Wn[k][j]·x[j] >> 9) + bn[k]) >> 4)``
Edge encoder  ``e[k] = sat4(((Σj We[k][j]·f[j] >> 8) + be[k]) >> 4)``
Edge update   ``e'[k] = sat4((2·Σj A[t][k][j]·e[j] + 8·(h[L][k] + h[X][k]) + bA[t][k]) >> 4)``
Aggregation   ``m[i][k] = Σ e'[k]`` over the kept edges at i, then ``m4[i][k] = min(m[i][k] >> 1, 15)``
Node update   ``h'[k] = min(h[k] + sat4((Σj C[t][k][j]·h[j] + Σj C[t][k][8+j]·m4[j] + bC[t][k]) >> 4), 15)``
Decoder       ``d[k] = sat4((Σj D[k][j]·h[j] + bD[k]) >> 4)``
Score         ``s = clamp((Σk w[k]·d[k] >> 1) + b)``, with ``clamp`` limiting to 0 to 255
============  =============================================================

Three iterations (t = 0, 1, 2) follow the encoders, each an edge update of
every kept edge, then the aggregation and the node update of every
present node. Each iteration has its own A, C and bias sets, and the
edge update of iteration t reads the node state before that iteration's
node update, and the edge state written by iteration t - 1 (by the edge
encoder for t = 0). The decoder reads the node state after the third
iteration. A node has at most 12 kept edges, so the aggregate is at most
12 × 15 = 180 and fits in 8 bits.

The widest sums are given below. A product of a 4-bit weight and a 4-bit
activation lies in -120 to 105, and every main-array pre-activation fits
in 12 signed bits.

=============  ===================================  ===============
Sum            Range                                Width
=============  ===================================  ===============
Edge update    -2,048 to 2,047                      12 bits signed
Node update    -2,048 to 1,807                      12 bits signed
Decoder        -1,088 to 967                        12 bits signed
Score sum      -3,840 to 3,720                      13 bits signed
=============  ===================================  ===============

6.3 Arithmetic Load
-------------------

The multiply-accumulates per event at the caps are counted below.

================  ====================  ======
Layer             Count                 MACs
================  ====================  ======
Node encoder      64 × 8 × 8            4,096
Edge encoder      128 × 8 × 4           4,096
Edge update       3 × 128 × 8 × 8       24,576
Node update       3 × 64 × 8 × 16       24,576
Decoder           64 × (8 × 8 + 8)      4,608
Total                                   61,952
================  ====================  ======

The requirement's figure of about 72,000 is 120 MACs in each of the 600
``core_clk`` cycles of one 8 µs turn. The network needs 61,952, which is
below that figure. The main array cannot reach full use because each
iteration's node phase waits for its edge phase, so it is built with 128
multipliers and the encoder datapath with 32.

The main array forms 128 products of a 4-bit signed weight and a 4-bit
unsigned activation per cycle. Eleven MULT18X18D blocks take 22 of them.
Each block multiplies one activation by ``256 × W_odd + W_even``, the
weights of two neurons for the same tap, so the low 8 bits of the result
are the even product and the next 8 bits the odd product less the sign of
the even one. The other 106 products are built in LUTs. Their weights are
held recoded as ``W = 2h + l`` with ``h`` in {-3, -1, 1, 3} and ``l`` in
{-2, -1, 0, 1}, so every bit of a partial product is one LUT4 of two code
bits and two bits of ``a`` or ``3a``. The encoder datapath uses the other
28 MULT18X18D blocks. Its four products of the column that sees only x5
and f0, which are multiples of 256, are built in LUTs.

6.4 Engine Schedule
-------------------

The main array takes two edges or one node per cycle, and the output unit
two nodes per cycle. For E kept edges and N present nodes, with
``P = max(⌈E/2⌉, 27)`` and ``M = max(N, 16)``, the main array runs for
``8 + 3 × (P + 8 + M + 8) + ⌈N/2⌉ + 8`` cycles. That is 480 cycles
(6.40 µs) at 128 edges and 64 nodes, 498 cycles (6.64 µs) at 140 edges
and 193 cycles for an event without nodes. The count runs from the first
edge-store read to the done cycle, and the start decision comes 2 cycles
earlier, so the worst cases are 482 and 500 cycles from the start
decision. The encoder datapath takes 2 cycles per node and 1 per edge,
256 cycles (3.41 µs) at 128 edges.

Both weight banks are held in one EBR, four entries to a 36-bit word in
9-bit byte lanes, and the host writes single entries through its write
port. The main array computes from working registers beside the products.
While one phase runs, the read port copies the weights and biases of the
next layer into shadow registers, and the working registers take the
shadow copy as the first item of the next phase enters the array. The
copies are listed below. A copy of K words is in the shadow registers
K + 3 cycles after it starts. The node phase starts P + 10 cycles after
the edge phase, the next edge phase M + 6 cycles after the node phase,
and the decoder M + 8 cycles after the last node phase, which sets the
floors of 27 on P and 16 on M. Shorter phases are stretched to them.

=====================  ======  ===========================================
Copy                   Words   Read while
=====================  ======  ===========================================
Edge layer t           18      node phase t - 1, or ahead of the event
Node layer t           34      edge phase t
Decoder, w and b       21      node phase 2
Encoder, one bank      28      any cycle the main array copies leave free
=====================  ======  ===========================================

The first edge layer of an event is copied as soon as its bank is known,
from its first node or edge transfer or its graph, and the shadow
registers are free, which is when the array is idle or has taken the
decoder layer of the event before. The event starts only when this copy
is complete.

The encoder holds the weights of both banks. Each column keeps its six
weights (two node beats and one edge item per bank) in a distributed RAM
addressed by bank, kind and beat, and each row keeps the biases of both
banks. A bank is loaded through the read port in the cycles that the
main array copies leave free, after a reset and after every host write to
it. The load request rises two cycles after a write reaches the engine's
weight register, and a later write to the same bank starts the load
again, so the load that completes is the one after the last write. Words
of a restarted load still in the read pipeline are written again by the
new load, which ends only on the last of 28 words read in order from word
0. Without copies the bank is marked loaded 30 cycles after the request
rises. A bank is written only while no event uses it, so a bank is never
loaded under an item that reads it. A transfer on a bank that is still
loading is held until the load ends.

The copies hold the read port longest while the array runs events at the
floors back to back, each with at most 54 edges and 16 nodes, so that
P = 27 and M = 16. Each such event then starts 204 cycles after the one
before, as soon as its first edge layer is in, and the port is held as
listed below, in cycles after the start decision.

==========  ===================================  =====
Cycles      Copy                                 Words
==========  ===================================  =====
4 to 37     node layer 0                         34
41 to 58    edge layer 1                         18
63 to 96    node layer 1                         34
100 to 117  edge layer 2                         18
122 to 155  node layer 2                         34
159 to 179  decoder, w and b                     21
184 to 201  edge layer 0 of the next event       18
==========  ===================================  =====

The copies take 177 of the 204 cycles. The 27 free cycles come in runs of
two to four, and the longest run of copies is a node layer of 34 cycles.
A load whose request rises as a node-layer copy starts has read 27 words
when the same copy of the next event starts, and it reads its 28th word
after that copy. Its bank is marked loaded at most 204 + 34 + 3 = 241
cycles (3.21 µs) after the request rises, so the copies hold a load back
by at most 211 cycles. Longer phases, longer decoder passes and gaps
between events only add free cycles, so 241 cycles bounds every load. The
array never waits for a load, and every load ends well within the
600-cycle turn of a lane. The engine unit testbench writes the bank at
each of the 204 cycles of one such period and measures 241 cycles at the
worst (case ``collision``, commit 3c41668).

A load holds a transfer only when an event on its bank sends one before
the load ends. The bank rules of section 8 let the host name a bank
0.51 µs after its last write was taken, and the write can reach the engine
up to 0.5 µs after it was taken (Host Interface, section 5). An event that
uses the bank has its ``t0`` at least 0.2 µs after the activation, and its
first candidate is complete 9 symbols (0.23 µs) after ``t0`` at the
earliest. Its first transfer can therefore come 0.44 µs (33 cycles) after
the last write reaches the engine, or a little later with the pipeline
from the collection stage to the engine. That covers a load without
copies, whose bank is loaded 32 cycles after the write, but not the bound.
The first event after a prompt activation can have its transfers held for
up to 243 - 33 = 210 cycles, and even at one event per turn the lane's
previous event can still be in its last iteration. A load that meets its
last node-layer copy and the decoder copy of an event of 64 nodes and at
most 54 edges takes 85 cycles by the same count.

Note that the encoder must not hold transfers in normal operation. The
builder takes a candidate only when its node register is free, so a held
node stops the record stream of all four lanes. The record queue has room
for about 10 cycles of stall beyond the backlog of eight sources in step.
The bank rules above do not keep a load ahead of the first transfer, and
the design review table lists this as R22.

Each node keeps four partial sums, for the earlier and the later end of
each of the two edge lanes. Each is 8 bits, exact up to 17 messages, and
``m4`` follows from their 10-bit total. Every accumulator row and every
presence bit of a later-end sum is zero at the start of an edge phase:
the node read of the phase before writes zero behind itself, and a
64-cycle sweep after reset clears them once. An event cannot start during
the sweep.

The memory plan of one engine is given below.

=============================  ==========================  ===============
Store                          Organisation                Primitive
=============================  ==========================  ===============
encoder node store, h0         4 copies of 128 × 32        4 EBR
working node store, h1 to h3   5 words of 128 × 32         5 EBR
encoder edge store, e0         2 lanes of 128 × 32         2 EBR
working edge store             2 lanes of 64 × 32          2 EBR
edge ends                      128 × 24                    1 EBR
earlier-end accumulators       2 lanes of 64 × 64          4 EBR
weight banks                   512 × 36                    1 EBR
later-end presence             2 lanes of 64 × 1           8 DPR16X4
present-slot list              2 halves of 32 × 6          8 DPR16X4
main-array weights             shadow and working          1,280 FF
encoder weights                both banks, by column       distributed RAM
output weights                 one bank                    FF
=============================  ==========================  ===============

7 Grouping and Output
=====================

The arbitration unit keeps, for every label, the best score and its slot.
Ties go to the lower slot. A candidate is kept when it is the best of its
component and its score is at least the event's threshold. Kept
candidates are sent in slot order. The labels come from the lane's own
record, and the scores may arrive in any order, one or two a cycle.

Each score is decided three cycles after it reaches the unit, against the
best of its label so far. A winner marks its slot as kept when it is at or
above the threshold and removes the mark of the best it replaced. The
track count is updated with every decision, so the header is ready as soon
as the last mark has landed. The engine's done pulse must not come before
the event's last score.

The result buffer on the transmit side holds eight event buffers, one for
each value of the event number modulo 8. Event k leaves the pins from
12.0 µs to at most 13.6 µs after its ``t0``, and the buffer is written again
by event k + 8 from its first record, 16 µs after that ``t0``. An event
buffer holds, for each of the 64 slots, the track word and two score
entries, one for each score lane of the engine, and a commit record of
three words: the header, the keep mask (bit s set when slot s is kept) and
the score-lane mask (bit s set when slot s was scored on score lane 1).
The core fills the buffer while the event is processed.

* The track word of a candidate is written at its slot when the builder
  takes its CAND record.
* Each score is written at its slot in the entry of its score lane, in the
  order in which the lanes' scores reach the shared port.
* After the last mark has landed, the unit writes the commit record and
  passes the commit to the transmit side.

The formatter sends the kept slots in slot order. It reads the keep mask
at the header prefetch and the header and the score-lane mask in the two
cycles after it. Ahead of each track slot it reads the word of the lowest
kept slot not yet sent, with the score entry that the score-lane mask
names.

Scores leave the arbitration unit two cycles after they reach it, two a
cycle. The four lanes share one score port of two scores a cycle, and each
lane's scores wait in a queue of 64 beats in the result path. The port
serves the lanes in a rotating order that starts at the lane after the
last one to commit or drop. While the events commit in turn, that is the
lane of the oldest event in the core, so the scores of that event wait
for no other lane. After a reset or a skipped event the order can put a
younger event first until each lane has committed once. An engine gives the
scores of an event in pairs, at most 32 beats, and a queue holds the beats
of at most two events of its lane, because a lane's record buffer is only
released to the next event but one after the commit or drop.

The commit of an event is requested when its kept mask is taken. The
result path grants it once every score beat that reached the queue before
the request has left it, and one lane at a time. The commit timing in
``core_clk`` cycles is given in the following table.

=================================================  ==========================
Step                                               Cycle
=================================================  ==========================
Engine done pulse                                  D
Kept mask and count taken, commit requested        D + 4
Grant at the result path                           G, at least D + 7
Decision at the arbitration unit                   G + 1
Header at the core's result port                   G + 4
Commit at the core's result port                   G + 6, at least D + 13
Commit in the result buffer's input register       G + 7, at least D + 14
=================================================  ==========================

The commit therefore leaves the core 14 cycles after the last score for
every number of kept tracks, when the done pulse follows the last score
by one cycle, the lane's scores have left its queue, no other lane holds
the commit port and the sweep of the unit's tables after its previous
event has ended. In the core unit runs of commit b377b50, 172 of the
176 commits come 14 cycles after the last score. Two are the same event
of the graph case at both engine stall settings, which waited 21 and 32
cycles for the scores and commit of an older event that finished after
it, and two belong to an event without candidates, which has no score.

An event is committed only when its commit is certain to reach the result
buffer's input register within 876 ``core_clk`` cycles of the builder
taking its START, which is about 886 cycles (11.81 µs) after ``t0``
(section 14). The check is made at the decision with the record age A of
the grant cycle, and the event is committed when A + 8 <= 876, which
keeps one cycle in hand. Otherwise it is dropped without a commit, so that a late commit can
never reach the formatter after the header prefetch of its event. The
scores of a dropped event stay in its buffer and are never read.

A lane's next event is taken for its commit only after the waiting one has
committed or been dropped. While a lane waits, the next event of the lane
can score into the other buffer of its tables.

8 Weights
=========

Each engine holds two weight banks. A bank is an image of 1,024 entries,
each a signed value in the low bits of an 8-bit field. The entries are
laid out as follows. Unused entries are zero.

=======  =====  ========================================  ====
Entry    Count  Content                                   Bits
=======  =====  ========================================  ====
0x000    64     ``Wn[k][j]`` at ``8k + j``                6
0x040    8      ``bn[k]``                                 8
0x048    32     ``We[k][j]`` at ``4k + j``                6
0x068    8      ``be[k]``                                 8
0x080    192    ``A[t][k][j]`` at ``64t + 8k + j``        4
0x140    24     ``bA[t][k]`` at ``8t + k``                8
0x180    384    ``C[t][k][j]`` at ``128t + 16k + j``      4
0x300    24     ``bC[t][k]`` at ``8t + k``                8
0x320    64     ``D[k][j]`` at ``8k + j``                 4
0x360    8      ``bD[k]``                                 8
0x368    8      ``w[k]``                                  6
0x370    1      ``b``                                     8
=======  =====  ========================================  ====

A bank file is a ``$readmemh`` image of 1,024 lines of two hex digits, the
8-bit two's complement of each entry, after one ``//`` line naming its
generator. A value outside its field's width, or a non-zero unused entry,
makes the file invalid.

The host writes a named bank in all four engines at once. An activation
names the bank for events from the next ``t0`` on. Every event latches the
bank number and the threshold at its ``t0``, and every part of the engine
selects weights by the bank tag of the event it is working on. A bank is
busy from the response to the activation that names it until no event in
flight uses it, and a host write to a busy bank is refused with a busy
status. An activation that names a bank with a write in progress, from
the first weight write to it until the weight FIFO holds none of its words
and the engines have taken the last one, is refused with a busy status and
the active bank is not changed (Host Interface, section 5).

9 Internal Interfaces
=====================

9.1 Event Records
-----------------

The collection stage sends each event to the core as a stream of records
through one asynchronous FIFO from ``link_clk`` to ``core_clk``. A record
is a 2-bit type and 150 bits of data. The dispatcher sends the records of
event k to lane ``k mod 4``.

=====  ======  ===========================================================
Type   Name    Data
=====  ======  ===========================================================
0      START   [15:0] event number, [16] bank, [24:17] threshold, latched at ``t0``
1      CAND    [143:0] candidate, [149:144] slot
2      END     [7:0] present, [15:8] late, [23:16] lost, [31:24] error, [32] truncation
3      FILL    [149] 0, no other content, written once after a reset of either side
3      MARK    [149] 1, [63:0] slots of the event that will not arrive
=====  ======  ===========================================================

START is written at ``t0`` and END at the window close. CAND records
arrive in between in arrival order, not in slot order. The FIFO is 32
records deep, because the core takes one candidate every 2 cycles and
eight sources in step queue up to 22 records.

A MARK carries the cumulative mask of the event's slots that no CAND
record will fill, bit ``8p + s`` for position p of source s. A slot is
marked when its source is disabled or not joined at ``t0``, when the
source's deadline passes without a start of frame, when the source is
declared lost, when its frame is dropped or ends, for every position at or
above the announced count (H1, at most 8), and for a candidate dropped for
a code error or because its holding register was full. A candidate that
has been taken into its holding register is never marked. The collection
stage compares the mask with the last one written and writes a MARK when
it has grown, so changes that come while a record is pending go out in
one record. MARK records take the record queue only when no candidate is
granted, only after the event's START and never after its END. The
dispatcher sends a MARK to the lane of the current event, and the spy
buffer keeps it like every record of an event. An event has at most 64
CAND and MARK records together, because each MARK adds a slot that no
CAND fills.

The core takes the records through a register slice of two entries,
which passes one record a cycle and whose ready is a register. A record
reaches the dispatcher one cycle after the core's record input takes it,
and the builder five cycles after it, through the record link of section
9.3. The slice takes no record while the core is in reset or either stub
table is swept. An event's weight bank counts as in use from the cycle
after the slice takes its START (section 8), and the host sees the level
three cycles later (section 9.3).

After a reset of either side the collection stage writes one FILL record
and writes events again only when the core has taken it, from a START at
the event's own ``t0``. An event therefore reaches the core whole or not
at all, and a skipped event is sent as an incomplete header. After a link
reset, the lane that holds the cut event gets an empty END ahead of the
next START.

9.2 Lane Buses
--------------

Inside a lane the units are joined by the buses below. All run on
``core_clk`` with valid and ready handshakes, and vectors pack element 0
in the low bits.

=================  =============  ================================================
Bus                From, to       Content
=================  =============  ================================================
node               builder,       slot [5:0], inputs x0 to x7 [95:0]
                   engine
edge               builder,       number [6:0], earlier end L [5:0], later end X
                   engine         [5:0], inputs f0 to f3 [47:0]
graph done         builder,       event info, edge count [7:0], node mask [63:0],
                   engine         labels [383:0]
score              engine,        two lanes of valid, slot [5:0] and score [7:0]
                   arbitration
score done         engine,        event info, node mask, labels
                   arbitration
score out          arbitration,   two lanes of valid, slot [5:0] and score [7:0],
                   result path    record buffer
commit request     arbitration,   request level, and grant pulse back
                   result path
commit word        arbitration,   valid, word index [1:0], word [63:0], event
                   result path    number [15:0], last, drop
track write        core,          valid, event buffer [2:0], slot [5:0], track
                   buffer         word [55:0]
score write        result path,   two lanes of valid, event buffer [2:0], slot
                   buffer         [5:0] and score [7:0]
commit write       result path,   valid, event buffer [2:0], word index [1:0],
                   buffer         word [63:0], commit with event number [15:0]
=================  =============  ================================================

The six buses from the score out bus on carry no ready. Every signal
of them is registered where it leaves its unit and again where it enters
the next one. The score queue of section 7 takes every beat, the commit
words follow a grant, and the buffer takes every write. The event buffer
is the event number modulo 8. The core takes bit 2 of it from the START
record of the lane, and the result path maps a score's record buffer to
it with the value noted at each CAND record of the event.

The event info bundle carries the event number, bank, threshold, the four
source masks and the truncation, overflow and lookup-cut flags. It
travels with the event from START to the result buffer, so no unit holds
a single copy that the next event of the lane could overwrite.

9.3 Region Boundaries
---------------------

The engines, the builder pairs, the arbitration units, the dispatcher, the
spy buffer's write side and the host's weight port each sit in their own
region of the device, and the nets between regions are long. Every signal
that leaves a region leaves from a register of the sending unit and is
taken into a register of the receiving unit, so that no path of logic
joins two regions and each crossing has a whole ``core_clk`` cycle for its
routing. A ready never crosses a region within the cycle that it is used
in.

A bus with flow control crosses as a credit link. The sender's output
register holds the transfer for one cycle, and the receiver takes it into
its entry register and then into a queue of 16 entries. The node and edge
buses of a lane share one link and one queue, and the builder pair sends
a node ahead of an edge. Both queues give their head from a register. The
record queue is distributed RAM with its head in a register, because the
builders form the stub row of a candidate from the head in the cycle that
they take it. The node and edge queue is a block RAM (three EBRs of 36
bits each per engine), which saves the 624 distributed-RAM sites that the
four queues took. It is read into the RAM's own register and from there
into the head register, so that the RAM's slow clock-to-output reaches no
logic of the engine. The sender starts with 16 credits, spends one on each transfer and
gets one back, as a registered pulse taken into a register on its side,
for each entry that the receiver's user takes from the queue. The queue
can therefore never overflow, and the link passes one transfer a cycle,
because a credit can be spent again six cycles after it was spent. The
sender's ready is a register set from the count of the next cycle, so
the sending unit's handshake never waits on the count. The graph bus
carries 516 bits once per event, so its data are not copied. The builder
holds them from its graph valid until the engine's taken pulse has come
back, the valid crosses through a register on each side, and the engine
takes the graph only when its link is empty, so that every node and edge
of the event is in before the graph.

The table below gives, for every bus, the cycles that the boundary adds
to the path as it was without registers between the regions.

==========================  =================  =============================================
Bus                         Crossing           Cycles added
==========================  =================  =============================================
Records                     dispatcher to      4 from the slice to the builder, one of
                            builder pair       them for the queue's head register; the
                                               credit returns in 2
Node and edge               builder pair to    5 from the builder's node or edge register
                            engine             to the encoder, two of them for the RAM's
                                               register and the head; the credit returns
                                               in 2
Graph valid and taken       builder pair to    2 to the engine's take, which also waits for
                            engine and back    the link to empty, at most 5 cycles after
                                               graph done; 4 to the start of the
                                               builder's label record copy
Score and score done        engine to          4 from the engine's output to the S stage
                            arbitration        of the arbitration unit
Label read                  arbitration to     3 from the request to the label, which the
                            builder pair and   4 cycles of the score bus cover
                            back
Event record release        arbitration to     1 to the builder's buffer release
                            builder pair
Threshold and age           builder pair to    1; the arbitration unit adds the cycle
                            arbitration        back to the age
Stub table sweep            builder pair to    2, at reset only
                            dispatcher
Weight writes               host to engines    2 to the engine's weight register
Bank in use                 units to host      3 before the host's synchronizer
Records taken, for the spy  dispatcher to spy  1 to the input ring's write
Track words                 builder pair to    2 to the result path's output register
                            result path
==========================  =================  =============================================

The bank-in-use level of each unit covers the records and transfers that
it holds, including those in its link registers and queues, so the levels
of two neighbouring units overlap while an event moves from one to the
next and the core's level has no gap. The core combines the units' levels
in registers of its own and sends the host one registered level.

The weight-port register of every engine is kept apart in synthesis,
because the four copies see the same input and would otherwise be merged
into one register that feeds all four regions.

The check ``scripts/check_regions.py`` reads the synthesized netlist of the
whole design and fails on any path of logic (LUT, carry, wide multiplexer,
distributed-RAM read port or multiplier without registers) from a register
of one region to a register of another. The regions are given by
hierarchical name in the script, and a register whose name is taken from
the port of the next unit is placed by its source file. The check also
fails on a register of one region's boundary file that synthesis merged
with a register of another region, which it was seen to catch for the
arbitration unit's buffer bit before those registers were kept.

10 Test Vectors
===============

10.1 Case Folder
----------------

A test case is a folder under ``tests/cases/`` written by the vector
writer from the model. It holds the three files below, all plain text
with one item per line and ``#`` starting a comment.

=================  ===========================================================
File               Content
=================  ===========================================================
``config.txt``     settings and actions of the run, one keyword a line
``lanes.txt``      the symbols of the 24 receive lanes, one symbol time a line
``expected.txt``   the expected output words, one word a line
=================  ===========================================================

10.2 Settings
-------------

The keywords of ``config.txt`` are listed below.

==============================  ==============================================
Line                            Meaning
==============================  ==============================================
``preamble N``                  ``t0`` of event 0 is at symbol time N of ``lanes.txt``
``events N``                    the case covers events 0 to N-1
``offset S C``                  nominal offset of source S is C ``link_clk`` cycles
``enable M``                    source enable mask, hex
``threshold T``                 threshold register, decimal
``weights B FILE``              load bank file FILE (relative to the case) into bank B
``activate B K [STATUS]``       activate bank B so that it applies from event K on,
                                STATUS ``ok`` (the default) or ``refused``
``write B FILE K STATUS``       block-write bank file FILE into bank B, starting in
                                the middle of the period of event K-1, STATUS
                                ``ok`` or ``busy``
``ignore K``                    event K is not compared, because an action hits it
``reset DOMAIN N``              reset DOMAIN (link, tx, core, host) at symbol time N
==============================  ==============================================

The preamble carries an empty frame from every source in every period
before event 0, at the source's own offset and lane skew, so that the
receivers align and deskew before the case begins. Case event 0 is
therefore not the board's event 0. The testbench matches output events to
case events by their time, takes the board's number of case event 0 from
its header, and expects case event K to carry that number plus K.

The testbench writes weights and registers before the preamble ends and
performs an activation for event K in the middle of the period of event
K-1, so that the bank a window-edge write reaches is never in question.

A block write for event K starts after any accepted activation for the
same event, so a write to the bank just activated is refused with the busy
status, and the bank keeps the image loaded in the preamble. The testbench
presents one weight write on every ``reg_clk`` cycle that ``reg_ready``
allows, as the host port does for a block write, and checks the status of
each of the 1,024 answers. A refused activation is paired with the block
write of its bank for the same event and is issued after the first 512
writes have been answered. It must be answered busy and changes no bank.
An accepted write takes effect for the events that select its bank after
the write has finished, and a case activates that bank no earlier than ten
periods after the write starts, because a block write of one bank takes
16.4 µs. An activation for event K must be answered at least 0.2 µs before
the ``t0`` of event K.

A case with a reference loss compares no event whose ``t0`` comes within
100 µs after the reference returns, because every source may take that long
to relock. The testbench refuses to run a case that does.

A test can make a source join a running timebase. The source holds its
lanes still up to the ``t0`` of its join event and starts a frame in that
period, and the testbench reads STATUS 8 symbols before that ``t0`` and
requires TIMEBASE_VALID to be set. A test can also require every compared
header to leave a given number of ``link_clk`` cycles after the nominal
``t0``, which is 1,200 cycles when a skew-free source at offset 0 takes the
timebase.

10.3 Lane Symbols
-----------------

Every line of ``lanes.txt`` holds 24 fields of three hex digits, lane
``3s + l`` in field ``3s + l``. Bits 7:0 are the byte and bit 8 marks a K
symbol. Bit 9 asks the testbench to send a 10-bit group that is not a
valid code, and bit 10 asks it to hold the line still for that symbol.
Offsets and lane skew are already in the stream. Phase, drift and
jitter are added by the testbench.

10.4 Expected Words
-------------------

Every line of ``expected.txt`` is ``K N WORD``, the event number K in
decimal, the word slot N in decimal (0 for the header) and the 64-bit
word in 16 hex digits. Every event from 0 to N-1 is listed with its
header, and no IDLE slot is listed. The event number field of a header
holds K, which the testbench offsets as described in section 10.2.

10.5 Rate Runs
--------------

The rates are shown by ``make rates`` on 1,000 consecutive events (2 ms,
250 events per lane) at the worst fill of each link. The input fill is
that of the largest legal frame, 52 of 80 symbols (65.0%, section 2.2). A
frame that announces more than 8 candidates is longer but is cut and
flagged, so it does not count. The output fill is that of an event that keeps 64 tracks,
65 of 80 slots (81.25%, section 3). An event keeps 64 tracks only when
its 64 candidates share no stub and the threshold is 0, because every
edge joins two candidates into one component.

The rate generator writes the cases below from the model. Their lane files
are about 8 MB each, so they are written at run time into the build
folder and not kept under ``tests/cases/``.

================  ======  ======================================================
Case              Events  Traffic
================  ======  ======================================================
``rates_output``  1,000   full frames at the starts of the standard cases (0 to
                          16 symbols), no shared stub, threshold 0
``rates_input``   1,000   full frames with every source at 16 symbols, three
                          events of four built up to the edge cap of 128
``rates_port``    1,000   as ``rates_input``, every other event at the cap and
                          the next one built to 30 to 76 edges, slot 63
                          isolated in every event, threshold 0
``rates_host``    8       as ``rates_output``, with an image in each bank and a
                          last event of one candidate per source
================  ======  ======================================================

A lane that finishes its scores earlier than the lane before it takes the
result port first and holds it for its whole copy (section 7), which the
budget of section 14 does not count. ``rates_port`` sweeps the younger
event's score done across the older event's request, with a copy of all
32 slot pairs on both sides, to find that wait at its worst.

The first three cases are run with the register setup of section 10.2 and
the builder probes of section 14, which also report the least margin of
the commit check (``A + 8 <= 876``) over all grants. ``rates_host`` is run
with the setup over the host port, which loads the active bank before the
case and the other bank after it. The time of each load is taken from its
first request to its last response. The last event of the case is light,
so that the freeze of the spy read-back after it lands before the next
header.

A rate run passes when every listed word is compared and equal, every
event is seen once with a complete header, the latency is 1,200 cycles
from ``t0`` for every event, no event is dropped by the copy check, and
the output lanes show no code error and no realignment after the first
header. The generator refuses to write a case whose frames are not all
full, or an output-fill case with an event of fewer than 64 tracks.

11 Resets and Per-Event State
=============================

11.1 Domain Resets
------------------

Each clock domain has its own reset, synchronized to its clock.
Configuration sets every flip-flop to its reset value, or to 0 where it has
none, and the design relies on this before the first clock edge of each
domain (event counts, the spy buffer's dropped counts, the response
templates, the engine schedule). The power-up reset clears everything. A
reset of one domain alone has the effect given below, and no port accepts
a transfer while the logic behind it is in reset.

=======  ==================================================================
Domain   Effect of its reset alone
=======  ==================================================================
link     Receivers relock and the timebase is acquired again with the same
         nominal offsets. The event number and the offsets are kept. The
         event being collected is sent as an incomplete header. Events
         whose ``t0`` came before a reference loss are not sent at all.
core     Every lane drops its events. The record FIFO is flushed on both
         sides, and the collection stage writes records again from the next
         START after the core is up. Both stub tables are swept with the
         record input closed, which takes 1,024 ``core_clk`` cycles. Events
         that miss their deadline are sent as incomplete headers.
tx       The formatter and encoders restart and take the send time from the
         next ``t0``. An event whose copy was committed is sent whole if
         its deadline comes after that ``t0``, and an event whose deadline
         comes before it is not sent. An event that is being sent when
         the reset starts is cut there and counts in EVENTS_SENT. The core
         side keeps the last commit of each buffer and repeats it after
         the restart. The symbol grid is taken from the timebase during
         the reset.
host     Both halves of the host port restart together. In ``host_clk``
         the MAC, the receive path, the request framer and the write
         side of the request FIFO and read side of the response FIFO are
         cleared, and a frame in progress is lost. In ``reg_clk`` the
         other sides of the two FIFOs, the bus, the register block's
         status and timers and the PHY management master are cleared,
         and a management frame in progress is cut. Requests still
         queued get no response. Configuration registers (offsets,
         enable, threshold, active bank, link poll), the event counters
         and their baselines, and the weights are kept. The spy buffer keeps FREEZE and both rings,
         so a frozen capture can be read after the reset.
=======  ==================================================================

A host access to a domain in reset is answered with an error status. The
event counters count in their sources' domains and are reset only at
power-up, so no domain reset, relock or host reset changes them (interface,
section 2.1).

Inside the core and the receive side, every unit takes its own register
copy of the domain reset: each builder pair, engine and arbitration unit,
the core's record slice and dispatcher, and each of the eight link
sources. A copy asserts with the domain reset, without waiting for a
clock edge, and releases at the first edge after it, so these units leave
reset one cycle after the domain reset ends. The copies keep the domain's
one reset register out of every timing path of the units (run record of
full runs 8 to 15). The stub table's sweep pointer rests at row 0 for the
first reset cycle and at row 1 after it, so that the sweep after the
release covers rows 1 to 1,023 and the sweep still ends 1,024 cycles after
the core reset ends. A core reset lasts at least three cycles, the length
of its synchronizer, which the sweep needs.

A domain's reset ends at the rising edge of its own clock at which the
synchronized reset is first low. The first access that each domain can meet
after that edge has the outcome given below.

=======  ===================================  ==================================
Domain   Access in the first cycle            Outcome
=======  ===================================  ==================================
link     a candidate byte at the receive      not collected, because the
         pins                                 receivers are not aligned again.
                                              No CAND record of its event
                                              reaches the core, and the event
                                              is sent as an incomplete header
                                              with no tracks
core     a weight write on the register bus   error while the register block
                                              still sees the reset through its
                                              synchronizer. Such a write
                                              changes nothing, and at most
                                              four writes in a row are
                                              answered so. A write answered ok
                                              reaches the engines within 0.5 µs
tx       the output slot formed in the        IDLE on every lane. Every slot is
         first ``tx_clk`` cycle               IDLE until the header of the
                                              first event sent. The slots that
                                              leave the pins within 0.1 µs of
                                              the end of the reset are not
                                              defined
host     a register read or write on the      taken at that ``reg_clk`` edge,
         ``reg_clk`` bus                      because ``reg_ready`` is high
                                              from the first cycle, and
                                              answered as usual with the
                                              configuration kept. A request
                                              frame that arrives while either
                                              FIFO side is still held waits
                                              in the receive buffer
=======  ===================================  ==================================

The symbol boundary of the output lanes may change once at a transmit
reset, so the correlator's receiver must align again on the first IDLE
slot after it. A second change before the next header is a fault. To keep
to one change, the timebase hands the transmit side its symbol grid, the
number of cycles since the true ``t0`` modulo 5, in every cycle together
with the ``t0`` pulse (section 12.2). This part of the handoff has no
reset, so the formatter sets its slot phase from the grid while it is
still in reset, and the first header after the restart finds the boundary
already in place. After a new timebase of the link domain the grid moves
as before, once, when no event is being sent.

11.2 Per-Event State
--------------------

Every state that one event needs travels with it or is double-buffered by
event. The table below gives the lifetime of each.

==================  ===================================  ==================
State               Kept from, to                        Cleared by
==================  ===================================  ==================
bank, threshold     ``t0``, result commit                latched in START
source masks        window close, result commit          END record
stub entries        lookup, next lookup of the entry     event tag, sweep
candidate store     CAND record, graph done              event start
labels, node mask   graph done, result commit            event start
track words         CAND record, end of sending          event buffer
node and edge       encoder, last score                  double buffer
features
accumulator         edge phase, node phase               node phase read
scores, commit      score or commit, end of sending      event buffer
==================  ===================================  ==================

12 Clock and Reset Plan
=======================

12.1 Clocks
-----------

Three PLLs make the clocks. PLL_LINK and PLL_TX take the 100 MHz crate
reference, so the link and transmit domains are mesochronous to the
sources and the correlator. PLL_LOCAL takes the 25 MHz local oscillator
and clocks the core and both host domains, so a lost reference leaves the
weights and the host port untouched. The clocks are listed below.

===================  =========  ============================================
Clock                Frequency  Source
===================  =========  ============================================
``ref_clk``          100 MHz    LVDS pair on the upper-left PLL input
``rx_eclk``          200 MHz    PLL_LINK CLKOP, ECLKSYNCB in banks 6 and 7
``link_clk``         100 MHz    CLKDIVF of ``rx_eclk``
PLL_LINK feedback    100 MHz    PLL_LINK CLKOS, feedback only
``link_sample_clk``  100 MHz    PLL_LINK CLKOS2 on a global buffer, divider
                                phase detector only
``tx_eclk``          200 MHz    PLL_TX CLKOP, ECLKSYNCB in bank 3
``tx_clk``           100 MHz    CLKDIVF of ``tx_eclk``
PLL_TX feedback      100 MHz    PLL_TX CLKOS, feedback only
``tx_sample_clk``    100 MHz    PLL_TX CLKOS2 on a global buffer, divider
                                phase detector only
``core_clk``         75 MHz     PLL_LOCAL CLKOP
``host_clk``         125 MHz    PLL_LOCAL CLKOS, drives RGMII TXC in phase
``reg_clk``          62.5 MHz   PLL_LOCAL CLKOS2
``rgmii_rx_clk``     125 MHz    PHY receive clock
``osc_clk``          25 MHz     local oscillator
``mdc``              1.953 MHz  ``reg_clk`` divided by 32, PHY management
===================  =========  ============================================

The PLL settings are listed below. Phases are counted in VCO cycles as
CPHASE plus FPHASE / 8, and each PLL aligns its feedback output to its
input.

==========  ==============  ===========  =====  ========  ==================
PLL         Site            Input        VCO    Feedback  Outputs
==========  ==============  ===========  =====  ========  ==================
PLL_LINK    EHXPLL_UL,      ``ref_clk``  600    CLKOS     CLKOP /3 200 MHz,
            X1/Y4                        MHz              phase 3.5; CLKOS
                                                          /6 100 MHz, phase
                                                          5
PLL_TX      EHXPLL_LR,      ``ref_clk``  600    CLKOS     as PLL_LINK
            X124/Y94        through the  MHz
                            fabric
PLL_LOCAL   EHXPLL_UR,      ``osc_clk``  750    CLKOP     CLKOP /10 75 MHz,
            X125/Y4                      MHz              phase 9; CLKOS /6
                                                          125 MHz, phase 5;
                                                          CLKOS2 /12 62.5
                                                          MHz, phase 11
==========  ==============  ===========  =====  ========  ==================

PLL_LINK and PLL_TX have CLKI_DIV 1 and CLKFB_DIV 1, PLL_LOCAL has
CLKI_DIV 1 and CLKFB_DIV 3. After every lock, each CLKDIVF output is
compared with the reference and its divider is restarted until it has the
one intended phase. Only then is the handoff from ``link_clk`` to
``tx_clk``, which assumes that phase, released.

The clock domains are listed below.

==========  ================  ============  ================================
Domain      Clock             Reset         Logic
==========  ================  ============  ================================
link        ``link_clk``      ``link_rst``  receivers, timebase, collection
                                            stage, write side of the record
                                            FIFO
core        ``core_clk``      ``core_rst``  builders, engines, arbitration,
                                            read side of the weight FIFO,
                                            spy write side of the input ring
tx          ``tx_clk``        ``tx_rst``    formatter, encoders, spy write
                                            side of the output ring
host        ``host_clk``      ``host_rst``  RGMII transmit, MAC with its
                                            CRC, ARP, UDP, request and
                                            response framer, read side of
                                            the receive byte FIFO
register    ``reg_clk``       ``reg_rst``   register bus and block,
                                            configuration mirror, PHY
                                            management master, spy read
                                            side, weight FIFO write side,
                                            counters' read side
receive     ``rgmii_rx_clk``  ``rx_rst``    RGMII input and the write side
                                            of the receive byte FIFO
clocking    ``osc_clk``       ``osc_rst``   power-on reset, watchdog,
                                            divider alignment, sequencer
==========  ================  ============  ================================

The requirement fixes 125 MHz only for the RGMII interface, so only the
byte-serial logic of the port runs on ``host_clk``. The register block
connects to every domain and spreads over the device, so it runs on
``reg_clk`` at half that rate, joined to the framer by crossing C12.

The PLL lock time assumed for recovery is 10 µs. This figure is assumed,
not taken from a device datasheet, and the recovery budget of 100 µs is
checked in simulation with that value.

12.2 Crossings
--------------

Unrelated clocks meet only through the crossings below. ``host_clk``,
``reg_clk`` and ``core_clk`` come from one PLL, but nextpnr does not time
paths between clocks, so they are treated as unrelated.

====  ===================  ===================  ============================
No.   From                 To                   Method
====  ===================  ===================  ============================
C1    ``link_clk``         ``core_clk``         record FIFO, Gray pointers
C2    ``reg_clk``          ``link_clk``         offsets, enable, threshold
                                                and activation held in a
                                                register bundle under a
                                                two-phase toggle handshake
C3    ``reg_clk``          ``core_clk``         weight FIFO, Gray pointers,
                                                and the Gray-coded count of
                                                words taken, back into
                                                ``reg_clk``
C4    ``core_clk``         ``reg_clk``          bank-in-use levels, domain
                                                reset state
C5    ``core_clk``         ``tx_clk``           result buffer in dual-clock
                                                block RAM, commit FIFO, Gray
                                                pointers
C6    ``link_clk``         ``tx_clk``           fixed-phase handoff of the
                                                ``t0`` pulse, event number
                                                and symbol grid
C7    ``link_clk``,        ``reg_clk``          status levels, lock levels,
      ``tx_clk``,                               Gray-coded event and code
      ``osc_clk``                               error counts
C8    ``osc_clk``,         every domain,        reset synchronizers, and the
      ``ref_clk``,         ``osc_clk``,         watchdog, lock, divider
      sample clocks,       sample clocks        phase and hold levels of the
      ``reg_clk``,                              sequencer
      ``link_clk``,
      ``tx_clk``
C9    ``rgmii_rx_clk``     ``host_clk``         receive byte FIFO, Gray
                                                pointers
C10   ``core_clk``,        ``reg_clk``          spy rings in dual-clock EBR,
      ``tx_clk``                                event FIFO, Gray pointers
C11   ``reg_clk``          ``core_clk``,        spy freeze level
                           ``tx_clk``
C12   ``host_clk``,        ``reg_clk``,         request FIFO and response
      ``reg_clk``          ``host_clk``         FIFO, Gray pointers, 16
                                                entries each
====  ===================  ===================  ============================

The result buffer of C5 is written on ``core_clk`` and read on
``tx_clk``. The entries of an event are written before its commit enters
the commit FIFO and are read only after the formatter has taken the
commit, so the two ports never meet on an entry in flight. The scores of
an event that was dropped can still be written while it is sent as an
incomplete header, and the formatter reads none of its entries. The track
words of event k + 8 are written at least 2.4 µs after event k has been
sent. A commit that finds the commit FIFO full or held in reset is kept
with the last commit of its buffer and sent with the repeats of section
11.1, so the buffer never holds off the core.

The framer in ``host_clk`` keeps at most 16 accesses outstanding, counted
from the push of a request to the pop of its response, so neither FIFO of
C12 can overflow and the register side never waits for room in the
response FIFO. Each side of either FIFO is held in reset until the other
side's reset, seen through a synchronizer, has ended.

Every domain reset is asserted asynchronously, because a domain's clock
stops while its PLL relocks, and released through a three-stage
synchronizer in the domain. Paths from a reset request into the set and
reset pins of flip-flops and I/O registers are therefore assertions only,
and the crossing check counts them apart.

The routed delay of every Gray-coded bus is limited to the shorter of its
two clock periods less 1.5 ns, which covers clock-to-output and setup.
A longer bit could be sampled after a later bit has already changed, which
would show a pointer older than its start. The bundle of C2 is loaded in
the ``reg_clk`` cycle that flips the request toggle and held until the
acknowledge returns, and ``link_clk`` takes it two edges after its
synchronizer's first stage could first see the toggle, so its routed delay
has the same bound. A lone level or toggle that no other bit is read
with (the PLL lock levels, the divider-phase samples and the divided
reference into ``osc_clk``) only arrives later when its route is long,
by at most one sink cycle while its routed delay stays under the sink's
period less 1.5 ns, which is its bound.

Every crossing leaves a register of its own clock and reaches the first
stage of its synchronizer, or the capture register of a bundle or of the
C6 handoff, with no logic between. Logic ahead of a synchronizer can
glitch, or show the skew between its inputs, at the instant the sink
samples it, so a level decoded from a state or a count (the bank-busy
levels and source states of the link side, the clock status) is
registered in its own domain before it crosses. The one exception is the
word of a dual-clock FIFO in distributed RAM, which is read through the
RAM's read port and its read multiplexer. The word is written on the edge
that moves the write pointer, and it is taken two sink periods later at
the earliest, once the pointer has passed its synchronizer. Its routed
delay has the bound of a Gray bus, and the second period covers the
delays of the RAM and the multiplexer.

The crossing check finds every path from a flip-flop, block RAM port,
distributed RAM or I/O register of one clock to one of another clock,
through LUTs, carry chains, multipliers and RAM read ports included. A
path must join a clock pair of the table above and belong to one of the
classes below, or the check fails on it, naming the launching register,
the capture register and the cells passed. A cell type that the path
search does not know also fails the check. Each port of a block RAM
belongs to its own clock, so the dual-clock block RAMs of C1, C5 and C10
add no path. The classes are listed below.

=====================  ==============================  ====================
Class                  Path                            Routed bound
=====================  ==============================  ====================
Reset assertion        reset request into a set or     none
                       reset pin, no logic
Lone level or toggle   into ``osc_inputs_sync`` or     sink period less
                       the watchdog's synchronizer,    1.5 ns
                       no logic
Gray bus or bundle     into a synchronizer's first     shorter period less
                       stage, or from a bundle         1.5 ns
                       register, no logic
FIFO word              from the distributed RAM of a   shorter period less
                       dual-clock FIFO                 1.5 ns
Fixed-phase handoff    C6, no logic                    window below
=====================  ==============================  ====================

The check runs on the synthesized netlist in continuous integration
(``make synth-check``), where it checks the classes, and on every routed
run, where it also applies the bounds. The routed delay of a path is the
routing delay summed over the nets of its slowest branch, without the
delays of the cells passed. The timing report of nextpnr gives the
arrival of the direct paths, clock-to-output included, and a path
between clocks in the report that the path search has not found fails
the check. ``make handoff`` runs both checks on the clocking with the
clock status crossing into ``reg_clk``, and then on the same design with
one ``osc_clk`` level decoded ahead of its synchronizer, where it passes
only if each check fails on that path and on no other.

The handoff from ``link_clk`` to ``tx_clk`` (C6) is a plain register
transfer with no synchronizing margin of its own, so its routed delays are
checked against a window derived from the phase that the clocking sets.
After each lock ``link_clk`` rises 2.5 ns before the reference edge and
``tx_clk`` 2.5 ns after it, both at the PLL outputs. The routed skew S
between the two clock roots adds to this, and a register loaded by
``link_clk`` at time 0 is captured by the first ``tx_clk`` edge after it,
at the capture phase

  e = (5.0 ns + S) mod T

with T = 10 ns. The edge one period earlier must not see the new value.
The transmit side counts the send time from the capture edge, so the
header leaves the pins e after the ``link_clk`` edge that section 4.1
counts to.

Each PLL holds its feedback input in phase with its own reference input,
so its outputs lead the reference at its pin by the routed feedback delay.
The skew S is then the difference, ``tx_clk`` less ``link_clk``, of the
reference route into the PLL, less the feedback route, plus the route from
the PLL output through ECLKSYNCB, the edge clock buffer and CLKDIVF to the
global buffer. A data path that arrives at the capture register between
A\ :sub:`min` and A\ :sub:`max` after the launch clock edge, clock-to-output
and routing included, meets the window when

  A\ :sub:`min` ≥ e + C − T + U   (hold)

  A\ :sub:`max` + t\ :sub:`su` ≤ e + C − U   (setup)

where C is the routed delay of the capture clock from its global buffer to
the register, t\ :sub:`su` the setup time that the routed timing report
gives, and U = 1.0 ns the uncertainty. U covers the static phase error and
jitter of both PLLs, the cell delays of ECLKSYNCB and CLKDIVF, which the
timing model leaves out, and the hold time of the capture register. It is
an assumed figure, not one taken from a device datasheet.

The capture phase must lie between 2.5 ns and 7.5 ns, so that the capture
edge stays U + 1.5 ns from the launch edge and from the next ``link_clk``
edge. The 1.5 ns is the budget of the register-to-register data path,
whose routed arrival including setup is at most 1.17 ns in the runs below.
The top-level testbench delays the reference into the model of PLL_TX by
7.5 ns and 12.5 ns, which puts the capture phase at both ends of the range
(tests ``tx_phase_early`` and ``tx_phase_late``), and measures the header
11,999.5 ns to 12,004.7 ns after the first input word, against 12,001.9 ns
to 12,002.3 ns with the nominal phase in the other tests (commit e6b88df). The crossing check
fails every routed run whose capture phase leaves the range, and checks
every path of the handoff against the edge that captures it.

The routed clock paths are given below. The figures are those of
nextpnr-ecp5 for speed grade 8 with the clocking placed alone
(``make handoff``, commit 32b184a), and the full design routes these clocks
the same way.

===============================  ============  ============
Route                            ``link_clk``  ``tx_clk``
===============================  ============  ============
Reference pin to PLL input       0.25 ns       8.97 ns
Feedback, CLKOS to CLKFB         0.70 ns       0.65 ns
PLL output to global buffer      0.40 ns       0.40 ns
Clock root after the reference   −0.05 ns      8.72 ns
===============================  ============  ============

PLL_TX takes the reference through the fabric, so S is large and moves
with the placement. The capture phase of each routed run is given below.

==============================  =======  =======  =============  ============
Run                             S        e        Data arrival   Setup bound
==============================  =======  =======  =============  ============
``make handoff``, 32b184a       8.77 ns  3.77 ns  0.70–0.94 ns   2.77 ns
Full run 10, seed 1             9.83 ns  4.83 ns  0.70–1.15 ns   3.83 ns
Full run 15, seed 1             9.73 ns  4.73 ns  0.71–1.13 ns   3.73 ns
Full run 15, seed 2             9.33 ns  4.33 ns  0.70–1.13 ns   3.33 ns
Full run 16, seed 1             9.48 ns  4.48 ns  0.72–1.17 ns   3.48 ns
==============================  =======  =======  =============  ============

Every run lies at least 1.27 ns inside the range. Setting ``tx_clk``
against ``link_clk`` with PLL_TX's dynamic phase adjustment after each
lock was not taken. It would add a phase-step sequence to every lock, with
the divider aligned before the step and the static phase restored before
each realignment, and it would move ``tx_eclk`` against the phase
detector's samples, while the fixed relation above is met by every routed
run so far with its margin.

The window assumes that the phase detector of each divided clock decides
correctly. The detector toggles a register on the divided clock and
samples it on both edges of a sample clock from the same PLL. The divided
clock rises on an edge clock edge, at one of two instants 5 ns apart, and
the detector tells them apart, so each sample must lie at least 2.5 ns − U
= 1.5 ns from both instants at which the toggle can change. The sample
clock is CLKOS2 on a global buffer, set 0.75 VCO cycles (1.25 ns) after
the feedback output CLKOS, while the edge clock is 2.5 ns after it. Once
the toggle's clock-to-output and route are added, the samples lie near
the middle of the 5 ns between two possible toggle edges. The crossing
check computes the margin of every sample on every routed run from the
clock roots, the static phases of the two PLL outputs as the routed
netlist sets them, the sample clock's routed arrival and the toggle's
routed delay. A report without the phase settings fails the check.

The margins are given below, two samples for each detector. Full run 15
and ``make handoff`` at commit 1b4809d predate the sample clock on CLKOS2
and clocked the detectors from CLKOS through the fabric, 0.6 ns to 9.1 ns
late, and they fail the check. Their margins, and those of ``make
handoff`` at commit 32b184a, were read by the check of that commit, which
took the static phase from the flow file. Full run 16 was read by the
check of commit 22c4693.

============================  ===================  ===================
Run                           ``link_clk``         ``tx_clk``
============================  ===================  ===================
``make handoff``, 32b184a     2.42 ns, 2.20 ns     2.35 ns, 2.40 ns
``make handoff``, 1b4809d     0.73 ns, 0.83 ns     0.05 ns, 0.26 ns
Full run 15, seed 1           0.38 ns, 0.23 ns     1.95 ns, 1.61 ns
Full run 15, seed 2           1.99 ns, 0.53 ns     1.62 ns, 2.18 ns
Full run 16, seed 1           2.36 ns, 2.36 ns     2.22 ns, 1.76 ns
============================  ===================  ===================

12.3 Reset Release Order
------------------------

The sequencer in ``osc_clk`` drives one reset request per domain from a
register, and each domain releases its reset through a three-stage
synchronizer of its own (C8). The order after power-up and after every
relock is listed below.

=====  ==================================================================
Step   Event
=====  ==================================================================
1      ``osc_rst`` is held for 16 ``osc_clk`` cycles after configuration,
       and the power-up request, which only a power-up asserts, is
       released with it
2      PLL_LOCAL leaves reset after 16 cycles. When it reports lock the
       core request is released, and the host request one ``osc_clk``
       cycle later, which releases ``host_rst`` and ``reg_rst`` each
       through its own synchronizer
3      PLL_LINK and PLL_TX leave reset once the watchdog sees the
       reference in range. When both report lock, both dividers are
       aligned to their phases
4      the link request is released one ``osc_clk`` cycle ahead of the
       transmit request
=====  ==================================================================

A lost lock or reference returns its chain to step 2 or 3, and a hold bit
of CONTROL keeps its domain's request asserted alone. The two host resets
share one request, so the two halves of the host port are always reset
together, and the C12 FIFOs stay closed until both halves have seen each
other leave reset.

13 Physics Figures
==================

The physics figures are measured by the model on generated events with the
fitted bank at its threshold. A particle counts when at least one of its
candidates is accepted by the collection stage. The figures are defined
below.

=========================  ==================================================
Figure                     Definition
=========================  ==================================================
Duplicate-removal rate     Fraction of duplicate candidates not kept. A
                           particle with k accepted candidates has k - 1
                           duplicates, and every kept candidate of a particle
                           beyond the first is a duplicate not removed.
True-candidate-loss rate   Fraction of counted particles of which no
                           candidate is kept.
Fake-rejection rate        Fraction of accepted fake candidates that are not
                           kept.
=========================  ==================================================

The fitting aims to keep, in each group that holds a true candidate, the
one with the most stubs of its particle, then the lowest χ² bin, then the
most stubs, then the lowest slot. The threshold is the highest value whose
true-candidate-loss rate on the threshold events is at most 2%.

13.1 Duplicates in the Generated Events
---------------------------------------

A particle can give more than one candidate in two ways. The track finder
of a sector finds a second candidate of the same particle with probability
0.08, and a particle in the 0.20 rad overlap of two sectors is found by
both sources. Every candidate of a particle after the first one found, in
source order, is a duplicate.

Each duplicate misses stubs of its particle with probability 0.10. Such a
duplicate loses each of its stubs with probability 0.70. A missed stub is
dropped while the candidate holds more than 4 stubs, and otherwise it is
replaced by a new stub in the same layer, 0.5 to 5 mrad away in azimuth
from the particle's crossing. The χ² bin of the duplicate is not raised,
because the replacement stubs lie close to the particle's path, and its
track resolution follows its stub count as for any other candidate.

A duplicate that missed stubs can therefore share few or no stubs with its
sibling and fall into another component. In 1,000 generated events, 2.2%
of the candidate pairs of one particle share no stub and 3.9% share one,
where every pair shared at least one stub before the rule was added. Such
a duplicate can only be removed by the threshold, so a duplicate-removal
rate of 1.0 is not a property of the generator.

14 Latency Budget
=================

The budget follows the worst legal event from ``t0`` at the input pins to
the header at the output pins. Every frame is full, the sources start at
the pattern that delays the graph most, and the edges sit behind
candidates of six distinct stubs, which is the builder's worst case of
section 5.2 (seven sources at 0 and one at 18 symbols, 345 cycles at 128
edges and 351 at 140). The first row is a pipeline depth, the second is
measured in the top-level testbench, and every later row is a bound that
section 5.2, 6.4, 7 or 9.3 proves. The 140-edge column takes the same
bounds with the larger cap and is shown by arithmetic only. Times are
from ``t0``, and a ``core_clk`` cycle is 13.33 ns.

========================================  ==============  ===========  ===========
Step                                      Bound           128 edges    140 edges
========================================  ==============  ===========  ===========
Window close seen by the collection       14 + 171        1.85 µs      1.85 µs
stage                                     ``link_clk``
START taken by the builder                about 10        0.13 µs      0.13 µs
Graph done at the builder                 START + 345     4.73 µs      4.81 µs
                                          and 351
Graph taken by the engine                 5               4.80 µs      4.88 µs
Main array, start decision to done        482 and 500     11.23 µs     11.55 µs
Commit at the result buffer's input       19              11.48 µs     11.80 µs
register after the last score
Latest commit the core makes              START + 876     11.81 µs     11.81 µs
Latest commit taken by the formatter      12 ``tx_clk``   11.88 µs     11.88 µs
                                          before the
                                          header
Slack to the core's commit limit                          0.33 µs      0.01 µs
========================================  ==============  ===========  ===========

START passes the record slice, the dispatcher's link and the record queue
of its builder pair (sections 9.1 and 9.3), and the candidates follow the
same path, so the bounds of section 5.2, counted from START at the
builder, hold in ``t0`` terms once START's own delay is added. The
encoder takes the nodes as they arrive and finishes its own work (256 or
268 cycles from the first record) before graph done in both columns. The
engine takes the graph through the registered handshake of section 9.3
and only once its node and edge link is empty, at most 5 cycles after
graph done (the core unit runs without engine stalls measure 2 to 5). The
main array starts at that take, because the first weight copy of the
event runs ahead of it.

The commit row counts 4 cycles for the scores to enter the arbitration
unit and meet their labels (section 9.3), the 14 cycles of section 7 from
the last score to the commit leaving the core, and the result buffer's
input register. The core's limit is 876 cycles after START at the
builder. The builder takes START about 10 cycles after ``t0``, 4 cycles
later than without the region boundaries, so the limit was lowered from
880 by those 4 cycles and still lies at 11.81 µs. A commit made at the
limit crosses into ``tx_clk`` before the formatter's 11.88 µs, so the
core's limit is the one that binds.

Both columns close for every legal event, the 140-edge column by 1
cycle. An event in which a candidate is dropped for a code error can
release its row up to 6 cycles later (section 5.2), which leaves 19
cycles of slack at 128 edges and misses the 140-edge column by 5 cycles
(0.07 µs), so at that cap such an event could leave as an incomplete
header.

The top-level testbench reports, for every compared event, the slack from
the commit seen on the transmit side to the header's send time. For the
worst-skew, all-offsets-16 and worst-bank events it also reports the
builder's cycles from END to graph done and from END to the last edge
encoded, and for the chained-merge event it checks that every score
reaches the arbitration unit with the label of the finished graph. The
figures of the last run are given in the README with the commit that
made them.

15 Unit Budget
==============

Every unit has a budget in packed sites, the TRELLIS_COMB count that
nextpnr reports after packing, which includes carry cells and the slices
taken by distributed RAM. The whole design must stay within 78% of the
device's 83,640 LUT sites and 90% of its 208 EBRs, so that speed grade 7
stays within reach. The table below sets the requirement's estimate and
the budget of each unit, for all its instances, against the figure placed
out of context on grade 8 with ``synth_ecp5 -nowidelut`` and the unit's
share of the whole design packed for full run 20 (commit 436def8), which
``scripts/unit_use.py`` counts by hierarchy. The arbitration row holds
the result path, and the last row the clocking and the core's and top
level's own logic.

===========================  =====  ==============  ========  ==========  ========  ====  ======
Unit                         Count  Requirement     Budget,   Placed      Full      EBR   MULT18
                                    LUT4 / EBR      sites     sites       design
===========================  =====  ==============  ========  ==========  ========  ====  ======
Link receivers               8      5,600 / 8       6,500     6,110       8,192     13    0
Graph builders, stub tables  4      6,000 / 16      8,000     8,428       8,393     38    0
Engines with crossbars       4      30,000 / 72     38,000    38,160      38,120    88    156
Arbitration and grouping     4      4,800 / 16      5,200     4,636       4,632     20    0
Formatter and transmitters   1      1,800 / 4       2,000     1,989       2,031     6     0
Spy buffer                   1      1,500 / 16      1,000     969         947       13    0
Host port and registers      1      2,500 / 4       3,300     3,151       4,017     2     0
Clocking and top level       1      1,200 / 0       1,200                 457       0     0
Total                               53,400 / 160    65,200                66,789    180   156
===========================  =====  ==============  ========  ==========  ========  ====  ======

The placed figures come from the run records of the units. An engine
takes 9,540 sites and 22 EBRs and a builder pair 4,214 sites and 19 EBRs,
each with the registers and link queues of its region boundaries
(section 9.3, commit 436def8), an arbitration unit 938 sites and 4 EBRs
and the result path 884 sites and 4 EBRs (commit 74e9178), and the
formatter with its result buffer 1,989 sites and 6 EBRs. The receive side
(6,110) and the host port (3,151) were placed before the MARK records,
the corrected code table and the register clock, and their full-design
figures are the current ones.

The whole design packs into 66,789 sites (79.9%), 1,550 sites over the
budget of 78%, with 180 EBRs (86.5%) within the 90%. Six rows exceed
their budget. The receive side grew by 2,082 sites over full run 15:
about 1,240 are decoder logic that earlier netlists had lost, because
synthesis evaluated the code table wrongly and folded the logic behind
it, and about 700 are the deadline and the MARK records of section 4.2.
The builder row carries the record queues of the region boundaries and
the MARK handling, the engine row its link registers, and the host row
the request and response FIFOs of the register clock and the event
counters' totals and baselines (section 12). The node and edge queues of
the engines and the score queues of the result path were moved into block
RAM, which freed 1,392 distributed-RAM sites for 16 EBRs. The engines use
88 EBRs against the requirement's 72 and the builders 38 against 16,
because weights, feature copies and queues sit in block RAM to meet the
site budget.

The full flow maps memories before it flattens the design, so a memory
whose read register sits in another module can be mapped differently
from its unit run, as the stub store of each builder pair was until full
run 9. Every full run therefore writes the full design's use of each
unit beside its budget (``units.txt`` in the run folder).

The engine forms 128 products of a 4-bit weight and a 4-bit activation
per cycle. Each engine uses 39 MULT18X18D blocks, 28 in the encoder and 11
in the main array, where each block forms two products that share an
activation, so all 156 blocks of the device are in use. The other 106
products are built in LUTs with the weights recoded into two digits, about
20 LUT4 each with their adder.

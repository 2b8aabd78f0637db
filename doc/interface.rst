.. ============================================================================
.. interface.rst : host-visible registers and bus of the register block
.. ============================================================================

=====================
Host Interface
=====================

1 Register Bus
==============

The register block serves one bus in ``reg_clk`` (62.5 MHz). Addresses are
byte addresses of 32-bit words. A request is taken on a rising edge at which
``reg_valid`` and ``reg_ready`` are both high, and its response comes on the
next rising edge with ``reg_resp_valid`` high for one cycle. Requests may
follow each other on every cycle, and responses come in request order.
``reg_ready`` is low while the register domain is in reset and while the
weight FIFO is full, so a burst of weight writes is held on the bus rather
than refused. The weight FIFO is emptied at one word per ``core_clk`` cycle,
faster than the bus fills it, so sustained weight writes run at one per
``reg_clk`` cycle (16 ns). The host port drives this bus from the request
FIFO of section 6.8.

The bus signals are listed below.

===================  ====  =========  =========================================
Signal               Dir   Width      Meaning
===================  ====  =========  =========================================
``reg_valid``        in    1          request present
``reg_write``        in    1          1 write, 0 read
``reg_addr``         in    20         byte address, word aligned
``reg_wdata``        in    32         write data
``reg_ready``        out   1          request taken when high with reg_valid
``reg_resp_valid``   out   1          response present, one cycle
``reg_resp_data``    out   32         read data, 0 for writes
``reg_resp_status``  out   2          0 ok, 1 busy, 2 error
===================  ====  =========  =========================================

A request with status busy or error changes nothing and may be repeated.

2 Register Map
==============

The registers are listed below. Configuration registers keep their values
across a reset of any domain alone, including the host domain. Only the
power-up reset sets them to the reset values given here. Counters are 32
bits and wrap around. The event counters, 0x00040 to 0x0008C, are reset
only at power-up and cleared by CONTROL bit 8 (section 2.1). CODE_ERRORS
belong to the link domain and are cleared by a link reset. The port
counters and the spy buffer's dropped counts are cleared by a host reset and
by CONTROL bit 8. Bits outside a register's fields are ignored on write
and read as 0.

========  ======================  ======  ===========  ==========================================
Address   Name                    Access  Reset        Content
========  ======================  ======  ===========  ==========================================
0x00000   ID                      R       0x524F0001   identity and version
0x00004   CONTROL                 RW      0x00000000   domain reset holds, counter clear
0x00008   STATUS                  R       \-           clocks, domain resets, banks
0x0000C   SOURCE_ENABLE           RW      0x000000FF   [7:0] enable of source s in bit s
0x00010   THRESHOLD               RW      0x00000080   [7:0] score threshold, latched at t0
0x00014   ACTIVE_BANK             RW      0x00000000   [0] bank for events from the next t0
0x00018   SOURCE_STATUS           R       \-           [7:0] aligned, [15:8] lost
0x00020   OFFSET0 to OFFSET7      RW      0x00000000   [5:0] nominal offset o[s], 0 to 40,
 to                                                    at 0x00020 + 4s
0x0003C
0x00040   EVENTS_SENT             R       0            headers sent with a complete copy
0x00044   EVENTS_INCOMPLETE       R       0            incomplete headers sent
0x00048   EVENTS_DROPPED          R       0            events not sent because their output
                                                       windows would overlap after a new
                                                       timebase (section 5), not those lost to
                                                       a domain reset or a reference loss
0x0004C   REFERENCE_LOSSES        R       0            reference declared lost by the watchdog,
                                                       not counted for a reference that is
                                                       absent from power-up
0x00050   WINDOW_ERRORS0 to 7     R       0            SOF after the source's deadline, source s,
 to                                                    at 0x00050 + 4s
0x0006C
0x00070   FRAME_ERRORS0 to 7      R       0            events with the error bit, source s,
 to                                                    at 0x00070 + 4s
0x0008C
0x00090   CODE_ERRORS0 to 7       R       0            [7:0] code errors of source s, wraps,
 to                                                    at 0x00090 + 4s, cleared by a link reset
0x000AC
0x000C0   HOST_FRAMES             R       0            frames received with a good FCS
0x000C4   HOST_FCS_ERRORS         R       0            frames dropped for a bad FCS or RX_ER
0x000C8   HOST_REQUESTS           R       0            register requests answered
0x000CC   HOST_FRAMES_SENT        R       0            responses and ARP replies sent
0x000D0   HOST_DROPPED            R       0            requests dropped, section 6.5
0x000E0   MDIO_COMMAND            RW      0x00000000   PHY management frame, section 9
0x000E4   MDIO_STATUS             R       \-           PHY management results, section 9
0x000E8   MDIO_POLL               RW      0x00000100   link poll of one PHY, section 9
0x10000   WEIGHTS                 W       \-           weight window, section 4
 to
0x11FFC
0x20000   SPY                     RW      \-           spy buffer window, section 8
 to
0x3FFFF
========  ======================  ======  ===========  ==========================================

Every other address answers error.

2.1 Event Counters
------------------

Each event counter counts in the clock domain of its source, as a 4-bit
Gray-coded count that only the power-up sets to zero. The register block
takes each count through a synchronizer and adds its steps since the last
visit to a 32-bit total in ``reg_clk``, visiting one counter per cycle and
each every 32 cycles (0.51 µs). Events of one source may therefore follow
each other on every cycle of the source's clock, and up to 15 of them
between two visits are all counted. A count is at most 0.6 µs behind its
events. A domain reset, a relock after a reference loss and a host reset
change neither the source counts nor the totals, so the counts that explain
a relock can be read after it.

CONTROL bit 8 stores every total as its baseline, one counter per cycle
over the next 32 cycles, and a read answers the total less the baseline.
Reads answer 0 while the baselines are stored. Nothing is cleared across a
crossing, so a clear in the middle of traffic loses no event and invents
none. An event that has reached the synchronizer but not yet its total
when the clear passes its counter counts after the clear.

3 Fields
========

The CONTROL bits are listed below. A hold bit keeps its domain in reset for
as long as it is set, which resets that domain alone. The domain is in
reset within 0.12 µs of the response to the CONTROL write that sets the
bit, and its reset ends within 0.18 µs of the response to the write that
clears it. The bit takes three ``osc_clk`` cycles (0.12 µs) through a
two-stage synchronizer and the clock sequencer's register, and the reset
request then asserts the domain's reset at once. The release also passes
the domain's three-stage reset synchronizer, at most four cycles of its
clock (0.054 µs in ``core_clk``).

=====  ==================  ====================================================
Bit    Name                Meaning
=====  ==================  ====================================================
0      HOLD_LINK           hold the link domain in reset
1      HOLD_TX             hold the transmit domain in reset
2      HOLD_CORE           hold the core domain in reset
8      CLEAR_COUNTERS      write 1 to clear every counter (section 2.1), reads 0
=====  ==================  ====================================================

The STATUS bits are listed below.

=====  ==================  ====================================================
Bit    Name                Meaning
=====  ==================  ====================================================
0      REFERENCE_OK        the watchdog sees the reference in range
1      LINK_PLL_LOCK       PLL_LINK locked
2      TX_PLL_LOCK         PLL_TX locked
3      LOCAL_PLL_LOCK      PLL_LOCAL locked
4      LINK_ALIGNED        link_clk divider has its fixed phase
5      TX_ALIGNED          tx_clk divider has its fixed phase
6      ALIGN_FAILED        a divider missed its phase 200 times, PLLs restart
8      LINK_IN_RESET       link domain in reset
9      TX_IN_RESET         transmit domain in reset
10     CORE_IN_RESET       core domain in reset
11     TIMEBASE_VALID      the event timebase is acquired
13:12  BANK_IN_USE         banks held by events in the core
15:14  BANK_BUSY           banks that refuse weight writes now
16     APPLIED_BANK        bank taken at the last t0
=====  ==================  ====================================================

4 Weight Window
===============

Entry ``e`` of bank ``b`` is written at byte address ``0x10000 + b × 0x1000 +
e × 4`` with the entry's 8-bit two's complement value in data bits 7:0. The
write reaches the same entry of all four engines. The window cannot be read,
and a read answers error.

A weight write is answered as follows, in this order of precedence.

=======  ===================================================================
Status   Condition
=======  ===================================================================
error    the core domain is in reset, or the request is a read
busy     the bank is busy (section 5)
ok       the write is queued and reaches the engines within 0.5 µs
=======  ===================================================================

5 Requests That Meet
====================

The outcome of requests that meet on one resource is fixed as listed below.

===================================  ===========================================
Case                                 Outcome
===================================  ===========================================
weight write to the bank named in    busy while the timebase is valid, taken
ACTIVE_BANK                          while no timebase runs
weight write to a bank that an       busy while any of the last 7 events took
event took                           it at its t0, and while an event in the
                                     core holds it
weight write after an ACTIVE_BANK    busy for both banks during 32 reg_clk
write                                cycles (0.51 µs), so the new bank reaches
                                     the link domain before writes resume
weight write while or after the      busy for both banks until 32 reg_clk
link domain is in reset              cycles after the link domain leaves reset
weight write to a bank after an      busy from the response to that write
ACTIVE_BANK write named it           for as long as one of the three rows
                                     above holds, which lasts until no event
                                     in flight uses the bank
ACTIVE_BANK write while the link     error, the bank is not changed
domain is in reset
ACTIVE_BANK write naming a bank      busy, the bank is not changed
with a write in progress
ACTIVE_BANK write                    the bank applies to every event whose t0
                                     comes at least 0.2 µs after the response
SOURCE_STATUS or CODE_ERRORS read    error
while the link domain is in reset
OFFSET write whose [5:0] field is    error, the offset is not changed
above 40
write to a read-only register        error
two events whose output windows      the later one is not sent and counts in
would overlap after a new timebase   EVENTS_DROPPED
weight write just after the end of   error while the register block still sees
a core reset                         the core domain in reset, at most four
                                     writes in a row, nothing changes
register request in the first        taken at that edge and answered as usual
reg_clk cycle after a host reset
===================================  ===========================================

A bank has a write in progress from the moment a weight write to it is
taken until the weight FIFO holds no word of that bank and the engines have
taken its last word. The register block counts the words pushed into the
weight FIFO in ``reg_clk`` and the words taken from it in ``core_clk``, and
takes the second count through a Gray-coded synchronizer (crossing C3), so
it sees the last word taken at most three ``reg_clk`` cycles late. A bank
whose words wait because the core drains the FIFO slowly is therefore still
in progress, however long the wait. At the full drain rate of one word per
``core_clk`` cycle the FIFO holds at most a few words of a running block
write, and they are taken within 0.1 µs of the last push. An activation
placed in the same request right after the last word of a load is then
taken, because the framer reaches it only after the answers of the whole
command. An activation that is answered busy is repeated.

The offsets, the enable mask and the threshold reach the link domain within
0.2 µs of the response, and again after every link-domain reset. The weights
of the first bank are written while no timebase runs, before the sources
send frames. A write to the active bank in the few cycles after the
timebase is acquired can still be taken, so loading must be finished before
the first frame.

6 Host Protocol
===============

The registers are reached over a gigabit Ethernet port. A 1000BASE-T PHY is
connected by RGMII, and the board answers ARP requests for its IPv4 address
and register requests sent as UDP datagrams to its register port. Each
request carries a list of commands that run in order on the register bus of
section 1, and the response goes back to the MAC address, IPv4 address and
UDP port that the request came from. The port runs at 1000 Mb/s only, so
the PHY must not settle on 10 or 100 Mb/s.

6.1 Addresses
-------------

The board's addresses are parameters of ``host_bridge``, listed below with
their values in this release. The MAC address is locally administered.

==============  ===================  =========================================
Parameter       Value                Use
==============  ===================  =========================================
``BOARD_MAC``   02:00:00:52:47:4E    Ethernet destination of every request
``BOARD_IP``    192.168.1.50         ARP target and IPv4 destination
``BOARD_PORT``  0x5247 (21063)       UDP destination port of requests
==============  ===================  =========================================

6.2 Frames
----------

A received frame is taken only if its FCS is good and RX_ER stayed low
throughout. It is then checked as listed below, and a frame that is neither
an ARP request nor a register request is ignored and counted only in
HOST_FRAMES.

==================  ==========================================================
Frame               Conditions
==================  ==========================================================
ARP request         destination ``BOARD_MAC`` or broadcast, EtherType 0x0806,
                    hardware type 1, protocol 0x0800, sizes 6 and 4,
                    operation 1, target protocol address ``BOARD_IP``
register request    destination ``BOARD_MAC``, EtherType 0x0800, IPv4
                    destination ``BOARD_IP``, protocol 17, UDP destination
                    port ``BOARD_PORT``
==================  ==========================================================

A register request is answered only if the following also hold, and is
dropped and counted in HOST_DROPPED otherwise: the IPv4 header has no
options (0x45), is not a fragment and has a correct checksum, the UDP
checksum is zero or correct, the IPv4 total length is the UDP length plus
20, the frame holds the whole datagram, and the UDP payload is a multiple
of 4 bytes from 4 to 976 bytes long.

An ARP reply goes to the Ethernet source of the request. It carries
``BOARD_MAC`` and ``BOARD_IP`` as sender, and the request's sender hardware
and protocol addresses as target. A response to a register request has the
request's source MAC, IPv4 address and UDP port as destination, its own
source port is ``BOARD_PORT``, and its IPv4 header has identification 0,
don't-fragment set and time to live 64. Both UDP and IPv4 checksums are
sent. ICMP is not answered. Frames shorter than 60 bytes are padded with
zeros, and at least 12 idle bytes separate two frames sent.

6.3 Request
-----------

All fields are big-endian. A request is a 4-byte header followed by the
commands, and every command is an 8-byte header followed, for writes, by
its data words.

======  =====  ============  ================================================
Offset  Bytes  Field         Content
======  =====  ============  ================================================
0       2      tag           any value, returned in the response
2       1      version       1
3       1      reserved      ignored
4       ...    commands      zero or more, up to the end of the payload
======  =====  ============  ================================================

The command header is listed below.

======  =====  ============  ================================================
Offset  Bytes  Field         Content
======  =====  ============  ================================================
0       1      operation     1 read, 2 write, 3 block read, 4 block write
1       1      count         words of a block command, 1 to 64, ignored and
                             taken as 1 for read and write
2       2      reserved      ignored
4       4      address       byte address of the first word
8       4 n    data          block write: n = count words, write: one word,
                             reads: none
======  =====  ============  ================================================

A block command reaches the words at address, address + 4 and so on. An
address whose bits 31:20 are not zero is answered with error, and the
alignment and existence of every word are checked by the register block as
in section 2. A request with no command is answered with the header alone.

6.4 Response
------------

The response payload has the same 4-byte header, with the request's tag,
version 1 and a zero reserved byte. One answer follows for each command, in
order.

======  =====  ============  ================================================
Offset  Bytes  Field         Content
======  =====  ============  ================================================
0       1      operation     as in the command
1       1      count         words of the command, 1 for read and write
2       1      status        see below
3       1      done          words answered ok, 0 to count
4       4      address       as in the command
8       4 n    data          reads: n = count words, words not answered ok
                             read as 0; writes: none
======  =====  ============  ================================================

The status values are listed below.

======  ============  ========================================================
Status  Name          Meaning
======  ============  ========================================================
0       ok            every word was answered ok
1       busy          word ``done`` was answered busy, nothing after it ran
2       error         word ``done`` was answered error, nothing after it ran
3       not executed  an earlier command of the request failed
======  ============  ========================================================

The commands run in order, one bus access per word. A command stops at the
first word that is not answered ok, and the commands after it do not run,
so a weight write that meets a busy bank never lets a later activation in
the same request through. The framer queues the accesses of a command
without waiting for their answers (section 6.8), so the stop is made on
the register side, which answers every access after the failing one with
status 3 and does not run it. A command's status is that of its first word
not answered ok. A response that reports busy or error can be
answered again by repeating the whole request, because every command in
the map only sets a value or reads one. A repeated CONTROL write with bit 8
set clears the counters again.

6.5 Limits and Dropped Requests
-------------------------------

Every command of a request is checked before the first one runs, so a
request that is dropped has no effect. The cases below are dropped without
a response and counted in HOST_DROPPED.

=======================================  =====================================
Case                                     Note
=======================================  =====================================
version other than 1                     \-
operation other than 1 to 4              \-
block count 0 or above 64                \-
commands that do not end exactly at      a command header or data cut short
the end of the payload
payload above 976 bytes or not a         checked with the IPv4 and UDP
multiple of 4                            headers, section 6.2
response payload above 1,472 bytes       for example six block reads of 64
                                         words
IPv4 or UDP header fault                 section 6.2
both receive buffers full                a third request that arrives while
                                         one runs and one waits
=======================================  =====================================

A request of 976 bytes fits a 1,024-byte receive buffer with its headers and
FCS, and a response of 1,472 bytes fills one standard frame. Two requests
can be held, one running and one waiting, and they are answered in order.
An ARP request that finds both buffers full is dropped and counted in the
same way. A host that gets no response repeats the request.

6.6 Counters
------------

The port counters are listed in section 2. They are 32 bits, wrap around,
are read-only (a write answers error), and are cleared by a host reset and
by CONTROL bit 8 like the spy buffer's dropped counts. HOST_FRAMES counts every frame
with a good FCS, including those that are ignored. HOST_REQUESTS counts a
request when its response is sent, and a request reads the count before
its own. HOST_FRAMES_SENT counts responses and ARP replies. The counts live
in ``host_clk``. A read of them passes the register bus like any other, and
the register block answers it ok with 0 (error for a write or for 0x000D4
to 0x000DC), so that it stops and is skipped like other accesses. The
framer puts the count in place of the 0 as the answer comes back.

6.7 Resets and Management
-------------------------

A host reset restarts both halves of the port, the MAC, the receive path
and the framer in ``host_clk`` and the register side in ``reg_clk``, and
clears the port counters, while the configuration registers and the weights
are kept (specification, section 11.1). A frame in progress is
lost, and a request that was waiting is dropped without a count. The PHY
reset output ``phy_reset_n`` is held low while the host domain is in reset
and for 10 ms after, which covers the reset pulse that gigabit PHYs ask
for. The PHY keeps the settings of its strapping pins unless the host
changes them through the management registers of section 9.

The board's logic takes a frame 1 µs after the host domain leaves reset.
A frame reaches it through the PHY only once ``phy_reset_n`` has been high
for the PHY's start-up time, so about 10 ms after the host domain leaves
reset. An activation is answered with error until the link domain is out
of reset. The weight load rate is derived in section 6.9.

6.8 Request and Response FIFOs
------------------------------

The framer in ``host_clk`` and the register bus in ``reg_clk`` are joined by
a request FIFO and a response FIFO of 16 entries each, with Gray-coded
pointers (specification, crossing C12). Their entries are listed below.

==========  =====  ==========================================================
FIFO        Bits   Fields
==========  =====  ==========================================================
request     59     first access of a request, refused, write, address 20,
                   write data 32, tag 4
response    38     tag 4, status 2, read data 32
==========  =====  ==========================================================

The framer reads the data words of a write from the receive buffer at one
byte per ``host_clk`` cycle and pushes an access every four cycles, and it
pushes the accesses of a read one per cycle. It keeps at most 16 accesses
outstanding, so neither FIFO can overflow. The register side pops one
access per ``reg_clk`` cycle onto the bus. A refused access (address bits
31:20 not zero) is answered error there without a bus access, so that it
stops the request like any other error. The tag marks a port counter read
and a CONTROL write with bit 8 set, which clears the port counters when it
is answered ok. The framer writes each answer into the response as it pops
it, at four ``host_clk`` cycles per read word. At the end of each command
it waits until every answer of the command is in and then writes the
command's 8-byte header.

6.9 Weight Load Rate
--------------------

A bank of 1,024 entries is loaded in block writes of 64 words, three to a
request, so a request carries 192 words in a payload of 796 bytes. On the
line such a request takes 8 bytes of preamble, 42 bytes of headers, the
payload, 4 bytes of FCS and 12 idle bytes, 862 bytes or 6.90 µs at 8 ns a
byte, which limits the load to 27.8 M words/s.

The framer handles one request while the next is received into the other
buffer half, and it starts a request only when the response to the one
before has left the MAC. The ``host_clk`` cycles of one request are listed
below.

======================================  ========  ===========================
Step                                    Cycles    Note
======================================  ========  ===========================
previous response on the line           94        70-byte frame with FCS,
                                                  preamble and idle bytes
addresses and version, copied           about 47  bytes 6 to 44 of the frame
command scan                            15        5 per command
command header                          33        11 per command
write data                              768       4 per word, 192 words
last answers of a command               45        about 15 per command, one
                                                  C12 round trip
command headers of the response         24        8 per command
checksums and lengths                   16
total                                   1,042     8.34 µs
======================================  ========  ===========================

The framer therefore sets the rate at 192 words in 8.34 µs, 23.0 M words/s,
below the line's 27.8 M words/s. The register side takes the words at up to
62.5 M/s and the core at 75 M/s, so neither limits the load. A bank takes
five such requests and one of 64 words, after the 6.90 µs in which the
first request is received, about 52 µs in all when the host keeps a
request waiting in the board.

The top-level testbench measures the load in its test ``host_path``, from
the first request sent to the last response taken, and sends a request
only while at most one other is open. It loads each bank in 51.9 µs,
19.7 M words/s (commit eb6d96f), against about 100 µs when the framer
waited for every answer.

7 RGMII Timing
==============

RGMII runs on ``host_clk`` at 125 MHz in both directions. The PHY delays
both clocks inside itself, so RXC arrives centred on the data and TXC leaves
in phase with it. The timing budgets of both directions, with their assumed
PHY and board figures, are in section 3 of the I/O timing document
(``doc/io_timing.rst``).

8 Spy Buffer
============

The spy buffer keeps the event records of the last eight events as the core
takes them and the output words of the last eight events as the lanes send
them, so that the host can read both after it has frozen the two rings.

========  ======================  ======  ===========  ==========================================
Address   Name                    Access  Reset        Content
========  ======================  ======  ===========  ==========================================
0x20000   SPY_CONTROL             RW      0x00000000   [0] FREEZE, stop both rings after their
                                                       current event
0x20004   SPY_STATUS              R       0x00000000   frozen, domain resets, write slots and
                                                       held slots, see below
0x20008   SPY_INPUT_NEWEST        R       0x00000000   [15:0] newest input event, [16] ring holds
                                                       an event
0x2000C   SPY_OUTPUT_NEWEST       R       0x00000000   [15:0] newest output event, [16] ring holds
                                                       an event
0x20010   SPY_INPUT_DROPPED       R       0            records taken by the core and not kept
0x20014   SPY_OUTPUT_DROPPED      R       0            words taken by the lanes and not kept
0x20040   SPY_INPUT_EVENT0 to 7   R       0x00000000   descriptor of input slot s, at
 to                                                    0x20040 + 4s
0x2005C
0x20060   SPY_OUTPUT_EVENT0 to 7  R       0x00000000   descriptor of output slot s, at
 to                                                    0x20060 + 4s
0x2007C
0x24000   SPY_OUTPUT              R       \-           word n of output slot s, bits 31:0 at
 to                                                    0x24000 + 0x400 × s + 8 × n, bits 63:32
0x25FFC                                                4 bytes higher
0x28000   SPY_INPUT               R       \-           record r of input slot s, bits
 to                                                    32w + 31 : 32w at 0x28000 + 0x1000 × s +
0x2FFFC                                                0x20 × r + 4w, w from 0 to 4
========  ======================  ======  ===========  ==========================================

Every other address from 0x20000 to 0x3FFFF answers error, and so do writes
to every register but SPY_CONTROL.

8.1 Rings
---------

Each ring has eight slots of 128 entries, and each event takes the next
slot in turn. The input ring keeps a record when the core takes it from the
record queue, so it never holds the queue back. A START record opens an
event, an END record closes it, and records outside an event are not kept.
An entry of the input ring is a record in the format of the specification,
section 9.1. It is stored as the 2-bit type above the 150 data bits, so
word 4 holds the type in bits 23:22 and data bits 149:128 in bits 21:0. The output ring
keeps a word when the lanes take it. The header opens an event and the
first idle slot after it closes the event. Entries past 128 in one event
are dropped and set the overflow bit.

A START that finds an event still open closes that event, which then counts
as incomplete. A core reset empties the input ring and a transmit reset the
output ring.

A host reset leaves both rings as they were. FREEZE keeps its value, a
frozen ring stays frozen with its contents and descriptors, and a running
ring goes on. Only the power-up reset clears FREEZE. While the host domain
is in reset, a ring opens no new event, and the records of an event that
starts then are not kept. A frozen capture can therefore be read after the
host port has been restarted.

Every record that the core takes and the input ring does not keep counts
in SPY_INPUT_DROPPED. These are the records outside an event (between an
END and the next START), the records past 128 in one event, and the
records taken while the ring is stopped or frozen. The FILL record that
the core takes after power-up and after each reset of the link or core
domain lies outside any event and counts. SPY_OUTPUT_DROPPED
counts the output words that are not kept in the same way. A count is at
most 0.1 µs behind its ring. Both counts are cleared by a host reset and by
CONTROL bit 8 like the port counters, so the records dropped while the
host domain is in reset are not counted.

The SPY_STATUS bits are listed below.

=====  ==================  ====================================================
Bit    Name                Meaning
=====  ==================  ====================================================
0      INPUT_FROZEN        the input ring has stopped, its words can be read
1      OUTPUT_FROZEN       the output ring has stopped, its words can be read
2      CORE_IN_RESET       core domain in reset, the input ring is empty
3      TX_IN_RESET         transmit domain in reset, the output ring is empty
10:8   INPUT_SLOT          slot of the next input event, the newest is one below
14:12  OUTPUT_SLOT         slot of the next output event
23:16  INPUT_HELD          input slot s holds an event in bit s
31:24  OUTPUT_HELD         output slot s holds an event in bit s
=====  ==================  ====================================================

The descriptor bits are listed below.

=====  ==================  ====================================================
Bit    Name                Meaning
=====  ==================  ====================================================
15:0   EVENT               event number from the START record or the header
23:16  COUNT               entries kept, 1 to 128
24     COMPLETE            the event was closed by its END record or by an
                           idle slot
25     OVERFLOW            entries past 128 were dropped
31     HELD                the slot holds an event, all other bits are 0 if not
=====  ==================  ====================================================

8.2 Freeze and Reads
--------------------

When FREEZE is set, each ring stops at the end of the event it is writing
and then sets its frozen bit. A ring that waits for an input event whose
END never comes closes that event as incomplete after 4,095 ``core_clk``
cycles (54.6 µs) without a record. While frozen, a ring keeps no entry and
its descriptors match its contents exactly. Clearing FREEZE clears both
frozen bits at once, and the rings start again at the next START record or
header.

A read of a ring word is answered as follows, in this order of precedence.

=======  ===================================================================
Status   Condition
=======  ===================================================================
error    the request is a write, the ring's domain is in reset, or the
         slot holds no event
busy     the ring is not frozen
ok       the word as it was written, from a frozen ring
=======  ===================================================================

A ring word read keeps ``reg_ready`` low for three ``reg_clk`` cycles while
the word is fetched, and a read that is refused is taken at once. The other
spy registers can be read at any time and always show one consistent state.
While a ring runs, the slot at its write slot can be refilled at any moment,
so its descriptor may describe an event that is being overwritten. Entries
of a slot beyond its COUNT hold older data.

9 PHY Management
================

The PHY is managed over MDC and MDIO with clause 22 frames. MDC is
``reg_clk`` divided by 32 (1.953 MHz) and idles low between frames. Every
frame has a preamble of 32 ones, the start bits 01, the operation (10 read,
01 write), the 5-bit PHY address, the 5-bit register address, two
turnaround bits and 16 data bits, each field sent most significant bit
first. The master changes MDIO on the falling edge of MDC and samples it
at the rising edge. The sample is taken two ``reg_clk`` cycles (32 ns)
before the rising edge, so the PHY may change MDIO from the edge on. For a write the master sends the turnaround as 1 then
0. For a read the master releases MDIO for both turnaround bits and the
data, and the PHY drives the second turnaround bit low and then the data.
Between frames MDIO is released and held high by the pull-up of the pad. A
frame starts within one MDC period of its command and takes 64 MDC periods
(32.8 µs).

The registers are listed below.

========  ============  ======  ===========  ====================================
Address   Name          Access  Reset        Content
========  ============  ======  ===========  ====================================
0x000E0   MDIO_COMMAND  RW      0x00000000   [15:0] write data, [20:16] register,
                                             [25:21] PHY address, [26] 1 read,
                                             0 write
0x000E4   MDIO_STATUS   R       \-           [15:0] data of the last read,
                                             [16] BUSY, [17] NO_ANSWER,
                                             [18] LINK_UP, [19] POLL_VALID
0x000E8   MDIO_POLL     RW      0x00000100   [4:0] PHY address polled,
                                             [8] poll enable
========  ============  ======  ===========  ====================================

A write of MDIO_COMMAND starts a frame. A write while a frame is running,
including a poll frame, is answered busy and changes nothing, and the host
repeats it. A read of MDIO_COMMAND returns the last command that was
taken. The MDIO_STATUS bits are listed below.

=====  ==============  ========================================================
Bit    Name            Meaning
=====  ==============  ========================================================
15:0   READ_DATA       data of the last read command
16     BUSY            a frame is running, from the cycle after the command
                       is taken until the end of its last MDC period
17     NO_ANSWER       the last read command found its second turnaround bit
                       high, and READ_DATA is then 0xFFFF
18     LINK_UP         bit 2 (link status) of register 1 from the last poll
19     POLL_VALID      a poll has completed since the host reset
=====  ==============  ========================================================

While the poll is enabled, register 1 of the PHY named in MDIO_POLL is read
every 2\ :sup:`19` ``reg_clk`` cycles (8.4 ms). A poll that is due while a
command frame runs starts after that frame. A poll frame changes only
LINK_UP and POLL_VALID, and a poll whose second turnaround bit is high
clears LINK_UP.

A host reset cuts a frame in progress, releases MDIO, and clears
MDIO_COMMAND and MDIO_STATUS. MDIO_POLL is a configuration register and
keeps its value. Note that the PHY is held in reset for 10 ms after a host
reset (section 6.7), so a frame sent in that time is not answered.

.. ===========================================================================
.. interface.rst  Ports, register map and host protocol
.. ===========================================================================

===============================
Janus DVL beamformer: interface
===============================

The host sees the beamformer as a QSPI target with a 32-bit byte address
space. Registers, calibration and weight tables, the result queue and the
beam capture buffer are mapped into it, and an active-low interrupt output
signals queue thresholds and errors. Every access is answered, either with
data or with an error status, and never stalls the port. The cards see two
LVDS uplink lanes and one LVDS downlink each. This document gives everything
that is visible at the pins and registers. The signal processing and the
record formats are in the specification (Janus DVL beamformer:
specification), and the clocks and resets in *Clocks and resets*.

1 Register map
==============

Addresses are byte addresses of 32-bit words. An address that is not word
aligned, or that lies outside the windows below, is answered with status
0x01 and counted in ERROR_COUNT. So is an offset of the register window
that the register table does not list.

1.1 Windows
-----------

The address space is divided as follows. The last column names the domain
whose reset makes the window refuse accesses with status 0x02.

=========================  ============  ====================================  ==========
Address                    Domain        Contents                              Refused in
=========================  ============  ====================================  ==========
0x0000_0000 - 0x0000_00FF  clk_ctl       control and status registers          see 1.2
0x0000_1000 - 0x0000_11FF  clk_ctl       calibration shadow table, 128 words   never
0x0000_2000 - 0x0000_27FF  clk_ctl       weight shadow table, 512 words        never
0x0001_0000 - 0x0001_FFFF  clk_ctl       result queue (every word read pops    queue,
                                         the next, section 1.6)                clk_est
0x0002_0000 - 0x0002_1FFF  clk_ctl       beam capture buffer, 2,048 words      clk_est
                                         (section 1.7)
=========================  ============  ====================================  ==========

1.2 Registers
-------------

Shadow registers (``sh``) take effect through COMMIT (specification section
6.3). Control registers act at once. The registers are reset only by the
power-on reset of clk_ctl, except those whose value comes from another
domain, which follow that domain. Bits not listed read 0, and writes to
them are ignored.

========  ================  ======  ===========  ===========================================
Offset    Name              Access  Reset        Contents
========  ================  ======  ===========  ===========================================
0x000     ID                R       0x4A4E_5331  design identifier
0x004     STATUS            R       note 1       fields in section 1.3
0x008     CONTROL           RW      0            fields in section 1.3
0x00C     COMMIT            R/W     0            write: commit. Read: COMMIT_COUNT
0x010     START_INDEX       RW      0            [29:0] baseband index of the first ping
0x014     TIMEBASE          R       0            current card sample index n
0x018     QUEUE_LEVEL       R       0            [14:0] committed words in the result queue
0x01C     PINGS_DROPPED     R       0            [15:0] whole pings dropped for lack of room
0x020     IRQ_STATUS        R/W1C   0            fields in section 4
0x024     IRQ_ENABLE        RW      0            [5:0] same bits, IRQ_N is low while any
                                                 enabled bit is set
0x028     QUEUE_THRESHOLD   RW      0            [14:0] words, 0 disables bit 0 of IRQ_STATUS
0x02C     ERROR_COUNT       R       0            stray, refused and busy accesses
0x030     LAST_ERROR_ADDR   R       0            address of the latest error
0x034     LAST_ERROR        R       0            [7:0] status of the latest error,
                                                 [8] 1 for a write
0x038     VERSION           R       0x0001_0004  image release, [31:16] major,
                                                 [15:0] minor (1.2)
0x040     PERIOD            RW sh   4800         [23:0] baseband samples
0x044     TX_LENGTH         RW sh   64           [11:0]
0x048     BLANKING          RW sh   64           [11:0]
0x04C     CELLS             RW sh   128          [8:0]
0x050     CELL_LENGTH       RW sh   16           [6:0]
0x054     WINDOW            RW sh   16           [8:0]
0x058     CODE_LENGTH       RW sh   16           [6:0]
0x05C     LAG_RATIO         RW sh   0            [1:0], Ll/Ls = 2, 3, 4, 8
0x060     CODE_LO           RW sh   0            code bits 31:0, bit i for sample i
0x064     CODE_HI           RW sh   0            code bits 63:32
0x068     GAIN              RW sh   0            [3:0]
0x06C     SOUND_SPEED       RW sh   24000        [15:0] 1/16 m/s
0x070     CAPTURE_PING      R       0            [15:0] ping number, [25:16] words per beam
                                                 of the captured ping (section 1.7)
0x074     CAPTURE_COMMIT    R       0            commit count of the captured ping
0x080+4k  CARD_COUNTERS[k]  R       0            card k = 0 to 7, each field saturating:
                                                 [15:0] failed checks of locked lanes,
                                                 [23:16] losses of card lock,
                                                 [31:24] pings with the card dropped
                                                 before the window end (specification 3.9)
========  ================  ======  ===========  ===========================================

Note 1: STATUS reads the live state, 0x0000_0700 while the PLL is unlocked
after power-on.

The access types are defined as follows.

======  ======================================================================
Access  Meaning
======  ======================================================================
R       read only, a write is answered with status 0x01 and has no effect
RW      read and write, a read returns the last value written
R/W     a write and a read act differently, as described for the register
R/W1C   a write of 1 clears the bit, a write of 0 leaves it
sh      shadow register, a read returns the shadow and never the applied
        value, which the ping header carries instead
======  ======================================================================

The shadow registers reset to a legal configuration (N = 2,048, 1,500 m/s)
that the sequencer runs with commit count 0 until the first COMMIT is
applied. Their ranges are in specification section 6.2.

Reads of TIMEBASE are refused while the PLL is unlocked. Reads of
CARD_COUNTERS are refused while clk_dp is in reset, reads of PINGS_DROPPED,
CAPTURE_PING and CAPTURE_COMMIT while clk_est is in reset, and reads of
QUEUE_LEVEL while the queue is in reset (section 6). The counters of CARD_COUNTERS are cleared by a reset of
clk_dp and reach clk_ctl through a mirror that is refreshed every 1,024
clk_dp cycles (8.5 us). The dropped-ping count of a card moves when the
dropout tracker sends the trailer that flags the card, about 31 card
samples after the window end and before the last cell of the ping. A field that has reached its maximum (0xFFFF or 0xFF) holds it
until that reset. The events that each field counts are given in
specification section 3.9.
PINGS_DROPPED saturates at 0xFFFF and is cleared only by a reset of clk_ctl.
ERROR_COUNT saturates.

1.3 STATUS and CONTROL
----------------------

The STATUS fields are listed below.

=======  =================  ==============================================================
Bits     Name               Meaning
=======  =================  ==============================================================
0        PLL_LOCKED         PLL lock, through a two-flop synchronizer
1        COMMIT_BUSY        a write to COMMIT would be refused busy (specification 6.3)
2        RUNNING            RUN is set and clk_dl is not in reset
3        CONFIG_ERROR       the latest cut-off rejected a snapshot, or START_INDEX was
                            late, cleared when a cut-off takes a snapshot
4        HISTORY_TAG_ERROR  a history read found a wrong tag, sticky until a clk_dp reset
5        COPY_BUSY          the COMMIT copy runs, table writes are refused busy
6        CAPTURE_DONE       the capture of the latest arming has been written,
                            cleared by arming (section 1.7)
11:8     in reset           clk_dp, clk_est, clk_dl, result queue (bit 8 to bit 11).
                            Bit 11 shows the queue reset of CONTROL bit 7 only
23:16    cards locked       bit k for card k (specification 3.6)
31:24    cards dropped      bit k for a card dropped in the current ping
=======  =================  ==============================================================

The CONTROL fields are listed below. Bits 7:1 read 0 and act when written
with 1.

=======  =================  ==============================================================
Bits     Name               Effect of a write
=======  =================  ==============================================================
0        RUN                1 starts pings at START_INDEX, 0 stops them after the pings
                            that have begun or had their cut-off (specification 6.1)
1        CAPTURE            1 arms the beam capture and clears CAPTURE_DONE
                            (section 1.7)
4        reset clk_dp       1 resets clk_dp and both sides of its crossings
5        reset clk_est      1 resets clk_est and both sides of its crossings
6        reset clk_dl       1 resets clk_dl except the timebase and the ping schedule
7        reset queue        1 flushes the result queue on both sides
=======  =================  ==============================================================

A reset bit written while its domain is already in reset is ignored. What
each reset does is given in *Clocks and resets* section 3, and its
effect at the ports in section 6 below. A reset lasts until STATUS bit 8 to
11 reads 0 again, normally less than 2 us.

1.4 COMMIT
----------

A write to COMMIT, with any data, copies the shadow registers to the
snapshot, starts the table copy, increments COMMIT_COUNT and sets
COMMIT_BUSY and COPY_BUSY (specification section 6.3). It is refused with
status 0x04 while COMMIT_BUSY is set or a cut-off request is being taken,
and with status 0x02 while clk_dl or clk_dp is in reset, which takes
precedence when both apply. COMMIT_BUSY also covers a cut-off request held
over a clk_dp reset, and a cut-off whose report was lost until the apply
timer of specification section 6.3 ends it. A refused COMMIT changes
nothing. COMMIT_COUNT is 32 bits wide, wraps, and starts at 0. The header of a ping carries the
count of the configuration that the ping runs (specification section 8.3).

1.5 Tables
----------

Calibration word e at 0x1000 + 4e is ``{cr, ci}`` (specification section
4.2). Weight word ``128*b + e`` at 0x2000 + 4 (128b + e) holds the Q1.15
weight of element e in beam b in bits 15:0, and bits 31:16 read 0. Both
tables can be read at any time. Writes are refused with status 0x04 while
COPY_BUSY is set. The shadow tables are set by the bitstream to
calibration 0x4000_0000 (gain 1.0) and weight 0x7FFF for all entries, and
no reset changes them. The two banks in clk_dp that hold the snapshot and
active copies are not given these values yet. They start at zero in the
device (unknown in simulation), so a ping that runs before the first COMMIT
has been applied uses zero calibration and weights.

1.6 Result queue window
-----------------------

Every word read in the window is the next queue word, whatever its address
within the window. The queue holds the records of specification section 8
in order, and the write side publishes whole records only. Writes to the
window are answered with status 0x01. The read pointer moves by the words
that the host has received (section 2.4), so a read that is cut short
loses nothing.

1.7 Beam capture window
-----------------------

Word ``512*b + i`` of the window holds beam output ``mw + i`` of beam b as
``{I[15:0], Q[15:0]}``, i = 0 to 511, where ``mw`` is the receive window
start of the captured ping (specification section 6.1). The words are the
beam samples that the autocorrelator of beam b takes, after the beam
clamp. The clamp flag is not stored.

A write of 1 to CONTROL bit 1 arms the capture and clears CAPTURE_DONE.
The write also loads RUN from bit 0, so a host that keeps pings running
writes 0x3. The next ping whose header reaches clk_est after that write
stores its first ``min(N, 512)`` outputs of each beam and then sets
CAPTURE_DONE. A ping counts as reaching clk_est when the first header word
of any beam is taken from its beam stream. A ping that any beam has begun
when the arming arrives is skipped whole, so all four beams always hold
the same ping. The arming reaches clk_est within 0.5 us of the last SCK
edge of the CONTROL write. A ping whose header comes within that time may
be captured or skipped.

The beams are never more than one ping apart in their streams, and each
counts the pings that it has begun. The capture starts when a beam takes
the first header word of a ping that no other beam has begun, whatever
ping the other beams are still finishing. A beam still inside the older
ping stores from its own next header. After a lost trailer, the aborted
trailer of one ping and the header of the next follow each other in every
beam stream (specification section 9), so one beam can take the new header
while another is still before the old trailer, and the new ping is
captured all the same.

CAPTURE_DONE is set when every beam has stored 512 outputs or ended its
ping, so a ping longer than 512 outputs sets it about 0.87 ms after its
window start (512 outputs and the read lag of specification section 5.5).
Words beyond N keep their old values, and the bitstream sets every word
to 0. A ping that the result queue drops for lack of room is captured all
the same, because the capture takes the beam streams ahead of the queue.

CAPTURE_PING and CAPTURE_COMMIT name the captured ping. They hold the
ping number and the commit count of its header (specification section
8.3) and the number of words that each beam wrote, ``min(N, 512)``, so
words ``512*b + i`` with i at or above that number are left from earlier
captures. Both registers are loaded in the clk_ctl cycle that sets
CAPTURE_DONE and are valid while it is set. They keep their values until
the next capture sets CAPTURE_DONE again, also through a clk_est reset,
and read 0 after a clk_ctl reset.

The window can be read at any time outside a clk_est reset, in bursts of
any length at consecutive addresses. After CAPTURE_DONE every word is
stable until the next arming. Before it, a word can read its old value,
its new value or, if the read meets the write of that word, an undefined
value. Writes to the window are answered with status 0x01.

The collisions of an arming with a capture, a reset or a COMMIT are given
in section 5.

1.8 Status codes
----------------

An access ends with one of the status codes below. A read carries the
status of its first word in band (section 2.3). A code other than 0x00
increments ERROR_COUNT, records LAST_ERROR_ADDR and LAST_ERROR, and sets
IRQ_STATUS bit 5.

======  ========  ===========================================================
Code    Name      Cause
======  ========  ===========================================================
0x00    ok        access done
0x01    unmapped  address outside every window, not word aligned, a write
                  to a read-only register or window, or an unknown command
0x02    refused   the logic behind the address is in reset, or the response
                  was not ready at the status edge
0x04    busy      a COMMIT while COMMIT_BUSY, or a table write while COPY_BUSY
======  ========  ===========================================================

A word read from an empty queue is not an error (section 2.4).

2 QSPI protocol
===============

The port is SPI mode 0 with every phase on IO3..IO0, most significant
nibble first. Rising SCK edges are counted from 1 after CS_N falls.

===========  ==============================================================
Edges        Phase
===========  ==============================================================
1-2          command, 0xEB read or 0x02 write
3-10         32-bit byte address
read 11-26   16 dummy clocks, data lines released by the host after edge 10
read 27-28   status byte, sampled by the host
read 29-     data words, 8 nibbles each
write 11-    data words, 8 nibbles each, a word takes effect after its
             8th nibble, a partial word is discarded
===========  ==============================================================

The target drives IO3..IO0 from rising edge 26 until CS_N rises. Response
nibble k (k = 0 and 1 the status byte) is launched on rising edge 26 + k
and sampled by the host on rising edge 27 + k. Consecutive words go to
consecutive addresses, except in the result queue window, where every word
is the next queue word and the address does not advance, so the whole
burst reads the queue. A queue word counts as read when the host's
sampling edge of its last nibble has occurred. Words read from an empty
queue are 0 and do not count.

The host drives command, address and write data on the falling edge, and
the target samples them on the rising edge. A command other than 0xEB and
0x02 makes the target ignore the rest of the transaction and leave the data
lines undriven. It is counted on edge 2, with status 0x01, address 0 and
LAST_ERROR bit 8 clear, even when CS_N rises right after that edge.

2.1 Response launch
-------------------

Read data are launched on the rising SCK edge, one bit period ahead of the
edge on which the host samples them. Bank 4 has no clock-capable pin, so
SCK reaches the IO registers through general routing and the primary clock
network, and the half period at 50 MHz would not cover that delay and the
output buffer. A full period does. The host therefore sees a nibble that is
valid for one whole SCK period before its sampling edge, and held after it
by the minimum SCK to pad delay. The budget is in *Budgets*
section 5.

2.2 Dummy clocks
----------------

The 16 dummy clocks cover the fetch of the first word, which runs as
follows after the last address nibble is sampled on edge 10.

=====================================================  =====================
Step                                                   Time
=====================================================  =====================
Address request to clk_ctl through a two-flop          at most 3 clk_ctl
synchronizer                                           cycles
Register bus access, from request to acknowledge       at most 5 clk_ctl
                                                       cycles
Write of data and status into the prefetch FIFO        1 clk_ctl cycle
Routing of the request and the FIFO pointer            5 ns, assumed until
                                                       the routed figure
Total                                                  230 ns
=====================================================  =====================

The FIFO write pointer reaches the SCK domain through a two-flop
synchronizer clocked by SCK. It must be stable before edge 24 so that the
status nibble can be loaded on edge 26, which leaves 14 SCK periods from
edge 10. The rule therefore holds for any SCK period of at least 230 ns /
14 = 16.4 ns (61 MHz). At 50 MHz it has 50 ns, two clk_ctl cycles, of
margin. A slower SCK, or one that pauses while CS_N is low, only lengthens
the 14 periods, so there is no lower limit on the SCK frequency. Later
words of a burst are fetched while earlier ones are shifted out. One access
every 5 clk_ctl cycles (125 ns) is faster than one word every 8 SCK periods
(160 ns at 50 MHz), so a burst never runs dry while the data are there.

If the first word is not in the prefetch FIFO at edge 26, which happens
only while clk_ctl is in its power-on reset or above the SCK limit, the
status byte is 0x02 and all data words of the transaction are 0.

2.3 Status byte
---------------

The status byte is the code of section 1.8 for the first word of the read.
The first word is fetched once the address is complete on edge 10, and an
error of that word is counted then, even when CS_N rises before the status
byte is sent. Each later word of a burst is decoded on its own address. A
word that meets an error, the first one included, reads as 0. A later word
that meets an error is counted as an error, and the status byte does not
show it, so a host that needs per-word status reads
LAST_ERROR after the burst. Later words are fetched ahead of the pins, and
the error of such a word is counted, and IRQ_STATUS bit 5 set, only once
the host has received the word. A word that was fetched but cut off by CS_N
before it was sent counts no error.

2.4 Queue reads
---------------

The queue is read by peeking. The prefetch engine fetches words ahead from
the peek pointer and never moves the committed read pointer. The front end
counts the queue words whose last nibble has been sampled in a Gray-coded
counter in the SCK domain that no CS_N reset touches. When clk_ctl sees
CS_N high it adds the words counted since the last transaction to the
committed pointer and reloads the peek pointer from it. The rules that
follow are listed below.

* A word cut by CS_N before the sampling edge of its last nibble does not
  count and is the first word of the next queue read.
* Prefetched words that the host did not take stay in the queue.
* Once a read has met an empty queue, every later word of that transaction
  is 0 and does not count, even if words arrive meanwhile. With whole
  records published, a transaction therefore returns whole records
  followed by zeros unless the host cuts it.
* A queue reset that begins during a read voids the count of that
  transaction, whose words are flushed with the rest of the queue.

QUEUE_LEVEL is updated within 7 clk_ctl cycles (175 ns) after CS_N rises.

2.5 CS_N
--------

CS_N high clears and holds the front end (bit counter, shifters, phase,
response state and the output enable of qspi_io) and the read side of the
prefetch FIFO asynchronously, and CS_N low releases them without a
synchronizer, because SCK runs only inside a transaction. The host's CS_N
setup time to the first SCK edge is the release margin (*Clocks and
resets* section 2.3). The registers that hand a transaction to clk_ctl
(start toggle and address, write word, the counts of queue words sent and
of words delivered) are outside this reset and are cleared only by the
power-on reset of clk_ctl.

clk_ctl ends a read when CS_N high has passed its two-flop synchronizer
and one more stage. The extra stage lets the count of queue words sent
reach clk_ctl up to one clk_ctl period after CS_N and still be committed
(*Clocks and resets* section 2.4). A CS_N high pulse too short to be seen
ends the read at the start of the next transaction instead, which the
fetch time of section 2.2 already allows for. clk_ctl empties the prefetch
FIFO by clearing its write pointer at the start of every transaction and
at the end of every read, while the read pointer is held at zero by CS_N
or has not moved yet.

2.6 Host timing
---------------

The host must meet the figures below at the pins of the device.

==============================================  ==========  ===========
Parameter                                       Min         Max
==============================================  ==========  ===========
SCK period                                      20 ns
CS_N low to the first rising SCK edge           10 ns
Last rising SCK edge to CS_N high               10 ns
CS_N high time                                  50 ns
Host drive of IO after the falling SCK edge     0 ns        7 ns
Host setup before the rising SCK edge (read)                2.0 ns
Host hold after the rising SCK edge (read)                  1.5 ns
==============================================  ==========  ===========

The read setup and hold limits are the host figures assumed in the budget
of *Budgets* section 5, which leaves the rest of the period for
the routed clock tree delay.

3 Ports
=======

The top level ``bf_top`` has the ports below. A differential port is named
by its true leg only, and the complement pin is implied by the LVDS
buffer. Pins, banks, drive and slew settings are in *Pin and bank plan*.

=================  =====  =====  =============  ==============  ===================================
Port               Dir    Width  I/O standard   Clock           Function
=================  =====  =====  =============  ==============  ===================================
osc_40m            in     1      LVCMOS33       is a clock      40 MHz oscillator, A12 (PCLKT0_0),
                                                                bank 0
card_clk_p[7:0]    in     8      LVDS, 100 ohm  is a clock      forwarded 153.6 MHz clock of card k,
                                 on-chip                        dedicated PCLKT pair
card_data_p[15:0]  in     16     LVDS, 100 ohm  card_clk_p[k]   307.2 Mb/s lanes, lane 2k + l is
                                 on-chip                        lane l of card k
card_dl_p[7:0]     out    8      LVDS           clk_dl          96 Mb/s downlink of card k, A/B pair
dl_clk_p[1:0]      out    2      LVDS           clk_dl_fwd      forwarded 48 MHz at 90 degrees,
                                                                0 left (cards 0 to 3), 1 right
qspi_sck           in     1      LVCMOS33       is a clock      QSPI clock, up to 50 MHz, bank 4
qspi_cs_n          in     1      LVCMOS33       asynchronous    QSPI select, resets the front end
qspi_io[3:0]       inout  4      LVCMOS33       qspi_sck        QSPI data
irq_n              out    1      LVCMOS33       clk_ctl         interrupt, active low, push-pull
=================  =====  =====  =============  ==============  ===================================

Cards 0 to 3 use banks 6 and 7 and cards 4 to 7 banks 2 and 3, all at
VCCIO 2.5 V. qspi_io is driven only from edge 26 of a read until CS_N
rises. irq_n is high while clk_ctl is in reset. A clk_dl reset by CONTROL
bit 6 never cuts a downlink frame. The frame in flight ends whole, and each frame loaded
while the serializer sees the reset is 40 low bits, so the cards see no
sync byte then (*Specification* section 10). The forwarded clocks keep
running.

4 Interrupts
============

IRQ_STATUS holds the interrupt sources listed below. IRQ_N is low while
``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is a registered clk_ctl output
that falls within 2 clk_ctl cycles of the bit being set and rises within 2
cycles of the last enabled bit being cleared.

=====  ==================  ==================================================
Bit    Source              Set when
=====  ==================  ==================================================
0      queue threshold     QUEUE_LEVEL >= QUEUE_THRESHOLD and the threshold
                           is not 0. Not sticky, it follows the condition,
                           and a write of 1 has no effect
1      ping complete       a trailer, normal or aborted, is counted in
                           QUEUE_LEVEL
2      ping dropped        PINGS_DROPPED increments
3      card dropout        a card is dropped during a ping (specification
                           3.5), at each drop
4      config error        a cut-off rejects a snapshot, or START_INDEX is late
5      access error        an access ends with a status other than 0x00
=====  ==================  ==================================================

Bit 3 is set for every drop of a card in a ping that clk_dp runs, a drop
at the first sample of a ping and one after the receive window included,
within 2 clk_dp and 4 clk_ctl cycles after the release that drops the
card. A card that is missing at the start of every ping sets it at every
ping. Bit 1 is set within 2 clk_ctl cycles after QUEUE_LEVEL first counts the
trailer, and never before the trailer can be read. If an event and a write
of 1 to the same bit fall in one clk_ctl cycle, the bit stays set.

5 Collisions and ordering
=========================

The host port serves one access at a time, in the order of the host's
transactions. The writes of a transaction have taken effect before a later
read is fetched. The outcome is specified below wherever two requests can
meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - COMMIT while the table copy of an earlier COMMIT runs
     - Refused with status 0x04, nothing changes.
   * - COMMIT between the cut-off and the report of its ping from clk_dp
     - Refused with status 0x04. The sequencer applies at most one snapshot
       per ping.
   * - COMMIT accepted a few cycles before clk_ctl accepts the cut-off
     - Its copy runs at the cut-off, so it is not eligible. It applies at
       the following ping.
   * - Two commits before one ping
     - The later one applies if its copy ends before the cut-off, otherwise
       the ping keeps the previous configuration and the later one applies
       at the next ping. The count of the earlier commit never appears in a
       header.
   * - Table write during the copy
     - Refused with status 0x04. The copy takes the tables as they were at
       COMMIT.
   * - Table write between the cut-off and the report of its ping
     - Accepted into the shadow. It affects nothing until the next COMMIT.
   * - Table read during the copy
     - Accepted. The host and the copy read the same shadow word, in either
       order.
   * - Shadow register write after COMMIT
     - Accepted. The snapshot was taken at COMMIT.
   * - COMMIT while clk_dl or clk_dp is in reset
     - Refused with status 0x02.
   * - COMMIT accepted after a clk_dp reset
     - The reset ends COMMIT_BUSY, so the COMMIT is accepted in the first
       cycle after it, unless a cut-off request is held. If its copy ends
       before the next cut-off, it applies at the first ping after the
       reset. This is the one case in which that ping does not run the
       configuration applied before the reset (section 6).
   * - clk_dp reset between a cut-off answer and the descriptor's arrival
       in clk_dp
     - The descriptor is dropped. The ping keeps its ping number and moves
       the schedule on by the answered PERIOD but writes no word, the
       snapshot is discarded, and the next ping runs the applied
       configuration from its own bank, unless the row above applies
       (specification section 6.3).
   * - Cut-off request while clk_dp is in reset
     - Held and answered in the first clk_ctl cycle after the reset.
       COMMIT_BUSY is set meanwhile, so a COMMIT in that cycle is refused
       with status 0x04. A clk_dl reset drops the held request.
   * - Cut-off whose answer or descriptor a clk_dl reset has lost
     - COMMIT is refused with status 0x04 until the apply timer ends
       COMMIT_BUSY, 4,096 clk_ctl cycles after the cut-off. The snapshot of
       the lost answer is not applied and is taken at the next cut-off.
   * - Cut-off while the previous one is still open (after such a clk_dl
       reset)
     - Answered with the open answer under a new tag, and the apply timer
       restarts. COMMIT is refused with status 0x04 until the report that
       carries the new tag arrives or the timer ends.
   * - RUN cleared and set again within the apply timer of a cut-off whose
       answer a clk_dl reset has lost
     - The first cut-off of the restarted schedule finds the lost one open
       and repeats its answer, with the configuration and commit count
       taken at the lost cut-off. A COMMIT accepted just before the lost
       cut-off, whose copy ended only after it, is therefore not taken at
       the restarted cut-off either, unlike the row on a COMMIT accepted a
       few cycles before the cut-off. It applies at the cut-off after.
   * - Queue read while the queue, or clk_est, is in reset
     - Refused with status 0x02, the words read 0 and none counts.
   * - Queue reset during a queue read
     - The words already sent and the rest of the queue are flushed, and the
       transaction counts nothing (section 2.4).
   * - Queue read cut by CS_N
     - Only words whose last nibble was sampled count.
   * - Queue read of an empty queue
     - Status 0x00, words 0, not counted.
   * - Write of 1 to an IRQ_STATUS bit in the cycle its event sets it
     - The bit stays set.
   * - QUEUE_THRESHOLD written below QUEUE_LEVEL
     - Bit 0 of IRQ_STATUS follows in the next cycle.
   * - START_INDEX written while RUN is set
     - No effect until RUN is cleared and set again.
   * - RUN cleared and set again
     - A ping that has begun completes. A START_INDEX less than
       ``TX_LENGTH + BLANKING + N + 64`` samples after the start of the
       last ping that began is late, also across a clk_dl reset, sets
       CONFIG_ERROR and starts no ping (specification section 6.1).
   * - CONTROL write setting several reset bits
     - The resets start together and end independently.
   * - Capture armed while a capture is being written
     - The capture in progress completes without setting CAPTURE_DONE,
       which the new arming has cleared. The next ping is captured and then
       sets it. Words of the earlier ping beyond the N of the next one
       stay.
   * - Capture armed twice before a ping header
     - One capture, which sets CAPTURE_DONE for the later arming.
   * - Capture armed while CAPTURE_DONE is set
     - CAPTURE_DONE clears at once, and the buffer keeps its words until
       the next ping overwrites them.
   * - Capture window read during a capture
     - Each word reads old, new or, if the read meets the write of that
       word, undefined. The order is free (section 1.7).
   * - Capture window read with CAPTURE_DONE set
     - The words of the captured ping, and old values beyond its N.
       CAPTURE_PING and CAPTURE_COMMIT name that ping and its word count.
   * - COMMIT while a capture is armed or being written
     - Accepted. The captured ping runs the configuration that its header
       carries, and its N sets how many words are written.
   * - clk_dp reset during a capture
     - The ping is cut, CAPTURE_DONE stays clear and the capture stays
       armed for the next whole ping. Words that the cut ping wrote stay
       where the next ping does not overwrite them.
   * - clk_est reset while a capture is armed or being written
     - CAPTURE_DONE stays clear. The arming is sent to clk_est again when
       the reset ends, and the first ping whose header follows is
       captured.
   * - clk_est reset with CAPTURE_DONE set
     - CAPTURE_DONE stays set and the words, CAPTURE_PING and
       CAPTURE_COMMIT stay. The two registers are refused with status 0x02
       during the reset.
   * - Capture armed while clk_est is in reset
     - Accepted. The arming waits in clk_ctl, and the first ping whose
       header follows the reset is captured.

6 Ports during resets
=====================

No port accepts a transfer while the logic behind it, or the far side of
its crossing, is in reset. The table below gives what the host sees for a
reset of each domain alone, in the middle of traffic, and for an access in
the first clk_ctl cycle in which the STATUS reset bit reads 0 again.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - During the reset
     - First access after it
   * - clk_dp
     - CARD_COUNTERS and COMMIT refused with 0x02, table writes accepted.
       The open ping ends with an aborted trailer and the snapshot is
       discarded. A cut-off request that arrives now is held. Cards relock
       (about 3.5 ms) and are dropped whole from every ping until they
       have.
     - CARD_COUNTERS reads 0 with status 0x00. COMMIT is accepted, unless a
       cut-off request was held, which is answered in this cycle and makes
       COMMIT refused with 0x04 until the report of its ping. The first
       ping whose cut-off follows the reset runs with the applied
       configuration, unless a COMMIT accepted after the reset has been
       copied before that cut-off (section 5).
   * - clk_est
     - Queue window, QUEUE_LEVEL, PINGS_DROPPED, CAPTURE_PING,
       CAPTURE_COMMIT and capture window reads refused with 0x02. The queue is flushed and the open ping is lost
       without a trailer. A capture in progress is lost (section 5).
     - QUEUE_LEVEL reads 0 and PINGS_DROPPED its count from before the
       reset, both with status 0x00. The queue holds nothing until the
       header of the next ping. The capture window reads with status 0x00,
       and CAPTURE_DONE, CAPTURE_PING and CAPTURE_COMMIT keep their
       values.
   * - clk_dl
     - COMMIT refused with 0x02. No cut-off is made, so a ping whose
       cut-off falls in the reset does not run, nor does a ping whose answer
       had not arrived. A ping whose descriptor had left runs (with the
       exception in *Clocks and resets* section 3.2), and the ping in
       progress in the beam path completes.
     - COMMIT is accepted, unless a cut-off whose answer the reset lost is
       still open, in which case it is refused with 0x04 until the apply
       timer ends (section 5). The next ping on the schedule runs, with
       ping number 0.
   * - queue
     - Queue window and QUEUE_LEVEL refused with 0x02. The queue is flushed
       and its writer discards until the next header.
     - QUEUE_LEVEL reads 0 with status 0x00, and a queue read returns
       zeros that do not count, or the next header.
   * - PLL lock loss
     - TIMEBASE refused, and the ports behind clk_dp, clk_est or clk_dl
       refused as above.
     - The timebase restarts at 0. With RUN set the sequencer starts as if
       RUN had just been set.
   * - card clock loss
     - Nothing at the host port. The card is dropped from its first missing
       frame, and its lock-loss counter counts if the card was locked.
     - The card rejoins at the first ping whose first frame is good.
   * - CS_N high
     - The front end holds, and nothing is accepted.
     - A transaction whose first SCK edge comes at the minimum CS_N setup
       is served in full.
   * - clk_ctl (reconfiguration)
     - Reads answer status 0x02 and writes are lost, and neither is counted
       (*Clocks and resets* section 3.5).
     - Served with status 0x00. Every register reads its reset value
       (ERROR_COUNT and COMMIT_COUNT 0, RUN clear). Pings start again once
       the host has written the configuration, committed it and set RUN.

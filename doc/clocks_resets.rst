.. ===========================================================================
.. clocks_resets.rst  Clock plan, crossings and reset plan
.. ===========================================================================

========================================
Janus DVL beamformer: clocks and resets
========================================

A 40 MHz oscillator clocks the control domain directly and is the reference
of one EHXPLLL, which makes the datapath, estimator and downlink clocks.
Each card brings its own forwarded clock, and the host brings the QSPI
clock. No clock is divided in the fabric. Logic at a lower rate runs on a
clock enable, and a port at such a rate carries its strobe (``rel_valid``,
``bus_valid`` and the FIFO valid signals of *RTL structure and interfaces*).
nextpnr does not time a path between two clocks, so each crossing is
treated as asynchronous, even between outputs of the PLL, and is built from
one of the structures in section 2.

1 Clocks
========

1.1 Clock table
---------------

The clocks of the design are listed below.

==============  ===========  ======================  ========================================
Clock           Frequency    Source                  Logic
==============  ===========  ======================  ========================================
clk_ctl         40 MHz       osc_40m, A12            register bus, host port back end, queue
                                                     read side, reset control
clk_dp          120 MHz      PLL CLKOP               link receiver back ends, demodulators,
                                                     element bus, beam units, generator
clk_est         80 MHz       PLL CLKOS               autocorrelators, result writer, queue
                                                     write side, capture buffer write side
clk_dl          48 MHz       PLL CLKOS2              sequencer, timebase, downlink data
clk_dl_fwd      48 MHz, 90   PLL CLKOS3              the ODDRX1F of the two forwarded
                degrees                              downlink clocks only
clk_card[k]     153.6 MHz    card_clk_p[k], PCLKT    IDDRX1F, deserializer and FIFO write side
                             pair                    of card k
qspi_sck        to 50 MHz    qspi_sck, bank 4        QSPI shifter and protocol front end
==============  ===========  ======================  ========================================

clk_ctl keeps running while the PLL is unlocked, so the host can always
read STATUS. qspi_sck runs only while CS_N is low. clk_dl_fwd clocks only
the two ODDRX1F whose inputs are the constants 1 and 0, so no data cross
between clk_dl and clk_dl_fwd. The skew between the two at the pins is set
by their clock trees and is part of the downlink timing.

1.2 PLL settings
----------------

The EHXPLLL is set as follows. CPHASE counts whole VCO periods and FPHASE
eighths of a VCO period, and an output is at zero phase with CPHASE equal
to its divider less one. This convention is the one of the LiteX ECP5 PLL
generator. The Project Trellis PLL calculator (ecppll) uses another
reference point but gives the same offset between two outputs of equal
divider, which is the only offset that matters here, because every other
pair of PLL clocks is crossed as asynchronous. Both are public tool
sources, used because the vendor guide (ECP5 and ECP5-5G sysCLOCK PLL/DLL
Design and Usage Guide) was not available here, so the phase fields are
assumed. The 90 degree offset must be measured at the pins before release.

====================  ==========  =============================================
Parameter             Value       Result
====================  ==========  =============================================
CLKI_DIV              1           phase detector at 40 MHz
CLKFB_DIV             3
FEEDBK_PATH           INT_OP      CLKOP divider fed back inside the PLL,
                                  VCO = 40 MHz x 3 x 4 = 480 MHz
CLKOP_DIV             4           clk_dp, 120 MHz
CLKOP_CPHASE          3           zero phase
CLKOS_DIV             6           clk_est, 80 MHz
CLKOS_CPHASE          5           zero phase
CLKOS2_DIV            10          clk_dl, 48 MHz
CLKOS2_CPHASE         9           zero phase
CLKOS3_DIV            10          clk_dl_fwd, 48 MHz
CLKOS3_CPHASE         11          2 VCO periods after clk_dl
CLKOS3_FPHASE         4           half a VCO period more
====================  ==========  =============================================

The offset of clk_dl_fwd from clk_dl is therefore 2.5 VCO periods, 5.208 ns,
which is a quarter of the 20.833 ns period. All FPHASE values not listed are
0. The VCO of 480 MHz lies in the 400 to 800 MHz range that the calculator
enforces (assumed, from the same source). ``bf_clocks`` fixes the PLL at
EHXPLL_UL, the one site whose reference input has a dedicated wire from the
oscillator pin (*Pin and bank plan* section 2.3).

1.3 Primary clocks
------------------

The design uses 14 of the 16 primary clock lines: clk_ctl, clk_dp,
clk_est, clk_dl, clk_dl_fwd, qspi_sck and the eight card clocks. The card
clocks enter on the dedicated PCLKT input pairs of banks 2, 3, 6 and 7, so
their insertion delay does not change with placement. qspi_sck enters on
bank 4, which has no clock-capable pin, and reaches the primary network
through general routing. Its delay enters the QSPI budget
(*Budgets* section 5).

The oscillator enters on A12 (PCLKT0_0), which has dedicated wires both to
the reference input of EHXPLL_UL and to the primary clock network, so the
same pin is the PLL reference and the source of clk_ctl. The PLL input pin
of bank 0 (A2) reaches the PLL but has no dedicated wire into the primary
network, so it is not used. Every clock goes through its own DCC.
``bf_clocks`` places one DCCA for each of clk_ctl, clk_dp, clk_est, clk_dl
and clk_dl_fwd, and nextpnr inserts one for each card clock and for
qspi_sck. The DCCAs keep the PLL reference on the pad net and every global
free of non-clock loads, because nextpnr 0.11.1 leaves a promoted global
that also feeds a non-clock pin unrouted, without an error, once the eight
globals that allow this are taken (``runs/pinout/``).

1.4 Hold
--------

nextpnr-ecp5 0.11.1 analyses hold after routing, for every register input
whose launching and capturing clock are the same edge of one clock. It also
analyses two clocks that it derives from one source through fabric logic,
and no others. It prints a hold section only when a path has a slack of
0 ns or less, so a clean run shows no hold line at all.
``flow/timing_report.py`` therefore takes the routed timing report after
the end of routing, together with the nextpnr version of the run, as the
proof that the analysis ran, and fails on any hold violation
(*Verification* section 2). The hold self-test (``make hold-selftest``)
shows both the violation and the missing analysis being caught.

The primary clock network is timed with no insertion delay and no skew.
Two flops at opposite corners of the die on one global clock show no skew
term, so the hold slack of a clock on the primary network is the shortest
data path less the hold time of its input. The margin that seed 2 of the
RTL of 892b350 leaves for the real skew of the primary network is listed
below, from ``flow/timing_report.py`` (``runs/full_device/timing.txt``).
Run D left 0.327 ns on clk_dp, at a DP16KD address input (hold 0.086 ns).

=================  ============  ======================================
Clock              Margin, ns    Worst input
=================  ============  ======================================
clk_dp, clk_est,   0.407         slice flop M input (hold 0.232 ns)
clk_dl, clk_ctl
sck                0.408         slice flop M input (hold 0.232 ns)
card_clk[k]        0.342         IOLOGIC data input (hold 0.258 ns)
=================  ============  ======================================

No skew figure for the primary network was found. The Trellis speed 8
timing database, which nextpnr uses, describes general routing only and
holds no delay or skew for the clock network, and the ECP5 and ECP5-5G
Family Data Sheet, where a skew figure for the primary clock would be
expected, was not available here. The margins are therefore not compared
with a figure.

Every hold-critical path is short. The least margin of the same run,
grouped by the distance in tiles between the driver of the last net and
the capturing register, is listed below. Every register input with less
than 0.6 ns of margin is fed from within 4 tiles, most from its own tile.

====================  ======  ======  ======  ======  =======  ==========
Distance, tiles       0       1, 2    3, 4    5 to 9  10 to    20 or more
                                                      19
====================  ======  ======  ======  ======  =======  ==========
card_clk[k], ns       0.342   0.466   0.645   0.705   0.932    1.590
Other clocks, ns      0.407   0.466   0.516   0.699   0.898    1.177
====================  ======  ======  ======  ======  =======  ==========

Hold therefore rests on the assumption that the skew of one primary clock
between two registers stays below the margin of their distance in this
table, from 0.34 ns within a tile to 1.17 ns at 20 tiles or more. A data
sheet figure for the skew over the whole device must be compared with these
margins before release.

The path classes that the analysis of nextpnr leaves out are covered as
follows.

=============================  ===============================================
Path class                     Covered by
=============================  ===============================================
Between two clocks             the structures of section 2, which do not rely
                               on hold. A synchronizer flop may go metastable
                               and is followed by a second one, and the data
                               of a held word or cdc_word are stable from two
                               destination periods before they are used until
                               the acknowledge returns
Input pins to IDDRX1F          the capture eye of *Budgets* section 6, which
                               takes the IDDRX1F setup and hold of 502 ps
QSPI inputs and CS_N           *Budgets* sections 5.3 and 5.4
QSPI outputs                   *Budgets* section 5.2, hold slack 7.52 ns
                               plus the primary network delay
Downlink outputs (ODDRX1F)     *Budgets* section 7. The card samples each
                               10.417 ns bit 5.208 ns after its launch, and
                               2.60 ns of hold are left for the device terms
                               that were not found
DELAYF controls (row 5)        pulses of 4 clk_dp cycles, routed delay below
                               one pulse (section 2.6)
Opposite edges of one clock    none exist. ``flow/timing_report.py`` fails on
                               any
Clocks related through logic   none exist. ``flow/timing_report.py`` fails on
                               any (below)
=============================  ===============================================

For two clocks related through fabric logic, nextpnr 0.11.1 adds the cell
delay between them to the hold slack where it must subtract it. A capture
clock that comes 1.44 ns late through eight LUTs gives no violation, while
the mirror case, which is safe, is reported as one. The clock-to-clock
delay is also taken from cell delays alone, without the routing between
them. No clock of ``bf_top`` is derived in the fabric (run D shows no
clock-to-clock delay), and the report fails if one appears. The hold
self-test uses two clocks with one LUT each, so that this delay is zero and
only the routed clock delays count.

2 Clock crossings
=================

2.1 Structures
--------------

The crossings use the structures below, from ``rtl/common`` and the host
port.

==================  ==========================================================
Structure           Use and bound
==================  ==========================================================
async_fifo          dual-clock FIFO with Gray-coded pointers. Every pointer
                    bit must have a routed delay below one period of the
                    faster clock, so that at most one bit is in flight when
                    it is sampled
gray_count_sync     a counter carried across as Gray code, with the same
                    bound on each bit. The count must step by at most one
                    per source clock cycle, so a pointer that moves in
                    larger steps is carried as a count of its steps
cdc_word            request and acknowledge toggles around a word held
                    stable. Every data bit must have a routed delay below
                    one period of the destination clock
sync_bit            two-flop synchronizer for a level or a toggle. No
                    routed bound beyond the latency given with the crossing
reset_sync          asynchronous assertion, synchronous release through
                    three flops of the destination clock
prefetch_fifo       the QSPI read FIFO, Gray-coded pointers like async_fifo
                    but with its sides cleared apart (section 3.3)
held word           a word written once and held, with a toggle carried
                    by sync_bit. Every data bit must have a routed delay
                    below one period of the destination clock
dual-clock EBR      a RAM written in one domain and read in the other. No
                    routed bound, because a protocol keeps the two ports
                    off the same words (given with the crossing)
==================  ==========================================================

2.2 Crossing table
------------------

All crossings of the design are listed below. The bound of each row is
checked by ``flow/crossing_check.py`` (section 2.4) on the routed design of
the committed seed. The last four columns give the count of capturing
endpoints of the row, its largest routed delay, the largest skew of a
Gray-coded row and the result against the bound. They are written from the
run record ``runs/full_device/crossings.txt`` by ``make crossing-table``,
and ``make tables-check`` fails when the table and the run record differ.

.. begin crossing-table

.. Generated by flow/crossing_table.py from runs/full_device/crossings.txt
   (make crossing-table). The figure columns are rewritten from the run
   and the other columns are kept as edited here.

The figure columns come from the full-device run of commit d7eb6c0 on seed 2.
Endpoints are counted over every instance of a row, and the largest delay
and skew of its instances are given.

.. list-table::
   :header-rows: 1
   :widths: 4 13 13 22 14 8 14 8 7 7 7

   * - No.
     - From
     - To
     - Signal
     - Structure
     - Width
     - Bound
     - Endpoints
     - Max, ns
     - Skew, ns
     - Result
   * - 1
     - clk_card[k]
     - clk_dp
     - card FIFO, both lanes, write pointer
     - async_fifo, 16 deep, 8 instances
     - 64 data
     - 6.51 ns
     - 40
     - 1.464
     - 0.627
     - PASS
   * - 2
     - clk_dp
     - clk_card[k]
     - card FIFO read pointer
     - async_fifo
     - pointer
     - 6.51 ns
     - 40
     - 1.422
     - 0.663
     - PASS
   * - 3
     - clk_card[k]
     - clk_dp
     - clock activity toggle (specification 3.7)
     - sync_bit
     - 1
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 4
     - clk_dp
     - clk_card[k]
     - card FIFO reset on clock loss or clk_dp reset
     - reset_sync, state back by sync_bit
     - 1 + 1
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 5
     - clk_dp
     - DELAYF
     - LOADN, MOVE, DIRECTION
     - LOADN and MOVE pulses of 4 clk_dp cycles, at least 6 cycles apart,
       DIRECTION tied to 0 (section 2.6)
     - 3 per lane
     - 33.3 ns, one pulse
     - 32
     - 1.904
     - \-
     - PASS
   * - 6
     - clk_dl
     - clk_dp
     - timebase n (``n_local``)
     - gray_count_sync
     - 32
     - 8.33 ns
     - 32
     - 1.540
     - 0.821
     - PASS
   * - 7
     - clk_dl
     - clk_ctl
     - timebase n (TIMEBASE)
     - gray_count_sync
     - 32
     - 20.8 ns
     - 32
     - 1.516
     - 0.671
     - PASS
   * - 8
     - clk_ctl
     - clk_dl
     - RUN and START_INDEX
     - cdc_word
     - 31
     - 20.8 ns
     - 31
     - 2.025
     - \-
     - PASS
   * - 9
     - clk_dl
     - clk_ctl
     - cut-off request
     - cdc_word
     - 1
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 10
     - clk_dl
     - clk_ctl
     - late START_INDEX (specification 6.1)
     - cdc_word
     - 1
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 11
     - clk_ctl
     - clk_dl
     - cut-off answer, configuration, commit count, bank index and tag
     - cdc_word
     - 215 (cfg_t)
     - 20.8 ns
     - 215
     - 3.769
     - \-
     - PASS
   * - 12
     - clk_dl
     - clk_dp
     - ping descriptor with bank index and tag
     - cdc_word
     - 227
     - 8.33 ns
     - 185
     - 2.217
     - \-
     - PASS
   * - 13
     - clk_dp
     - clk_ctl
     - report of a ping (``apply_done``) with its tag
     - cdc_word
     - 2
     - 25 ns
     - 2
     - 1.122
     - \-
     - PASS
   * - 14
     - clk_ctl
     - clk_dp
     - calibration tables, two banks per demodulator
     - dual-clock EBR, the copy writes only the inactive bank
     - 32
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 15
     - clk_ctl
     - clk_dp
     - weight tables, two halves read by the generator
     - dual-clock EBR, the copy writes only the inactive half
     - 16
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 16
     - clk_dp
     - clk_ctl
     - card counters
     - cdc_word, every 1,024 clk_dp cycles
     - 256
     - 25 ns
     - 256
     - 2.544
     - \-
     - PASS
   * - 17
     - clk_dp
     - clk_ctl
     - cards locked, cards dropped, card drop toggles, history tag error
     - sync_bit, independent levels and toggles
     - 25
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 18
     - clk_dp
     - clk_est
     - beam streams, write pointers
     - async_fifo, 512 deep, 4 instances
     - 36 data
     - 8.33 ns
     - 40
     - 1.577
     - 0.657
     - PASS
   * - 19
     - clk_est
     - clk_dp
     - beam stream read pointers
     - async_fifo
     - pointer
     - 8.33 ns
     - 40
     - 1.607
     - 0.814
     - PASS
   * - 20
     - clk_est
     - clk_ctl
     - result queue, count of whole records written. The read side
       publishes 7 words per record (section 2.5)
     - dual-clock EBR, gray_count_sync, one step at most every 7 clk_est
       cycles
     - 32 data, 15 count
     - 12.5 ns
     - 15
     - 1.352
     - 0.654
     - PASS
   * - 21
     - clk_ctl
     - clk_est
     - result queue committed read pointer, sent as a copy that follows it
       by one word per clk_ctl cycle (section 2.5)
     - gray_count_sync
     - 15
     - 12.5 ns
     - 15
     - 1.421
     - 0.579
     - PASS
   * - 22
     - clk_est
     - clk_ctl
     - trailers written and pings dropped, counted in clk_ctl
     - gray_count_sync
     - 4 + 4
     - 12.5 ns
     - 8
     - 1.479
     - 0.604
     - PASS
   * - 23
     - clk_est
     - clk_ctl
     - beam capture buffer, one RAM per beam
     - dual-clock EBR. No write from CAPTURE_DONE to the next arming, and a
       read before CAPTURE_DONE is undefined (*Interface* section 1.7)
     - 32
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 24
     - clk_ctl
     - clk_est
     - capture arming and its tag
     - cdc_word
     - 16
     - 12.5 ns
     - 16
     - 1.423
     - \-
     - PASS
   * - 25
     - clk_est
     - clk_ctl
     - capture report with its tag, the ping number, commit count and word
       count of the captured ping, and the clk_est running flag that makes
       clk_ctl send an unreported arming again
     - cdc_word, and sync_bit for the flag
     - 74 + 1
     - 25 ns, none for the flag
     - 74
     - 2.701
     - \-
     - PASS
   * - 26
     - qspi_sck
     - clk_ctl
     - command and address, start toggle
     - held word, to edge 10 of the next transaction
     - 33
     - 25 ns
     - 230
     - 11.529
     - \-
     - PASS
   * - 27
     - qspi_sck
     - clk_ctl
     - write word, word toggle
     - held word, for 8 SCK periods
     - 32
     - 25 ns
     - 32
     - 1.492
     - \-
     - PASS
   * - 28
     - qspi_sck
     - clk_ctl
     - unknown command toggles, one for a first nibble of 0xE, one for
       0x0 and one for any other
     - sync_bit each. At most one moves per transaction, and the edges 2
       of two transactions are at least 90 ns apart
     - 3
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 29
     - clk_ctl
     - qspi_sck
     - prefetch data, status and count flag, write pointer
     - prefetch_fifo, 4 deep, sides cleared apart (section 3.3)
     - 41 data
     - 20 ns
     - 3
     - 0.928
     - 0.080
     - PASS
   * - 30
     - qspi_sck
     - clk_ctl
     - prefetch read pointer
     - prefetch_fifo
     - pointer
     - 20 ns
     - 3
     - 0.923
     - 0.212
     - PASS
   * - 31
     - qspi_sck
     - clk_ctl
     - count of queue words sent
     - gray_count_sync
     - 15
     - 20 ns. CS_N is taken one clk_ctl cycle after the count
       (section 2.4)
     - 15
     - 1.391
     - 0.604
     - PASS
   * - 32
     - qspi_sck
     - clk_ctl
     - count of words delivered, for the error log
     - gray_count_sync
     - 8
     - 20 ns
     - 8
     - 1.112
     - 0.262
     - PASS
   * - 33
     - qspi_cs_n
     - clk_ctl
     - transaction end
     - sync_bit
     - 1
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 34
     - qspi_cs_n
     - qspi_sck
     - clear and release of the front end and of the prefetch read side
       (section 2.3)
     - asynchronous, the reset exception
     - 1
     - release before the first SCK edge, within 10 ns
     - 93
     - 3.070
     - \-
     - PASS
   * - 35
     - PLL LOCK
     - clk_ctl
     - lock
     - sync_bit
     - 1
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 36
     - clk_ctl
     - clk_dp, clk_est, clk_dl
     - soft and PLL resets
     - reset_sync, state back by sync_bit
     - 1 + 1 each
     - none
     - \-
     - \-
     - \-
     - no bound
   * - 37
     - each side of rows 1, 8 to 13, 16, 18, 20 to 22, 24 and 25
     - the other side
     - paired reset of the FIFO or handshake (section 3.3)
     - reset_sync both ways, state by sync_bit
     - 1 + 1 each
     - none
     - \-
     - \-
     - \-
     - no bound

The rows without a bound are counted in two groups, listed below.

==================================  =========  =======
Group                               Endpoints  Max, ns
==================================  =========  =======
reset_sync and asynchronous clears  306        4.737
sync_bit toggles and levels         57         2.112
==================================  =========  =======

Of the 1,672 endpoints between two clocks, 0 are in no row of the table,
and ``flow/crossing_check.py`` passed with 0 errors.

.. end crossing-table

2.3 The reset exception
-----------------------

CS_N clears the QSPI front end asynchronously when it rises and releases it
without a synchronizer when it falls. A synchronizer on SCK would keep the
front end in reset for the first two rising edges, which carry the whole
command. The release is safe because SCK does not toggle while CS_N is
high, and the host's CS_N setup time to the first rising SCK edge (at least
10 ns, *Interface* section 2.6) must exceed the routed delay from
the CS_N pin to the clear inputs of the front end, plus their recovery
time, less the minimum delay from the SCK pin to their clock inputs. The
routed figures come from ``runs/full_device/``.

The same release applies to the read side of the prefetch FIFO, whose read
pointer and write pointer synchronizer CS_N also clears. State that must
survive a transaction is outside this reset (section 3.3).

2.4 Routed check
----------------

``flow/crossing_check.py`` reads the report that nextpnr writes with
``--detailed-timing-report`` and takes every register input whose launching
clock differs from its capturing clock. Each bounded row of section 2.2 is
found by the nets that leave its source registers, per card and per beam
where the row has instances. Its routed delay is the largest arrival at a
capturing register, counted from the launching clock pin. Because the
primary clock network is timed with no insertion delay (section 1.4), this
is the clock-to-output time of the source flop plus the routing and any
logic up to the destination flop. The skew of a Gray-coded row is that
delay less the smallest arrival over its bits.

The check fails in the following cases:

* a bounded row, or one of its instances, has no routed net,
* a routed delay or a skew is not below the bound of its row,
* the count of words sent (row 31) takes 24.04 ns or more (derived
  below), which its row bound of 20 ns already excludes,
* a crossing endpoint belongs to no row, bounded or not,
* the report has no detailed net timing.

Endpoints at a flop's reset input are counted as the reset_sync crossings
of rows 4, 36 and 37 and the power-on reset of the SCK side. Single-bit
toggles and levels are counted as sync_bit rows. nextpnr times the DELAYF
controls of row 5 into the card clock of the IOLOGIC that holds the DELAYF,
and they are held to the bound of their row. The data words of the FIFOs and of the
dual-clock EBR are not timed by nextpnr from the write clock to the read
data, so only their pointers appear, and the FIFO protocol keeps a word
written for at least two destination periods before its pointer is seen.
The SCK insertion delay is missing from rows 26 to 34 because nextpnr
gives the primary network no delay (*Budgets* section 5.1).

The final step of the count of words sent is made on the last SCK edge of
a read, and CS_N rises at least 10 ns later at the pins (*Interface*
section 2.6). The count reaches its synchronizer after the SCK insertion
delay and the routed delay of row 31. CS_N reaches its own after its input
buffer and a route that no row bounds, so the order of the two is not
known. ``host_port`` therefore takes CS_N through one stage more than the
count, and a count that arrives up to one clk_ctl period (25 ns) after
CS_N is still part of the commit. The count must then arrive within
10 + 25 = 35 ns of the last SCK edge. The QSPI budget accepts an SCK
insertion delay of at most 10.96 ns (*Budgets* section 5.5), and the check
holds row 31 below 35 - 10.96 = 24.04 ns, which the row bound of 20 ns
covers. The routed delay of CS_N only adds to the margin.

2.5 Result queue
----------------

The result queue crosses no pointer that moves by more than one per cycle
of its source clock. The writer marks the seventh word of every record,
and the write side counts whole records. That count crosses to clk_ctl
(row 20) and steps at most once every 7 clk_est cycles, because each
word of a record takes a cycle of its own. The read side multiplies it by 7 into the
published word pointer, modulo the 15-bit pointers, so words appear to the
host in whole records and QUEUE_LEVEL is a multiple of 7 until the host
reads part of a record. The last word of a record is written to the RAM
on the clk_est edge that counts the record, a cycle before the count
leaves through its Gray register, so every published word is in place
before it can be peeked.

The committed read pointer moves by the count of a whole transaction. The
pointer sent back to clk_est (row 21) is a copy that follows it by one
word per clk_ctl cycle, and the write side computes its room from that
copy, so the room can only be understated while the copy catches up.

Every record that the writer pushes is 7 words. Headers, trailers and
aborted trailers leave in 7 consecutive cycles, and a cell record is
handed over whole by its autocorrelator. A reset that cuts a record
clears both sides of the queue at once, so no part of the record stays
in the ring, and the writer then discards until the next header.

2.6 DELAYF controls
-------------------

The DELAYF of a lane has no clock. ``link_lane`` drives LOADN and MOVE
straight from clk_dp flip-flops, so they never glitch, and ties DIRECTION to
0 (count up). A load or a move asserts its level for exactly 4 clk_dp
cycles (33.3 ns) and releases it for at least 6 cycles (50 ns) before the
next, and a load and a move are never asserted together. The cell is taken
to reset its tap while LOADN is low and to step once on the falling edge of
MOVE. No timing requirement for LOADN, MOVE or DIRECTION was found. The
Trellis speed 8 database has no entry for DELAYF, and neither the data sheet
nor the section of the ECP5 and ECP5-5G High-Speed I/O Interface technical
note that describes the input delay was available here.

Row 5 is held to one pulse, 33.3 ns, of routed delay from the clk_dp pin of
the source flip-flop to the DELAYF (``flow/crossing_check.py``). Within
that bound every pulse reaches the cell whole and after the previous one
has ended. Seed 2 of the RTL of 892b350 routes the controls in 1.14 to
1.94 ns (largest per card). The pulse of 33.3 ns is more than 16 times the
longest minimum clock pulse that the Trellis database gives for an IOLOGIC
mode (2.000 ns for IDDRX1F and ODDRX1F), and the row rests on the
assumption that the DELAYF needs no wider pulse than that.

A step lands at most 33.3 + 1.94 ns after its pulse starts. Training drops
the first two frames that end once the pulse has been released for 4
cycles, 66.7 ns after it started, so the first counted frame begins to be
captured at least 66.7 + 416.7 ns less the receiver latency after the pulse
starts. The step stays out of every counted frame for a latency from
capture to the frame end in clk_dp of up to 448 ns, against the less than
40 clk_dp cycles (333 ns) of *Budgets* section 3.

3 Resets
========

3.1 Sources
-----------

Each domain has a reset of its own, asserted asynchronously and released
synchronously to its clock. The exceptions are two resets in the SCK
domain, which has no clock between transactions, namely CS_N (section 2.3)
and the power-on reset of the QSPI hand-over registers (section 3.3). The
sources are listed below.

============================  ===================  ===================================
Source                        Seen in              Resets
============================  ===================  ===================================
Configuration                 every flop           every flop to its initial value
Power-on counter, 1,024       clk_ctl              clk_ctl, and through it every other
oscillator cycles (25.6 us)                        domain
PLL lock low                  each PLL domain      clk_dp, clk_est, clk_dl with the
                              and clk_ctl          timebase and ping schedule, and
                                                   every card FIFO
CONTROL bit 4                 clk_ctl              clk_dp
CONTROL bit 5                 clk_ctl              clk_est
CONTROL bit 6                 clk_ctl              clk_dl except the timebase and the
                                                   ping schedule
CONTROL bit 7                 clk_ctl              the result queue, both sides
Card clock loss               clk_dp monitor       card FIFO k, both sides
CS_N high                     asynchronous         QSPI front end and prefetch read
                                                   side
============================  ===================  ===================================

clk_ctl has no soft reset. After power-on its only reset is a
reconfiguration of the device, which a board starts by pulling PROGRAMN low
(from the host or a supply supervisor) or by a refresh command on the
configuration port. Every flop and RAM then returns to its initial value
and the power-on counter runs again, so a clk_ctl reset is never alone. It
resets every domain, clears every register to its reset value (RUN
included) and flushes the queue, and the host must write the
configuration, commit and set RUN again. In clk_dl the timebase counter n and the
schedule form their own group, reset only by the power-on counter and PLL
lock, because all units that compare sample indices depend on them. The
schedule is RUN as the sequencer has seen it, the next ping start, the
ping in progress, the start and fields of the last ping that began (from
which the earliest next START_INDEX is counted, specification section
6.1), the active configuration and the configuration of a ping whose
descriptor has left. The SCK side of the QSPI crossings (rows 26 to
32) is reset by the power-on reset of clk_ctl only (section 3.3).

3.2 What each reset does
------------------------

The effect of each reset alone is given below. "Flushes" lists the queues
that lose their contents, and both sides of each listed FIFO are reset.

.. list-table::
   :header-rows: 1
   :widths: 12 36 26 26

   * - Reset
     - Clears
     - Flushes
     - Keeps
   * - clk_dp
     - link receiver back ends (every lane hunts), alignment buffers,
       card counters, demodulators, element bus, beam units, generator,
       drop tracker, the bank selects of the demodulators and the
       generator. The open ping ends with an aborted trailer and the
       snapshot is discarded (specification section 6.3). The bank selects
       are loaded again from the next descriptor
     - every card FIFO, the four beam stream FIFOs, the descriptor and
       report handshakes, the status mirror
     - timebase, schedule, configuration, tables, result queue, the card
       drop toggles, which have no reset so that a reset makes no dropout
       event
   * - clk_est
     - autocorrelators, result writer, capture control. The beam stream
       writers discard until the next header, so the open ping produces
       nothing more. A capture in progress is lost, and an arming that has
       not been reported is sent to clk_est again after the reset
     - the four beam stream FIFOs, the result queue, the capture arming
       and report handshakes
     - everything in clk_dp, clk_dl and clk_ctl, PINGS_DROPPED, the
       capture words, CAPTURE_DONE, CAPTURE_PING and CAPTURE_COMMIT
   * - clk_dl
     - cut-off and descriptor state machines, downlink transmitters (low
       from the first frame load that sees the reset, specification
       section 10), ping number. A ping whose cut-off falls in the reset, or whose
       answer has not arrived, is skipped and the schedule moves on by the
       active PERIOD. A ping whose descriptor has left before the reset
       keeps its configuration and runs on both sides, because the clk_dp
       register of the descriptor crossing has no reset and keeps the
       words that the header train is still sending. If the reset meets
       the descriptor still in its crossing, which takes a few clk_dp
       cycles, clk_dp loses it. That ping then runs on the downlinks only,
       produces no records, and its cut-off ends by the apply timer. The
       next ping is numbered 0 and can name the coefficient bank of the
       ping before it. A START_INDEX set after the reset is still tested
       against the last ping that began (specification section 6.1), so
       the next descriptor reaches clk_dp only after that ping's last read
       and trailer (specification section 9)
     - the cut-off request, answer and descriptor handshakes, the RUN word
       and the late START_INDEX flag
     - timebase, schedule with the last ping that began, active
       configuration, the ping in progress in clk_dp and clk_est
   * - queue
     - the committed and peek pointers. The writer discards until the
       next header, and a queue read in progress counts nothing
     - the result queue
     - the autocorrelators and the ping in progress
   * - card clock loss
     - capture domain k and the card FIFO. Both lanes of card k hunt
     - card FIFO k
     - every other card
   * - PLL lock
     - everything that a clk_dp, clk_est or clk_dl reset clears, plus the
       timebase, the schedule and the ping number. RUN stays set and the
       sequencer starts as if RUN had just been set
     - every FIFO and handshake that touches clk_dp, clk_est or clk_dl
     - clk_ctl registers, shadow tables, the applied configuration and
       its tables. The snapshot is discarded as in a clk_dp reset
   * - CS_N
     - the QSPI front end, the prefetch read pointer and its write pointer
       synchronizer
     - nothing
     - the SCK-side hand-over registers, the prefetch write side and data
   * - clk_ctl (reconfiguration)
     - every flop and RAM of the device, the timebase and the ping number
     - every FIFO and handshake, the result queue, the shadow tables
     - nothing. The cards keep their own index until the downlink returns

3.3 Paired resets
-----------------

Every dual-clock FIFO and handshake is reset on both sides together. A
reset in either domain is carried into the other through a reset_sync, both
sides clear, and neither side releases until both have entered reset. A
soft reset request is held in clk_ctl for 16 clk_ctl cycles (400 ns). Every
side enters reset asynchronously and leaves it through the three flops of
its reset_sync. The STATUS bit of the domain is set from the request until
a flop released by the domain's own reset has been seen in clk_ctl, so the
view has no gap at either end, and the whole reset takes less than 2 us.

The QSPI crossings (rows 26 to 32) are the exception, because SCK runs only
inside a transaction. They are reset as follows.

* The SCK-side hand-over registers (start toggle and address, write word
  and its toggle, the counts of words sent and delivered, the unknown
  command toggles) are reset asynchronously by the power-on reset of
  clk_ctl and released without a synchronizer. The release is safe only
  while no transaction runs. A transaction that spans the end of the
  power-on reset can be lost or, if the release meets one of its SCK
  edges, taken with a wrong address or word.
* CS_N clears the front end, the prefetch read pointer and the
  synchronizer of the write pointer into the SCK domain (section 2.3).
* clk_ctl clears the prefetch write pointer at the start of every
  transaction and at the end of every read. The read pointer is then zero,
  held by CS_N or not yet moved, and the SCK side first looks at the write
  pointer on edge 26, 16 SCK edges after the address that starts the
  transaction.

While a FIFO is in reset its write side reports full and its read side
empty, and a handshake ignores requests, so no internal port accepts a
transfer. A writer that must not stall, such as the beam path, drops its
data and then discards until the next header, which keeps each ping in the
queue whole or ended by an aborted trailer.

3.4 Refusal at the host port
----------------------------

The register bus refuses an access with status 0x02 while the STATUS reset
bit of the domain behind it is set, as listed in *Interface*
sections 1.2 and 6. The STATUS bits are set in the clk_ctl cycle after the
write to CONTROL, or after the lock loss reaches clk_ctl, so the refusal
covers the whole time in which any side of the domain's crossings is in
reset. The first access in the clk_ctl cycle in which the bit reads 0 is
served normally.

3.5 Sequences
-------------

After configuration the power-on counter holds all domains in reset for
1,024 oscillator cycles. The PLL locks within its lock time (assumed from
the ECP5 and ECP5-5G Family Data Sheet, to be measured), and clk_dp,
clk_est and clk_dl are released together once lock has passed the two-flop
synchronizer in clk_ctl. A lock that drops again simply resets them again.
The timebase starts at 0 and the cards begin to lock. A host read during
the power-on reset is answered with status 0x02, because the hand-over
registers are held in reset, clk_ctl never sees the transaction start and
no response reaches the prefetch FIFO. A write during it is lost for the
same reason.

A soft reset runs as follows. The write to CONTROL sets the STATUS bit in
the next cycle, the domain and the far sides of its crossings enter reset,
and clk_ctl holds the request for 16 cycles, then releases it. Each side
leaves reset on its own clock. The STATUS bit follows the domain's own
reset flop, seen in clk_ctl, and never the card capture FIFOs, so a card
without a clock holds only its own link in reset and never the domain.

A lock loss enters clk_dp, clk_est and clk_dl directly and resets them at
once, asynchronously, while their clocks may already be wrong. clk_ctl sees
it within 3 cycles, and the release follows the power-on order above.

A card clock loss is handled inside clk_dp by the monitor of specification
section 3.7 and does not reach the host port, apart from the card's counters
and its dropout.

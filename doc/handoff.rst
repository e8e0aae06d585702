.. ===========================================================================
.. handoff.rst  Image datasheet for the board and host software
.. ===========================================================================

======================================
Janus DVL beamformer: hand-off
======================================

The beamformer image receives the 128 element signals of a flat Janus
array from eight receiver cards over LVDS, mixes every element to complex
baseband at 600 kS/s and forms four beams tilted 30 degrees along the
array diagonals. Each beam is reduced to up to 256 range cells of lag-pair
autocorrelations, which the host reads from a result queue over a 50 MHz
QSPI target, together with the commit count of the configuration that each
ping ran. A card that loses its clock or frames is weighted to zero and
flagged for the ping and rejoins on relock, so the other cards keep
running. The host computes velocity from the cells. The processing is
given in the specification (Janus DVL beamformer: specification), and
everything that is visible at the pins and registers in *Interface*.

The tables of sections 3 and 7 are generated from a full-device run by
``flow/handoff_tables.py`` (``make handoff``), and section 3 names that
run.

1 Image
=======

The device and the release identifiers of the image are listed below.

==================  ===========================================================
Item                Value
==================  ===========================================================
Device              LFE5U-85F, speed grade 8, CABGA554 (LFE5U-85F-8BG554)
Top level           ``bf_top``
Release             1.4
ID (0x000)          reads 0x4A4E_5331
VERSION (0x038)     reads 0x0001_0004, major 1 in [31:16], minor 4 in [15:0]
Bitstream           ``bf_top.bit``, compressed, SHA-256 in section 3
Configuration       not part of the image, bank 8 holds only the configuration
                    pins
==================  ===========================================================

ID and VERSION are constants of the RTL, and both can be read while the
PLL is still unlocked (*Interface* section 1.2).

2 Rebuilding
============

2.1 Tools
---------

The image is built from a clean checkout with the tools below, which are
taken from the machine. The versions that built the released bitstream are
given in section 3.

=============  ===============================  =================================
Tool           Version                          Use
=============  ===============================  =================================
Yosys          0.69 with ``read_slang`` built   synthesis (``synth_ecp5``)
               in
nextpnr-ecp5   0.11.1                           placement, routing and timing
ecppack        Project Trellis 1.4              bitstream
Trellis        database of the same install     device, I/O and hold-time data
                                                for the reports
Python 3       standard library only            flow reports and this document's
                                                tables
=============  ===============================  =================================

The hold reading of ``flow/timing_report.py`` is valid for nextpnr-0.11.1
alone (*Clocks and resets* section 1.4), and the report fails on a run of
any other version. ``.ci/run`` checks that yosys, nextpnr-ecp5, ecppack,
verilator, iverilog and vvp exist and installs numpy, pyyaml and pytest
with pip. Those packages serve the model and the testbenches, not the
implementation flow.

2.2 Commands
------------

The image is rebuilt with one command from the top of the checkout:

.. code-block:: sh

   make full

``make full`` synthesizes ``bf_top``, places and routes it on the
committed seed (2) with the floorplan of ``flow/floorplan.py``, which
binds every block RAM and multiplier to its site in
``flow/macro_sites.txt``, and the static placer of nextpnr, packs the
bitstream and runs every report (timing and hold, routed clocks, routed
crossings, held cells against their regions and bound cells against their
sites, placed pins, every QSPI slack with the SCK route to its DCCA). It copies the reports into
``runs/full_device/`` and fails afterwards if any report failed, so a
failing run is recorded as well. ``make seeds`` places the same netlist on
the committed seed and seeds 1, 3 and 4 side by side (``FLOW_JOBS`` = 4
by default) and writes ``runs/full_device/seeds.txt``. It shares the seed
folder of the committed seed with ``make full``, so neither repeats the
other's placement. ``make handoff`` then regenerates the tables of
sections 3 and 7.

Every output goes under ``build/``, one folder per stage. Each stage
stamps the hashes of its inputs and the tool version, and runs again only
when the stamp changes. The files that matter for the hand-off are listed
below.

=====================================  ==========================================
File                                   Contents
=====================================  ==========================================
``build/synth/bf_top/bf_top.json``     synthesized netlist
``build/seeds/seed_N/bf_top.bit``      bitstream of seed N
``build/seeds/seed_N/report.json``     nextpnr timing and utilization report
``build/seeds/seed_N/nextpnr.log``     nextpnr log, including the routed timing
``build/seeds/summary.txt``            timing summary of the four seeds
``runs/full_device/``                  copies of the reports of the committed
                                       seed, and ``seeds.txt``
=====================================  ==========================================

2.3 Run time
------------

Synthesis takes a few minutes, and placement and routing take 10 to 25
minutes per seed with the four seeds side by side (21 min of wall clock for
``make seeds`` in the release 1.4 run). Section 7.1 gives the times of the run that it reports.
Every nextpnr run is stopped after ``PNR_TIMEOUT`` seconds (7,200 by
default). A seed that is stopped has no routed design and is reported as
failed, with the router's last count of unrouted arcs.

3 Release figures
=================

.. include:: ../runs/full_device/handoff_tables.rst
   :start-after: .. begin run
   :end-before: .. end run

.. include:: ../runs/full_device/handoff_tables.rst
   :start-after: .. begin release
   :end-before: .. end release

4 Pins and banks
================

The pinout is frozen, and every port with its pin, N pin, termination and
pair type is listed in *Pin and bank plan* section 2.1. The interfaces and
the banks that carry them are summarized below.

=================  ====================================  =========  ====  =====  ==============
Interface          Ports                                 Pins       Bank  VCCIO  I/O standard
=================  ====================================  =========  ====  =====  ==============
Oscillator         ``osc_40m``                           1          0     3.3    LVCMOS33
Cards 0 and 1      ``card_clk_p``, ``card_data_p``,      9 pairs    7     2.5    LVDS
                   ``card_dl_p``, ``dl_clk_p[0]``
Cards 2 and 3      ``card_clk_p``, ``card_data_p``,      8 pairs    6     2.5    LVDS
                   ``card_dl_p``
Cards 4 and 5      ``card_clk_p``, ``card_data_p``,      9 pairs    2     2.5    LVDS
                   ``card_dl_p``, ``dl_clk_p[1]``
Cards 6 and 7      ``card_clk_p``, ``card_data_p``,      8 pairs    3     2.5    LVDS
                   ``card_dl_p``
Host port          ``qspi_sck``, ``qspi_cs_n``,          7          4     3.3    LVCMOS33
                   ``qspi_io[3:0]``, ``irq_n``
Configuration      none                                  -          8     3.3    -
Unused             none                                  -          1     -      -
=================  ====================================  =========  ====  =====  ==============

Cards 0 to 3 are on the left side of the die and cards 4 to 7 on the
right. Each card has one forwarded clock pair on a dedicated PCLKT input,
two data lane pairs and one downlink pair, and each side has one
forwarded 48 MHz downlink clock pair for its four cards. Every LVDS input
has the on-chip 100 ohm differential termination, and the LVDS outputs
have none, because the card terminates them. ``qspi_cs_n`` has a pull-up,
the four ``qspi_io`` lines have the fast slew rate, and ``irq_n`` is a
push-pull output (*Interface* section 3).

The committed seed places every one of the 42 port bits on its pin with
its I/O standard (``runs/full_device/pins.txt``), and the bitstream sets
VCCIO to 2.5 V on banks 2, 3, 6 and 7 and to 3.3 V on bank 4. Bank 0
carries only the oscillator input, which sets no VCCIO in the bitstream,
and must be supplied at 3.3 V all the same. The PLL is placed at
EHXPLL_UL, the site with a dedicated path from A12 (*Pin and bank plan*
section 2.3).

5 Clocks and resets
===================

5.1 Clocks
----------

The clocks are listed below. The PLL settings and the crossings between
the clocks are in *Clocks and resets* sections 1.2 and 2.

==============  ======================  =================  ==========================================
Clock           Source                  Frequency          Use
==============  ======================  =================  ==========================================
clk_ctl         ``osc_40m``, A12        40 MHz             register bus, host port back end, queue
                                                           read side, reset control
clk_dp          PLL CLKOP               120 MHz            link back ends, demodulators, beam units,
                                                           delay and weight generator
clk_est         PLL CLKOS               80 MHz             autocorrelators, result writer, queue
                                                           write side, capture buffer
clk_dl          PLL CLKOS2              48 MHz             sequencer, timebase, downlink data
clk_dl_fwd      PLL CLKOS3              48 MHz, 90 deg     the two forwarded downlink clocks only
card_clk[k]     ``card_clk_p[k]``       153.6 MHz          capture, deserializer and FIFO write side
                                                           of card k
qspi_sck        ``qspi_sck``, AB25      up to 50 MHz       QSPI shifter and protocol front end
==============  ======================  =================  ==========================================

The oscillator must be running for the host to reach the registers,
because clk_ctl comes from it directly and keeps running while the PLL is
unlocked. qspi_sck runs only while CS_N is low. The 90 degree offset of
clk_dl_fwd from clk_dl is set in the PLL and is not yet measured at the
pins (section 8).

5.2 Resets
----------

There is no reset pin. The sources of reset are listed below, and what
each does is given in *Clocks and resets* section 3.2.

================================  ============================================================
Source                            Resets
================================  ============================================================
Configuration (PROGRAMN or a      every flop and RAM to its initial value, then the power-on
refresh command)                  counter runs
Power-on counter, 25.6 us         clk_ctl and every other domain
PLL lock low                      clk_dp, clk_est, clk_dl with the timebase, every card FIFO
CONTROL bits 4 to 7               clk_dp, clk_est, clk_dl or the result queue alone
Card clock loss                   the FIFO of that card
CS_N high                         the QSPI front end
================================  ============================================================

clk_ctl has no soft reset, so a board that needs to restart the host
side completely reconfigures the device. A reset lasts until its STATUS
bit 8 to 11 reads 0, normally less than 2 us, and an access to the logic
behind it meanwhile is refused with status 0x02 (*Interface* section 6).

6 Registers and host protocol
=============================

6.1 Address map
---------------

The host sees a 32-bit byte address space of 32-bit words, divided as
below (*Interface* section 1.1).

=========================  ================================================
Address                    Contents
=========================  ================================================
0x0000_0000 - 0x0000_00FF  control and status registers (section 6.2)
0x0000_1000 - 0x0000_11FF  calibration shadow table, 128 words
0x0000_2000 - 0x0000_27FF  weight shadow table, 512 words
0x0001_0000 - 0x0001_FFFF  result queue, every word read pops the next
0x0002_0000 - 0x0002_1FFF  beam capture buffer, 2,048 words
=========================  ================================================

An address outside these windows, an unaligned address and an unlisted
register offset are answered with status 0x01 and counted in ERROR_COUNT.

6.2 Registers
-------------

The registers are listed below. Their fields, reset values and reset
behaviour are in *Interface* section 1.2. Shadow registers (``sh``) take
effect only through COMMIT, at the next ping, and every ping header
carries the commit count of the configuration that the ping ran.

========  ================  ======  ===================================================
Offset    Name              Access  Meaning
========  ================  ======  ===================================================
0x000     ID                R       design identifier, 0x4A4E_5331
0x004     STATUS            R       PLL lock, busy flags, domains in reset, card state
0x008     CONTROL           RW      RUN, capture arming, domain resets
0x00C     COMMIT            R/W     write commits the shadow, read gives COMMIT_COUNT
0x010     START_INDEX       RW      baseband index of the first ping
0x014     TIMEBASE          R       current card sample index
0x018     QUEUE_LEVEL       R       committed words in the result queue
0x01C     PINGS_DROPPED     R       whole pings dropped for lack of queue room
0x020     IRQ_STATUS        R/W1C   interrupt sources
0x024     IRQ_ENABLE        RW      interrupt enables
0x028     QUEUE_THRESHOLD   RW      queue level that raises the threshold interrupt
0x02C     ERROR_COUNT       R       stray, refused and busy accesses
0x030     LAST_ERROR_ADDR   R       address of the latest error
0x034     LAST_ERROR        R       status and direction of the latest error
0x038     VERSION           R       image release, 0x0001_0004 for 1.4
0x040     PERIOD            RW sh   ping period in baseband samples
0x044     TX_LENGTH         RW sh   transmit length
0x048     BLANKING          RW sh   blanking after transmit
0x04C     CELLS             RW sh   number of range cells, up to 256
0x050     CELL_LENGTH       RW sh   range cell length
0x054     WINDOW            RW sh   autocorrelation window
0x058     CODE_LENGTH       RW sh   transmit code length
0x05C     LAG_RATIO         RW sh   long to short lag ratio, 2, 3, 4 or 8
0x060     CODE_LO           RW sh   transmit code bits 31:0
0x064     CODE_HI           RW sh   transmit code bits 63:32
0x068     GAIN              RW sh   card gain code
0x06C     SOUND_SPEED       RW sh   sound speed in 1/16 m/s
0x070     CAPTURE_PING      R       ping number and length of the captured ping
0x074     CAPTURE_COMMIT    R       commit count of the captured ping
0x080+4k  CARD_COUNTERS[k]  R       check failures, lock losses and dropped pings of
                                    card k
========  ================  ======  ===================================================

6.3 QSPI protocol
-----------------

The port is an SPI mode 0 target with every phase on four data lines,
most significant nibble first (*Interface* section 2). A transaction is
one of the two below, with rising SCK edges counted from 1 after CS_N
falls.

==========  =======  =============================================================
Command     Code     Sequence
==========  =======  =============================================================
Read        0xEB     command (edges 1-2), address (3-10), 16 dummy clocks, status
                     byte (27-28), then data words of 8 nibbles
Write       0x02     command (edges 1-2), address (3-10), then data words of 8
                     nibbles, each taking effect after its 8th nibble
==========  =======  =============================================================

Consecutive words go to consecutive addresses, except in the result queue
window, where every word is the next queue word. A read carries its
status in band, and a status other than 0x00 (0x01 unmapped, 0x02
refused, 0x04 busy) is counted and raises the access error interrupt
(*Interface* section 1.8). No access stalls the port. The host timing at
50 MHz is given in *Interface* section 2.6 and its budget in *Budgets*
section 5. ``irq_n`` is low while any enabled bit of IRQ_STATUS is set
(*Interface* section 4). The queue is drained within 2 ms of the window
end at 50 MHz when the host reads records in bursts (*Budgets* section
4.2).

7 Timing and resources
======================

7.1 Timing
----------

The release requires every clock, hold included, to be met on the
committed seed and on at least one of three others (*Verification*
section 2). The figures below are those of the run named in section 3.

.. include:: ../runs/full_device/handoff_tables.rst
   :start-after: .. begin timing
   :end-before: .. end timing

7.2 Resources
-------------

.. include:: ../runs/full_device/handoff_tables.rst
   :start-after: .. begin resources
   :end-before: .. end resources

The estimates that these figures replace are derived in *Budgets* section 1.

8 Known issues and open items
=============================

The items below are open for the release run named in section 3. The
Status section of the README keeps the current list.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Routing margin
     - All four seeds route and meet every clock and hold (section 7.1),
       with router1 at most 533 s. The router's overuse at iteration 5 is
       at most half of that of the netlist of b705e35 (round 9 of the
       full-device record) on seeds 2 and 3, but 54 % on seed 1 and 57 % on
       seed 4, where the register bank and the result queue in the readout
       corner set it.
   * - Site table
     - Every block RAM and multiplier is bound to the site of the table in
       ``flow/macro_sites.txt``, written from the committed seed of release
       1.2. The table is matched to the netlist by cell name, so a change
       that keeps the names but changes what a macro connects to would
       show only as lost clk_dp margin. The table was written from the
       release 1.2 netlist and is used unchanged. The committed seed has
       the least clk_dp slack of the four (+0.622 ns).
   * - Hold margin against clock skew
     - nextpnr times the primary clock network without skew. No skew
       figure for speed grade 8 was found, so the margin of section 7.1
       rests on the assumption of *Clocks and resets* section 1.4.
   * - QSPI clock network delay
     - Every QSPI slack is read from the routed committed seed. The QSPI
       budget holds for a primary clock network delay between 0 and
       7.77 ns, with a command setup margin of 1.47 ns plus that delay,
       which also covers an SCK low phase down to 8.53 ns (*Budgets*
       section 5.5). No figure for the delay itself was found.
   * - Downlink timing at the card
     - The card's setup and hold are not given by the requirements, and
       the budget uses assumed card figures. The 90 degree offset of the
       forwarded 48 MHz clock must be measured at the pins.
   * - DELAYF control pulses
     - The routed bound is met, but the DELAYF minimum pulse width is an
       assumed figure (*Clocks and resets* section 2.2, row 5).
   * - Beam clamp
     - No echo at the pins reaches the beam clamp, so it is exercised in
       the beam unit testbench only.
   * - Card link receiver size
     - About 1,440 LUT4 per card against 900 estimated.
   * - QSPI front end in four-state simulation
     - The SCK-side hand-over registers have no reset edge in an event
       simulator and stay unknown unless the testbench gives rst_ctl one.
       The device starts them at 0 from configuration.
   * - Netlist models
     - DP16KD and MULT18X18D are simulated with models of the project,
       so a fault that a model shares with the hand-placed cells would
       not show in the netlist smoke test.
   * - Card link after a skipped index
     - The card lock falls for a few cycles and one lock loss is counted
       (*Specification* section 3.6).
   * - Stale alignment slots
     - A card whose lanes stop writing has its 64 last frames released
       good once more when the 32-bit index wraps, after 29.8 min.
   * - clk_dl reset in the transmit span
     - The one or two downlink frames sent low leave those samples out of
       the transmitted code, and no record shows it.
   * - Place and route time
     - router1 took 5.9 to 8.9 minutes per seed in the release run, with
       other runs on the machine for part of the time, and the annealing of
       the static placer 4 to 6 minutes. The committed seed of the first
       netlist of the same changes took 25 minutes of router1. Without the site table the annealing of one seed made no
       progress for 41 minutes, and with more block RAMs in the beam
       regions it stalled on two seeds, so a later change of the design
       can take a seed to the 7,200 s limit.

9 Choice of the long lag
========================

LAG_RATIO selects the long lag Ll as 2, 3, 4 or 8 times the short lag Ls
(CODE_LENGTH), and the host can change it with every commit. One turn of
phase at lag L is c / (2 L) of closing speed. The long lag alone reads a
closing speed only within half its own turn, and the short lag's phase
extends that to half the short-lag turn, as long as the short-lag phase
error times the ratio stays below half a turn. A cell whose unwrapped phase
lies more than half a long-lag turn from the truth has taken the wrong turn
and is off by a whole long-lag turn.

The model was run at every ratio with CODE_LENGTH 32 and c = 1500 m/s.
The figures that decide the choice are listed below, and each column names
the folder of its runs under ``runs/velocity/``. The half long-lag turn is
the closing speed that the long lag alone can read. Precision is the vx
spread in mm/s over 1,000 pings of scene seed 2024, for the average host
in the velocity scene (bottom at (-1.50, 0.40, 0.10) m/s, ``precision/``
and ``bias/seed_2024``) and for the average and the peak host in the
noise-limited scene (echo 30 LSB rms under 200 LSB rms of noise per
element, 3.4 dB above the noise at the strongest cell,
``precision/noise_ratio_R``). The speed limit is the largest closing speed
along a beam at which fewer than 1 % of the half-power cells took the
wrong turn, and the last column is the closing-speed spread of one beam
at 5 m/s (``ambiguity/``, 300 pings per speed).

=========  ====  ==========  ==========  ===============  ===========  ===========
LAG_RATIO  Ll    Half long   Velocity    Noise-limited    Speed limit  Spread at
                 turn        scene       average / peak                5 m/s
=========  ====  ==========  ==========  ===============  ===========  ===========
0          64    5.86 m/s    65.9        189.5 / 223.5    5 m/s or     259 mm/s
                                                          more
1          96    3.91 m/s    67.1        173.0 / 190.1    5 m/s or     289 mm/s
                                                          more
2          128   2.93 m/s    68.6        173.6 / 173.3    5 m/s or     341 mm/s
                                                          more
3          256   1.46 m/s    77.8        186.6 / 178.2    3.75 m/s     812 mm/s
=========  ====  ==========  ==========  ===============  ===========  ===========

LAG_RATIO 0 should be used unless the echo is weak. In a strong echo the
phase error comes from the part of the echo that the code does not repeat
within the lag, scatterers entering or leaving the cell and the range
migration of the bottom, and it grows in proportion to the lag, so the
velocity spread does not fall with a longer lag. Ratios 0 to 2 are equal
within 4 % and ratio 3 is 18 % worse. The shortest lag also loses least to
range migration, which sets the spread at speed, and no ratio from 0 to 2
took a wrong turn up to 5 m/s. When the strongest cell comes within a few
dB of the noise, LAG_RATIO 1 or 2 is 9 % more precise for the average host
and 15 to 22 % for the peak host, far less than the lag ratio, because the
noise of a sample used twice within one cell sum cancels in the phase for
lags shorter than the window. LAG_RATIO 3 is worse than LAG_RATIO 2 in
both scenes, reaches 1 % of wrong turns near 4 m/s and spreads three times as
much as LAG_RATIO 0 at 5 m/s, so it is not recommended with this code.

Over six scene seeds at LAG_RATIO 2 (``bias/``, 6,000 pings) the average
host reads vx +2.0 +/- 0.9 mm/s and vy +0.9 +/- 0.9 mm/s off, and the
peak host +6.4 +/- 1.3 and +1.7 +/- 1.3 mm/s. All of it comes from the
other beams' echoes that each beam receives through its sidelobes, for the
transmit code -34 dB from the adjacent beams and -24 dB from the opposite
one. Removing them shifts the average host by 1.1 mm/s in vx and vy and
the peak host by 6.5 and 3.3 mm/s, and with no leaked echo every bias of
these two hosts is within 1.3 standard errors of zero. The vy bias near
+10 mm/s of the earlier 200-ping runs belonged to their single scatterer
draw. At 3 dB above the noise the half-power rule of the average host admits cells
without echo, whose unwrapped phase can lie anywhere within half a
short-lag turn, and these cells set its spread there.

Only one geometry and depth were run, every scatterer on a beam axis, one
seed for the precision and speed figures, and no speed above 5 m/s or
between the speeds of the table.

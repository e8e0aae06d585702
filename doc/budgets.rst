.. ===========================================================================
.. budgets.rst  Resource, rate, latency and timing budgets
.. ===========================================================================

================================
Janus DVL beamformer: budgets
================================

The budgets below derive the main sizes and margins of the design from the
specification and from the clocks. Every figure that is not computed here
is marked as assumed, with its source. Figures that only the routed design
can give are named as open, with the run that must fill them. The
arithmetic is repeated by ``doc/derive/budgets.py``, except that of sections
5 and 7, which is given in full in the text, and the uplink check figures
by ``doc/derive/frame_check.py``.

1 Resources
===========

The device figures are 83,640 LUT4, 208 EBR of 18 kbit and 156 MULT18X18D
(assumed, from the ECP5 and ECP5-5G Family Data Sheet, device table for the
LFE5U-85F). The requirement's estimates are set against the counts derived
from the memories and multipliers that each unit needs.

===================================  =====  ========  =======  ==========  =========
Unit                                 Count  EBR est.  EBR      MULT18 est  MULT18
===================================  =====  ========  =======  ==========  =========
Card link receiver                   8      8         8        0           0
Demodulator, decimator, calibration  8      16        24       24          24
Beam interpolator and weighted sum   4      40        36       56          48
Delay and weight generator           1      2         2        2           2
Lag-pair autocorrelator              4      12        8        8           8
Beam capture and result buffers      1      36        36       0           0
Host port and register bus           1      4         2        0           0
Ping sequencer and card downlinks    1      2         0        0           0
Total                                       120       116      90          82
Share of the device                         57.7 %    55.8 %   57.7 %      52.6 %
===================================  =====  ========  =======  ==========  =========

The derived counts come from the following memories and multipliers.

* Card link receiver. The alignment buffer holds 64 frames of 2 lanes in 4
  words of 28 sample bits, 512 x 28, one EBR in 512 x 36 mode.
* Demodulator. The FIR input history of 16 channels x 32 samples x 14 bits
  would fill one EBR, but each half word (the even and the odd sample of a
  pair) has its own EBR, so that each feeds its multiplier's input
  register with no LUT between them (``runs/ooc_demod/``). The calibration
  snapshot and active banks (2 x 16 x 32 bits) take a third. The FIR needs 16 x 20 = 320 multiplies per baseband
  sample, 1.6 per clk_dp cycle, so two MULT18. The calibration needs 64,
  0.32 per cycle, so one.
* Beam unit. The history takes 4 EBR, the double-buffered coefficients
  (256 x 41 bits) 2, the 64 x 64-bit interpolator table 2 and the beam
  stream FIFO (512 x 36) 1, so 9. Synthesis places the interpolator table
  in about 320 LUT4 instead (``runs/ooc_beam/``), which leaves 7 EBR per
  beam unit with its FIFO. One element per cycle needs 8 multipliers
  for the complex 4-tap interpolation and 4 for the rotation and weight,
  so 12.
* Generator. The quarter-wave table (257 x 15 bits) and the two weight
  banks (2 x 512 x 16 bits) take one EBR each. The two multipliers form
  ``w * cos`` and ``w * sin``, and ``s * k_q`` is accumulated.
* Autocorrelator. The leaving products are recomputed from the sample
  history (specification section 7.1), which must reach back ``W + Ll``
  = 768 samples. 769 words of 32 bits take 2 EBR. Storing the products
  instead would need 256 x 165 bits, 5 EBR wide, plus the sample history
  for the long lag, 7 EBR in all, so the recomputed form is the one that
  fits the estimate of 3. A sample needs 20 real multiplies (three products
  entering and three leaving), 10 cycles on two MULT18.
* Capture and result buffers. The queue of 16,384 x 32 bits takes 32 EBR.
  The capture buffer holds 512 outputs of 32 bits for each of the 4 beams,
  65,536 bits in all. Each beam has its own write port in clk_est, so each
  takes one EBR in 512 x 36 mode, and 4 EBR hold the buffer at 89 % of
  their bits. Synthesized alone, the capture buffer maps to 4 DP16KD, 314
  LUT4, 28 CCU2C and 434 flip-flops (``runs/ooc_capture_buffer/``, with
  the ping identity registers and the ping counts of the start rule).
* Host port. The calibration and weight shadow tables take one EBR each.
  The QSPI FIFOs are LUT RAM.

The LUT counts are the requirement's estimates, 50,800 in all (60.7 % of
the device), and only synthesis can replace them. The figures of the
synthesized design are open and come from ``runs/full_device/``.

2 Throughput
============

The rates of the datapath are compared with the clock cycles available
below.

=============================  ===============================  ==================
Item                           Arithmetic                       Result
=============================  ===============================  ==================
Element bus load               128 x 600 kS/s / 120 MHz         0.64
Load per side before merging   64 x 600 kS/s / 120 MHz          0.32
Beam unit                      128 elements per 200 clk_dp      0.64
                               cycles of an output sample
Autocorrelator                 80 MHz / 600 kS/s                133.3 cycles per
                                                                sample
Autocorrelator multiplies      20 per sample on 2 MULT18        10 cycles
CORDIC                         2 phases x (2 + at most 103)     210 cycles per cell,
                               per record                       of at least 533
Demodulator multiplies         (320 + 64) per 200 cycles        1.92 per cycle on 3
Card FIFO                      64-bit words at 9.6 MHz into     0.08
                               120 MHz
=============================  ===============================  ==================

All eight cards release the frame of the same card sample together, so the
demodulators deliver 128 bus words per 200 cycles in one burst. Each
demodulator holds its 16 words until the merge takes them, and the burst
drains in 128 cycles.

3 Delays and history
====================

The delay margins of the beam path are listed below. The rules and their
derivation are in the specification, sections 3.4, 5.6 to 5.8 and 6.5.

=====================================  ===========================  ==============
Item                                   Arithmetic                   Margin
=====================================  ===========================  ==============
History depth against delay spread     reads j - 7 .. j, written    5 of 16
                                       up to j + 3, 11 in use       samples
Read lag                               4 x 11 - 32 card samples     600 clk_dp
                                                                    cycles
Interpolator span                      D_int 1 to 5, 4 taps         8 samples read
Generator against cut-off and          1,140 against 6,400 cycles   5,260 cycles
BLANKING_MIN
Generator against first use            1,140 against 8,800 cycles   7,660 cycles
Bank reuse between pings               48 - 11 samples              37 samples
Card delivery within LINK_LAG          30 at the card, 2 in the     100 clk_dp
                                       receiver                     cycles
=====================================  ===========================  ==============

The 2 card samples of the receiver cover the deserializer (16 card clock
cycles for a 32-bit word), the card FIFO synchronizer (3 clk_dp cycles),
delineation and the check over the last word, and the slot write, which
add to less than 40 clk_dp cycles against the 100 available.

4 Results and readout
=====================

4.1 Queue capacity
------------------

A record is 7 words of 32 bits (28 bytes). A full ping has a header, 4 x 256
cell records and a trailer, 1,026 records or 7,182 words (28,728 bytes). The
queue of 16,384 words holds two full pings with 2,020 words to spare, so
the host can be one ping behind without a drop.

4.2 Readout time
----------------

At 50 MHz one word takes 8 SCK periods (160 ns), and a transaction adds 2
command, 8 address, 16 dummy and 2 status cycles, 28 SCK periods (560 ns),
plus the CS_N high time of 50 ns (*Interface* section 2.6). The
minimum CS_N setup and hold of 10 ns each fill the one period by which the
edge count of a transaction falls short of 28 + 8 per word. A
full ping read in bursts of B records therefore takes ``1,026 x 56 x 20 ns
+ ceil(1,026 / B) x 610 ns``, as listed below.

================  ============  ==========
Burst             Transactions  Readout
================  ============  ==========
1 record          1,026         1.775 ms
7 records         147           1.239 ms
64 records        17            1.159 ms
whole ping        1             1.150 ms
================  ============  ==========

The last cell record was estimated to be ready about 24 us after the end
of the receive window (READ_LAG of 11 samples, 18.3 us, plus about 4 us for
the beam unit, the autocorrelator, the CORDIC and the queue pointer). The
full-length run of ``runs/tb/full_scale/`` (five pings of 256 cells of 64
samples, W = 256, Ll = 512) measured 20.9 us to the last cell record and
21.2 us to the trailer in QUEUE_LEVEL, the same in every ping, and 21.3
and 21.5 us on the RTL of commit 4ed1667 with the CORDIC scaling (section
6 of that record), so the estimate holds with 2.7 us to spare. The 2 ms deadline assumes bursts of at
least 7 records. A host that starts within 0.7 ms of the end of the window
(assumed host figure) then meets it with 1.239 ms of readout. The same run
read each full ping in 7-record bursts in 1.240 ms, and its last trailer
word reached the host 1.264 ms after the end of the window with the host
answering IRQ_N at once. With the host answering 0.68 ms after IRQ_N, so
starting 0.70 ms after the end of the window, it arrived after 1.944 ms,
56 us inside the deadline, in both pings of the late-host run on the RTL
of dea7ae9 (``make tb-late-host`` at commit ca8a4de, recorded with its
commit in ``runs/tb/full_scale/late_host.txt``). With one record per
transaction the readout alone is 1.775 ms, which leaves the host only
0.2 ms.

5 QSPI I/O timing
=================

The budget is for 50 MHz (20 ns). The qspi_io registers are slice
flip-flops of the host port front end, not IOLOGIC registers, and SCK
reaches them from bank 4 through general routing, a DCCA and the primary
clock network. The routed figures are those of the committed seed of the
release run (``runs/full_device/qspi.txt``, written by
``flow/qspi_figures.py``, and ``runs/full_device/budgets_note.md``). Each is an arrival counted from the SCK pin of
the launching flip-flop, or from the input buffer output for a pad, and
includes the clock-to-output time of the flip-flop and any logic on the
way. Buffer delays and the setup, hold and recovery times of the slice are
the speed grade 8 figures of the Trellis timing database, which nextpnr
uses. The board and host figures are assumed.

The delay of the DCCA and the primary network from the DCCA input to a
flip-flop, t_g below, was not found. nextpnr 0.11.1 gives the global
network no delay, and the Trellis database holds no figure for it. A data
sheet figure for a PIO register on a primary clock would bound it, but the
ECP5 and ECP5-5G Family Data Sheet was not available here. Each slack is
therefore given as a function of t_g, and section 5.5 states the range of
t_g in which all of them hold.

5.1 SCK insertion
-----------------

SCK reaches the flip-flops through the elements below.

==========================================  ===========  ===========  ==========================
Element                                     Max, ns      Min, ns      Source
==========================================  ===========  ===========  ==========================
SCK trace, host to device                   0.5          0.3          assumed board
SCK input buffer, LVCMOS33                  0.970        0.921        Trellis, speed 8
Route from AB25 to the bottom DCCA          2.217        2.080        routed, seed 2
DCCA and primary network                    t_g          t_g          not found
Total from the host's SCK pin               3.687 + t_g  3.301 + t_g
==========================================  ===========  ===========  ==========================

The route runs along the bottom edge from column 112 to the DCCA at column
67. The timing report leaves out nets that end on a clock input, so its
delay was read from the routed design with the nextpnr Python interface
(``runs/full_device/budgets_note.md``).

5.2 Read data
-------------

Read data are launched on a rising SCK edge and sampled by the host on the
next one (*Interface* section 2.1). The first nibble also turns the output
buffer on, through the enable flip-flop, the inverter on the tristate input
and the enable path of the buffer, which is the longest path. The elements
are listed below.

==========================================  ===========  ===========  ==========================
Element                                     Max, ns      Min, ns      Source
==========================================  ===========  ===========  ==========================
SCK insertion (section 5.1)                 3.687 + t_g  3.301 + t_g
Flip-flop to pad, data                      2.925        2.709        routed, seed 2
Flip-flop to pad, enable                    3.502        3.028        routed, seed 2
Output buffer, LVCMOS33, data               2.193        1.819        Trellis, speed 8
Output buffer, LVCMOS33, enable             2.542        2.113        Trellis, speed 8
Data trace, device to host                  0.5          0.3          assumed board
Host setup                                  2.0                       assumed host
Host hold                                                1.5          assumed host
==========================================  ===========  ===========  ==========================

The longest path is 3.687 + 3.502 + 2.542 + 0.5 = 10.231 ns plus t_g, so
the setup slack at the host is 7.77 ns less t_g. The data path alone
would leave 8.70 ns less t_g. The shortest path is 3.301 + 2.709 + 1.819 +
0.3 = 8.129 ns plus t_g, a hold slack of 6.63 ns plus t_g.

5.3 Command, address and write data
-----------------------------------

The host drives the data lines 0 to 7 ns after its falling SCK edge
(*Interface* section 2.6), and the device samples them on the next rising
edge, 10 ns after it. *Interface* section 2.6 gives the SCK period only,
so the low phase is taken as half of it (assumed), and each nanosecond
less lowers the command setup slack by 1 ns. The input buffer output
reaches the first flip-flops, which are every load of the four data input
nets, in 2.337 to 3.062 ns. The worst path from a pad into the SCK domain
is 3.357 ns, from CS_N to a clear input (recovery 0.287 ns), and the
budget takes it for every input (setup 0, hold 0.232 ns, Trellis speed 8).

The latest data arrive 7 + 0.5 + 0.970 + 3.357 = 11.827 ns after the
falling edge and the earliest clock at 10 + 3.301 = 13.301 ns plus t_g, so
the setup slack is 1.47 ns plus t_g. The next data reach the flip-flops at
least 20 + 0.3 + 0.921 + 2.337 = 23.558 ns after the falling edge, against
a clock at most 10 + 3.687 = 13.687 ns plus t_g, which less the hold time
of 0.232 ns leaves 9.64 ns less t_g. nextpnr gives one delay per arc, not
a fast-corner minimum. Scaled by the ratio of the lower to the upper
delay of the SCK route (0.938), the 2.337 ns would be 2.192 ns, 0.15 ns
off the hold slack.

5.4 CS_N release
----------------

CS_N passes its input buffer and 1.760 to 3.070 ns of routing to the clear
inputs of the front end and must be released before the first rising SCK
edge reaches their clocks, with the recovery time of the slice (0.287 ns,
the LSR setup of the Trellis data, taken to stand for it). Released 10 ns
before that edge at the host (*Interface* section 2.6), CS_N reaches the
clears 10 - 0.5 - 0.970 - 3.070 = 5.460 ns before the edge leaves the host,
and the edge reaches the flip-flops 3.301 ns plus t_g after it leaves the
host. The release slack is 8.47 ns plus t_g.

5.5 Result
----------

Every figure of sections 5.2 to 5.4 is read from the routed committed seed
by ``flow/qspi_figures.py`` (release 1.4, seed 2 of the RTL of 6d3c4d2,
``runs/full_device/qspi.txt``). The flip-flop to pad paths are 2.709 to
2.925 ns (data) and 3.028 to 3.502 ns (enable), the pads reach the first
input flip-flops in 2.337 to 3.062 ns, the worst pad to SCK register path
is 3.357 ns (CS_N to a clear input), CS_N reaches its loads in at most
3.070 ns, and the SCK route to its DCCA is 2.080 to 2.217 ns. Every load
of the four data input nets is a flip-flop. The slacks are listed below.

==============================  ==============  ===================
Check                           Slack, ns       t_g allowed
==============================  ==============  ===================
Read data, host setup           7.77 - t_g      below 7.77 ns
Read data, host hold            6.63 + t_g      any
Command, device setup           1.47 + t_g      any
Command, device hold            9.64 - t_g      below 9.64 ns
CS_N release                    8.47 + t_g      any
==============================  ==============  ===================

The image therefore holds the budget for a primary network delay t_g
between 0 and 7.77 ns, an SCK insertion from the device pin of 3.00 to
10.96 ns, and the read setup sets the upper limit. That range rests on
the assumption that the primary network stays within it, until a figure
for the network is found. With the half-period low phase of section 5.3
the command setup keeps 1.47 ns at t_g = 0, so a low phase down to
8.53 ns is covered. The routes from the pads to the first SCK flip-flops
set the command setup, so its margin depends on the placement. The routed
delays of the prefetch FIFO are crossings and are bounded in *Clocks and
resets* section 2.2 (rows 29 and 30).

6 Card capture eye
==================

A lane runs at 307.2 Mb/s, so its unit interval is 3,255 ps. The DELAYF
has 128 taps of about 25 ps (assumed, from the ECP5 and ECP5-5G High-Speed
I/O Interface technical note, to be checked), 3,200 ps or 0.98 UI, so
training can place the sampling point anywhere within one unit interval of
the static offset between clock and data. The losses that remain after
training are listed below.

===================================  ========  ===========================
Loss                                 ps        Source
===================================  ========  ===========================
IDDRX1F setup and hold               502       Trellis, speed 8 (305 + 197)
DELAYF tap quantization              25        one tap
Card clock-to-data skew              300       assumed card figure
Board skew within a card             100       assumed board figure
Data jitter, peak to peak            300       assumed card figure
Forwarded clock jitter               150       assumed card figure
Clock duty-cycle distortion          200       assumed card figure
Drift after training                 200       assumed, voltage and
                                               temperature
Total                                1,777
Eye left                             1,478     0.45 UI
===================================  ========  ===========================

Training takes 128 taps x 66 frames (64 counted, 2 discarded after each
step), 3.52 ms, and a lane that relocks is back within about 3.64 ms (specification section 3.7). The card figures must be
confirmed from the card design, and the eye is open against drift only as
long as the drift after training stays within its assumed 200 ps.

7 Card downlink
===============

A downlink bit lasts 10.417 ns (96 Mb/s). The data pairs leave through
ODDRX1F cells clocked by clk_dl, and each forwarded clock pair through an
ODDRX1F clocked by clk_dl_fwd with the constants 1 and 0, so each of its
edges leaves a quarter period (5.208 ns) after a data edge, in the middle
of a bit (*Clocks and resets* section 1.2). The card is taken to sample the
bit sent while clk_dl is high on the rising edge of the forwarded clock and
the other bit on the falling edge. The requirements give no input setup or
hold time for the card, so both are assumed.

The offset at the card input is budgeted below. The clock fan-out is taken
to delay the clock against the data, which costs hold only.

========================================  ========  ========  ==================================
Element                                   Setup     Hold      Source
========================================  ========  ========  ==================================
Quarter period available, ns              5.208     5.208     PLL settings
ODDRX1F clock to output, data against     0.004     0.004     Trellis, speed 8 (0.739 to
clock                                                         0.743 ns)
LVDS output buffer, data against clock    0.002     0.002     Trellis, speed 8 (0.957 to
                                                              0.959 ns)
Clock fan-out on the board, clock later   0         1.5       assumed board
by 0 to 1.5 ns
Trace mismatch, clock against data        0.1       0.1       assumed board
Card input setup and hold                 1.0       1.0       assumed card
Slack before the terms not found, ns      4.102     2.602
========================================  ========  ========  ==================================

Four device terms were not found: the phase error of CLKOS3 against
CLKOS2, the difference between the clk_dl and clk_dl_fwd primary networks
at the output cells, the duty-cycle distortion of the two PLL outputs and
the package skew between the pins. nextpnr gives the two networks no
delay, and the Trellis database holds none of these terms. The ECP5 and
ECP5-5G High-Speed I/O Interface technical note budgets a centered
transmit interface of this kind with the data valid times tDVB_GDDRX1 and
tDVA_GDDRX1 of the data sheet (section Transmit Centered Interfaces), but
the data sheet figures, given at the maximum rate only, were not available
here. The downlink therefore holds at the card as long as the four terms
together stay below 2.60 ns. Note that an error of one VCO period (2.083
ns) in the assumed phase fields of section 1.2 of *Clocks and resets*
would take most of that, which is why the offset must be measured at the
pins. The ODDRX1F needs a clock pulse of at least 2.000 ns (Trellis), and
clk_dl and clk_dl_fwd give 10.417 ns.

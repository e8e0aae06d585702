.. ===========================================================================
.. verification.rst  Test plan and testbench file formats
.. ===========================================================================

==================================
Janus DVL beamformer: verification
==================================

1 Case files
============

A test case is written in ``tests/cases/NAME.yaml``. The model turns it
into a case folder with ``python3 -m bfmodel.case tests/cases/NAME.yaml
DIR``. The folder holds the three files below, which the top-level
testbench reads and checks against.

1.1 samples.bin
---------------

Element samples as little-endian 16-bit signed integers, ``count`` rows of
128 elements, row i holding card sample ``n0 + i``. Values lie in the
14-bit range. A card sends zero samples outside the file's range.

1.2 stim.txt
------------

One command per line, ``#`` starts a comment, numbers in decimal unless
written with ``0x``. Commands without ``at`` run in order before the first
``run`` completes. Commands with ``at`` run once TIMEBASE reaches ``n``, in
file order.

==================================  ==========================================
Command                             Meaning
==================================  ==========================================
n0 N                                first card sample of samples.bin
count N                             rows in samples.bin
eye CARD LANE LO HI                 DELAYF taps LO to HI capture cleanly
drift CARD PPM                      card clock offset in parts per million
latency CARD SAMPLES                card CARD starts its first frame SAMPLES
                                    card samples after its first downlink
                                    index (0.5 to 28), in place of
                                    ``--latency``
absent CARD                         card CARD drives no clock and no lane
                                    from power-on
write ADDR DATA                     host write
commit                              host write to COMMIT, repeated while busy
run START                           write START_INDEX, then CONTROL.RUN = 1
read ADDR EXPECT [MASK]             host read that must answer status 0x00
                                    and equal EXPECT in the bits of MASK
                                    (all bits when MASK is omitted)
expect_status ADDR STATUS [DATA]    host read, or write of DATA, that must
                                    end with STATUS
at N write ADDR DATA                host write once TIMEBASE >= N
at N commit                         host commit once TIMEBASE >= N
at N read ADDR EXPECT [MASK]        ``read`` once TIMEBASE >= N
at N expect_status ADDR STATUS      ``expect_status`` once TIMEBASE >= N
[DATA]
at N reset DOMAIN                   soft reset of dp, est, dl or host
at N reset DOMAIN hold              the reset bit alone, the commands up to
                                    the next ``settle`` run inside the reset
at N settle                         poll STATUS until bits 11:8 read 0
at N release DOMAIN                 end a held reset of dp, est, dl, host,
                                    pll or ctl where the testbench sees it
                                    end, and make the next access in the
                                    first clk_ctl cycle after it
at N release card CARD              the same for the capture domain of a
                                    card whose clock is stopped
at N unlock NS [hold]               the PLL loses lock for NS nanoseconds
at N reconfigure [hold]             the device is configured again, which
                                    resets clk_ctl and every other domain
at N queue WORDS                    one queue read of WORDS words at once,
                                    without QUEUE_LEVEL
[at N] burst ADDR COUNT             one host read of COUNT words at
                                    consecutive addresses from ADDR, which
                                    must answer status 0x00 and equal the
                                    words of the ``data`` lines that follow
data WORD [WORD ...]                expected words of the burst above, in
                                    address order, 8 hexadecimal digits each
at N wait ADDR EXPECT MASK UNTIL    poll ADDR until it equals EXPECT in the
                                    bits of MASK. Fails when a poll made
                                    after TIMEBASE passed UNTIL does not
                                    match
at N reset DOMAIN +PS               the reset placed by time: the last SCK
                                    edge of its CONTROL write comes PS
                                    picoseconds after index N began
at N write ADDR DATA +PS            the write placed by time in the same way
at N stall M                        no queue read until TIMEBASE >= M
at N irq_n LEVEL                    the IRQ_N pin must read LEVEL (0 or 1)
                                    when the command runs
fault crc CARD N                    frame N of both lanes has a bad check
fault check CARD LANE N COUNT       frames N to N+COUNT-1 of lane LANE have a
                                    bad check
fault silent CARD N COUNT           no frames for samples N to N+COUNT-1
fault clock CARD N COUNT            clock and frames stop for those samples
fault seq CARD LANE N COUNT OFFSET  frames n = N to N+COUNT-1 of lane LANE
                                    carry the seq (n + OFFSET) mod 256
                                    under a good check
reads LEN [LEN ...]                 queue read burst lengths in words, used
                                    in turn; ``cK`` reads K words and cuts
                                    word K+1 after 3 nibbles
pings N                             trailers in expected.txt, aborted ones
                                    included
drain irq WORDS THRESHOLD           drain the queue on interrupts, with
                                    QUEUE_THRESHOLD = THRESHOLD words and
                                    reads of WORDS words, instead of polling
==================================  ==========================================

The ``data`` lines of a burst come right after it, eight words to a line
from the generator, and hold exactly COUNT words. A ``wait`` reads TIMEBASE
before each read of ADDR, so only a read of ADDR that certainly came after
UNTIL can fail it.

A reset writes CONTROL bit 4, 5, 6 or 7 for dp, est, dl or host (the
result queue) with RUN kept. Without ``hold`` the host then polls STATUS
at the minimum CS_N high time until bits 11:8 read 0. With ``hold`` only
``read`` and ``expect_status`` lines at the same ``n`` may follow before
the ``settle`` or ``release`` of the same domain that ends it. ``unlock``
and ``reconfigure`` are held in the same way and end with ``release pll``
and ``release ctl``.

``release`` keeps the host off the bus until the testbench sees the reset
end in clk_ctl, and the next access then starts at once with the minimum
CS_N setup. The reset ends at the clk_ctl edge at which STATUS bit 8 to 11
of the domain clears, at which bits 10:8 clear with PLL_LOCKED set after a
lock loss, at which the power-on reset of clk_ctl ends after a
reconfiguration, and at the first clk_ctl edge after the capture reset and
the FIFO read side of the card are released for ``release card``. The
first rising SCK edge of that access must come before the next clk_ctl
rising edge, and the reset must be seen within 8 clk_ctl edges of the
``release``, or the run fails.

A soft reset lasts about 0.6 us from the CONTROL write. A read inside a
held reset stops after its status byte and still ends after the reset, so
a soft reset with a read inside it ends with ``settle``. A write inside it
ends in time, and its status is read from ERROR_COUNT, LAST_ERROR and
LAST_ERROR_ADDR after the first access that follows the ``release``.

Timed commands that are due run back to back, ahead of every queue read
and of the interrupt service, so the command that follows a reset or a
``settle`` is the host's first access after the reset has ended.

A placed reset or write takes its time from the downlink. Index N begins,
for this purpose, when card 0 has received the last bit of the downlink
frame that carries N, which comes 15.6 ns after the timebase of clk_dl has
moved to N. The host extrapolates that instant from the latest frame at
416,667 ps per card sample and starts the write so that its last SCK edge
lands there plus PS, to the picosecond. A timed command can start up to
about 3 card samples after TIMEBASE has reached N, and the write itself
takes about 0.4 us, so PS must exceed about 1.7 us, and the run fails if
the write can no longer be placed. A CONTROL write that sets a reset bit,
written with ``write``, is followed by the same STATUS polls as ``reset``.

A stall stops only the queue reads. Timed commands and the interrupt service
go on, and the host reads TIMEBASE every 2 us near the end of the stall, so
queue reads resume within a few card samples after TIMEBASE reaches M.

Every read must answer status 0x00 unless an ``expect_status`` names
another code. A refusal (0x02) after STATUS has shown the domain out of
reset therefore fails the run. The status of a write is not returned in
band, so for ``expect_status`` with DATA the testbench reads ERROR_COUNT,
LAST_ERROR and LAST_ERROR_ADDR after the write.

A ``queue`` read takes words as far as the queue holds them. A first word
of 0 at the start of a record marks an empty queue, since no record begins
with 0, and every later word of that burst must then be 0 as well. A run of
0 words from the middle of a record is reported as a partial record in the
queue, which the write side must never publish.

The case file's ``drain`` key, ``{burst: WORDS, threshold: WORDS}``, writes
the ``drain`` line, which no case with timed commands may hold. The host
then enables IRQ bits 0 and 1, waits for IRQ_N to fall at the pin, reads
IRQ_STATUS and writes back bits 0 and 1 as read, reads QUEUE_LEVEL and
reads that many words in bursts of WORDS. The testbench checks IRQ_N at
every clk_ctl edge against the rules of *Interface* section 4 with the
bounds below, and the latency of every ping against the 2 ms of the
readout rule (*Specification* section 6.2).

=========================================  ==============================
Event                                      IRQ_N, in clk_ctl cycles
=========================================  ==============================
QUEUE_LEVEL reaches QUEUE_THRESHOLD        low within 2
QUEUE_LEVEL falls below it                 high within 2, unless bit 1
                                           is set
Trailer counted in QUEUE_LEVEL             low within 4 (bit 1 within 2,
                                           then IRQ_N within 2), never
                                           before
Last rising SCK edge of the IRQ_STATUS     high within 10 (write crossing
write that clears bit 1                    3, bus access 5, IRQ_N 2),
                                           never before, unless bit 0
                                           holds it
=========================================  ==============================

The latency of a ping runs from the end of its receive window, taken as
the instant at which card 0 decodes the downlink frame of card sample
``4 (mw + N)`` with rx_window 0, to the last rising SCK edge of its trailer
at the pins. It must not exceed 2 ms, and the trailer must be read before
card 0 decodes the ping_start frame of the next ping.

1.3 expected.txt
----------------

The words that the host must read from the result queue, in order, one per
line as 8 hexadecimal digits. A line starting with ``#`` is a comment. The
testbench compares every word it reads with the next expected word and
fails on the first difference, on a missing word, and when it has compared
no record at all.

Two marker lines describe what a reset does to the words. Each stands
immediately before the header of the ping it names. A reset of clk_dl needs
no marker, because no word is lost and the model writes the ping numbers
from 0 for every ping whose cut-off follows the reset.

=======================  =====================================================
Marker                   Meaning
=======================  =====================================================
resync DOMAIN            the first ping that is read whole after a reset of
                         the result queue (host), of clk_est (est), a PLL
                         lock loss (pll) or a reconfiguration (ctl). The
                         timebase starts again from 0 at a ``pll`` or
                         ``ctl`` marker
abort FEWEST MOST        the ping is cut by a reset of clk_dp, and its
                         trailer in the file is the aborted trailer
=======================  =====================================================

After the k-th reset of the queue or of clk_est, ``unlock`` or
``reconfigure`` in stim.txt, the k-th
``resync`` marker, which must name the same domain, applies as follows.

* The next word read must be a ping header. Any other word is a headless
  fragment and fails the run.
* Its ping number must be that of the ping after the marker, and the
  comparison goes on from that header. A header of any other ping fails
  the run, so no ping after the marker can be lost.
* The pings from the one being read at the reset up to the marker are
  lost in the flush, whole or in part. The testbench counts and prints
  them.
* A reset that comes after the host has read a word beyond the marker
  fails the run, because the case timing is then wrong.

In a ping after an ``abort FEWEST MOST`` marker the header and the cell
records are compared in order as usual. At the start of any record after
the first FEWEST and up to the MOST-th cell record, a trailer word ends the
ping and is compared with the aborted trailer of specification section 8.4
(word 0 with bit 24 set, no dropped card and every drop index 0xFFFFFF). A
record other than the trailer after MOST cell records fails the run. MOST
is smaller than the ping's cell record count, so the ping cannot end with
its normal trailer.

The run ends when the last word of the file has been compared. The
``pings`` line counts the trailers in the file, aborted ones included.

1.4 Resets, accesses, RUN and host behaviour in a case file
-----------------------------------------------------------

An entry of ``updates`` in the case file takes the keys below beside the
register and table changes and ``commit``. They run in the order of the
table, after the writes and the commit of the same entry. A case file also
takes ``absent``, a list of cards that have no clock from power-on (stim
command ``absent``).

=============  =================================================================
Key            Contents
=============  =================================================================
arm            ``true`` arms the beam capture, a write of 0x3 to CONTROL.
               ``again`` makes the same write before the wait for an earlier
               arming (section 1.5)
run            true or false, a CONTROL write of RUN, combined with a clk_dl
               reset in the same word when ``reset: dl`` is given
start_index    START_INDEX, written before a CONTROL write that sets RUN
reset          dp, est, dl, host, pll (a PLL lock loss) or ctl (a
               reconfiguration)
outage         for pll, the time without lock in ns
offset_ps      places a reset of dp, est, dl or host, or the CONTROL write
               that combines a RUN change with a clk_dl reset, by time (stim
               ``+PS``)
during         accesses inside the reset, each ``{read: ADDR, status: S}`` or
               ``{write: ADDR, data: D, status: S}``, written with ``hold``.
               In a clk_est reset, ``{arm: true}`` is an arming that must be
               accepted (section 1.5)
first_access   true to end the reset with ``release``, so that the first
               ``read`` of the entry is made in the first clk_ctl cycle after
               the reset. Otherwise a held reset ends with ``settle``
release_card   a card whose capture domain is in reset at ``at`` because of a
               ``clock`` fault. Written as ``release card CARD``, after which
               the ``read`` checks of the entry are the first accesses
wait           ``capture``, a bounded wait for CAPTURE_DONE (section 1.5)
access         accesses outside a reset with their status, in the form of
               ``during``, written as ``expect_status``
window         capture window read: ``all``, ``known`` or a list of ranges
               ``{word, count}``, count 1 when omitted (section 1.5)
stall          the index up to which the host reads no queue word
read           register checks, each ``{address, expect, mask}``, mask optional
irq_n          ``low`` or ``high``, the level of the IRQ_N pin after the
               register checks (stim ``irq_n``)
card_status    ``true`` reads STATUS and checks bits 31:16, the cards dropped
               and locked, against the model
counters       a list of cards, or ``all``, whose CARD_COUNTERS words are
               read and checked against the model
queue          words of one queue read at once
=============  =================================================================

The generator times a reset at ``at`` from the host's point of view. The
CONTROL write has acted by 4 card samples after the latest start of the
command, and STATUS shows the reset ended by 24 card samples after that
start, plus 4 for each access inside it. The generator refuses any reset
that comes within 16 card samples of an event whose outcome it would
decide, as listed below.

========  ===================================================================
Reset     Refused near, and modelled as
========  ===================================================================
host,     the header of any ping, due at card sample 4 (mw + READ_LAG). The
est       ``resync`` marker goes before the first ping whose header is due
          after the reset
dl        the cut-off to the start of any ping. Ping numbers restart at 0
          from the first cut-off after the reset
dp        the cut-off to 128 card samples after the start of any ping, and
          the part of a ping before its header is due. Inside a receive
          window the ping is aborted. FEWEST counts the records of the cells
          whose last output is due at least 16 card samples before ``at``,
          and MOST those due by the end of the CONTROL write. After the
          last cell of the window no marker is written. Every card loses
          lock from the reset to its end, and the relock rule of
          *Reference model* section 3.3 decides each later ping, so a ping
          that starts within RELOCK_MIN of the reset drops every card whole.
          A commit that precedes the reset in file order and that no
          cut-off has taken is discarded. A reset placed at a cut-off index
          whose write ends 20 to 80 ns after that index began (section
          1.2) lands between the cut-off answer and the descriptor's
          arrival in clk_dp, as traces show (``runs/tb/``). The ping then
          writes no word but keeps its ping number, the schedule moves on
          by the answered PERIOD, and the answered snapshot is discarded
dl,       a reset, with or without a RUN clear in the same word, placed 0 to
placed    20 ns after a cut-off index lands after the cut-off has been taken
          in clk_ctl and before its answer reaches clk_dl. The answer is
          lost, no ping runs for that cut-off, the schedule moves on by the
          running PERIOD, and the cut-off stays open. The first cut-off
          within the apply timer (245.8 card samples) repeats the open
          answer and takes no snapshot, and one after it is served as usual.
          A cut-off within 16 card samples of the timer's end is refused
pll, ctl  the header of any ping. For pll also the cut-off to 128 card
          samples after the start of any ping. The pings whose header is
          due before the reset are kept, and the pings after it are
          scheduled in the new timebase (*Reference model* section 3.2),
          with a ``resync`` marker before the first of them. Writes and
          commits after the reset need an index of the new timebase
========  ===================================================================

A ``release_card`` entry must lie within a ``clock`` fault of its card, or
at most 12 card samples after it, and the wait is taken to end 24 card
samples after the clock returns.

The values of ``counters`` and ``card_status`` reads come from the faults
and the pings of the case (*Reference model* section 3.5). The generator
refuses such a read when a value could still be moving, which is the case
within 64 card samples after a bad frame, after the first frame of a run
that unlocks a lane and after the end of a receive window, whose trailer
the dropout tracker sends 31 card samples later. The 64 samples cover the
release lag and the 1,024-cycle refresh of the counter mirror. It also
refuses a read while a card may or may not have relocked, a STATUS read
whose released frame (32 card samples behind TIMEBASE, give or take 4)
meets a ping start, a ping end or a drop, a read after the end of the last
ping, because the sequencer runs on, and any such read in a case with a
fault before the first ping start, when the cards may still be locking,
or with a clk_dp reset, a PLL lock loss or a reconfiguration, which clear
the counters and unlock every card.

A RUN change is refused within 16 card samples of a cut-off or a ping
start, except after a lost answer. A RUN clear stops the schedule after
the ping whose cut-off has been taken, and a RUN set restarts it at
START_INDEX, which must lie beyond the cut-off and the ping in progress by
the rules of specification section 6.1. A commit written 12 to 28 card
samples before a cut-off meets that cut-off with its copy still running and
applies at the next one.

The queue admission of every ping is computed for two hosts, one that
reads nothing from the earliest start of a stall to 16 card samples after
its end and otherwise reads 2 words per card sample, and one that reads
without delay outside the stall. A ping whose header finds too little room
for both is dropped, and one that fits for both is kept. A case in which the
two differ, or in which a header is due within 16 card samples of either end
of a stall, is refused. A dropped ping keeps its ping number and writes no
word.

1.5 Beam capture in a case file
-------------------------------

The generator takes the ping that each arming captures from
``bfmodel.capture.captured_ping`` (*Model* section 2.2), with the arming
timed like any other access, and refuses an arming within 16 card samples
of a ping header. A ``window`` read becomes one ``burst`` per run of
consecutive words, and its expected words are the result of
``capture_words`` over the captures that the case has waited for, from the
power-on window of zeros. A burst word takes 8 SCK periods (0.384 card
samples). The words that a read may check follow *Interface* section 1.7,
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Time of the read
     - Words the model knows
   * - before any arming, or after the wait for the latest capture
     - every word
   * - after an arming, ending more than 16 card samples before the first
       header that can start the capture
     - every word, with the values from before the arming
   * - after that, until the wait
     - only word i >= min(N, 512) of each beam, for the longest N that the
       capture or a ping skipped by a clk_dp reset can write

``all`` and a list of ranges are refused when they include a word that
the model does not know, and ``known`` reads the words that it does.
Every ``wait`` is followed by reads of CAPTURE_PING and CAPTURE_COMMIT,
whose values ``bfmodel.capture.capture_registers`` gives for the captured
ping. The ``wait`` bound UNTIL is the card sample at which the last
captured output, ``mw + min(N, 512) - 1``, is due (``4 (mw + min(N, 512) - 1 + READ_LAG)``)
plus CAPTURE_SETTLE = 16 card samples (6.7 us) for the beam stream, the
autocorrelator and the report crossing. A wait whose latest start is after
its bound is refused, because it could not show the bound.

A clk_est reset after the capture's first header and before its last
output loses the capture. Its words below min(N, 512) then stay unknown
until a later capture that the case waits for overwrites them, and the
arming takes the first ping whose header follows the reset. A clk_est
reset within 16 card samples of the span from the last captured output to
the bound is refused.

A second arming before the wait for the first is refused unless it is
written ``arm: again``. It then follows *Interface* section 5. If both
armings take the same ping, there is one capture, and the wait reports
that ping. If the earlier capture has begun, it completes without setting
CAPTURE_DONE, the later arming takes its own ping, and the window words
after the wait are those of both captures in order, so words beyond the N
of the later ping come from the earlier one. An arming in the ``during``
list of a clk_est reset takes the first ping whose header follows the
reset. A clk_est reset that meets a capture left unreported by a later
arming is refused.

The testbench checks that a write inside a held soft reset acts inside it.
100 ns after the write's CS_N rise, which covers its crossing to clk_ctl,
the reset probe of ``tb_top`` (``probe_in_reset``, the source of STATUS
bits 11:8) must still show the domain in reset, or the run fails.

2 Checks and where they run
===========================

Every check of the project runs in one of three places. CI runs on every
landing and aims at twenty minutes (``make ci``). The full-size target
(``make full``) runs outside CI and is needed for a release, from a clean
checkout. The model checks run with ``make model``, also outside CI. A
check that cannot run counts as failed.

.. list-table::
   :header-rows: 1
   :widths: 24 36 12 28

   * - Check
     - Content
     - Where
     - Pass
   * - Lint
     - ``rtl/`` through Verilator ``--lint-only -Wall``, Yosys
       ``read_slang`` of ``bf_top`` and Icarus ``-g2012`` elaboration
     - CI
     - no error, and no warning outside the committed waivers
   * - Model tests
     - ``pytest tests/model`` (section 4)
     - CI
     - every test passes
   * - Unit testbenches
     - the testbenches of ``tests/unit`` in Icarus or Verilator, with their
       planted faults and damaged variants (section 4)
     - CI
     - every testbench passes and every variant fails
   * - Top-level cases
     - the CI cases of section 3 in Verilator, each compared word for word
       with the model
     - CI
     - every case passes and compares at least one record
   * - Synthesis and packing
     - Yosys ``synth_ecp5`` of ``bf_top`` and nextpnr-ecp5 packing for the
       LFE5U-85F, speed 8, CABGA554
     - CI
     - no error, resources within the device
   * - Constraint check
     - every port of ``bf_top`` has a pin and an I/O standard, and every
       clock of *Clocks and resets* section 1.1 has its frequency
     - CI
     - no port or clock missing or different
   * - Planted bugs
     - the mutants of section 6, each built and run through the CI checks
     - CI
     - every mutant is caught by at least one check
   * - Full-length runs
     - Verilator runs of full pings (256 cells, 4 beams): full_scale.yaml
       through ``make tb-full``, drained on interrupts in 7-record bursts at
       50 MHz, and the rates of the element bus (0.64), the beam unit (128
       of 200 cycles) and the autocorrelator (within 133 cycles per sample)
     - full
     - every record bit-exact, every ping's trailer read within 2 ms of the
       window end and before the next ping, a full-ping readout within the
       1.239 ms of *Budgets* section 4.2, and the rates that counters of
       ``tb/tb_top.sv`` measure with ``--rates`` within their bounds: an
       element bus load of at most 0.64 with every burst inside its 200
       clk_dp cycles, at most 128 issue cycles per beam output and no more
       than the shortest interval between two outputs, and at most 133.3
       busy clk_est cycles per autocorrelator sample, over the run and over
       the worst cell
   * - Timing
     - nextpnr-ecp5 place and route of the whole design on the committed
       seed and three others, all four reported in ``runs/full_device/``,
       without ``--timing-allow-fail`` or any option that accepts an
       unconstrained clock
     - full
     - every clock met, hold included, on the committed seed and at least
       one other (``flow/timing_report.py``, below)
   * - Out-of-context runs
     - each unit alone with ``--out-of-context`` at a third above its clock
       (160 MHz clk_dp, 107 MHz clk_est, 205 MHz capture), in ``runs/ooc_*``
     - full
     - every unit meets its raised clock
   * - Crossings
     - ``flow/crossing_check.py`` on the routed report of the full-device
       run and of every seed, *Clocks and resets* section 2.4
     - full
     - every routed figure within its bound and every crossing endpoint
       in a row of *Clocks and resets* section 2.2
   * - Interface budgets
     - the QSPI and capture budgets of *Budgets* completed with
       the routed figures
     - full
     - positive slack on every path
   * - Coverage
     - Verilator line coverage of ``rtl/`` over every case file of
       section 3 (``tests/tb/coverage.py``, section 8)
     - full
     - at least 90 % of the RTL's lines
   * - Netlist smoke test
     - the synthesized netlist (Yosys ``write_verilog`` with the ECP5 cell
       models) run through short_pings (``tests/netlist/run.py``,
       section 8)
     - full
     - the same words as the RTL
   * - Four-state run
     - Icarus on the RTL through power-on, PLL lock and 40 us after the
       reset sequence, with two planted faults (``make fourstate``,
       section 8)
     - CI
     - no X or Z on irq_n, card_dl_p, dl_clk_p, qspi_io or the enable of
       qspi_io after the reset, nor in the ID, STATUS and TIMEBASE words,
       and both faults caught
   * - Bitstream
     - ecppack of the routed design, not committed
     - full
     - packs without error
   * - Model checking
     - the Murphi models of section 7 with rumur
     - model
     - no violated property and no deadlock, each within five minutes

nextpnr-ecp5 0.11.1 analyses hold after routing. It counts every path with
a hold slack of 0 ns or less and lists the ten worst, but prints nothing
for a clean design. ``flow/timing_report.py`` fails on a listed violation,
on a log without the routed timing report, on a pair of clocks that
nextpnr relates through fabric logic, and on a run whose nextpnr version
is not the one whose hold reading the self-test shows. For every clock it reports the
register inputs that nextpnr checks, the shortest path and the margin left
for the skew of the primary clock network, which nextpnr does not model
(*Clocks and resets* section 1.4). That section also lists the path
classes outside the analysis and what covers each. The margins have not
yet been compared with a data sheet skew figure, and the hold of the
downlink outputs at the card is not budgeted.

The hold self-test (``make hold-selftest``) runs the report on a small
design placed to pass, on the same design placed so that its capture clock
comes about 3 ns late, and on the passing log cut before its routed
report. It passes only if the first passes, the second fails on hold
alone and the third fails because its hold analysis is not shown. It takes
about 10 s and runs in ``make ci``.

The floorplan checks (``make flow-test``, in ``make ci``) run
``flow/region_check.py`` and ``flow/macro_sites.py`` on small placed
designs and site tables written by ``tests/flow/test_region_check.py``. A
design with every held cell in its box and every bound cell on its site
must pass, with and without a table. A held cell outside its box, a bound
cell off its site, a table that names a cell not in the design or omits
one, a table site outside its box and a held cell without a bel must each
fail, and ``macro_sites.py`` must refuse a design with a held cell outside
its box. Five faults planted by hand in copies of the scripts were each
caught by at least one test. ``make seeds`` and ``make full`` run the region
check on every routed seed. ``flow/region_repair.py`` runs inside nextpnr
and has no test of its own in CI. It was run once on a placed design with
two held block RAMs moved out of their boxes, which it moved back, and once
with a readout box too small for its cells, which stopped the run
(``runs/full_device/README.md``, round 13).

3 Top-level testbench cases
===========================

The testbench runs in Verilator with eight card emulators (frames, drifting
forwarded clocks, check errors, silent cards, clock stops), a QSPI host
model and the comparison of every word read with ``expected.txt``. The
case files in ``tests/cases`` are listed below. CI (``make tb-test``) runs
the eighteen cases marked CI and two of the eleven reset cases marked
rotated, which are chosen by a key that a rerun of the same checkout
reproduces. The key is the SHA-256 of the files that the testbench build
digests (``rtl/``, ``tb/``, ``flow/rtl_files.f``) and of the case files
in ``tests/cases``, path and content in name order, so any change to the
design, the testbench or a case can move the choice and nothing else
does. With k the SHA-256 of the key text taken as an integer, a run takes
entries k mod 11 and k + 3 mod 11 of the reset case files in name order
(reset_card_clock, reset_ctl, reset_dl, reset_dl_repeat, reset_dl_run,
reset_dp, reset_dp_cutoff, reset_est, reset_est_sample, reset_host,
reset_pll). The summary line of the run names them with the key, and
``TB_RESET_KEY=KEY`` repeats that choice. The run fails at collection if
``rtl/top/bf_top.sv`` cannot be read to form the key. Together the CI
cases show drifting card clocks and narrow eyes, check errors and
dropouts, lanes unlocked by bad checks and clocks declared missing twice
with the card counters they move, good-check frames with a wrong seq, an
idle slot of a fast card, an absent card, a host stall with a dropped ping, stray
accesses, the beam capture, the interrupts at IRQ_N, the card-dropout interrupt of a
drop at the first sample of a ping, a clk_dl reset aimed inside a downlink
frame, and refused accesses and a first access in
the first clk_ctl cycle around each reset. They run three at a time, the
longest first. The cases marked manual run with ``TB_CASES=all make
tb-test``, which no make target calls, and full_scale with ``make
tb-full``. The runs are recorded in
``runs/tb/``, and a CI case's latest result is otherwise only in the CI
log.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Case
     - Content and checks
     - Where
   * - short_pings.yaml
     - three short pings back to back at 1500 m/s over a bottom echo,
       unity calibration and uniform weights, read in bursts of 7, 29 and
       64 words and one cut word. Every record bit-exact
     - CI
   * - card_crc_dropout.yaml
     - one bad frame of card 2 inside the window of ping 1. Zeroed
       elements, drop index and rejoin at ping 2
     - CI
   * - commit_mid_ping.yaml
     - writes during a transmission and a commit inside the window of
       ping 0 (sound speed and a calibration trim), then an uncommitted
       write that must reach no ping
     - CI
   * - card_drift.yaml
     - card clocks from -300 to +300 ppm, 150 ps of wander and six lanes
       with a narrow DELAYF eye, the cards sending noise from power-on.
       Each lane rests in the middle of its eye, five pings bit-exact
     - CI
   * - card_absent.yaml
     - card 6 without a clock from power-on. Every ping runs with card 6
       zeroed and flagged at drop index 0, STATUS shows it unlocked and
       dropped, its dropped-ping count moves with each trailer, a commit is
       accepted, and a stray read and a write to ID answer status 0x01
     - CI
   * - card_lane_unlock.yaml
     - inside the window of ping 0, four bad checks on lane 1 of card 4, on
       both lanes of card 6 together, on lane 0 and then lane 1 of card 7,
       and three on lane 0 of card 2, which keep its lock. Each card zeroed
       and flagged from its first bad frame, the other four untouched.
       CARD_COUNTERS and the card bits of STATUS against the model during
       and after ping 0 and in ping 1 (one lock loss for each unlocked card,
       every failed check of a locked lane, one dropped ping), and every
       card relocked and clean in ping 1
     - CI
   * - card_drop_after_window.yaml
     - a bad frame of card 1 at the first card sample after the window of
       ping 0 and two bad checks on one lane of card 5 later in ping 0,
       then a bad frame of card 2 at the last card sample of the window of
       ping 1. Ping 0 bit-exact with neither card flagged and no dropped
       ping counted, although STATUS shows both dropped, and card 2
       flagged in ping 1 with drop index 447 and counted once
     - CI
   * - card_dropout_irq.yaml
     - IRQ_ENABLE bit 3 set, with bit 3 clear and IRQ_N high before any
       drop. Card 2 dropped inside the window of ping 0,
       card 5 at the first frame of ping 1 and card 2 inside the window of
       ping 1, each read in IRQ_STATUS with IRQ_N low and cleared by the
       host. Card 2 dropped again at the first frame of ping 2, with its
       dropped flag high across the boundary, must set bit 3 and pull IRQ_N
       low. The trailers flag each drop
     - CI
   * - downlink_reset_cut.yaml
     - before the first ping, one CONTROL write clears RUN and resets
       clk_dl, placed so that a serializer cleared at once by the reset
       cuts the idle frame of index 0x0281 after 20 bits into
       0xA5_0280_00_00, which passes its check with the index of the frame
       before. Every slot whole or 40 low bits, every accepted index in
       sequence, then RUN set again and one ping bit-exact
     - CI
   * - card_clock_repeat.yaml
     - the clock of card 3 stopped twice inside a window, the second time
       while its capture domain waits for a steady clock, and the clock of
       card 5 stopped inside the window and again after it, while its lanes
       hunt or train. One lock loss and no check error for each card in
       CARD_COUNTERS, the card bits of STATUS, both cards dropped from the
       frame before their first stop and back in the next ping
     - CI
   * - card_seq_jump.yaml
     - inside the window of ping 0, one frame on one lane of each of cards
       1, 3, 4 and 6 sent with seq n + 0x35 under a good check, the cards
       starting their frames 1, 4, 18 and 22.9 card samples after the
       index. Each card zeroed and flagged from that frame, no earlier
       frame lost, and one dropped ping, no check error and no lock loss
       in CARD_COUNTERS
     - CI
   * - card_seq_repeat.yaml
     - inside the window of ping 0, one frame on lane 1 of each of cards
       2, 5 and 7 repeating the seq of the frame before it under a good
       check, the cards starting their frames 20.5, 24 and 27 card samples
       after the index. Each card zeroed and flagged from that frame,
       CARD_COUNTERS 0x0100_0000 after ping 0 and after ping 1, both lanes
       locked in STATUS, and ping 1 whole
     - CI
   * - card_idle_slot.yaml
     - card 2 one card sample late and 109 ppm fast, so that it sends one
       idle slot near card sample 4680, between the window of ping 0 and
       ping 1, and then the index it owes. CARD_COUNTERS of card 2 reads
       exactly the two check errors of the idle slot, no lock loss and no
       dropped ping, and ping 1 is bit-exact, which a lane that did not
       follow the owed index would fail by unlocking
     - CI
   * - host_stall.yaml
     - the host reads nothing for two pings of 256 cells. The third ping
       is dropped whole, PINGS_DROPPED goes from 0 to 1, and the header of
       the fourth follows the trailer of the second
     - CI
   * - capture.yaml
     - beam capture armed inside ping 0 and inside ping 2, taking the next
       ping each time, with N = 520 (512 words stored) and N = 64 (words
       64 to 511 kept). The window read whole at power-on, between an
       arming and its ping and after every CAPTURE_DONE, bit-exact against
       the model, words beyond N read during a capture, a window write
       answered 0x01, CAPTURE_DONE polled with a bound, a COMMIT during
       the capture of the long ping. CAPTURE_PING and CAPTURE_COMMIT
       against the model after every CAPTURE_DONE. A clk_est reset with
       CAPTURE_DONE set, with the window refused during it and
       CAPTURE_PING kept after it, and one inside a capture, with
       CAPTURE_PING refused during it, each followed by a window read
     - CI
   * - capture_collisions.yaml
     - two armings before the header of ping 1 (N = 128) make one capture.
       An arming before ping 2 (N = 64) and a second one while ping 2 is
       written. Ping 2 completes without CAPTURE_DONE, which reads 0 after
       its last output, and ping 3 (N = 32) is captured, the window read
       whole showing words 0 to 31 of ping 3, 32 to 63 of ping 2 and 64 to
       127 of ping 1. A COMMIT while armed. An arming inside a clk_est reset
       with CAPTURE_DONE set is accepted, clears CAPTURE_DONE and takes the
       first ping after the reset. CAPTURE_PING and CAPTURE_COMMIT after
       every wait
     - manual
   * - capture_dp_reset.yaml
     - clk_dp reset between cells 5 and 6 of the captured ping, which ends
       with an aborted trailer. CAPTURE_DONE stays clear after the reset
       and after the cut ping's last output was due, and the next ping,
       started after every card has relocked, is captured and read whole
     - manual
   * - reset_dp.yaml
     - clk_dp reset inside a receive window. Aborted trailer, COMMIT refused
       during it, CARD_COUNTERS 0 in the first clk_ctl cycle after it, a
       COMMIT right after the reset, every card dropped until it has
       relocked
     - CI, rotated
   * - reset_est.yaml
     - clk_est reset inside a window while the host reads. PINGS_DROPPED
       refused, then the queue empty and the next ping whole. A second
       clk_est reset with QUEUE_LEVEL 0 in the first clk_ctl cycle after it
     - CI, rotated
   * - reset_dl.yaml
     - clk_dl reset inside a window. COMMIT refused during it, STATUS in the
       first clk_ctl cycle after it, the ping in progress completes, the
       cards stay aligned, a commit right after it runs from the next ping
     - CI, rotated
   * - reset_host.yaml
     - result queue reset during a read. The queue window refused, then the
       queue empty and the next word a header. A second queue reset with
       QUEUE_LEVEL 0 in the first clk_ctl cycle after it
     - CI, rotated
   * - reset_pll.yaml
     - PLL lock loss of 4 us inside a window. TIMEBASE, CARD_COUNTERS,
       QUEUE_LEVEL, PINGS_DROPPED and COMMIT refused during it, TIMEBASE
       below 256 in the first clk_ctl cycle after it, the queue flushed,
       pings again from START_INDEX with ping number 0 and the applied
       commit 2, every card relocked
     - CI, rotated
   * - reset_ctl.yaml
     - reconfiguration inside a window. A read refused during the
       power-on reset, ERROR_COUNT and COMMIT_COUNT 0 in the first clk_ctl
       cycle after it, the host's setup again, pings again from START_INDEX
       with commit count 1
     - CI, rotated
   * - reset_card_clock.yaml
     - clock of card 3 stopped for 32 card samples inside a window. The
       capture domain of card 3 reset, one lock loss in CARD_COUNTERS in
       the first clk_ctl cycle after it, card 3 dropped from the frame
       before the stop, relocked at the next ping
     - CI, rotated
   * - reset_dp_cutoff.yaml
     - clk_dp reset placed between the cut-off answer of a ping that
       applies a commit and the descriptor's arrival in clk_dp. That ping
       writes nothing, COMMIT_BUSY is clear right after the reset, the next
       ping runs the old configuration from its own bank, and a later
       commit is copied into the other bank and runs from the ping after
     - CI, rotated
   * - reset_dl_run.yaml
     - RUN cleared and later set again, each in the same CONTROL word as
       the clk_dl reset bit. RUNNING follows, no ping runs in between, and
       pings restart at START_INDEX with ping number 0
     - CI, rotated
   * - reset_est_sample.yaml
     - clk_est reset placed between the stream writes of two beam samples
       of a window, so the fresh autocorrelators receive samples and a
       trailer without a header. The open ping lost whole, the next whole
     - CI, rotated
   * - reset_dl_repeat.yaml
     - a commit whose copy still runs at a cut-off, then RUN cleared and
       clk_dl reset in one write placed between the cut-off answer and its
       arrival in clk_dl, and RUN set again within the apply timer.
       COMMIT_BUSY stays set until the restarted ping reports, which runs
       the repeated answer with the earlier commit, and the next ping takes
       the later commit (*Interface* section 5)
     - CI, rotated
   * - card_eye_hunt.yaml
     - five lanes whose eye excludes their starting tap, on the zero
       payload that cards send before the first ping. Each lane must leave
       its first tap, train to the middle of its eye and be locked at
       ping 0, and both pings are bit-exact
     - manual
   * - card_lock_loss.yaml
     - card 5 silent for 16 samples after a window, dropped whole from the
       next ping, relocked by the one after
     - manual
   * - cutoff_commit.yaml
     - two commits before one cut-off, of which only the later appears in
       a header, and a third that meets COMMIT_BUSY after the cut-off and
       is repeated until accepted
     - manual
   * - window_change.yaml
     - a commit inside a window that halves WINDOW and changes the code
       length and lag ratio. The next ping must equal a ping with no
       predecessor
     - manual
   * - queue_reads.yaml
     - queue reads of 1 word, 1 record, odd lengths and words cut by CS_N
       after three nibbles
     - manual
   * - sound_speed_limits.yaml
     - sound speeds of 1250 and 1750 m/s, clamped to 1300 and 1700 m/s,
       with tapered weights and a calibration trim
     - manual
   * - plane_beam0_azimuth.yaml, plane_beam0_mirror.yaml
     - a carrier plane wave from the azimuth of beam 0 and from its mirror
     - manual
   * - cells_256.yaml
     - one ping of 256 cells of 4 samples
     - manual
   * - long_lag_max.yaml
     - Ls = 64, Ll = 512, W = 256 and C = 64, the widest cell sums
     - manual
   * - lag_ratio_steps.yaml
     - LAG_RATIO stepped through 0, 1, 2 and 3 by four commits over a
       576-sample window with Ls = 64, so Ll runs from 128 to 512. One
       commit inside a window, one at a cut-off that meets COMMIT_BUSY and
       is repeated, one during a transmission
     - CI
   * - echo_full_scale.yaml
     - a coded echo from the direction of beam 0, clipped at the 14-bit
       full scale on every element, with cr = ci = 32767. Beam 0 reaches
       31,681 of its 16-bit range and the clamp does not act (no cell
       record saturated)
     - CI
   * - restart_after_dl_reset.yaml
     - clk_dl reset in the window of ping 2 after a commit, then RUN
       cleared and set again with a START_INDEX 121 samples after the start
       of ping 2. CONFIG_ERROR set, no further ping, ping 2 bit-exact
     - manual
   * - irq_thresholds.yaml
     - the short pings drained on interrupts with QUEUE_THRESHOLD at 25
       records, a level that rests between cells. The threshold and
       ping-complete interrupts at the IRQ_N pin against QUEUE_LEVEL, both
       clear rules, and every ping's latency
     - CI
   * - full_scale.yaml
     - five pings of 256 cells of 64 samples on four beams, W = 256, Ls =
       64, Ll = 512, at the shortest period of the readout rule (18,816
       samples), drained on interrupts with QUEUE_THRESHOLD at one whole ping
       in 7-record bursts. Every record bit-exact and every ping's latency,
       recorded in ``runs/tb/full_scale/``
     - full

The parts of the plan below have no case yet and are open.

* A ping in which the beam clamp acts. The beam unit testbench drives the
  clamp, but no top-level case does. A carrier at the card inputs gives at
  most 8,191 x sqrt(2) in baseband, clipped or not, and the largest
  calibration gain is 2.83, so a steady echo stays just below the clamp,
  and echo_full_scale.yaml, the strongest scene found, reaches 31,681
  (``runs/tb/saturation.md``).
* A card clock that stops for several pings and returns (``fault clock``).
* Every command at the minimum CS_N setup and high time. The case format
  has no command for it yet.
* Every register and window, misaligned addresses, the status codes,
  LAST_ERROR and the interrupt rules at the top level. card_absent.yaml
  makes one stray read and one write to a read-only register, and the host
  unit testbench covers the rest in ``host_top`` alone.
* A capture of a ping that the queue drops, and a clk_dp reset during a
  capture followed by a shorter ping, whose words beyond its N the cut
  ping may or may not have written. The generator refuses the latter.
* A lost trailer at the top level. No event at the pins produces one
  (*Specification* section 9), and ``tests/unit/beam/`` and
  ``tests/unit/capture/`` exercise it in ``beam_unit`` and
  ``capture_buffer`` alone.
* A full-size ping read by a host that starts as late as the 0.7 ms that
  *Budgets* section 4.2 allows. The full-size run starts every readout as
  soon as IRQ_N falls.
* rotation_sign_bad, short_pings compared with a model built with the
  rotation sign reversed, which must fail to show that the comparison can
  see a mirrored beam. The model side of this check is in
  ``tests/model/test_planewave.py``.

4 Model tests and unit testbenches
==================================

The model tests run with pytest in CI (``make model-test``). The files
are listed below, beside ``conftest.py`` and ``helpers.py``, which hold
shared fixtures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Content
   * - tests/model/test_params.py
     - the constants of ``rtl/bf_pkg.sv`` and ``model/bfmodel/params.py``
       agree
   * - tests/model/test_tables.py
     - the committed tables match their generator, and the element map
       equals specification section 12
   * - tests/model/test_planewave.py
     - mirror suppression of at least 30 dB (specification section 5.3)
       over the sound speed range, a run with the rotation sign flipped
       that must fail, the committed plane-wave cases, and the unwrap
       beyond the long lag's ambiguity
   * - tests/model/test_commit.py
     - a commit in a ping, the commit margin, and the generator's refusal
       of commits whose ping depends on timing, of close commits, of table
       writes during the copy and of limits outside section 6.2
   * - tests/model/test_dropout.py
     - drop indices, zeroed elements, loss of lock over a ping start, and
       the relock rule
   * - tests/model/test_counters.py
     - lanes unlocked by four bad checks of their own and kept by bad
       checks split between them, the CARD_COUNTERS and STATUS values of
       the three counter cases and of an absent card, ping 0 of
       card_drop_after_window equal to a run without its faults, and the
       generator's refusal of reads that could see a counter move, that
       meet a relock, that follow the last ping, that follow a fault before
       the first ping or that follow a clearing reset
   * - tests/model/test_start_rule.py
     - back-to-back pings whose first cells must not depend on the samples
       of the previous ping, and the window start that clears the sums
   * - tests/model/test_formats.py
     - the three case files of section 1, and their readers' refusal of
       bad files
   * - tests/model/test_reference.py
     - the fixed-point chain against the floating-point reference within
       the bounds of *Reference model* section 6, the CORDIC and the unwrap
   * - tests/model/test_cordic.py
     - the CORDIC against ``atan2`` within 1 LSB in every octave from 2**0
       to 2**45 and on every cell sum of a ping of the velocity scene, down
       to its noise-only cells, and the same check run without the upward
       shift of small sums, which must fail
   * - tests/model/test_velocity.py
     - the host velocity computation against a known closing speed
   * - tests/model/test_capture_case.py
     - the pings that the armings of capture.yaml take, the wait bounds,
       the window words against ``capture_words``, and the generator's
       refusal of reads of words that a capture may write, armings at a
       header or before the previous wait, a late wait, a clk_est reset at
       the end of a capture and bad ``burst``, ``data`` and ``wait`` lines
   * - tests/model/test_capture.py
     - the capture window layout, old words beyond N, captured words that
       give back the cell records of a ping, and the ping that an arming
       takes, with aborted pings skipped

The unit testbenches run in CI (``make test-common`` and ``make
unit-test``). The runners of the host, sequencer, beam and link units
also build copies of their RTL with planted faults, and the link runner
and the others run variants with a damaged expectation. A runner fails
unless every such variant fails. The testbenches are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Folder
     - Content
   * - tests/unit/common/
     - ``async_fifo`` alone, both sides and their paired reset
   * - tests/unit/link/
     - ``link_rx`` with DELAYF and IDDRX1F models (lock, training, clock
       stop) and ``drop_tracker``, whose drop toggles must flip once for
       every new drop, also at the first sample of a ping for a card
       dropped at the end of the one before, and never on a clk_dp reset.
       A variant that expects no flip for such a drop must fail. A build with the counters narrowed to 3
       and 1 bits drives them past their maximum, and a copy whose
       counters wrap must fail it. At full width the registered bad-frame
       flags and the pairing test of a locked card are forced once per
       clk_dp cycle, which takes the 16-bit check-error field to 0xFFFE,
       past 0xFFFF by two at once, by one and by 200, and the 8-bit
       lock-loss field to 0xFE, 0xFF and 21 beyond. The full-width copy
       whose counters wrap must fail it too. ``tb_dropped_pings.sv`` runs
       ``bf_top`` with the trailer strobe and flags of ``drop_tracker``
       forced once per clk_dp cycle and takes the dropped-ping field of
       CARD_COUNTERS to 0xFE, 0xFF and 21 beyond, also in its clk_ctl
       mirror. A copy of ``bf_top.sv`` whose field wraps must fail it.
       Every ``tb_link_rx`` run also sends card 1, once locked, one frame
       with seq n + 0x35 on lane 0, one that repeats the previous seq on
       lane 1 and one idle slot, and ``+skip`` adds a skipped index. Each
       frame named missing (n, or n to n + 2 for the skip) must be released
       missing and every other frame good, next_n of each lane must step
       exactly as the rule of *Specification* section 3.6 gives, the card
       must stay locked, with one lock loss for the skip and none for the
       others, and only the idle slot may add check errors (one per lane). A copy of ``link_lane.sv`` in which
       every good check takes its seq, and one in which only the expected
       seq is taken, must fail it
   * - tests/unit/demod/
     - the demodulators with calibration writes from clk_ctl,
       ``element_bus`` and ``dp_ping``
   * - tests/unit/beam/
     - ``beam_unit`` and ``coef_gen`` against ``beam_case.py`` at nominal
       and clamped sound speeds, with full-scale waves that drive the beam
       clamp, a descriptor that waits for the previous window, a clk_dp
       reset in a window, and a lost trailer with the next descriptor
       arriving after the window and inside it (``lost_trailer``,
       ``lost_pending``). ``tb_word_train.sv`` drives ``word_feed`` alone,
       with HOLD set and clear, and loads about one cycle in four, so that
       many land during a train. It checks every cycle against the train
       rules of *RTL structure* section 2.4 (word k in the cycle 2 + k after
       the load, a load restarting at word 0, the held copy against the
       live data). The cases above load whole trains only. The beam unit's
       own train rules are tested by ``tb_word_rules.sv`` (next row)
   * - tests/unit/beam/ (train rules)
     - ``tb_word_rules.sv`` drives ``beam_unit`` alone with hand-made header
       and trailer trains, one run per rule of *RTL structure* section 2.4.
       Every run compares the beam stream word for word and checks the
       pending descriptor and the trailer flag in the cycles that the rules
       give. In ``replaced`` a word 0 withdraws a pending descriptor, a
       train is restarted after its word 3, and a window closes while the
       replacing train is written, so only the new header leaves, once. In
       ``headless`` words 1 to 6 alone and a train cut by a reset of the
       unit are not taken, and a whole train after them is. In
       ``header_slot`` a train is written while the running header leaves,
       with the stream taking one word in four, and the header stays that
       of the running ping. In ``abort_blocked`` a descriptor completes
       while the matched trailer of a ping waiting in ST_TRAILER is written,
       and the real trailer must leave instead of the aborted one. In
       ``trailer_mismatch`` trailers of other pings are ignored in
       ST_SAMPLES and ST_TRAILER, a second trailer of the running ping is
       ignored, and a ping with no matching trailer is closed by the next
       descriptor with the aborted trailer. In ``trailer_restart`` word 0
       of the next ping's trailer follows each of words 0 to 5 of a matched
       train, and the ping must be closed with the aborted trailer once the
       next descriptor is pending. ``trailer_gap`` expects the same when
       one of words 1 to 6 is lost. In ``late_trailer`` the trailer of a
       ping waiting in ST_TRAILER arrives with its word 0 from one cycle
       before the abort condition to two cycles after the take of the next
       ping. The ping is closed by its own trailer up to the cycle of the
       abort condition and by the aborted one after it, and the next ping
       by its own. In ``take_word0`` a header word 0 arrives from two
       cycles before the take of a pending descriptor to two cycles after
       it. Before the take it withdraws that descriptor, and from the take
       on both headers leave intact. Each run must fail on a fault planted
       in ``beam_unit`` for it, in the same order: the abort no longer
       blocked by ``trailer_loading``, a word 0 that keeps a pending
       descriptor, words 1 to 6 taken without word 0, the header read from
       the slot being written, a trailer train loaded whatever its ping
       number, a new word 0 that does not end a matched train, a trailer
       matched in ST_IDLE, and a word 0 whose slot ignores the take.
       ``trailer_gap`` failed on the RTL of release 1.1, which took a train
       with a gap (*Design review* section 7, W3), and passes since the
       train rule of release 1.2
   * - tests/unit/beam/ (descriptor path)
     - ``tb_desc_path.sv`` drives ``cdc_word`` (227 bits, DATA_RESET clear)
       into ``word_feed`` (HOLD clear) as ``desc_cross`` and ``desc_feed``
       of ``bf_top``, on clocks 1 ps off 48 and 120 MHz so that their phase
       drifts. Normal descriptors must give one ``desc_valid`` and a train
       equal to bits 223:0. A clk_dl reset is then swept over the train in
       steps of a quarter clk_dp period, from the ``desc_valid`` cycle to
       after word 6, and every train that was loaded must still carry the
       sent words. A reset inside the ``desc_valid`` cycle may lose the
       descriptor whole, since no clk_dp flop has sampled it yet. A clk_dp
       reset alone, idle and inside a train, and either reset meeting a
       request in flight must give no ``desc_valid`` of their own, and 64
       quiet clk_dp cycles follow every reset. A descriptor sent in the
       first free clk_dl cycle after both resets must arrive whole. The
       run must fail on a copy of ``cdc_word`` whose output is cleared in
       reset
   * - tests/unit/beam/ (reset release)
     - ``tb_reset_release.sv`` wires ``word_feed`` and four ``beam_unit``
       as ``desc_feed``, ``trailer_feed`` and the beam units of ``bf_top``,
       with the same copies of rst_dp, and its descriptor strobe stands for
       ``desc_cross``. The power-on reset and twelve clk_dp resets are
       applied, which cut a ping in its header train, ST_WAIT, ST_HEADER,
       ST_SAMPLES or ST_TRAILER, or reset idle units. After each, a
       descriptor is strobed in the first cycle in which the tracker copy
       of rst_dp is released. Every unit must have it pending ten cycles
       later, and every beam stream must carry its header, two samples and
       its trailer. The run must fail on a copy of ``beam_unit`` that
       leaves reset with a descriptor pending
   * - tests/unit/beam/ (load spacing)
     - ``tb_load_gap.sv`` drives ``word_feed`` as ``desc_feed`` (HOLD clear,
       MIN_LOAD_GAP 9) from the first cycle after a reset, in Verilator
       and Icarus, one run per plusarg. In ``spaced`` 17 loads come 9 to
       40 cycles apart with new data each, and every train must carry its
       words. ``before_reset`` adds four loads one cycle apart before the
       first reset, which must not stop the run. ``gap8`` and ``gap1`` are
       expected failures. A load comes 8 or 1 cycles after the last, and
       the run passes only if it ends with a non-zero exit status and the
       ``word_feed: load`` message exactly once, at the edge that samples
       that load. A build with MIN_LOAD_GAP 0 must fail ``gap8``, and four
       planted faults in the check (check removed, one cycle short, one
       cycle long, checked before a reset) must each be caught
   * - tests/unit/est/
     - ``est_top`` (configurations, start rule, whole-ping drops, queue,
       stream and domain resets, peek and commit, rate) and the phase
       CORDIC against the model, from full-scale sums down to every pair
       of parts up to 4 and each octave in between. Every test also checks
       that the queue takes records of 7 words and publishes whole records
       only (*Clocks and resets* section 2.5)
   * - tests/unit/host/
     - ``host_top`` through its QSPI pins, in named scenarios: queue reads,
       cut words, the minimum CS_N setup, a count of words sent that
       reaches clk_ctl 24 ns after CS_N, the registers, errors and
       interrupts (a card drop seen by its drop toggle alone, with the
       dropped flag held high), COMMIT and the copy, the cut-off answer,
       and the clk_dp, clk_dl, queue and clk_ctl resets. VERSION reads 0x0001_0004 after
       reset and inside a burst, and a write to it is answered 0x01 and
       changes nothing. ``tb_pings_dropped.sv`` drives the dropped-ping
       input of ``result_queue`` once per clk_est cycle, 65,576 times, and
       checks PINGS_DROPPED at 1,000, 0xFFFE, 0xFFFF and 1 and 41 beyond,
       kept over a clk_est reset and cleared by a clk_ctl reset. A copy
       whose count wraps must fail it
   * - tests/unit/seq/
     - ``seq_top`` with its downlinks: schedules, START_INDEX rules, RUN
       cleared and set again, also after a clk_dl reset in the tail of a
       ping, clk_dl and timebase resets. A clk_dl reset started at each of
       the 20 cycles of an idle frame. Every frame whole or 40 low bits,
       low from 5 cycles into a clk_dl reset and whole from 6 cycles after
       it
   * - tests/unit/capture/
     - ``capture_buffer`` in Icarus against the capture rule of the model:
       arming, reads during and after a capture, N below and above 512,
       an arming inside a ping and during a capture, a stream reset and a
       clk_est reset during a capture, an arming during a clk_est reset,
       and a lost trailer, where one beam takes the header of the next
       ping while another is still before the trailer of the last
       (``lost_trailer``). CAPTURE_PING and CAPTURE_COMMIT are compared at
       every CAPTURE_DONE. Each test also runs with the beams in the wrong
       order, which must fail, and ``--mutants`` plants eight faults

5 Reset tests
=============

Each reset is applied alone in the middle of traffic, with records flowing
into the queue and the host reading, and is followed by a host access whose
first SCK edge comes in the first clk_ctl cycle after the reset ends, as
the testbench sees it in the RTL (section 1.2). The expected
outcomes are those of *Interface* section 6 and *Clocks and resets*
section 3. The resets, the checks and the tests that exist for them are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Reset
     - Applied
     - Checked
     - Tests
   * - clk_dp
     - inside a receive window
     - aborted trailer, no stale or duplicated record, CARD_COUNTERS refused
       then 0, next ping bit-exact after relock
     - reset_dp.yaml, with the first access, and reset_dp_cutoff.yaml for
       a reset placed between a cut-off answer and its descriptor. Host
       unit scenarios on the cut-off answer around a clk_dp reset.
       capture_dp_reset.yaml for a reset during a capture
   * - clk_est
     - while records are written and read
     - queue refused then empty, no headless fragment, next ping whole.
       For the capture, the window refused then read, CAPTURE_DONE kept,
       and a lost capture taken again from the next ping
     - reset_est.yaml (the first access after its second reset),
       reset_est_sample.yaml (placed between two beam samples),
       capture.yaml (a reset inside a capture and one with CAPTURE_DONE
       set), capture_collisions.yaml (an arming inside the reset),
       tests/unit/est/, tests/unit/capture/
   * - clk_dl
     - between a cut-off and its ping start, and inside a ping
     - COMMIT refused, ping in progress complete, next scheduled ping runs
       with ping number 0, cards still aligned
     - reset_dl.yaml (inside a ping, with the first access),
       restart_after_dl_reset.yaml (inside a ping, then an early RUN
       restart), reset_dl_run.yaml (with a RUN change in the same CONTROL
       word, between pings), downlink_reset_cut.yaml (placed inside an idle
       frame). Every downlink slot whole or 40 low bits in each of them.
       Between a cut-off and its ping start only in tests/unit/seq/ and
       tests/unit/host/. tests/unit/seq/ also starts a reset at every cycle
       of a frame
   * - queue
     - during a queue read
     - the read counts nothing, QUEUE_LEVEL 0, the next record read is a
       header
     - reset_host.yaml (the first access after its second reset),
       tests/unit/host/, tests/unit/est/
   * - PLL lock loss
     - inside a receive window
     - every port behind the PLL clocks refused, timebase restarts, pings
       resume at START_INDEX
     - reset_pll.yaml, with the first access
   * - card clock loss
     - inside a receive window
     - only that card drops, its trailer index matches the model
     - reset_card_clock.yaml, with the first access after the capture
       domain is released. card_absent.yaml for a card whose clock never
       runs. tests/unit/link/ (clock stop)
   * - CS_N
     - in the middle of a queue word and of a write word
     - the cut word is not counted or not written, the next transaction is
       served in full
     - queue_reads.yaml and tests/unit/host/ for the queue word. The write
       word is open
   * - clk_ctl
     - inside a receive window, by a reconfiguration
     - a read refused during the power-on reset, registers at their reset
       values, the host's setup again, pings from START_INDEX
     - reset_ctl.yaml, with the first access

6 Planted bugs
==============

CI plants bugs in copies of the design and fails unless its checks catch
each one. A script draws lines from ``rtl/``, the constraint file and the
flow settings with a fixed seed, and picks the fault of each line from the
fixed operator list below. Its table (``tests/mutants/table.csv``) is
committed before any run and has at least three rows, one of them in the
constraints or flow settings.

The operators of ``tests/mutants/plant.py`` are listed below. RTL lines
take the first six, constraint lines the last three.

====================  ========================================================
Operator              Fault
====================  ========================================================
negate-condition      negate the condition of an ``if``
plus-to-minus         turn the first binary ``+`` into ``-``
minus-to-plus         turn the first binary ``-`` into ``+``
constant-plus-one     add one to the first decimal constant
flip-bit              turn the first ``1'b0`` into ``1'b1`` or back
and-to-or             turn the first ``&&`` into ``||``
lpf-io-type           change an LVDS port to LVCMOS25
lpf-drop-termination  remove the 100 ohm input termination
lpf-site-swap         move a port to the next pin number
====================  ========================================================

A directed row may also name ``drop-unary-minus``, which removes the sign
of a negated assignment; row 4 uses it to plant the wrong rotation sign.
A check that does not finish within 300 s has not passed, so its fault
counts as caught.

A row leaves the table only if its mutant no longer builds or the logic of
its line has been deleted. If its line is renamed, moved or rewritten, the
same fault follows it. Later draws only add rows. A fault shown to be
equivalent stays listed, with the reason, and another is drawn for its
line.

7 Model checking
================

The commit and apply protocol and the card link rules are model-checked in
Murphi at the smallest size at which requests collide. ``make model``
compiles each model with rumur and ``-O2 -mcx16``, with idle fields
undefined, and a model that runs past five minutes is cut down.
commit_apply.m and card_link.m were written before their RTL.
commit_cycle.m follows ``rtl/host/reg_bank.sv`` as written, one clk_ctl
edge per step. The models are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Model
     - Content
   * - model_check/commit_apply.m
     - the host's COMMIT, the copy as one step, the cut-off handshake, the
       apply, and resets of clk_dp and clk_dl, as messages with time
       abstracted. Checks that no ping runs a mixed configuration, that
       every header carries the count of the configuration it ran, and
       that COMMIT_BUSY always ends
   * - model_check/card_link.m
     - two lanes of one card with lock, pairing, alignment release, clock
       loss and dropout, as messages. Checks that no stale frame is
       released as good and that a card always rejoins
   * - model_check/commit_cycle.m
     - the register bank cycle by cycle, with a copy of three words, table
       writes, COMMIT, cut-off requests, reports with their tags, the
       apply timer and soft resets of clk_dp and clk_dl. Checks that no
       ping runs tables torn or of another commit, that no copy writes a
       bank that clk_dp uses or will use, that every report finds an open
       cut-off, the commit count, and that COMMIT_BUSY always ends and
       every cut-off is answered

The run record (``runs/model_check/``) gives the sizes explored, the
deliberately wrong copies that each model catches, and what each leaves
out. Each of the six counterexamples that commit_cycle.m found in the
register bank as first written has a scenario in the host unit testbench,
listed in *Design review* section 3. None is a top-level case yet.

8 Release checks
================

8.1 Four-state run
------------------

``make fourstate`` runs ``tests/fourstate/run.py``, which simulates
``bf_top`` in Icarus with the primitive models of ``tb/models/``. The
oscillator and the eight card clocks run from time zero, every data lane
stays at 0 and the QSPI lines are idle until the reset sequence has ended,
that is until the PLL model reports lock and every domain reset of
``bf_resets`` reads 0. A run in which that has not happened by 60 us fails.
The testbench then reads ID, STATUS and TIMEBASE, sets RUN with a
START_INDEX 20 baseband samples ahead and reads STATUS and the queue window
every microsecond for 40 us, so that the first cut-off, descriptor and ping
start fall inside the run.

Every output of ``bf_top`` counts as a control output, because another
device samples each of them as a level or an edge. The checks are listed
below. They apply on every change from 42 ns after the reset sequence,
which gives the downlink output registers two clk_dl cycles.

=======================  ===================================================
Signal                   Fails when
=======================  ===================================================
irq_n                    X or Z
card_dl_p, dl_clk_p      any bit X or Z
qspi_io output enable    X or Z, or 1 while CS_N is high
qspi_io at the pins      X (an undriven line is pulled up, contention is X)
ID, STATUS, TIMEBASE     a status byte or data bit X or Z, a status other
                         than 0x00, ID other than 0x4A4E5331, STATUS without
                         PLL_LOCKED or with a reset bit set, CONFIG_ERROR
                         set at the end, or TIMEBASE short of the ping start
=======================  ===================================================

rst_ctl is high from time zero, which gives an event simulator no rising
edge. The testbench therefore holds it low for the first picosecond, so
that the SCK-side hand-over registers, whose clock does not run during the
reset, are reset as they are in the device. ``+no_reset_edge`` leaves this
out. The runner also builds two copies of the RTL, one without the CS_N
reset of the qspi_io output enable and one without the reset of the
downlink shifter, and fails unless both runs fail. The whole target takes
about 70 s and runs in CI.

8.2 Line coverage
-----------------

``tests/tb/coverage.py`` runs top-level cases with the coverage build of
the testbench, two at a time, merges their data with
``verilator_coverage`` and reports the line coverage of every file of
``rtl/`` and of all of them together. A line counts as coverable when a
line or branch point spans it, and as covered when any instance reaches
it. The script fails on a failed case, a case without data, an unparsed
data line and a total below 90 %. It takes the CI cases by default,
``all`` for every case file, or a list of names. With ``--record`` it
writes the table of every file (``report.txt``) and the uncovered lines,
each as file:line with its source text (``uncovered.txt``), from the same
merged data into one folder, and a run that stops before its figures
leaves both files with the cause. ``make coverage`` records into
``runs/coverage/``.

8.3 Netlist smoke test
----------------------

``tests/netlist/run.py`` synthesizes ``bf_top`` with the settings of the
flow (``synth_ecp5 -nowidelut``) and ``TRAIN_FRAMES`` = 16, writes the
netlist with ``write_verilog`` and builds the top-level testbench on it in
Verilator. The ECP5 cells are simulated with ``cells_sim.v`` and
``simcells.v`` of the installed Yosys, read in place. Yosys has DP16KD and
MULT18X18D only as black boxes, so they are simulated with
``tests/netlist/dp16kd.sv`` and ``tests/netlist/mult18x18d.sv``, which
cover the modes that the netlist uses and stop the run on any other.
The PLL, DELAYF, IDDRX1F, ODDRX1F and DCCA are the models of
``tb/models/``. It then runs short_pings, which passes only when every
word read equals ``expected.txt``, as in the RTL run. The testbench is
built with ``TRAIN_FRAMES`` = 16, so the netlist is synthesized with that
value and differs from the flow's netlist (64) in that parameter alone.

9 Status
========

The top-level cases, among them the reset cases of section 5 with their
self-checks, are recorded in ``runs/tb/``. card_eye_hunt.yaml failed
there on a fault of the lane hunt (*Design review* row T3), which is
fixed, and the case now passes. The model
tests and unit testbenches of sections 4 and 5 have no record of their
result outside the CI log. The other records that exist are the protocol
models
(``runs/model_check/``), the pinout proof on ``bf_io_check``
(``runs/pinout/``), the out-of-context runs of the beam units, the
demodulators, the estimator, the host port and sequencer, the card link,
the capture buffer and ``bf_resets`` (``runs/ooc_*``), and the velocity
statistics of the model (``runs/velocity/``). ``runs/full_device/`` holds
the full-device runs. On the RTL of release 1.4 (commit 6d3c4d2), ``make
seeds`` in a clean clone of d7eb6c0 routed all four seeds with router1 at
most 533 s and exited 0, and every clock, hold, global, crossing, region
and site check passed on each of them, clk_dp at 129.68 MHz on the
committed seed 2. The four-state run passes and runs in CI
(``runs/fourstate/``). Line coverage is 97.8 % over every case file but
full_scale at seed 1 on the RTL of 6d3c4d2 (``runs/coverage/``). The netlist smoke test passes on the whole top with short_pings
(``runs/netlist/``). ``make mutants`` runs the planted faults of
``tests/mutants/table.csv`` in CI: four rows are checked, one of them in
the pinout constraints, and three drawn rows are listed as equivalent with
their reasons. It also runs the eight planted faults of
``tests/unit/capture/run.py --mutants`` and the eight of
``tests/unit/est/run.py --mutants``, so that a fault whose text no longer
matches the RTL fails CI (one capture fault had gone stale this way). The
derivation scripts in ``doc/derive/`` have been run, and their output is
in the documents that cite them. ``runs/tb/full_scale/`` records the
full-length run of full_scale.yaml (``make tb-full``), a run of its first
two pings with a late host, and the checks of the interrupt drain seen to
fail on a wrong threshold and a late host. ``runs/tb/rates.md`` records
the datapath rates of full_scale with ``--rates``: an element bus load of
0.64000, 128 issue cycles per beam output every 200 cycles and at most
29.6 busy clk_est cycles per autocorrelator sample, each check seen to
fail on a bound set below its figure. ``runs/tb/saturation.md`` records
the counters driven past their maxima at full width, the VERSION checks
and the full-scale echo that does not reach the beam clamp.

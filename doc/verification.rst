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
at N queue WORDS                    one queue read of WORDS words at once,
                                    without QUEUE_LEVEL
fault crc CARD N                    frame N of both lanes has a bad check
fault silent CARD N COUNT           no frames for samples N to N+COUNT-1
fault clock CARD N COUNT            clock and frames stop for those samples
reads LEN [LEN ...]                 queue read burst lengths in words, used
                                    in turn; ``cK`` reads K words and cuts
                                    word K+1 after 3 nibbles
pings N                             trailers in expected.txt, aborted ones
                                    included
==================================  ==========================================

A reset writes CONTROL bit 4, 5, 6 or 7 for dp, est, dl or host (the
result queue) with RUN kept. Without ``hold`` the host then polls STATUS
at the minimum CS_N high time until bits 11:8 read 0. With ``hold`` only
``read`` and ``expect_status`` lines at the same ``n`` may follow before
the ``settle`` that ends it. A soft reset lasts about 0.6 us, so only the
first access after the write can be made inside it.

Timed commands that are due run back to back, ahead of every queue read
and of the interrupt service, so the command that follows a reset or a
``settle`` is the host's first access after the reset has ended.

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
                         the result queue (host) or of clk_est (est)
abort FEWEST MOST        the ping is cut by a reset of clk_dp, and its
                         trailer in the file is the aborted trailer
=======================  =====================================================

After the k-th reset of the queue or of clk_est in stim.txt, the k-th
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

1.4 Resets in a case file
-------------------------

An entry of ``updates`` in the case file takes the keys below beside the
register and table changes and ``commit``. They run in the order of the
table, after the writes and the commit of the same entry.

===========  =================================================================
Key          Contents
===========  =================================================================
reset        dp, est, dl or host
during       accesses inside the reset, each ``{read: ADDR, status: S}`` or
             ``{write: ADDR, data: D, status: S}``, written with ``hold``
read         register checks, each ``{address, expect, mask}``, mask optional
queue        words of one queue read at once
===========  =================================================================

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
          cut-off has taken is discarded
========  ===================================================================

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
     - Verilator runs of full pings (256 cells, 4 beams) showing element bus
       load 0.64, 128 of 200 beam unit cycles, the autocorrelator within its
       133 cycles per sample and a full-ping readout of 1.239 ms at 50 MHz in
       7-record bursts
     - full
     - every rate as stated, last cell within 2 ms of the window end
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

3 Top-level testbench cases
===========================

The testbench runs in Verilator with eight card emulators (frames, drifting
forwarded clocks, check errors, silent cards, clock stops), a QSPI host
model and the comparison of every word read with ``expected.txt``. The
case files in ``tests/cases`` are listed below. CI runs four of them
(``make tb-test``). The others run with ``TB_CASES=all make tb-test``,
which no make target calls. No case has a run record, so the result of a
CI case is only in the CI log.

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
   * - reset_dp.yaml
     - clk_dp reset inside a receive window. Aborted trailer, CARD_COUNTERS
       refused then 0, a COMMIT right after the reset, every card dropped
       until it has relocked
     - CI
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
   * - reset_est.yaml
     - clk_est reset inside a window while the host reads. PINGS_DROPPED
       refused, then the queue empty and the next ping whole
     - manual
   * - reset_dl.yaml
     - clk_dl reset inside a window. COMMIT refused during it, the ping in
       progress completes, the cards stay aligned, a commit right after it
       runs from the next ping
     - manual
   * - reset_host.yaml
     - result queue reset during a read. The queue window refused, then the
       queue empty and the next word a header
     - manual

The parts of the plan below have no case yet and are open.

* A full-scale ping in which the beam clamp acts. The beam unit testbench
  drives the clamp (section 5), but no top-level case does.
* Drifting card clocks. The ``drift`` command exists, and no case uses it.
* A card clock that stops for several pings and returns (``fault clock``).
* A host that stops reading for two pings so that whole pings are dropped,
  every command at the minimum CS_N setup and high time, and a PLL lock
  loss. The case format has no command for them yet.
* Every register and window, stray and misaligned addresses, writes to
  read-only registers, the status codes, ERROR_COUNT, LAST_ERROR and the
  interrupt rules at the top level. The host unit testbench covers them in
  ``host_top`` alone.
* A beam capture at the top level, with the window compared with
  ``bfmodel.capture.capture_words``. The capture buffer is tested alone
  in ``tests/unit/capture/`` and its window in ``host_top`` alone.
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
   * - tests/model/test_start_rule.py
     - back-to-back pings whose first cells must not depend on the samples
       of the previous ping, and the window start that clears the sums
   * - tests/model/test_formats.py
     - the three case files of section 1, and their readers' refusal of
       bad files
   * - tests/model/test_reference.py
     - the fixed-point chain against the floating-point reference within
       the bounds of *Reference model* section 6, the CORDIC and the unwrap
   * - tests/model/test_velocity.py
     - the host velocity computation against a known closing speed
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
       stop) and ``drop_tracker``. A build with the counters narrowed to 3
       and 1 bits drives them past their maximum, and a copy whose
       counters wrap must fail it
   * - tests/unit/demod/
     - the demodulators with calibration writes from clk_ctl,
       ``element_bus`` and ``dp_ping``
   * - tests/unit/beam/
     - ``beam_unit`` and ``coef_gen`` against ``beam_case.py`` at nominal
       and clamped sound speeds, with full-scale waves that drive the beam
       clamp, a descriptor that waits for the previous window, a clk_dp
       reset in a window, and a lost trailer with the next descriptor
       arriving after the window and inside it (``lost_trailer``,
       ``lost_pending``)
   * - tests/unit/est/
     - ``est_top`` (configurations, start rule, whole-ping drops, queue,
       stream and domain resets, peek and commit, rate) and the phase
       CORDIC
   * - tests/unit/host/
     - ``host_top`` through its QSPI pins, in named scenarios: queue reads,
       cut words, the minimum CS_N setup, the registers, errors and
       interrupts, COMMIT and the copy, the cut-off answer, and the clk_dp,
       clk_dl, queue and clk_ctl resets
   * - tests/unit/seq/
     - ``seq_top`` with its downlinks: schedules, START_INDEX rules, RUN
       cleared and set again, clk_dl and timebase resets
   * - tests/unit/capture/
     - ``capture_buffer`` in Icarus against the capture rule of the model:
       arming, reads during and after a capture, N below and above 512,
       an arming inside a ping and during a capture, a stream reset and a
       clk_est reset during a capture, an arming during a clk_est reset.
       Each test also runs with the beams in the wrong order, which must
       fail, and ``--mutants`` plants five faults

5 Reset tests
=============

Each reset is applied alone in the middle of traffic, with records flowing
into the queue and the host reading, and is followed by a host access in
the first clk_ctl cycle in which its STATUS bit reads 0. The expected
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
     - reset_dp.yaml. Host unit scenarios on the cut-off answer around a
       clk_dp reset
   * - clk_est
     - while records are written and read
     - queue refused then empty, no headless fragment, next ping whole
     - reset_est.yaml, tests/unit/est/, tests/unit/capture/ for the
       capture
   * - clk_dl
     - between a cut-off and its ping start, and inside a ping
     - COMMIT refused, ping in progress complete, next scheduled ping runs
       with ping number 0, cards still aligned
     - reset_dl.yaml (inside a ping). Between a cut-off and its ping start
       only in tests/unit/seq/ and tests/unit/host/
   * - queue
     - during a queue read
     - the read counts nothing, QUEUE_LEVEL 0, the next record read is a
       header
     - reset_host.yaml, tests/unit/host/, tests/unit/est/
   * - PLL lock loss
     - inside a receive window
     - every port behind the PLL clocks refused, timebase restarts, pings
       resume at START_INDEX
     - open
   * - card clock loss
     - inside a receive window
     - only that card drops, its trailer index matches the model
     - tests/unit/link/ (clock stop). Top level open
   * - CS_N
     - in the middle of a queue word and of a write word
     - the cut word is not counted or not written, the next transaction is
       served in full
     - queue_reads.yaml and tests/unit/host/ for the queue word. The write
       word is open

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
``all`` for every case file, or a list of names.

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

Apart from the CI cases, no test of sections 3 to 5 has a record of its
result outside the CI log. The records that exist are the protocol models
(``runs/model_check/``), the pinout proof on ``bf_io_check``
(``runs/pinout/``), the out-of-context runs of the beam units, the
demodulators, the estimator, the host port and sequencer, the card link,
the capture buffer and ``bf_resets`` (``runs/ooc_*``), and the velocity
statistics of the model (``runs/velocity/``). There is no full-device run yet, so the timing
of the whole design, the crossing bounds, the interface budgets, the
coverage, the netlist smoke test, the four-state run and the full-length
runs were open when this section was first written; ``runs/full_device/``
now holds the full-device runs. The four-state run passes and runs in CI
(``runs/fourstate/``). Line coverage is 95.1 % over every case file and
94.6 % over the CI cases (``runs/coverage/``, seed 2, because at seed 1
every case stops on an assertion of ``link_lane`` that acts before its
reset). The netlist smoke test passes on the whole top with short_pings
(``runs/netlist/``). ``make mutants`` runs the planted faults of
``tests/mutants/table.csv`` in CI: four rows are checked, one of them in
the pinout constraints, and three drawn rows are listed as equivalent with
their reasons. The
derivation scripts in ``doc/derive/`` have been run, and their output is
in the documents that cite them.

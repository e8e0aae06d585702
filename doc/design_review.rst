.. ===========================================================================
.. design_review.rst  Review findings, fixes and covering tests
.. ===========================================================================

======================================
Janus DVL beamformer: design review
======================================

The plan was reviewed by reading it against the requirements alone, in two
passes that each worked concrete cases through the design and recomputed
its budgets. The first pass gave findings 1 to 11, and the second, made on
the corrected plan, gave cases A to C. The cycle model of the register
bank later found faults M1 to M6 in the RTL as first written.

Each row gives the failing case, its severity, the fix now in the design
documents or the reason for none, and the tests or runs that cover it. A
test or run that does not exist yet is marked open. For one that exists
the row names where its result can be seen. "Result in the CI log" means
that CI runs it and no run record keeps the result. "Manual, in
``runs/tb/``" marks a top-level case that runs only with ``TB_CASES=all make
tb-test`` (*Verification* section 3), whose latest full run is recorded
there. "CI in rotation" marks a reset case of which CI runs two of eleven,
chosen by the content of the RTL, testbench and case files, also recorded
there. A run record in ``runs/`` is cited with what it
reports.

1 Findings of the first pass
============================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - SCK idles low in mode 0, so a front end released from CS_N by a
       two-flop synchronizer on SCK misses rising edges 1 and 2, which
       carry the whole quad command. Every access fails.
     - high
     - CS_N clears and releases the front end asynchronously, the one reset
       exception (*Clocks and resets* section 2.3). The host's CS_N
       setup of at least 10 ns is the release margin.
     - tests/unit/host/ scenarios "minimum CS_N setup, 20 ns CS_N high"
       and "read during the power-on reset", result in the CI log. An
       access whose first SCK edge the testbench checks to lie in the first
       clk_ctl cycle after the reset, at the minimum CS_N setup, in
       reset_dp.yaml, reset_est.yaml, reset_dl.yaml, reset_host.yaml,
       reset_pll.yaml, reset_ctl.yaml and reset_card_clock.yaml (CI in
       rotation), all in ``runs/tb/resets.md``. The testbench host makes every third access of each
       command at the minimum CS_N setup of 10 ns, in every top-level case. On the
       committed seed of the release run CS_N reaches the clears of the
       front end 3.064 ns after the pad, against the 10 ns setup (crossing
       row 34, ``runs/full_device/crossings.txt``).
   * - 2
     - The prefetch runs two words ahead of the pins. A host reading one
       record per transaction loses the two words popped after the last
       one it took, and every later record is shifted.
     - high
     - Reads peek at the queue. The committed pointer moves only by the
       words whose last nibble was sampled, counted outside the CS_N reset
       (*Interface* section 2.4).
     - tests/unit/host/ scenarios "queue reads of 1, 7 and odd lengths" and
       "word cut by CS_N after 3 nibbles", result in the CI log.
       queue_reads.yaml, manual, in ``runs/tb/``.
   * - 3
     - With two table banks, a partial table update after a commit lands on
       an old table, and writes between a commit and the cut-off reach the
       bank that goes live, so a ping mixes two commits.
     - high
     - Shadow, snapshot and active copy of every host table, COMMIT busy
       while the snapshot is copied, the bank named by every descriptor
       (specification section 6.3).
     - tests/model/test_commit.py, result in the CI log.
       commit_mid_ping.yaml (CI), result in the CI log. tests/unit/host/
       scenarios "commit copies the tables" and "commit while busy and
       table writes during the copy", result in the CI log.
       model_check/commit_cycle.m, no error in ``runs/model_check/``.
   * - 4
     - A PLL lock loss zeroes the queue's write pointer while the read side
       keeps its own, so the host reads thousands of stale words with good
       status. Handshakes replay or lose a request in the same way.
     - high
     - Every dual-clock FIFO and handshake resets on both sides together,
       the flushes of each reset are specified, and ports refuse with status
       0x02 until the reset ends (*Clocks and resets* section 3).
     - reset_dp.yaml, reset_est.yaml, reset_host.yaml and reset_pll.yaml
       (a PLL lock loss of 4 us while the host reads ping 1, with every
       port refused and no stale record after it), CI in rotation, in
       ``runs/tb/resets.md``. tests/unit/common/ and tests/unit/est/
       (queue, stream and domain resets), result in the CI log.
   * - 5
     - A clk_dl soft reset clears the sample index, so every beam waits
       about ten minutes for its next output and every card fails sequence
       continuity.
     - medium
     - The timebase and the ping schedule are reset only by power-on and
       PLL lock. A clk_dl soft reset leaves them running.
     - tests/unit/seq/ scenarios "clk_dl reset while a ping transmits",
       "clk_dl reset over a cut-off", "clk_dl reset between descriptor and
       ping start" and "clk_dl reset between cut-off and answer", result in
       the CI log. reset_dl.yaml (a reset inside a ping), CI in rotation,
       in ``runs/tb/``.
   * - 6
     - With the mixer exp(-j 2 pi f0 t), a rotation of +2 pi frac(D) points
       each beam at its mirror azimuth, so horizontal velocity comes out
       with the wrong sign.
     - high
     - Mixer exp(-j pi n / 2) and rotation exp(-j 2 pi frac(D)), so the
       generator writes (w cos, -w sin) (specification sections 4.1 and
       5.3).
     - tests/model/test_planewave.py (every beam and its mirror over the
       sound speed range, and the flipped sign that must fail), result in
       the CI log, figures in *Reference model* section 7.
       plane_beam0_azimuth.yaml and plane_beam0_mirror.yaml, manual, in
       ``runs/tb/``. The wrong rotation sign planted in the generator
       (tests/mutants/table.csv row 4) must make short_pings fail in CI,
       result in the CI log.
   * - 7
     - With the card index n on the bus, the bank select n mod 4 is 0 for
       every word, three of four taps read unwritten words, and the read
       lag is four times too short.
     - medium
     - The bus carries the baseband index m. Bank m mod 4, address element
       and m[3:2], tag m[7:4], read at n_local = 4 (j + READ_LAG).
     - short_pings.yaml (CI, 1500 m/s), result in the CI log.
       sound_speed_limits.yaml (1300 and 1700 m/s), manual, in ``runs/tb/``.
       tests/unit/beam/ at nominal and clamped sound speeds, result in the
       CI log.
   * - 8
     - Launched on the falling edge, read data have 9 to 10 ns against a
       path of 8.6 to 8.8 ns before any clock tree delay, so the host's
       setup fails at 50 MHz.
     - high
     - Read data are launched on the rising edge one bit ahead
       (*Interface* section 2.1). With the routed delays the budget
       leaves 6.88 ns less the delay of the primary network
       (*Budgets* section 5.2), and 6.72 ns on the committed seed of
       the RTL of 07b5d50 (*Budgets* section 5.5).
     - ``runs/full_device/qspi.txt`` (routed pad and fabric delays of
       seed 2 of the RTL of 892b350) and the SCK route to the DCCA in
       ``runs/full_device/budgets_note.md``. The delay of the primary
       network, open (row 11b).
   * - 9
     - Card clocks on general-routing clock pins reach the clock network
       through fabric, so their insertion delay changes with each routing
       run on a frozen pinout.
     - medium
     - The card clocks use the four dedicated PCLKT input pairs per side,
       data use A/B or C/D pairs, and A/B pairs are kept for the outputs.
     - ``runs/pinout/``, which reports every card clock of ``bf_io_check``
       routed from its PCLKT wire into a DCC on dedicated wires only. The
       same check on ``bf_top`` in ``runs/full_device/pins.txt`` (seed 2
       of the RTL of commit 892b350), every card clock on its PCLKT wire
       into an LDCC or RDCC.
   * - 10a
     - A header written at the ping start cannot carry a dropout that
       arises later in the ping.
     - medium
     - Dropouts go into a trailer written after the last cell
       (specification sections 3.5 and 8.4).
     - tests/model/test_dropout.py and tests/unit/link/ (drop tracker),
       result in the CI log. card_crc_dropout.yaml (CI), result in the CI
       log. card_lock_loss.yaml, manual, in ``runs/tb/``.
       model_check/card_link.m, no error in ``runs/model_check/``.
   * - 10b
     - The unwrap formula was mis-parenthesized and unwrapped the wrong
       quantity.
     - medium
     - phi_l + 2 pi round(((Ll/Ls) phi_s - phi_l) / 2 pi), in integer form
       in specification section 7.4.
     - tests/model/test_planewave.py (velocity beyond the long lag's
       ambiguity) and tests/model/test_reference.py (unwrap vectors),
       result in the CI log. long_lag_max.yaml, manual, in ``runs/tb/``.
   * - 10c
     - Record sums without a fixed scaling could overflow for the longest
       window and cell.
     - medium
     - Fixed scaling that cannot overflow, with the beam clamp flagged per
       cell (specification section 8.5).
     - tests/unit/beam/ (full-scale waves that drive the beam clamp),
       result in the CI log. long_lag_max.yaml and cells_256.yaml, manual,
       in ``runs/tb/``. full_scale.yaml, five full-size pings (256 cells,
       W = 256, C = 64, Ll = 512) on four beams bit-exact, ``make
       tb-full``, in ``runs/tb/full_scale/``. echo_full_scale.yaml (CI), a
       coded echo from beam 0's direction clipped at the card full scale
       with the largest calibration gain, reaches 31,681 against the
       clamp at 32,767, bit-exact (``runs/tb/rates.md``). A carrier at the
       pins gives at most 11,584 in baseband and the gain at most 2.83, so
       no echo at the pins can drive the clamp, and the clamp is exercised
       only by the unit testbench.
   * - 10d
     - One record per transaction takes the readout to about 1.9 ms, which
       leaves the host nearly nothing of the 2 ms.
     - medium
     - The deadline assumes bursts of at least 7 records, 1.239 ms for a
       full ping (*Budgets* section 4.2).
     - queue_reads.yaml (burst lengths), manual, in ``runs/tb/``.
       full_scale.yaml, drained on interrupts in 7-record bursts: every full
       ping read in 1.240 ms and its last trailer word 1.264 ms after the
       window end (``make tb-full``), 1.944 ms with the host starting
       0.70 ms after it (``make tb-late-host``), in
       ``runs/tb/full_scale/``. irq_thresholds.yaml (CI) checks the
       interrupts that start the readout at the IRQ_N pin, result in the
       CI log.
   * - 10e
     - The oscillator was not on a pin with a dedicated path to the PLL.
     - low
     - The oscillator enters on A12 (PCLKT0_0), which has dedicated wires
       to the reference input of EHXPLL_UL and to the primary network.
       ``bf_clocks`` fixes the PLL at EHXPLL_UL (*Pin and bank plan*
       section 2.3).
     - ``runs/pinout/``, which reports the oscillator of ``bf_io_check``
       routed to the PLL reference and into a DCC on dedicated wires only,
       with the PLL at EHXPLL_UL. ``runs/full_device/pins.txt`` (seed 2
       of the RTL of commit 892b350): A12 through G_JPCLKT00 and TDCC2 to
       the PLL, placed at EHXPLL_UL.
   * - 10f
     - A queue that the host does not drain would drop parts of pings.
     - medium
     - A header is written only if the whole ping fits, otherwise the ping
       is dropped whole and counted (specification section 9).
     - tests/unit/est/ (whole-ping drops), result in the CI log.
       host_stall.yaml (CI), a host that reads nothing for two full pings,
       in ``runs/tb/``.
   * - 11a
     - Three EBR per autocorrelator may be too few for the product history
       and the largest long lag.
     - suspected
     - Recomputing the leaving products needs 2 EBR of sample history,
       storing them would need 7 (*Budgets* section 1). The
       recomputed form is used.
     - ``runs/ooc_est/``, which reports 2 DP16KD per autocorrelator
       history. The committed seed of the release run uses 108 of 208
       DP16KD and 82 of 156 MULT18X18D (``runs/full_device/timing.txt``).
   * - 11b
     - The primary clock tree delay is not in the timing data used for
       finding 8.
     - suspected
     - No figure for the primary network was found. nextpnr gives it no
       delay, the Trellis speed 8 database holds none, and the data sheet
       was not available. The QSPI budget now takes the routed SCK route
       to the DCCA (2.080 to 2.217 ns) and the routed pad and fabric
       arrivals, and holds for a primary network delay between 0.44 and
       6.88 ns on seed 2 of 892b350, and between 0 and 6.72 ns on the
       committed seed of the RTL of 07b5d50 (*Budgets* section 5.5). The
       lower limit comes from the command decode between the pins and the
       first SCK flip-flops (5.270 ns on 892b350, 4.546 ns on 07b5d50),
       which a decode with one LUT from the pins would bound on every
       seed. The range is an assumption until a figure is found.
     - ``runs/full_device/qspi.txt`` and
       ``runs/full_device/budgets_note.md`` (seed 2 of the RTL of
       892b350). A figure for the primary network delay, open.

2 Cases of the second pass
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A
     - The running sums had no start rule, so products of the previous
       ping's samples biased the first cells of the next.
     - high
     - Every running sum is cleared at the first window sample and earlier
       samples count as zero (specification section 7.1).
     - tests/model/test_start_rule.py and tests/unit/est/ (start rule),
       result in the CI log. short_pings.yaml (back-to-back pings, CI),
       result in the CI log. window_change.yaml, manual, in ``runs/tb/``.
   * - B
     - A COMMIT between the cut-off and the ping start could mix two
       configurations in one ping.
     - high
     - COMMIT is busy from the cut-off until clk_dp reports the ping, and a
       snapshot is eligible only after its copy ends (specification section
       6.3).
     - tests/model/test_commit.py and tests/unit/host/ scenario "cut-off
       during a copy and a commit while applying", result in the CI log.
       cutoff_commit.yaml, manual, in ``runs/tb/``. model_check/commit_apply.m
       and model_check/commit_cycle.m, no error in ``runs/model_check/``.
   * - C
     - A reset of one domain during a ping could leave a headless fragment
       of records in the result queue.
     - high
     - The queue's writer discards until the next header, and a clk_dp
       reset ends the open ping with an aborted trailer (specification
       section 9).
     - tests/unit/est/ (reset points), result in the CI log. reset_dp.yaml,
       reset_est.yaml, reset_host.yaml, reset_pll.yaml and reset_ctl.yaml,
       CI in rotation, in ``runs/tb/resets.md``.

3 Faults found by the cycle model
=================================

``model_check/commit_cycle.m`` steps the register bank one clk_ctl edge at
a time (*Verification* section 7). Run on the register bank and the clk_dp
bank selects as first written, it found the six faults below, each of which
needs a soft reset of clk_dp or clk_dl, or a PLL lock loss, to show. Their
traces are in ``runs/model_check/``. M1 and M6 break the rule that every
report of clk_dp finds an open cut-off, which lets COMMIT in while a ping is
still to be applied. M2 to M5 let a ping run tables of another commit or
let a copy write a bank in use.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A cut-off request that arrives during a clk_dp reset is answered
       but not held open. If clk_dp leaves reset before the descriptor
       leaves clk_dl, the ping runs, its report finds no open cut-off, and
       COMMIT is accepted between that cut-off and its ping start.
     - medium
     - A request during a clk_dp reset is held, with COMMIT busy, and
       answered in the first cycle after the reset. A clk_dl reset drops
       it (specification section 6.3).
     - model_check/commit_cycle.m, no error in ``runs/model_check/``.
       tests/unit/host/ scenario "cut-off during a clk_dp reset is answered
       after it" with the planted faults no_cutoff_hold and
       hold_over_dl_reset of its runner, result in the CI log.
   * - M2
     - The generator toggles its weight half at a descriptor that applies
       a snapshot and keeps it through a clk_dp reset, while the register
       bank discards that snapshot. The next ping runs the applied
       configuration on the discarded snapshot's weights.
     - high
     - Descriptor bit 224 names the bank of both tables from ``ms`` on, and
       the demodulators and the generator load it from every descriptor.
       The weight copy writes the inactive half, as the calibration copy
       does.
     - model_check/commit_cycle.m, no error in ``runs/model_check/``.
       tests/unit/host/ scenario "clk_dp reset between a snapshot answer
       and apply" with the planted faults weight_bank and answer_bank, and
       tests/unit/beam/ (bank from the descriptor, clk_dp reset), result in
       the CI log.
   * - M3
     - A clk_dp reset forces the inactive bank to 1, so calibration bank 0
       becomes active although the applied table may be in bank 1.
     - high
     - The inactive bank changes only when an answer that named the other
       bank is applied, and a clk_dp reset leaves it. clk_dp takes the bank
       from the next descriptor.
     - model_check/commit_cycle.m, no error in ``runs/model_check/``.
       tests/unit/host/ scenario "clk_dp reset with the applied tables in
       bank 1" with the planted fault bank_reset_by_dp, result in the CI
       log.
   * - M4
     - A clk_dl reset loses a descriptor whose answer applied a snapshot,
       and the cut-off stays open. The restarted schedule's cut-off is
       answered with the applied configuration, and its report applies the
       lost snapshot and moves the inactive bank onto the bank that the
       demodulators read, so the next COMMIT copies into it.
     - high
     - A cut-off that finds one open repeats the open answer under the next
       2-bit tag (specification section 6.3).
     - model_check/commit_cycle.m, no error in ``runs/model_check/``.
       tests/unit/host/ scenario "clk_dl reset loses a snapshot answer"
       with the planted fault repeat_applied, result in the CI log.
   * - M5
     - The same restart when the first descriptor did reach clk_dp. The new
       cut-off is answered with the old configuration before the first
       report, and that ping runs on the new weights.
     - high
     - Every report applies the open answer, which the bank index makes
       harmless to repeat, and only the report with the latest tag closes
       the cut-off. dp_ping returns the tag with the report.
     - model_check/commit_cycle.m, no error in ``runs/model_check/``.
       tests/unit/host/ scenario "both pings of a repeated answer report"
       with the planted fault any_tag_closes, result in the CI log.
   * - M6
     - A cut-off that finds one open does not restart the apply timer, so
       the timer of the lost ping can end while the restarted ping is in
       flight, and its report then finds no open cut-off.
     - medium
     - Every cut-off restarts the apply timer of 4,096 clk_ctl cycles
       (specification section 6.3).
     - model_check/commit_cycle.m, no error in ``runs/model_check/``.
       tests/unit/host/ scenarios "a repeated cut-off restarts the apply
       timer" and "apply_done that never comes" with the planted fault
       timer_kept, result in the CI log.

4 Review of the changed plan
============================

The plan was reviewed again after the apply protocol, the clock buffers,
the reset copies and the record and queue rules had changed, by reading the
requirements and the six design documents alone. Its findings are listed
below with their state in the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A clk_dp reset starts between a snapshot answer and the descriptor
       crossing. If the descriptor still reached clk_dp after the reset,
       the ping would switch to the bank that the next COMMIT copies into.
     - high
     - Held in the RTL: the sequencer sends each descriptor once, and the
       descriptor crossing is reset on both sides with clk_dp, so a
       descriptor that meets the reset is dropped. A soft reset lasts at
       least 16 clk_ctl cycles (400 ns), longer than the answer takes to
       become a descriptor. The register bank then keeps its inactive
       bank, so the next COMMIT copies into a bank that no ping reads.
       Specification section 6.3 states the outcome.
     - reset_dp_cutoff.yaml (CI in rotation), a reset placed 60 ns after
       the cut-off index, which a trace shows landing 100 ns after the
       answer and 21 ns before the descriptor was sent, in ``runs/tb/``.
   * - R2
     - STATUS bit 8 read as "every side of every clk_dp crossing has left
       reset" stays set while one card has no clock, so COMMIT is refused
       and no ping runs.
     - high
     - Held in the RTL: bit 8 follows rst_dp and the clk_dp side of its
       own crossings only, never the card capture FIFOs. *Clocks and
       resets* section 3 states it.
     - tests/unit/link/ (clock stop of one card while the other runs),
       result in the CI log. card_absent.yaml (CI), card 6 without a
       clock from power-on, in ``runs/tb/``.
   * - R3
     - A CONTROL write that sets the clk_dl reset bit and changes RUN in
       the same word may lose the RUN change in the reset crossing.
     - medium
     - Held in the RTL: the register bank sends RUN and START_INDEX again
       when clk_dl leaves reset, and the top level keeps a send that meets
       a busy crossing pending.
     - reset_dl.yaml checks RUNNING after the reset, CI in rotation, in
       ``runs/tb/``. reset_dl_run.yaml (CI in rotation), RUN cleared and
       later set in the same CONTROL word as the clk_dl reset bit, in
       ``runs/tb/``.
   * - R4
     - After a clk_est reset a beam unit that was not writing in the few
       cycles of the stream reset goes on with its ping, and the fresh
       autocorrelator receives samples without a header.
     - medium
     - The record writer discards until the next header, and every
       autocorrelator discards stream words until a header, so the open
       ping is lost whole (specification section 9).
     - reset_est.yaml (resync to the next header), CI in rotation, in
       ``runs/tb/``. tests/unit/est/ stream reset cases, result in the CI
       log. reset_est_sample.yaml (CI in rotation), a reset whose stream
       reset a trace shows 292 ns after one sample write and 875 ns before
       the next, in ``runs/tb/``.
   * - R5
     - With an SCK clock tree near the 7.9 ns the QSPI budget allows, the
       count of sent words can reach clk_ctl after CS_N rises, so one word
       short is committed.
     - medium
     - CS_N reaches the commit logic through one more clk_ctl stage than
       the count of sent words, so the count has 25 ns more (row S5). The
       routed delay of the count is held to 24.53 ns by
       ``flow/crossing_check.py`` (*Clocks and resets* section 2.4).
     - tests/unit/host/ scenario with the count 24 ns behind CS_N and the
       planted fault cs_n_with_count, result in the CI log. Routed figure
       in ``runs/full_device/crossings.txt``.
   * - R6
     - The aborted trailer rule names a reset "during a receive window",
       while cells and the trailer of a ping can still be in flight after
       the window.
     - low
     - A ping counts as open from its header entering the beam stream
       until its trailer has left it (specification section 9).
     - tests/unit/est/ (stream reset mid-trailer), result in the CI log.
   * - R7
     - A held cut-off request dropped by a clk_dl reset leaves the end of
       its COMMIT_BUSY unstated.
     - low
     - The hold is dropped with the request, and COMMIT_BUSY ends with it.
     - tests/unit/host/ scenario "held cut-off dropped by a clk_dl
       reset", result in the CI log.
   * - R8
     - Two rows of the collision table contradict the plan: a COMMIT made
       after a clk_dp reset can apply at the first ping after it, and a
       repeated answer after a RUN restart can carry an earlier COMMIT.
     - low
     - *Interface* section 5 lists both exceptions as rows of the
       collision table, and section 6 refers the clk_dp row to the first.
     - The first: reset_dp.yaml (a COMMIT right after the reset runs from
       the next ping) and, for a dropped descriptor, reset_dp_cutoff.yaml.
       The second: reset_dl_repeat.yaml (CI in rotation), a clk_dl reset
       placed between a cut-off answer and its arrival in clk_dl and a RUN
       restart 50 us later. All in ``runs/tb/``.
   * - R9
     - Relock time understated: training costs 128 x (TRAIN_FRAMES + 2)
       frames, 3.52 ms, and a relock about 3.64 ms.
     - low
     - Figures corrected in the specification and the budgets.
     - Document change only.
   * - R10
     - An unlisted offset of the register window has no stated answer.
     - low
     - It answers status 0x01 and counts in ERROR_COUNT, as the register
       bank does (*Interface* section 1.2).
     - tests/unit/host/ scenario on errors and LAST_ERROR, result in the
       CI log.

5 Review of the capture buffer and recovery rules
=================================================

The plan was reviewed again after the beam capture buffer, the trailer
recovery of the beam units, the saturating card counters, the hold and
crossing checks and the floorplan had changed, by reading the requirements
and the design documents alone, and its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The capture start rule of *RTL structure and interfaces* section 2.8
       can skip the ping that *Interface* section 1.7 promises. A beam unit
       that has missed its trailer writes the aborted trailer when the next
       descriptor arrives, and the same descriptor starts ping q, so in
       every beam stream the seven trailer words of ping p are followed
       within a few cycles by the header of q (specification section 9).
       Nothing orders the pops of different beams, so beam 0 can take the
       first header word of q while beam 3 is still in the trailer of p.
       With the capture armed before q, every header pop of q then finds a
       beam inside a ping, and q is skipped although no beam had begun it
       when the arming arrived. The ping after q is captured instead, and
       if RUN was cleared after q, CAPTURE_DONE does not set until pings
       run again.
     - medium
     - Each beam counts the pings it has begun, modulo 4, and the capture
       starts on a header word that opens a ping for a beam when no other
       beam is one ping ahead of it. A beam still in the older ping stores
       from its own next header (*RTL structure and interfaces* section
       2.8, *Interface* section 1.7). The counts restart at every clk_est
       and stream reset and assume that all four streams carry the same
       headers after it. Still open: an arming made while p is being
       captured, with N of p at most 512 and its trailer lost, rearms only
       when the last beam closes p, by which time another beam can have
       begun q, so q is skipped.
     - tests/unit/capture/ test lost_trailer, in which beam 3 holds before
       the trailer of p until beam 0 has taken the header of q. It fails
       on the previous start rule (CAPTURE_DONE stays 0 and the window
       keeps its power-on words) and passes now, result in the CI log.
       The planted faults of ``run.py --mutants`` on the lagging test and
       the ping counts are caught by late_arm, outside CI. No event at the
       pins loses a trailer (*Specification* section 9), so the rule is
       defensive and only the unit testbenches exercise it.
   * - S2
     - The capture window holds no ping number, ``ms``, commit count or N,
       and no register gives them, so the host cannot tell which ping and
       configuration it holds or which words are stale. In a worked case,
       with N = 2,048 running, the host writes 0x3 to CONTROL and commits
       CELLS = 8 and CELL_LENGTH = 16 (N = 128) with the copy ending near
       the next cut-off. By *Interface* section 5 that ping runs the old N
       or the new one, depending on which comes first. Each beam then
       holds either 512 words of the ping or 128 words of it followed by
       384 words of an earlier ping, and both read alike with CAPTURE_DONE
       set. An arming within 0.5 us of a header, and the rearming after a
       clk_dp or clk_est reset, leave the same doubt.
     - medium
     - CAPTURE_PING (0x070) holds the ping number and the count of words
       written per beam, min(N, 512), and CAPTURE_COMMIT (0x074) the
       commit count, both from the header of the captured ping. They cross
       in the capture report and load in the cycle that sets CAPTURE_DONE,
       and are refused with status 0x02 during a clk_est reset
       (*Interface* sections 1.2 and 1.7).
     - capture.yaml reads both after every CAPTURE_DONE, once more after a
       clk_est reset with CAPTURE_DONE set, and CAPTURE_PING during a
       clk_est reset, all against the model, result in the CI log.
       tests/unit/capture/ checks both at every CAPTURE_DONE, and
       tests/unit/host/ checks the decode, the refusal and a write
       answered 0x01, with the planted fault capture_ping_value, results
       in the CI log. The worked case with a COMMIT
       near the cut-off is not run.
   * - S3
     - Specification section 9 lets a descriptor reach clk_dp while the
       previous window still runs, but only the beam unit waits for the
       window to end, and specification section 6.1 does not say when a
       ping stops being in progress. If that is at the end of the downlink
       receive window (m = mw + N), a host that clears RUN during ping p
       and sets it again at m = mw + N + 1 with START_INDEX = mw + N + 18
       is not late, because 17 > CUTOFF. The cut-off falls at mw + N + 2
       and the descriptor of q is in clk_dp by about n = 4 (mw + N) + 11,
       while the beam units read outputs mw + N - 8 to mw + N - 1 of p up
       to n_local = 4 (mw + N) + 40. The generator starts at once and
       rewrites, over 1,140 cycles, the coefficient bank that bit 0 of the
       ping number of q selects. After a clk_dl reset between the two
       pings q is ping 0, so for an even p this is the bank that p still
       reads, and with a COMMIT applied at q those eight outputs are formed
       wholly or partly with the coefficients of q. Whether the drop
       tracker still sends the trailer of p at n_local = 4 (mw + N) + 31
       once it holds the descriptor of q is not stated either.
     - medium
     - No RTL change. The sequencer counts the spacing from the last ping
       that began, whatever RUN did, and keeps it with the schedule, which
       only power-on and PLL lock reset, so it also holds across a clk_dl
       reset. The START_INDEX of the case is late, and every next cut-off
       comes at least 48 samples after the window end, 149 card samples
       after the last read and 161 after the trailer of the previous ping,
       whichever bank the ping number names. Specification section 6.1 now
       states the rule against the last ping that began, section 9 gives
       the arithmetic, and *Clocks and resets* sections 3.1 and 3.2 and
       *Interface* sections 1.3 and 5 were brought in line.
     - tests/unit/seq/ scenario "RUN set again after a clk_dl reset in the
       tail of a ping" (START_INDEX at mw + N + 18, at the last late start
       and at the first allowed one) with the planted fault
       ``spacing_reset``, which clears the spacing on a clk_dl reset and
       is caught, result in the CI log. restart_after_dl_reset.yaml,
       manual, in ``runs/tb/``, where it passes on seed 2 and fails on that
       fault at CONFIG_ERROR and, without that read, at a cell record of
       the ping that the reset met.
   * - S4
     - Rows 20 and 21 of *Clocks and resets* section 2.2 carry pointers
       that move by more than one per update, so the routed skew bound of
       section 2.4 does not make them safe. The write side publishes whole
       records, so the published write pointer moves by 7, and the
       committed read pointer moves by the count of a whole transaction
       (*Interface* section 2.4). The Gray codes of 7 and 14 differ in bits
       3, 2 and 0, and a clk_ctl edge inside the skew of row 20 can take
       the mixed code of 15, a word that is not yet published. Over all
       15-bit pointers a step of 7 can be seen up to 7 words ahead, which
       also breaks the rule that QUEUE_LEVEL is a multiple of 7. A read of
       a whole ping commits 7,182 words, which clk_est can see up to 8,190
       words ahead for one cycle, so a header admitted in that cycle can
       overwrite words that the host has not read.
     - medium
     - No pointer crosses in steps larger than one. The writer marks the
       seventh word of every record, and the write side carries the count
       of whole records to clk_ctl, which steps at most once every 7
       clk_est cycles. The read side publishes 7 words per record, so
       QUEUE_LEVEL is a multiple of 7 until the host reads part of a
       record. The committed pointer reaches clk_est through a copy that
       follows it by one word per clk_ctl cycle. Every record is 7 words,
       and a reset that cuts one clears both sides of the queue
       (*Clocks and resets* section 2.5).
     - tests/unit/est/, in every test, checks in clk_est that each pushed
       record is 7 words with its last word marked and a record type
       first, and in every clk_ctl cycle that the level is a multiple of 7
       while the host has committed whole records. The level check fails
       on the RTL that published single words. Result in the CI log. A
       6-word aborted trailer planted with ``run.py --mutants`` (outside
       CI) fails stream_reset. Row 20 routes in 1.114 ns with 0.416 ns of
       skew against 12.5 ns on the committed seed of the release run
       (``runs/full_device/crossings.txt``).
   * - S5
     - The check of row 31 in *Clocks and resets* section 2.4 passes any
       count delay below 10 ns measured from the SCK clock pin. That leaves
       out the SCK input buffer (0.970 ns), the routing from bank 4 to the
       clock network (1.6 ns assumed) and the clock tree, while CS_N reaches
       its synchronizer over a route that no row bounds (row 33). With the
       tree at the 7.9 ns that *Budgets* section 5.2 allows and the 1.18 ns
       of run D, the final count arrives 11.65 ns after the last SCK edge
       at the pins, and CS_N at 10.92 ns plus its route. The order that
       case R5 needs therefore holds only for a CS_N route above 0.73 ns,
       and for a count of 9.9 ns, which the check passes, only above
       1.55 ns. The 8.8 ns that run D leaves for the SCK insertion delay is
       also less than the 10.47 ns that the QSPI budget accepts.
     - medium
     - ``host_port`` takes CS_N through one stage more than the count, so
       a count that reaches clk_ctl up to one clk_ctl period (25 ns) after
       CS_N is still committed. The count must then arrive within 35 ns of
       the last SCK edge, which any routed delay below the 20 ns of row 31
       meets with the 10.47 ns of SCK insertion delay that the QSPI budget
       accepts (*Clocks and resets* section 2.4). QUEUE_LEVEL now follows
       CS_N within 7 clk_ctl cycles (*Interface* section 2.4).
     - tests/unit/host/ scenario "sent count 24 ns behind CS_N", in which
       the testbench delays the count 24 ns behind CS_N and checks the
       commit 7 clk_ctl cycles after CS_N, with the planted fault
       cs_n_with_count of its runner, result in the CI log. Row 31 routes
       in 1.211 ns with 0.502 ns of skew against its 24.53 ns limit on the
       committed seed of the release run (``runs/full_device/crossings.txt``).
   * - S6
     - The floorplan that gives each card and each beam its own region is
       described neither in *Pin and bank plan* nor in *RTL structure and
       interfaces*, nor in any other design document, although the
       requirements list the floorplan in the hand-off. The regions, their
       EBR and MULT18 against the needs of each unit in *Budgets* section
       1, and the place of the autocorrelators and the capture RAMs cannot
       be checked.
     - low
     - *Pin and bank plan* section 3 describes the floorplan: what is held
       (block RAMs and multipliers only) and why, every region with its
       block RAM and multiplier sites against the blocks it holds, and
       the 46 block RAMs and 8 multipliers of the autocorrelators, queue,
       capture buffer and host port that are left to the placer.
     - Document change. The regions are those of ``flow/floorplan.py``,
       used by the runs in ``runs/full_device/``.
   * - S7
     - The CARD_COUNTERS fields now stop at their maximum, but the events
       that count are stated only in part, so the testbench cannot predict
       them. Specification section 3.7 counts a lock loss when the clock is
       declared missing. It is not given whether a lane that loses lock
       after four bad frames counts, whether a card whose two lanes lose
       lock together counts once or twice, or whether a second missing
       declaration before the clock has been steady for 1,023 cycles counts
       again. Nor is it given whether bits 31:24 count a ping whose drop
       came after the window, or a ping closed by an aborted trailer, which
       records no drop. The only clear is a clk_dp reset, which makes all
       eight cards relock for about 3.64 ms.
     - low
     - No RTL change. Specification section 3.9 now gives the event of each
       field as the RTL counts it. Check errors are failed checks of locked
       lanes, each lane on its own. A lock loss is a fall of the card lock,
       so a lane unlocked by four bad frames counts once, two lanes that
       unlock together count once, and a repeated missing declaration
       before the relock counts nothing. A dropped ping is a
       trailer of the dropout tracker with the card's flag set, so a drop
       after the window counts nothing, and neither does a ping whose only
       trailer is the aborted one of the beam units. Only a clk_dp reset
       clears the fields, at the cost of a relock. *Interface* section 1.2
       cites the section, and its section 6 now counts a clock loss only
       for a locked card.
     - All but the aborted trailer. tests/unit/link/ (a bad check on each
       card, a clock stop that unlocks both lanes counted once, the
       check-error and lock-loss fields and the dropped-ping field driven
       to saturation at their full widths) and reset_dp.yaml (cleared by
       the reset, no lock loss and one dropped ping after it), results in
       the CI log and ``runs/tb/saturation.md``. At the top level, with
       CARD_COUNTERS and the card bits of STATUS compared with the model,
       card_lane_unlock.yaml (CI) has one lane unlocked by four bad
       checks, two lanes unlocked together and two one after the other,
       each counted once, card_clock_repeat.yaml (CI) has a second
       missing declaration during the steady wait and another during
       training, neither counted, and card_drop_after_window.yaml (CI) has
       a drop at the first card sample after a window, not counted, and
       one at the last card sample inside a window, counted. Each case
       fails on a planted fault (``runs/tb/card_counters.md``). The aborted
       trailer has no top-level case, because no event at the pins
       withholds a trailer (*Specification* section 9), and the clk_dp
       reset that aborts a ping also clears the counters.
       ``tests/unit/beam/`` exercises the rule.

The EBR count (108 of 208, with 4 EBR for the capture buffer at 89 % of
their bits), the capture window map and its 11-bit address, the arming
latency and the time to CAPTURE_DONE, the bounds and paired resets of rows
23 to 25 and 37, the capture rows of the collision and reset tables, and
the trailer timing of specification section 9 were worked through without
a finding.

6 Faults found by the top-level cases
=====================================

The reset cases of *Verification* section 5 and the eye case of section 3
found the three RTL faults below in the card link receiver, all fixed in
``rtl/link/``. The run records are ``runs/tb/resets.md`` and
``runs/tb/review_rows.md``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A card that loses lock (clock stop, or 4 missing frames) released
       the frames already stored in its alignment buffer as missing,
       because the release tested the card's lock at release time. The
       card dropped up to 27 samples before its first missing frame,
       against specification section 3.7.
     - medium
     - A stored frame is released on its slot's index and check alone.
       A lane writes its slot only while it is locked (specification
       section 3.7).
     - reset_card_clock.yaml (CI in rotation) and a silent card in the same
       place, in ``runs/tb/resets.md``.
   * - T2
     - A frame cut by a clock stop after its first row left the slot with
       the last row of the frame 64 samples older. Row 3 carried index
       bits 31:18 only, which the two frames share, so the torn frame was
       released good with wrong samples on channels 6, 7, 14 and 15.
     - high
     - Row 3 also carries index bits 10:6, and the release compares them.
     - reset_card_clock.yaml, CI in rotation, in ``runs/tb/resets.md``.
   * - T3
     - A hunting lane whose frames pass the check at a bit offset where
       ``seq`` never continues neither slipped nor counted them toward the
       256 bad frames that move its tap, so it stayed on that offset while
       the payload allowed (constant frames before the first ping, seen
       through the eye model of the testbench), against specification
       section 3.2.
     - medium
     - The hunt slips on a frame whose check is good but whose ``seq``
       breaks the run, and counts it as a bad frame of the hunt.
     - card_eye_hunt.yaml, manual, in ``runs/tb/review_rows.md``.

7 Review of the header and trailer word trains
==============================================

This review read the customer requirements and the changed plan. The change
is in *RTL structure* sections 2.3 to 2.5 and the beam unit rows of
sections 1 and 3. Where the rules point to them, *Specification* section 9
and *Clocks and resets* sections 2 and 3 were also read. The cases were
worked in clk_dp cycles. The descriptor strobe (or the trailer send) is in
cycle t, word k is on the train bus in cycle t+2+k and in the unit's own
copy in cycle t+3+k. A card sample is 50 clk_dp cycles (120 MHz against
2.4 MS/s). The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 38 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - Clock domain clk_dl is reset during a header train. The tracker,
       ``coef_gen`` and ``dp_ping`` take descriptor 12 at t. The
       descriptor feed does not copy it and reads the ``cdc_word`` output
       as it sends word k at t+2+k. CONTROL bit 6 then resets clk_dl, and
       the reset reaches the clk_dp side at t+5. *Clocks and resets*
       section 3.3 clears both sides of every handshake, and section 3.2
       says that a ping whose descriptor has left runs on both sides. If
       that clears the output register, words 3 to 6 of the train carry
       the reset value. All four units then make descriptor 12 pending at
       t+10 with a correct ping number and a wrong header, which goes into
       every beam stream. The tracker holds the right descriptor. The
       model cannot produce this header. *RTL structure* section 2.4
       assumes that the output holds until the next descriptor, and this
       assumption conflicts with the reset plan.
     - medium
     - The descriptor feed loads its own copy of bits 223:0 at the strobe,
       as the trailer feed does. That is 224 flops in one place, and no
       unit loads a 224-bit register, so the aim of the change is kept.
       The other way is to state in *Clocks and resets* section 3.2 that
       the clk_dp output register of the descriptor crossing has no reset
       and changes only when a descriptor arrives. Test a clk_dl reset
       whose clk_dp side asserts in each cycle from t to t+10, and compare
       the four headers with the model.
     - Fixed. The clk_dp register of the descriptor crossing has no reset
       (``cdc_word`` with DATA_RESET 0), *RTL structure* section 2.4 and
       *Clocks and resets* section 3.2 say so. tests/unit/beam/
       ``tb_desc_path`` sweeps a clk_dl reset over 44 offsets from the
       strobe to past word 6 and checks every train word, and the planted
       fault "descriptor cleared by reset" fails it with 72 errors. A
       clk_dl reset inside the one cycle of the strobe itself clears the
       strobe, so every clk_dp user loses that descriptor together, as
       *Clocks and resets* section 3.2 states for a descriptor still in
       its crossing
   * - W2
     - *Specification* section 9 says that the tracker and the beam units
       take every descriptor in the same clk_dp cycle. It also says that
       the aborted trailer waits until the next descriptor has reached
       the unit. With the train, the tracker takes the descriptor at t,
       but the units have it pending only at t+10. A check written from
       section 9 that the tracker and the units hold the same pending ping
       fails for 9 cycles after every descriptor. The text also does not
       say whether "reached" means the strobe or pending.
     - low
     - Change *Specification* section 9 to give the offset. The units
       then rely on W1 and W8 to show that no event in that offset removes
       the ping from only one side. Define "reached" as pending. Test with
       an assertion that compares the pending ping of the tracker at t
       with that of the units at t+10.
     - Text fixed in *Specification* section 9 (pending in the unit ten
       cycles after the tracker takes it, "reached" read as pending). No
       assertion compares the pending ping of the tracker and the units;
       every top-level case matches the model bit for bit, which a ping
       held by one side only would break
   * - W3
     - A trailer train whose word 0 matches loses a later word. Train A
       for ping 12 gives a matched word 0 in cycle c and words 1 to 3
       through c+3. In c+4, word 0 of train B (ping 13) arrives, followed
       by its words 1 to 6. B does not match and is not taken, but no rule
       ends A. A unit that writes by ``word_index`` while A is being
       written stores B's words 1 to 6 over A's. It then declares a
       trailer present at c+11 that carries ping 12's number and ping 13's
       dropout words. A unit that waits for A's word 4 never leaves "being
       written", so the abort of section 9 is never started and the ping
       never closes. The beam stream then stops until a clk_dp reset. A
       header train that misses word 4 becomes pending in the same way,
       with word 4 of an older descriptor. This needs the feed and the
       unit to fall out of step. The plan itself allows for that when it
       mentions a reset of the unit during a train.
     - low
     - Add to *RTL structure* section 2.4 that a train is taken only if
       words 0 to 6 arrive in seven consecutive cycles with their indices
       in order. Any other word, such as a gap, a repeated index or a new
       word 0, ends the train in progress and discards it. No trailer is
       then taken, and no descriptor becomes pending. A matched train is
       "being written" for at most seven cycles. Test with a gap at each
       word and a non-matching word 0 in the middle of a matched train.
       Check that no trailer is present and that the abort follows once
       the next descriptor is pending.
     - Fixed in the RTL of release 1.2 as proposed. The unit counts the
       words of a train in progress, and a gap or a word out of order ends
       the train, so that no trailer is taken and no descriptor becomes
       pending (*RTL structure* section 2.4). The feeds never send such a
       train, but a reset of one unit during a train, or a fault, can. The
       release 1.1 RTL failed the gap test below, taking a trailer that had
       lost one of words 1 to 5 with a stale RAM word, and keeping
       ``trailer_loading`` set without word 6, which stopped the stream.
       tests/unit/beam/ ``tb_word_rules`` runs "replaced" and "headless"
       show a restarted train and words without their word 0. The run
       "trailer_restart" puts word 0 of the next ping's train after each of
       words 0 to 5 of a matched train and catches the planted fault "new
       word 0 keeps matched trailer". The run "trailer_gap" drops each of
       words 1 to 6 of a matched train and checks that no trailer is
       present and that the aborted trailer closes the ping once the next
       descriptor is pending. It catches the planted fault "gap keeps
       trailer train". The run "header_gap" drops each of words 1 to 6 of
       a header train, checks that no descriptor becomes pending, and
       catches the planted fault "gap keeps header train"
   * - W4
     - A matched trailer arrives after the abort has started. Ping 12
       writes its last sample with no trailer. Descriptor 13 is pending at
       c1, and the aborted trailer leaves from c1 to c1+6. Word 0 of ping
       12's trailer arrives at c1+2. Because no trailer has been taken for
       ping 12, the train is taken and the trailer is present at c1+9. If
       that flag survives the take of ping 13, ping 13 closes with ping
       12's trailer, and its own trailer is refused because one was
       already taken. The rule also does not say which wins when the
       matched word 0 and the abort condition fall in the same cycle.
     - low
     - The abort counts as the trailer of the open ping from the cycle
       that it starts. A matched word 0 in the cycle of the abort
       condition defers the abort, as the rule already states, and one in
       any later cycle is not taken. The taken and present flags clear
       when the next descriptor is taken. Section 9 makes this path
       defensive, so no ping at the pins is lost today. Test by delaying a
       trailer so that its word 0 falls in each cycle from c1-1 to the
       take of the next ping.
     - No change needed in the RTL. The abort sets the trailer-present
       flag, which blocks any later match, and the ping number changes
       at the take, so a late trailer of ping 12 is not taken. The
       ``tb_word_rules`` run "abort_blocked" and its planted fault cover
       the same-cycle case. The run "late_trailer" moves trailer word 0
       from one cycle before the abort condition to two cycles after the
       take of the next ping, which falls eight cycles after the abort
       condition, and catches the planted fault "trailer matched in
       ST_IDLE"
   * - W5
     - A take and a word 0 fall in the same cycle. *RTL structure*
       section 2.4 uses "taken" but never defines it. Descriptor 13 is
       pending in slot 1, and the running slot is 0. In cycle c the unit
       takes descriptor 13, and word 0 of descriptor 14 arrives. If the
       train's slot is chosen as "not running" before the take is seen,
       word 0 of descriptor 14 is written into slot 1 as ping 13's header
       leaves from it. All four streams then carry ping number 14 for ping
       13, and the trailer of 13 fails to match. If the withdrawal wins
       instead, the unit starts a ping from a descriptor that it has just
       withdrawn. The timing of *Specification* section 9 keeps
       descriptors a ping period apart, but the withdrawal rule exists
       only for the case in which they are not.
     - low
     - Define "taken" as the cycle in which the pending descriptor becomes
       the running ping (the start of ST_HEADER). A take and a word 0 in
       one cycle give the take priority. The train then writes the other
       slot, chosen from the running slot after the take. Test by forcing
       word 0 into the cycle of the take and into the cycles on each side.
     - Rule written in *RTL structure* section 2.4 as the RTL has it: the
       take has priority and the train writes the slot that the take
       leaves. ``tb_word_rules`` "header_slot" writes a train during
       ST_HEADER and catches a planted fault that reads the written slot.
       The run "take_word0" puts word 0 of a third descriptor from two
       cycles before the take to two cycles after it and catches the
       planted fault "word 0 slot ignores take"
   * - W6
     - The latency cannot be checked as written. Both feeds start two
       cycles after their strobes, and every unit registers both buses in
       the same way. Word 6 is on the bus at t+8 and in the copy at t+9,
       so "pending from the cycle after word 6" means t+9 or t+10. The
       table in *RTL structure* section 3 gives 9 cycles for the
       descriptor and 8 for the trailer. Both figures are relative to a
       design that the plan no longer describes, and section 2.4 gives no
       reason for a one-cycle difference.
     - low
     - State the absolute figures once, in section 2.4. Give the cycle
       after the descriptor strobe from which the descriptor is pending,
       and the cycle after the trailer send from which the trailer is
       present, with word 6 counted as registered in the unit. Keep the relative figures in the section 3 table only as a
       note. Test with a unit testbench assertion on both figures.
     - Absolute figures written in *RTL structure* section 2.4 (pending
       and present from t+10). ``tb_word_rules`` "replaced" checks the
       descriptor pending exactly two cycles after word 6 on the bus, and
       "abort_blocked" the trailer present at the same offset
   * - W7
     - It is unclear which descriptor bits the unit takes as registers.
       The user table in *RTL structure* section 2.3 gives the beam unit
       bits 223:0 as a train only. The section 3 table still lists the
       "descriptor" among the shared inputs that the unit registers.
       Suppose the unit still loads the fields of its window (``mw``,
       ``N``) at t+1. Then from t+1 to t+9 it holds the new window with
       the old header. If a second descriptor replaces a pending one, as
       section 2.4 allows, a take in those cycles starts the window of
       the second descriptor with the header of the first.
     - low
     - Take every field that the unit needs from the train. Capture
       ``mw`` and ``N`` as their words pass, into registers that become
       valid when the descriptor becomes pending and are withdrawn with
       it. Remove "descriptor" from the section 3 row, or name the bits
       that still come as registers and say that they load when the
       descriptor becomes pending. Test with the replacement case of W5,
       and check that the window and the header come from one descriptor.
     - Fixed in the text. The unit takes its window fields from the header
       words, valid with the pending descriptor, as *RTL structure*
       section 2.4 now states, and the section 3 row names the trains, not
       the descriptor. ``tb_word_rules`` "replaced" checks that the header
       that leaves is that of the replacing train
   * - W8
     - No reset is named for the feeds. After a clk_dp reset, the clk_dl
       side of the descriptor crossing can leave reset first and have a
       request waiting. The clk_dp side can then strobe in cycle r, the
       first cycle after its release. The tracker takes the descriptor in
       cycle r. If the descriptor feed's reset copy releases at r+1, the
       feed misses its load strobe and no unit ever gets the header. The
       tracker then runs a ping that the units do not have, and its
       trailer is ignored. The customer requirements ask for exactly this
       access in the first cycle after each reset.
     - low
     - State in *RTL structure* section 2.4 that both feeds are reset by a
       copy of rst_dp that releases in the same cycle as the tracker and
       the units (*Specification* section 9), and that ``word_valid``
       keeps its asynchronous reset. Test a descriptor strobe in the first
       clk_dp cycle after a clk_dp reset, and check the four headers.
     - No change. The feeds are reset by rst_dp, which releases no later
       than the tracker and unit copies, and the crossing's clk_dp side is
       reset by a copy of the same depth, so no strobe comes before the
       units leave reset (*RTL structure* section 2.4). The top-level
       cases reset_dp and reset_dp_cutoff send descriptors after a clk_dp
       reset. tests/unit/beam/ ``tb_reset_release`` strobes a descriptor
       in the first cycle after the tracker copy of rst_dp releases. This
       follows the power-on reset and twelve clk_dp resets, which fall in
       a header train, ST_WAIT, ST_HEADER, ST_SAMPLES, ST_TRAILER or an idle
       unit. It checks that all four units have the descriptor pending ten
       cycles later and that every beam stream carries its header, and
       catches the planted fault "descriptor pending from reset"

The following cases were worked and gave no finding.

* The added latency was checked against the budgets. By *Specification*
  section 9, the descriptor reaches clk_dp at the earliest cut-off. That
  is at least 16 baseband samples (64 card samples, 3,200 clk_dp cycles)
  before its ping starts, because 4 x (64 - CUTOFF) = 192. The train
  takes 9 or 10 of those cycles. The trailer is sent 9 card samples (450
  cycles) before the last output is read and is present about 8 cycles
  later. Neither the header nor the trailer enters the stream later than
  before, so the 2 ms readout and the stream rates are unchanged. No word
  is added to the beam stream, so the FIFO depth of 512 is unchanged.
* Two descriptors can arrive close together. If descriptor 14 strobes at
  t+5 during the train of 13, the units see words 0 to 2 of 13, then
  mixed words, then word 0 of 14 at t+7. Word 0 restarts the train, 13
  never becomes pending, and 14 is pending seven cycles later. The round
  trip of ``cdc_word`` keeps strobes about 10 cycles apart in any case.
* A header slot can be written while the running header leaves. This was
  checked with ping 12 running in slot 0 and descriptor 13 arriving during
  the window, after the trailer, and during the wait for an abort. Every
  train writes slot 1, the ping number of the aborted trailer stays in
  slot 0, and the write address is never the ST_HEADER read address. The
  one exception, a take in the same cycle as a word 0, is W5.
* A header train can overlap a trailer train. They use separate buses and
  separate RAMs. They interact only through the abort rule, which is
  covered by W4.
* The trailer feed is reloaded only by the next trailer send, a ping
  later. Releases are 50 cycles apart and the train ends at t+8. The
  feed's own copy keeps the words through the next release.
* A trailer train can arrive before the last sample. It is present about
  440 cycles before the last output is read, and ST_TRAILER reads a RAM
  that is no longer written.
* A clk_dp reset can fall during a train. The feeds, the units, the tracker
  and the descriptor handshake all clear. The descriptor is lost from every
  user, and an open ping is closed by the clk_est side (*RTL structure*
  section 2.5). A clk_est reset does not reach the trains.
* After a reset, the slot pointer, the pending flag and the trailer flags
  are state with a reset. A slot is read only after a train has written
  it, and ``word_valid`` gates every write, so the four-state run sees no
  unknown value from the LUT RAM.

The following cases were not worked. The review did not check whether
trailer word 0 holds only the ping number, because the trailer layout in
*Specification* section 8.4 was not read. It did not check the smallest
``N`` against the cycle in which the unit takes its ping, because that
limit is in *Specification* section 6.2. The change only delays the
trailer, which helps here. It did not check the LUT and slice cost of the
two LUT RAMs per unit or the routing of the two 36-bit buses to the four
units, because the plan gives no figures for them. Nor did it check how the
tracker treats a descriptor that replaces a pending one.


8 Review of the release 1.2 changes
===================================

Release 1.2 changed three parts of the plan: the word-train rule of
*RTL structure* section 2.4 (a train is taken only whole and in order,
row W3), the placement of the full device (the static placer of nextpnr
and a readout region for the block RAMs of the result queue, the capture
buffer and the register bank, *Pin and bank plan* section 3), and, as a
proposal, the interpolator table in two block ROMs per beam unit. A
reviewer who had no part in them got the requirements and the changed
sections only. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - The static placer places held block RAMs outside their regions. A
       test design of 116 block ROMs held with the boxes of the floorplan
       was placed with ``--placer static``, and one block RAM of beam 3
       landed at x 100 (box to x 92) and one of the readout at x 116 (box
       to x 112).
     - high
     - ``flow/region_check.py`` runs the floorplan script against every
       placed design and fails a seed whose held cell lies outside its
       box. ``make seeds`` and ``make full`` run it. The placer itself is
       not changed.
     - The check failed on seed 3 of the candidate run of 431c589, where
       one block RAM of the result queue lies at x 114, two columns
       outside the readout box, and passed on seeds 1, 2 and 4. The
       release run reports it per seed (README, Release 1.2). Release 1.3
       found the cause in the placer's annealing refinement, binds every
       block RAM and multiplier to a site and repairs stray cells before
       routing (section 10), and the check passes on all four seeds of its
       release run
   * - V2
     - The readout region does not leave the block RAM row of beam 3 free.
       Seven of beam 3's twelve sites on row 46 (x 78 to 91) lie inside
       the readout box, and 24 readout sites are shared with the right-side
       cards. In a test placement the readout took four of beam 3's sites.
     - medium
     - The text of *Pin and bank plan* section 3 now gives the shared sites.
       The box keeps row 46, because rows 70 and 82 of the box hold 32
       sites against the 38 block RAMs of the readout.
     - ``flow/region_check.py`` on every seed: the 7 block RAMs of beam 3
       stay in its region. The placed designs of 431c589 put 6 readout
       block RAMs on row 46, three or four at x 92 or less
       (``runs/full_device/README.md``, round 11)
   * - V3
     - The block RAM counts of the interpolator proposal (9 per beam unit)
       and of the floorplan table (7) disagree, and 36 is not the budget
       figure of 40.
     - low
     - The proposal was not kept. It lowered the router's overuse on two
       seeds, but the annealing of the static placer made no progress on
       the other two with 9 of the 12 block RAM sites of beams 1 and 3 in
       use (trial E of round 11). The table stays in LUTs and the
       floorplan table at 7.
     - Document only
   * - V4
     - The descriptor feed reads the ``cdc_word`` output live. Two
       descriptor strobes 7 or 8 clk_dp cycles apart would send words 5
       and 6 of the second descriptor in the train of the first, which
       would be taken whole and could start an idle unit with a mixed
       header.
     - medium
     - No change to the logic. The crossing alone allows a second strobe
       seven clk_dp cycles after the first, but the sequencer sends one
       descriptor per cut-off answer (``take_answer`` needs ``waiting``,
       which only a cut-off sets), so strobes are at least one ping period
       apart. *RTL structure* section 2.4 states the nine-cycle need and
       this proof. Since release 1.3 ``word_feed`` also stops a simulation
       on a load fewer than MIN_LOAD_GAP cycles after the last, and the
       descriptor feed of ``bf_top`` and the beam testbenches that copy it
       set it to 9.
     - The proof in *RTL structure* section 2.4, and the assertion in
       every simulation that holds the descriptor feed (the top-level
       cases, ``TB_CASES=all``, ``make tb-full``, and the beam testbenches
       ``tb_beam``, ``tb_desc_path`` and ``tb_reset_release``). The beam
       runner's ``tb_load_gap`` runs show it fire exactly once on strobes
       8 and 1 cycles apart (expected failures in ``make ci``) and pass at
       9
   * - V5
     - The text gives one set of window fields, valid with the pending
       descriptor. A descriptor that becomes pending while ping N waits
       or runs would change ping N's window, and trailer N would fail
       its match against the new ping number.
     - medium
     - No RTL change. The unit copies the pending fields into those of
       the running ping at the take and matches trailers against the
       running ping number. *RTL structure* section 2.4 now says so.
     - ``tb_word_rules`` runs "take_word0", in which a third descriptor
       becomes pending while a ping runs and that ping closes with its own
       header and trailer, and "replaced"

The following cases were worked and gave no finding: the block RAM and
multiplier rows of the device and every site count of the floorplan
table, the multiplier assignment of all regions, the train timing (word k
in the unit at t+3+k, pending at t+10), the train rule against the feeds,
which only break a train by a restart that sends it again, the fit and
the clock-to-out (4.07 to 4.26 ns) of the proposed interpolator ROM, and
the PLL placement under both placers. The review did not find why the
static placer leaves held cells, did not compare it with HeAP on the test
design, did not check the window-start lead time after the ten-cycle
train latency, and had no netlist of the design.


9 State on the release 1.2 RTL
==============================

The release checks were run on the RTL of ccaff81 (VERSION 0x0001_0002),
each in a worktree of a later commit with the same RTL and an empty build
folder, and ``.ci/run`` and ``make seeds`` in a clean clone of the release
commit 8ed0494. The table below gives the rows that each group of checks
closes and its result. A row sits in the group of the widest check that it
needs, and ``make ci`` is part of every group.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rows
     - Release checks
     - Result
   * - 10f, R2, R6, R7, R10, S1, S2, W1 to W8, V5
     - ``make ci`` (unit testbenches with their planted faults, the CI set
       of top-level cases, the planted faults of the capture and estimator
       units)
     - passed in the clean-clone ``.ci/run`` of the release (README,
       Release 1.2). Beam unit 84 passed with every planted fault caught,
       the word-train runs of W3, W4, W5 and W8 among them
   * - 2, 4, 5, 6, 7, 10b, A, C, R1, R3, R4, R8, S3, S7, T1, T2, T3
     - ``make ci`` and ``TB_CASES=all make tb-test``, which runs all eleven
       reset cases, the manual cases and the card-fault cases of S7 with
       their wrong-expectation checks
     - 113 passed, 1 skipped (the full-size case), ``runs/tb/README.md``
   * - 3, M1 to M6
     - ``make ci`` and ``make model``
     - three models, no error found (``runs/model_check/README.md``)
   * - 10a, B
     - ``make ci``, ``TB_CASES=all make tb-test`` and ``make model``
     - as the two rows above
   * - 10c, 10d
     - ``make ci``, ``TB_CASES=all make tb-test``, ``make tb-full`` and
       ``make tb-late-host``
     - 38 passed, five full-size pings bit-exact, last word 1.264 ms after
       every window end (``runs/tb/full_scale/``). With the host starting
       0.70 ms late, 31 passed and the last word came 1.944 ms after each
       of two window ends (``runs/tb/full_scale/late_host.txt``, commit
       40ec8cd)
   * - 1, 8, 9, 10e, 11a, R5, S4, S5, V1, V2
     - ``make ci``, ``TB_CASES=all make tb-test`` for the reset cases of
       row 1, and ``make seeds`` with ``make full`` on the committed seed
     - every seed routed, every clock, hold, route and crossing check
       passes on all four, and the crossing, QSPI and resource figures of
       the committed seed are in ``runs/full_device/`` (``crossings.txt``,
       ``qspi.txt``, ``stat.txt``) and *Budgets* section 5.5. The region
       check of V1 passes on seeds 1, 2 and 4 and fails on seed 3. The
       figures written inside rows 1, 8, 11b, S4 and S5 come from earlier
       runs and are kept as the record of those runs

The rows below are not closed by a run.

* 11b, and the primary network term of row 8, because no figure for the
  primary clock network delay was found. *Budgets* section 5.5 gives the
  range of that delay over which the QSPI budget holds on the release seed.
* R9, S6 and V3, which changed documents only, and V4, which is closed by
  the proof in *RTL structure* section 2.4.
* S7 for the aborted trailer, which has no top-level case, because no
  event at the pins withholds a trailer and a clk_dp reset clears the
  counters.
* The cases that rows S1 and S2 state as open stay open. The top-level runs
  of rows S3 and T1 on the faulty RTL were made once and are not repeated.


10 Review of the release 1.3 changes
=====================================

Release 1.3 changed three parts of the plan: the floorplan binds every
block RAM and multiplier to a site of a table and repairs held cells that
lie outside their box before routing (*Pin and bank plan* section 3), the
descriptor feed stops a simulation on strobes fewer than nine cycles apart
(*RTL structure* section 2.4), and the QSPI command hold takes its routed
part from the routed design (*Budgets* section 5). A reviewer who had no
part in them got the requirements, the changed sections and the site table
only. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - X1
     - The site table is matched to the design by cell name alone. A
       netlist change that keeps the names of the block RAMs and
       multipliers but changes what they connect to would pass without
       notice and show only as lost clk_dp margin. The release 1.3 netlist
       runs on the table of the release 1.2 netlist.
     - medium
     - No fingerprint was added. The table header names its source netlist
       and seed. Trial A' of round 13 bound the release 1.3 netlist to a
       table written from its own placement and reached 126.33 and 136.50
       MHz on seeds 1 and 4, against 130.63 and 124.84 MHz with the table
       of release 1.2, so the older table is not the main term of the
       margin that binding costs. Listed in README, Known issues
     - Round 13 trials A and A' (``runs/full_device/round13/``)
   * - X2
     - The repair makes one move per cell, to a free site of its box or by
       one swap. With the readout box and beam 3 full, a queue block RAM
       left at x 114, y 22 has neither, and the text does not say what
       happens. A repair that succeeds would also hide how many cells the
       placer left outside.
     - medium
     - With the table every macro is bound and the repair moves nothing.
       Without it, the repair stops the run with "no site of REGION can
       take CELL" when neither move exists, and each move is written to
       ``repair.txt``, whose count the seeds summary repeats. A global
       assignment of the held cells to sites was not written. Listed in
       README, Known issues
     - A placement with two planted cells outside their boxes was
       repaired, and the same placement with a readout box of 15 sites
       stopped with the message (round 13). Seed 2 of trial C: two cells
       of beam 3 moved back
   * - X3
     - The table puts two autocorrelator block RAMs on row 46 at x 91 and
       93, on sites of the readout and beam 3 boxes, which leaves neither
       box a spare site for a further block RAM or a new table.
     - low
     - No change. The table keeps the sites of the placement it was written
       from, and a new table is refused when a held cell lies outside its
       box
     - Document only
   * - X4
     - Section 3 said that row 58 holds four demodulators, the generator
       and the estimator, and counted the readout sites shared with other
       boxes without the 8 shared with the centre alone.
     - low
     - Text corrected: row 58 holds 12 demodulator multipliers and the 8 of
       the autocorrelators, and the readout box shares 8 sites with the
       centre alone
     - Document only
   * - X5
     - The floorplan script does not refuse a site named twice or a site of
       the wrong type, and the table's region column is not compared with
       the floorplan's own groups.
     - low
     - The region column is for the reader, and both the floorplan script
       and the region check take each cell's region from the floorplan's
       prefixes. A second cell bound to a bel, or a bel of another type,
       stops nextpnr when the placer binds it (read from the nextpnr source,
       not planted). No check was added to the script
     - Document only
   * - X6
     - Only a simulation check keeps strobes nine cycles apart. A clk_dl
       reset that cleared a request toggle holding 1 would give a second
       strobe two or three cycles after the first.
     - medium
     - No change. Either reset of ``cdc_word`` clears both sides and both
       toggles, and each side releases in its own clock, so a reset cannot
       replay a request. *RTL structure* section 2.4 now says so
     - ``tb_desc_path`` sweeps a clk_dl reset over the train and fails on a
       ``desc_valid`` without a send. It runs with the spacing check, and
       its closest strobes across a reset were 95 cycles apart. The
       top-level cases reset_dl, reset_dl_run and reset_dl_repeat passed
       with the check in ``TB_CASES=all``
   * - X7
     - Nine is the bound only if ``cdc_word`` takes the new word in the
       cycle of its strobe. Checking strobes also forbids restarts that
       would be harmless.
     - low
     - ``cdc_word`` loads its output in the cycle in which it raises
       ``dst_valid``, so nine is the bound. *RTL structure* section 2.4
       now says so. The rule that a load during a train restarts it stays
       tested on a feed without the check
     - ``tb_word_train`` (MIN_LOAD_GAP 0)
   * - X8
     - "That register has no reset" followed the new sentence and could be
       read as the counter of the check. A counter without reset would be
       unknown in the four-state run and count across a reset.
     - low
     - Text reordered to name the output register of ``cdc_word``. The
       counter of the check is set to "no earlier strobe" by the feed's
       reset and checked only after a reset has been seen
     - ``tb_load_gap``: fails once on gaps of 8 and 1, passes at 9, in
       Verilator and Icarus; the planted fault "checked before a reset" is
       caught
   * - X9
     - The shortest pad to first flip-flop arrival is not a sound lower
       bound if SCK flip-flops behind the decode are reached through LUTs,
       or if the routed figure is a slow-corner delay. With the min to max
       ratio of the SCK route (0.938), 1.999 ns would be about 1.875 ns.
     - low
     - Every load of the four data input nets is a flip-flop on the
       released seeds, so no path reaches an SCK flip-flop sooner. nextpnr
       reports one delay per arc (the lower and upper figures of each
       endpoint are equal), so the figure is not a fast-corner minimum.
       Scaled by 0.938 it lowers the command hold slack by 0.12 ns, which
       does not set the limit. *Budgets* section 5.3 now says so
     - ``flow/qspi_figures.py`` on the committed seed
   * - X10
     - Sections 5.3 and 5.5 kept 7.30 ns less t_g under the new method, and
       the seeds after 892b350 reused its SCK route.
     - low
     - Section 5.5 labels its table as the 892b350 figures with the routed
       part taken as zero. From release 1.3 each committed seed gets its
       own SCK route and shortest arrival in ``qspi.txt``
     - ``make full``
   * - X11
     - Two figures do not recompute: the lower limit of the e839a40 run is
       0.28 ns, not 0.44 ns, and the release 1.2 command setup is t_g plus
       0.80 ns, not 0.79 ns.
     - low
     - Both corrected in section 5.5
     - Document only
   * - X12
     - Section 5.3 puts the capturing edge 10 ns after the host's falling
       edge, which takes SCK low for half the period. *Interface* section
       2.6 gives the period only. A 9 ns low phase lowers the command setup
       slack by 1 ns.
     - low
     - Section 5.3 now states the half-period low phase as assumed and
       gives the slack per nanosecond of it
     - Document only

The following cases were worked and gave no finding: every cell of the
site table against its region's box, with no site or cell named twice and
the counts per region equal to the floorplan table; the site counts of the
boxes and the shared pools; the stated cause against the placer source,
and binding as its fix, since the refinement neither moves nor displaces a
cell bound at user strength; the train timing of section 2.4 and the
spacing of normal traffic; and the five QSPI slacks of 892b350, 07b5d50,
round 8, release 1.1 and release 1.2 but for row X11. The review had no
device database, took the site grid from the table, did not check which
nextpnr version the placer source it read belongs to, ran nothing, and did
not see the handshake of the crossing, so rows X6 to X8 were argued on the
stated possibilities and answered here from the RTL.


11 Review of the release 1.4 changes
====================================

Release 1.4 changed three parts of the plan: a locked lane takes the index
of a frame from its ``seq`` only when ``seq`` is expected or follows the
lane's last good frame (*Specification* section 3.6), IRQ_STATUS bit 3 is
set on each drop through a toggle per card (*Interface* section 4), and a
clk_dl reset acts on the downlink only at a frame load (*Specification*
section 10). A reviewer who had no part in them got the requirements and
the changed sections of the specification, the interface and the reset
plan only. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Y1
     - The text wrote a slot with the expected index and the frame's own
       check flag, so a good-check frame with a wrong ``seq``, or the frame
       after a skipped index, would be released good with the samples of
       another index.
     - high
     - The design marks a slot good only when the check is good and
       ``seq`` equals the low byte of the index that the rows were written
       under (``link_lane``, row 3), so both frames are released missing.
       Section 3.6 now says so.
     - card_seq_jump.yaml and card_seq_repeat.yaml (CI); tb_link_rx
       directed events with the frames released missing for a wrong
       ``seq``, an idle slot and a skipped index, result in the CI log
   * - Y2
     - A frame sent whole in the first cycles of a clk_dl reset might be
       built from logic already in reset, and the start and end of the
       reset were not tied to a signal.
     - medium
     - Every field and the check come from the timebase and the schedule,
       which a clk_dl reset keeps. Section 10 says so and counts the
       windows from the assertion and the release of the domain reset.
     - tests/unit/seq scenario with a clk_dl reset started at each cycle of
       a frame, every frame whole or low, result in the CI log;
       downlink_reset_cut.yaml (CI); the downlink check through every
       clk_dl reset of the reset cases
   * - Y3
     - A soft clk_dl reset inside the transmit span sends one or two
       frames low, so the cards miss those samples of the code and no
       record shows it.
     - medium
     - Not changed. The earlier design held the outputs low for the whole
       reset, which lost as many frames. Section 10 now states the loss.
       Flagging the ping is a new feature and was not made.
     - open
   * - Y4
     - Bit 3 is set for a drop after the receive window, which no trailer
       records, and the text did not say what happens outside a ping.
     - medium
     - Kept. *Interface* section 4 now says that every drop in a ping that
       clk_dp runs sets it, after the window included, and that a card
       missing at every ping start sets it at every ping. The tracker makes
       no drop outside a ping.
     - card_dropout_irq.yaml (CI) for drops in the window and at a ping
       start. No case reads bit 3 after a drop after the window (open)
   * - Y5
     - The frames lost when a card's stream and the lane's count part were
       not given, and the rule looked as if such a delay were absorbed.
     - medium
     - *Specification* section 3.6 lists them for a wrong ``seq``, an idle
       slot and a skipped index.
     - tb_link_rx directed events, result in the CI log
   * - Y6
     - A bad frame, a following ``seq`` and the card lock were defined in
       three places in three ways.
     - medium
     - Section 3.2 now defines a bad frame of a locked lane by the index
       rule of section 3.6 and refers there for the card lock.
     - open (text only)
   * - Y7
     - After a skipped index the lane that finishes the next frame first
       moves its count by two, the lanes differ by two until the other
       lane finishes it, and a lock loss is counted.
     - medium
     - Not changed. The earlier rule gave the same lock loss. Section 3.6
       states it. Comparing the lanes only at equal frame ends is a change
       of the pairing test that was not made.
     - tb_link_rx +skip expects exactly one lock loss, result in the CI log
   * - Y8
     - The drop toggles have no reset and were fed from the tracker's reset
       flops through logic, so a clk_dp reset in the cycle of a release
       could flip one.
     - medium
     - Each toggle now flips from a reset event flop of its own, so a reset
       can only take an event away. *Clocks and resets* section 3.2 lists
       the toggles as kept, and crossing row 17 counts them.
     - tb_drop_tracker checks no flip on a clk_dp reset, result in the CI
       log. The reset in the cycle of a release was not simulated; the
       argument is the structure
   * - Y9
     - Bit 3 had no latency bound from the release that drops the card.
     - medium
     - *Interface* section 4: within 2 clk_dp and 4 clk_ctl cycles.
     - open. The bound follows from two clk_dp flops, the two-flop
       synchronizer and the status flop; no test measures it
   * - Y10
     - A card whose lanes stop writing keeps its 64 last frames in the
       alignment buffer. After the 32-bit index wraps (2**32 card samples,
       29.8 min) those slots match their index again and are released good
       once.
     - low
     - Not changed in this release. It does not come from the changes
       reviewed, and clearing a slot at its release needs a second write
       port or a valid flag per slot. Listed in README, Known issues.
     - open
   * - Y11
     - *Interface* section 3 said that a clk_dl reset never cuts a frame,
       while a PLL lock loss clears the downlink at once.
     - low
     - It now names the reset by CONTROL bit 6.
     - open (text only)
   * - Y12
     - A sentence of section 3.6 did not parse, and the host has no
       per-card source of bit 3.
     - low
     - The sentence was rewritten. STATUS bits 31:24 and the trailers name
       the cards, and sticky per-card bits would be a new register.
     - open (text only)

The reviewer also worked through the cases below and found them answered:
two drops of one card at least a card sample apart, so a toggle cannot
flip twice inside the synchronizer; eight cards dropped in one cycle, each
with a toggle of its own; a frame of 40 low bits, which has no sync byte;
the lane skew limit of 96 bits; and the clock monitor, relock, ``seq``
span and false-lock figures.

12 State on the release 1.4 RTL
===============================

The release checks were run on the RTL of 6d3c4d2 (VERSION 0x0001_0004),
each at commit fa6f784 in a worktree with an empty build folder, with
``.ci/run`` in a clean clone of fa6f784, and ``make seeds`` and ``make
full`` in a clean clone of d7eb6c0, whose RTL, constraints and flow are
those of fa6f784. The table below gives the rows that each group of
checks closes and its result. A row sits in the group of the widest check
that it needs, and ``make ci`` is part of every group.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rows
     - Release checks
     - Result
   * - 10f, R2, R6, R7, R10, S1, S2, W1 to W8, V4, V5, X7, X8, Y1, Y2,
       Y5, Y7, Y8
     - ``make ci`` (unit testbenches with their planted faults, the CI set
       of top-level cases, the planted faults of the capture and estimator
       units, the region and site check tests)
     - passed in the clean-clone ``.ci/run`` of fa6f784 (README, Release
       1.4). Link unit 20, seq unit 18 and host unit 32 passed, beam unit
       106 passed, 4 of them the expected failures of the descriptor
       spacing check, and the CI set 81 passed and 22 skipped
   * - 2, 4, 5, 6, 7, 10b, A, C, R1, R3, R4, R8, S3, S7, T1, T2, T3, V4, X6
     - ``make ci`` and ``TB_CASES=all make tb-test``, which runs all eleven
       reset cases, the manual cases and the card-fault cases of S7 with
       their wrong-expectation checks, all with the spacing check and the
       downlink check on through every clk_dl reset
     - 124 passed, 1 skipped (the full-size case), ``runs/tb/README.md``
   * - 3, M1 to M6
     - ``make ci`` and ``make model``
     - three models, no error found
   * - 10a, B
     - ``make ci``, ``TB_CASES=all make tb-test`` and ``make model``
     - as the two rows above
   * - 10c, 10d
     - ``make ci``, ``TB_CASES=all make tb-test``, ``make tb-full`` and
       ``make tb-late-host``
     - 38 passed, five full-size pings bit-exact, last word 1.264 ms after
       every window end (``runs/tb/full_scale/output_fa6f784.txt``). With
       the host starting 0.70 ms late, 31 passed and the last word came
       1.944 ms after each of two window ends
       (``runs/tb/full_scale/late_host.txt``)
   * - 1, 8, 9, 10e, 11a, R5, S4, S5, V1, V2, X1, X2, X9, X10
     - ``make ci``, ``TB_CASES=all make tb-test`` for the reset cases of
       row 1, and ``make seeds`` with ``make full`` on the committed seed
     - every seed routed with router1 at most 533 s, and every clock,
       hold, route, crossing, region and site check passes on all four.
       The repair moved no cell. The crossing, QSPI and resource figures
       of the committed seed are in ``runs/full_device/`` and *Budgets*
       section 5.5, where the QSPI budget holds for t_g from 0 to 7.77 ns.
       The figures written inside rows 1, 8, 11b, S4 and S5 come from
       earlier runs and are kept as the record of those runs

The rows below are not closed by a run.

* 11b, and the primary network term of row 8, because no figure for the
  primary clock network delay was found. *Budgets* section 5.5 gives the
  range of that delay over which the QSPI budget holds on the release seed.
* R9, S6, V3, X3, X4, X5, X11, X12, Y6, Y11 and Y12, which changed
  documents only.
* S7 for the aborted trailer, which has no top-level case, because no
  event at the pins withholds a trailer and a clk_dp reset clears the
  counters.
* X1 and X2 stay open as listed in README, Known issues: the site table is
  matched by name, and the repair makes one move per cell.
* Y3, Y7 and Y10 stay open as listed in README, Known issues. Y4 is kept
  as designed, with no case for a drop after the window, and Y9 has no
  test of its bound.
* The cases that rows S1 and S2 state as open stay open. The top-level runs
  of rows S3 and T1 on the faulty RTL were made once and are not repeated,
  and those of the five new cases on the RTL of f683d4a were made once
  while the tests were written.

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
there. "CI in rotation" marks a reset case that CI runs on two days in
eight, also recorded there. A run record in ``runs/`` is cited with what it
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
       access right after a soft reset in reset_dp.yaml, reset_est.yaml,
       reset_dl.yaml and reset_host.yaml (CI in rotation, in ``runs/tb/``). The testbench host makes every third access of each
       command at the minimum CS_N setup of 10 ns, in every top-level case. The routed release margin (``runs/full_device/``),
       open.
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
     - reset_dp.yaml, reset_est.yaml and reset_host.yaml, CI in rotation,
       in ``runs/tb/``. tests/unit/common/ and
       tests/unit/est/ (queue, stream and domain resets), result in the CI
       log. A PLL lock loss at the top level, open.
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
       (*Interface* section 2.1). The budget leaves 11.1 ns less
       the clock tree delay (*Budgets* section 5).
     - ``runs/full_device/`` (routed pad and clock delays in the QSPI
       budget), open.
   * - 9
     - Card clocks on general-routing clock pins reach the clock network
       through fabric, so their insertion delay changes with each routing
       run on a frozen pinout.
     - medium
     - The card clocks use the four dedicated PCLKT input pairs per side,
       data use A/B or C/D pairs, and A/B pairs are kept for the outputs.
     - ``runs/pinout/``, which reports every card clock of ``bf_io_check``
       routed from its PCLKT wire into a DCC on dedicated wires only. The
       same check on ``bf_top`` in ``runs/full_device/``, open.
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
       in ``runs/tb/``. A full-scale ping at the top level, open.
   * - 10d
     - One record per transaction takes the readout to about 1.9 ms, which
       leaves the host nearly nothing of the 2 ms.
     - medium
     - The deadline assumes bursts of at least 7 records, 1.239 ms for a
       full ping (*Budgets* section 4.2).
     - queue_reads.yaml (burst lengths), manual, in ``runs/tb/``. The
       full-length readout run, open.
   * - 10e
     - The oscillator was not on a pin with a dedicated path to the PLL.
     - low
     - The oscillator enters on A12 (PCLKT0_0), which has dedicated wires
       to the reference input of EHXPLL_UL and to the primary network.
       ``bf_clocks`` fixes the PLL at EHXPLL_UL (*Pin and bank plan*
       section 2.3).
     - ``runs/pinout/``, which reports the oscillator of ``bf_io_check``
       routed to the PLL reference and into a DCC on dedicated wires only,
       with the PLL at EHXPLL_UL. ``runs/full_device/``, open.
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
       history. The resource report of ``runs/full_device/``, open.
   * - 11b
     - The primary clock tree delay is not in the timing data used for
       finding 8.
     - suspected
     - None yet. The QSPI budget holds for a clock tree delay below 7.9 ns,
       and the routed figure decides.
     - ``runs/full_device/``, open.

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
       reset_est.yaml and reset_host.yaml, CI in rotation, in ``runs/tb/``.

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
     - The bound is a routed-delay check of the crossing table: the count
       must settle at least one clk_ctl period before CS_N is seen.
     - ``runs/full_device/`` routed figure, open.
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

.. ===========================================================================
.. model.rst  Bit-exact model, acoustic scene and case generator
.. ===========================================================================

=====================================
Janus DVL beamformer: reference model
=====================================

1 Design
========

The reference model is the Python package ``bfmodel`` in ``model/bfmodel``.
It computes, bit for bit, the words that the host reads from the result
queue for a given set of element samples, host writes and card faults. It
also synthesizes the element samples of an acoustic scene, generates the
coefficient tables of the RTL and turns ping records into velocity. The
arithmetic is NumPy int64 and Python integers, and every rounding and clamp
is the one of the specification. The only dependencies are NumPy and
PyYAML, and the tests use pytest.

The modules are listed below.

=====================  ====================================================
Module                 Contents
=====================  ====================================================
``params.py``          every constant of ``rtl/bf_pkg.sv`` and the
                       specification, the register map, case rules
``arith.py``           ``rnd``, ``sat`` and two's complement helpers
``tables.py``          FIR, interpolator, sine and arctangent tables,
                       element map and ``s(b, r, c)``, hex files
``chain.py``           demodulator, calibration, generator, beams,
                       autocorrelator, CORDIC, unwrap, record words
``model.py``           one ping from samples to its words
``capture.py``         beam capture window words
``config.py``          register and table copies, named patterns, limits
``schedule.py``        ping schedule, commit timing, dropouts and relock
``case.py``            case generator
``stim.py``            reader of ``stim.txt``
``scene.py``           acoustic scene
``reference.py``       floating-point chain and its error bounds
``velocity.py``        host velocity computation
``velocity_stats.py``  velocity error statistics over many pings
=====================  ====================================================

2 Signal chain
==============

A ping is computed from the card samples that its receive window can
reach, which start at 4 (mw - 8) - 19 and end at 4 (mw + N - 1). Samples
before that never enter the result, so the autocorrelator's start rule
holds by construction. The stages and the specification sections that
define them are listed below.

=================================  ========================  =============
Stage                              Function                  Specification
=================================  ========================  =============
dropout zeroing                    ``model.zero_dropped``    3.5
mixer and decimation FIR           ``chain.demodulate``      4.1
calibration                        ``chain.calibrate``       4.2
delay and weight generator         ``chain.generator``       5.2
interpolation, rotation, sum       ``chain.beam``            5.3
lag products, running sums, cells  ``chain.autocorrelate``   7.1, 7.2
CORDIC and unwrap                  ``chain.cordic``,         7.3, 7.4
                                   ``chain.unwrap``
records, header and trailer        ``chain.cell_records``    8
=================================  ========================  =============

Three readings of the specification are fixed in the model. The
saturation bit of a cell is set when a beam sample with an index inside
that cell was clamped. Header word 5 carries the committed SOUND_SPEED
before the clamp. A trailer flags a card exactly when it records a drop
index for it.

2.1 Generated tables
--------------------

``python3 -m bfmodel.tables --write`` writes the files below into
``rtl/tables``, and ``--check`` fails when a committed file differs. Every
file starts with two ``//`` comment lines that ``$readmemh`` skips.

====================  =====  =======  ======================================
File                  Lines  Digits   Contents
====================  =====  =======  ======================================
``fir_taps.hex``      20     5        h[0..19], 18-bit two's complement
``interp.hex``        256    4        g[f][t] at line 4f + t, Q2.14
``sine_quarter.hex``  257    4        q[0..256]
``cordic_atan.hex``   18     5        a[0..17], 20-bit unsigned
``element_map.hex``   128    2        {row[3:0], column[3:0]} of element e
====================  =====  =======  ======================================

The FIR is a weighted least-squares design at fs = 2.4 MS/s with a
passband to 150 kHz and a stopband from 450 kHz weighted 100. Its taps are
rounded to 2**17 times their real values, and the rounding residue goes to
the centre pair so that the sum is exactly 2**17. The passband ripple is
within 0.25 dB and the stopband is below -52 dB, and the even length
places a zero at 1.2 MHz. The interpolator is the cubic Lagrange
polynomial through the taps at delays D_int - 1 to D_int + 2, evaluated at
D_int + f/64. Each phase is rounded to Q2.14 and brought to a sum of
exactly 16384 by moving the tap whose rounding went furthest the other
way.

2.2 Beam capture window
-----------------------

``capture.py`` gives the 2,048 words of the beam capture window
(*Interface* section 1.7) after a capture. ``store(window, beams)`` places
output i < 512 of beam b at word ``512*b + i`` as ``{I[15:0], Q[15:0]}``
and keeps every other word of ``window``. ``capture_words(source, pings,
p, before)`` applies it to the beam outputs of ping p, where ``source`` is
``SampleArray(case.n0, samples)``, ``pings`` is ``case.pings`` and
``before`` is the window before the capture, the result of an earlier
call, or None for the power-on window of zeros. A top-level case that
arms the capture twice calls it as follows. ::

    source = SampleArray(case.n0, samples)
    first  = capture_words(source, case.pings, p1)
    second = capture_words(source, case.pings, p2, before=first)

``capture_registers(pings, p)`` gives the values of CAPTURE_PING and
CAPTURE_COMMIT once ping p has been captured, through ``identity(number,
commit_count, N)``: the ping number in bits 15:0 and ``min(N, 512)`` in
bits 25:16 of the first, the commit count in the second.

``captured_ping(pings, early, late)`` returns the index of the ping that
an arming takes when its CONTROL write acts between card samples early
and late (``schedule.timed_spans`` gives them for a timed command). It is
the first ping whose ``header_due`` lies more than ``ARM_MARGIN`` = 16
card samples after late and that no clk_dp reset aborts. A header within
16 card samples of the write, and an aborted ping whose words could
remain beyond the N of the captured ping, are refused with CaseError. A
clk_est reset during a capture and a window read before CAPTURE_DONE are
not modelled here. The case generator adds both for the ``arm``, ``wait``
and ``window`` keys of a case file (*Verification* section 1.5).

3 Case generator
================

``python3 -m bfmodel.case tests/cases/NAME.yaml DIR`` writes
``samples.bin``, ``stim.txt`` and ``expected.txt`` in the formats of
section 1 of the verification document (Janus DVL beamformer:
verification). A case it cannot predict is refused with exit code
2 and the reason.

3.1 Case file
-------------

The keys of a case file are listed below.

===================  =========================================================
Key                  Contents
===================  =========================================================
``description``      text copied into ``stim.txt`` as comments
``start_index``      START_INDEX, baseband samples
``pings``            number of pings in ``expected.txt``
``n0``, ``count``    sample file range, ``auto`` for the first ping start to
                     the end of the last ping
``registers``        shadow registers by name, ``CODE`` for CODE_HI and
                     CODE_LO together
``calibration``      ``unity``, ``{pattern: trim, seed, gain, phase}`` or
                     128 pairs, with an optional ``set`` of single entries
``weights``          ``uniform``, ``{pattern: taper, pedestal}`` or 4 lists
                     of 128, with an optional ``set`` keyed ``"b,e"``
``updates``          timed changes: ``at``, ``registers``, ``calibration``,
                     ``calibration_set``, ``weights``, ``weights_set``,
                     ``commit``, and the host actions of *Verification*
                     section 1.4
``faults``           ``{type: crc|check|silent|clock|seq, card, n, count}``,
                     ``lane`` (0 or 1) for ``check`` and ``seq`` alone, and
                     ``offset`` (1 to 255 or -1 to -255) for ``seq``
``eye``, ``drift``   passed to ``stim.txt``
``latency``          ``[card, card samples]`` pairs from 0.5 to 27, passed
                     to ``stim.txt``
``reads``            queue read burst lengths, passed to ``stim.txt``
``scene``            acoustic scene (section 4)
===================  =========================================================

Before RUN every shadow register is written, and every table entry that
differs from its power-on value, and the whole is committed once, so the
first ping runs commit count 1. An update writes only the entries that it
changes, all at its ``at`` index, followed by a commit if it asks for one.
The model takes every card as locked from the first ping start, so the
cards of the testbench must lock within 4 START_INDEX card samples of
power-on.

3.2 Commit timing
-----------------

A timed command runs once TIMEBASE reaches its index, after the commands
before it in the file. The model allows each host access up to 4 card
samples, so a commit acts somewhere between its trigger and 4 samples
after the end of the accesses queued before it. A commit applies to the
first ping whose cut-off 4 (ms - CUTOFF) lies more than COMMIT_MARGIN =
256 card samples after that span. The generator refuses a case in which
any of the following holds:

- a commit span reaches into the 256 card samples before a cut-off, or
  lies between a cut-off and its ping start,
- two commits are less than 256 card samples apart, or a table write
  comes less than 256 card samples after a commit, when the copy may
  still refuse it,
- a timed command other than a clk_dl reset or a RUN change comes before
  the first ping start,
- a committed register lies outside the limits of the specification,
  because CONFIG_ERROR is not modelled.

Soft resets in a case file follow the rules of *Verification* section
1.4. A PLL lock loss and a reconfiguration, the one clk_ctl reset after
power-on, start the timebase again from 0. The commands after them in the
file count in the new timebase, and the pings are scheduled again from
START_INDEX with ping number 0. After a reconfiguration they run the
initial setup with commit count 1, because the host writes and commits it
again. After a PLL lock loss they run the configuration that the last ping
before the loss applied, with its commit count, and a commit that no ping
has applied is lost with the snapshot. The pings whose header is written
before the reset are kept, the last of them cut short by the queue flush,
and every card counts as having lost lock up to the new timebase 0. A card
sends the same samples for the same index in both timebases.

3.3 Dropouts and relock
-----------------------

A ``crc`` fault makes frame n missing, a ``check`` fault frames n to
n + count - 1 of one lane, a ``silent`` fault frames n to n + count - 1,
and a ``clock`` fault frames n - 1 to n + count - 1. The
frame before a clock stop is lost as well, because its last bits are still
in the IDDRX1F and the deserializer, which need card clock edges to move
them on (specification section 3.7). Within a ping a card is zeroed from
its first missing frame to the end of the ping. A run of 4 or more missing
frames on one lane loses lock, so bad checks that alternate between the
lanes keep it, and the card counts as relocked at a ping start that
lies at least RELOCK_BOUND = 4096 card samples after the end of the run.
Up to RELOCK_MIN = 1024 samples after the end it is still unlocked and is
dropped for that whole ping with index 0. Between the two the result
depends on the relock time, so the case is refused. A ``clock`` fault
shorter than 4 samples is refused as well, because the clock monitor may
or may not cost the lane its alignment.

Both relock figures hold only for a reduced TRAIN_FRAMES. A relock takes
two delineations of 4 to 131 frames around a training of 128 TRAIN_FRAMES
frames, plus 1,024 clk_dp cycles (about 20 card samples) of steady clock
after a clock fault, and frame ns is released LINK_LAG samples after ns.
TRAIN_FRAMES must therefore lie between 10 and 29 in a testbench that runs
lock-loss cases. With the device value of 64 a relock takes about 8,500
card samples.

A ``seq`` fault sends frame n of one lane with the seq n + offset under a
good check. The lane releases it missing at n (specification section
3.6), so it is modelled as a missing frame of that lane, which counts
toward the 4 bad frames of an unlock but never as a check error. The
fault covers one frame, and the frames on either side of it on its lane
must be good, because a lane takes a seq that follows the seq of its last
good frame, so two wrong seqs in a row, or one next to another bad frame,
can move the lane onto a wrong count. A ``seq`` fault before the first
ping start or during an unlock or relock of its card is refused, because
a lane that hunts slips on a wrong seq.

The ``latency`` of a card is the time from its downlink index to the
start of the frame of that index. The frame of index n is stored one
downlink frame and one uplink frame after n plus the latency, and it must
be stored before its release LINK_LAG = 32 card samples after n, so the
latency is limited to 27 card samples. A card that drifts slow adds its
backlog to the latency, and a case must keep the sum within that limit.

3.4 Committed cases
-------------------

The cases in ``tests/cases`` are listed below. All but ``cells_256`` and
``long_lag_max`` use a short ping of 8 cells of 8 samples, Ls = 8 and a
32-sample transmission, with W = 16 (32 in ``window_change`` before its
commit, 65 cells in ping 1 of ``capture``) and PERIOD lengthened where the
case needs the time.

===========================  ==================================================
Case                         Purpose
===========================  ==================================================
``short_pings``              three pings over a moving bottom
``commit_mid_ping``          commit of sound speed and calibration inside the
                             window of ping 0, then an uncommitted write
``card_crc_dropout``         one bad frame of card 2 inside a window
``card_lock_loss``           card 5 unlocked through the next ping start
``cutoff_commit``            two commits before one cut-off, a third refused
                             busy after it and repeated
``window_change``            WINDOW, code length and lag ratio changed by a
                             commit inside a window
``queue_reads``              queue reads of odd lengths and cut words
``sound_speed_limits``       sound speed clamped at both ends, taper and trim
``plane_beam0_azimuth``      carrier plane wave from the azimuth of beam 0
``plane_beam0_mirror``       the same wave from the mirror azimuth
``cells_256``                one ping of 256 cells of 4 samples
``long_lag_max``             Ls = 64, Ll = 512, W = 256, C = 64
``reset_dp``                 clk_dp reset inside a window, aborted trailer
``reset_est``                two clk_est resets inside windows, pings lost
``reset_dl``                 clk_dl reset inside a window, schedule kept
``reset_host``               two result queue resets during reads
``reset_pll``                PLL lock loss inside a window, timebase from 0
``reset_ctl``                reconfiguration inside a window, setup again
``reset_card_clock``         clock stop of card 3 inside a window
``card_lane_unlock``         lanes unlocked by four bad checks, one lane,
                             both at once and one after the other
``card_clock_repeat``        two clocks declared missing twice before relock
``card_drop_after_window``   bad frames just after and just inside a window
``card_seq_jump``            good-check frames with seq n + 0x35 on cards 1 to
                             22.9 card samples late
``card_seq_repeat``          good-check frames that repeat the previous seq,
                             on cards 20.5 to 27 card samples late
``card_idle_slot``           one idle slot of a fast card between two pings
``capture``                  beam capture window after two armings inside a
                             ping, N above and below 512 and clk_est resets
===========================  ==================================================

3.5 Card counters and status
----------------------------

The model gives the CARD_COUNTERS word of a card and the card fields of
STATUS at a card sample from the faults and the pings, following
specification section 3.9. Each lane is locked from the first ping start
until the fourth frame of a run of 4 or more bad frames of its own, and
again from RELOCK_BOUND card samples after the end of the run. A run that
starts while the lane is still unlocked extends the span, and a run that
starts between RELOCK_MIN and RELOCK_BOUND is refused. A card is locked
while both lanes are. The fields count as follows.

=============  ===============================================================
Field          Model
=============  ===============================================================
check errors   bad frames of ``crc``, ``check`` and ``silent`` faults on a
               lane that is locked at that frame, the unlocking fourth one
               included. A ``clock`` fault adds none, because no frame ends
               while the clock is stopped, and a ``seq`` fault none,
               because its check is good
lock losses    every unlocking frame at which the card was locked, so lanes
               that unlock together or one after the other count once, and
               so does a clock stopped twice before the relock
dropped pings  pings whose trailer carries the card, once their window has
               ended
=============  ===============================================================

A ``clock`` fault within 4 frames of a bad check of the same card is
refused, because the order of the two at the lane is not modelled. The
STATUS bits of the cards dropped follow the frame being released, 32 card
samples behind TIMEBASE, and are set from the card's drop in that ping to
its end. The read rules are given in the verification document (Janus DVL
beamformer: verification), section 1.4.

4 Acoustic scene
================

The array lies in the plane z = 0 with z up, column c along +x and row r
along +y, centred on the grid. A source is a plane wave from a unit vector
u below the array. An element at p receives it earlier than the centre by
p . u / c, with c the true sound speed of the scene.

A ``bottom`` places a flat bottom at a given depth that moves at velocity
v relative to the array. For every ping and beam it draws point scatterers
with complex Gaussian amplitudes at slant ranges spread uniformly over the
beam's half-power footprint around depth / cos 30 degrees. A scatterer at
range r0 at the ping start and receding at v_r = v . u returns the
transmitted signal s(alpha (t - 2 r0 / (c - v_r))) with alpha = (c - v_r)
/ (c + v_r), which is exact for uniform motion. The transmission is
TX_LENGTH chips of one baseband sample, of phase 0 or pi from the code
bits, on the 600 kHz carrier from card sample ns. The carrier phase is
computed exactly from the sample index. The chip envelope is evaluated on
a grid of 1/16 card sample, so envelope edges move by at most that much.
All scatterers of a beam share its axis direction, so the scene has no
beam-width Doppler spread.

A ``plane`` source is either a continuous carrier (``signal: tone``) or
one echo of each transmission (``signal: echo``) with a given delay and
radial velocity. White Gaussian noise of the given rms is added per
element and sample, and the sum is rounded and clamped to 14 bits. The
random draws depend only on the seed, the ping and fixed blocks of 4,096
samples, so any range of samples can be generated alone.

5 Velocity
==========

``velocity.py`` decodes the words of a ping and takes the unwrapped
long-lag phase of each beam, either of its strongest cell, as the
power-weighted mean over the cells that reach half its power, or of the
weak end of the echo (the furthest cell beyond the strongest that keeps a
thousandth of its power). The closing
speed of a beam is ::

    v = phi_u / 65536 * c * fbb / (2 * f0 * Ll)

and is positive when the bottom approaches along the beam. With the unit
vectors u_b of the beams (tilt 30 degrees, azimuths 45, 135, 225 and 315
degrees), the bottom velocity relative to the array is the least-squares
solution of u_b . v = -v_b over the four beams. It is the negative of the
vehicle's velocity over ground. Against the exact two-way Doppler factor
the formula reads a closing speed v as v c / (c - v).

``python3 -m bfmodel.velocity_stats --pings N --out DIR`` runs the
bit-exact chain on a bottom 6 m below the array and writes the bias and
standard deviation of every closing speed and vector component to
``DIR/README.md`` and ``DIR/stats.json``. With ``--unscaled-cordic`` it
leaves out the upward shift of small sums in the CORDIC, for comparison
with the design before that shift was added. The committed records are in
``runs/velocity``.

6 Error bounds of the fixed-point chain
=======================================

``reference.py`` repeats the chain in double precision with the same
coefficients (FIR taps, calibration, D_int, f, wc, ws and interpolator
taps) and without rounding or clamping. Each rounding adds at most half an
LSB, and an earlier error is scaled by the magnitudes of the coefficients
that follow it. The bound on a beam sample component is therefore ::

    E_fir = 1/2

    E_cal(e) = 1/2 + E_fir (|cr| + |ci|) / 2**14

    E_int(b, e) = 1/2 + E_cal(e) * sum over t of |g[f][t]| / 2**14

    E(b) = 1/2 + sum over e of E_int(b, e) (|wc| + |ws|) / 2**22

With unity calibration and uniform weights E is 2.60 to 2.64 LSB over the
sound speed range, and with the tapered weights 1.48 LSB. The largest
difference seen in the committed cases is 0.59 LSB.

For a cell sum with lag L, beam samples within E give ::

    |A_fixed - A_float| <= sum over the cell and window of
                           eps (|x_k| + |x_(k-L)|) + eps**2,   eps = sqrt(2) E

with the float samples x, and the power sum is bounded the same way with
``2 eps |x_k| + eps**2``. A phase error is then at most
``asin(|dA| / |A|)`` plus the CORDIC error, and the test compares phases
only where ``|dA| < |A| / 2``.

The CORDIC error in turns times 2**16 is at most the sum of the final
rounding (0.5), the rounding of the arctangent table (0.281), the residual
angle after the 18th step (0.080) and 19 truncations of at most sqrt(2)
LSB each on a vector of size V after the input shift (0.134 for V = 2**21,
growing as 1/V). The input shift brings every nonzero sum to V of 2**21
or more, shifting a small sum up, so the bound is 0.994 for every input.
Without the upward shift the bound of a sum of 2**15 would be 9.4.

``tests/model/test_cordic.py`` compares the CORDIC with ``atan2`` in every
octave of the larger part from 2**0 to the full scale of 2**45 (every
pair below 2**5, 1,500 random pairs in each octave above), and on every
nonzero cell sum of the first ping of the velocity scene (section 5). In
that ping the beam noise is 0.80 to 0.84 LSB rms, the noise-only cells at
the end of the window have lag sums of 6 to 12 bits and power sums of
2,175 to 2,890, and the 492 nonzero lag sums range from 5 to 26 bits. Every
phase lies within 1 LSB, the largest error over that ping being 0.71 LSB.
The same test run without the upward shift (``chain.cordic`` with
``scale_up=False``) fails in every octave below 2**17, and the largest error
over the ping is then 252 LSB. The largest error of the scaled CORDIC over
all octaves is 0.81 LSB.

The unwrapped phase is compared where the float d of the specification's
unwrap lies further than ratio times the short-lag bound plus the
long-lag bound from a rounding boundary, and then must agree within the
long-lag bound.

7 Mirror suppression
====================

A continuous carrier plane wave of amplitude 2000 LSB is sent without noise
from the azimuth of each beam at a tilt of 30 degrees, and from the mirror
azimuth 180 degrees away. The true and the committed sound speed are equal.
For every beam and sound speed the own beam is the strongest for its own
wave, and its power for the mirror wave is lower by the figures in the
table below. The four beams give identical figures by symmetry. The float
column is the reference chain of section 6 on the same samples.

===========  ===============  ===============  ===============  ===============
Sound speed  Uniform, fixed   Uniform, float   Taper, fixed     Taper, float
===========  ===============  ===============  ===============  ===============
1300 m/s     41.4 dB          41.6 dB          49.7 dB          50.9 dB
1400 m/s     53.0 dB          53.7 dB          71.3 dB          66.8 dB
1500 m/s     47.4 dB          47.3 dB          59.3 dB          63.8 dB
1600 m/s     40.3 dB          40.4 dB          47.0 dB          46.7 dB
1700 m/s     31.0 dB          31.0 dB          40.0 dB          39.6 dB
===========  ===============  ===============  ===============  ===============

The taper is ``{pattern: taper, pedestal: 0.3}``. The figure follows the
array factor at twice the steering phase step, which moves across the
sidelobes as the sound speed changes, so it is lowest at 1700 m/s. Where
the mirror output is a few LSB the fixed and float figures part, because
the rounding of the beam output then dominates it. At 1400 m/s the
tapered mirror output rounds to zero in every sample, and the fixed figure
is taken against a floor of 1/16 LSB squared. The pass limit of
``tests/model/test_planewave.py`` is 30 dB with uniform weights. With the
rotation sign flipped the beam points its carrier at the mirror, the
figure at 1500 m/s becomes -47.4 dB, and the test shows that the
criterion then fails.

8 Running
=========

The commands below are run from the repository root with
``PYTHONPATH=model``.

=============================================================================  ========================================
Command                                                                        Result
=============================================================================  ========================================
``python3 -m bfmodel.tables --write``                                          regenerate ``rtl/tables``
``python3 -m bfmodel.tables --check``                                          fail on a stale table
``python3 -m bfmodel.case tests/cases/short_pings.yaml DIR``                   one case folder
``python3 -m pytest -q tests/model``                                           model tests
``python3 -m bfmodel.velocity_stats --pings 400 --out DIR``                    velocity statistics
``python3 -m bfmodel.velocity_stats --pings 400 --unscaled-cordic --out DIR``  the same without the upward CORDIC shift
=============================================================================  ========================================

.. ===========================================================================
.. specification.rst  Beamformer signal processing and data formats
.. ===========================================================================

========================================
Janus DVL beamformer: specification
========================================

The beamformer receives 128 element signals from eight receiver cards, forms
four Janus beams tilted 30 degrees along the diagonals of the array and
reduces each beam to up to 256 range cells of lag-pair autocorrelations. The
host reads the cells over QSPI. This document gives every number that the
bit-exact model (``model/``) and the RTL (``rtl/``) share. The constants are
also in ``rtl/bf_pkg.sv`` and ``model/bfmodel/params.py``, and a model test
checks that the two agree.

Rounding is "round half up" throughout: ``rnd(v, s) = (v + 2**(s-1)) >> s``
with an arithmetic shift, for ``s >= 1``. ``sat(v, w)`` clamps ``v`` to the
signed ``w``-bit range. All widths are in bits.

1 Array and element map
=======================

1.1 Grid
--------

The array is a 12 by 12 grid of pitch d = 1.25 mm (half a wavelength at
1500 m/s and 600 kHz) without its four 2 by 2 corners. Row r and column c
run from 0 to 11. Position (r, c) is an element unless both r and c lie in
{0, 1, 10, 11}. Column c lies along +x and row r along +y.

Element numbers e = 0 to 127 are given in row-major order over the
remaining positions. Rows 0, 1, 10 and 11 have 8 elements (columns 2 to 9),
rows 2 to 9 have 12.

1.2 Cards, lanes and channels
-----------------------------

Element e is sampled by card ``e // 16`` on channel ``e % 16``. Channels 0
to 7 travel on lane 0 of that card and channels 8 to 15 on lane 1. Cards 0
to 3 are on the left side of the device (banks 6 and 7) and cards 4 to 7 on
the right (banks 2 and 3). Lane l of card k enters on ``card_data_p[2k + l]``
and its forwarded clock on ``card_clk_p[k]``. Section 12 lists every element.

2 Timebase
==========

The card sample rate is fs = 2.4 MS/s (20 cycles of the 48 MHz clk_dl). The
card sample index ``n`` is a 32-bit counter in clk_dl that wraps. The
baseband rate is fbb = fs / 4 = 600 kS/s and the baseband index is
``m = n >> 2`` (30 bits). Every ordered comparison of two indices in the RTL
is made on their wrapped difference as a signed number. The model uses
unbounded integers. The counter is cleared only by power-on and by PLL lock.

clk_dp receives a Gray-coded copy of ``n`` through a two-flop synchronizer.
It is named ``n_local`` and lags ``n`` by at most two clk_dp cycles plus the
synchronizer.

3 Card uplink
=============

3.1 Frame
---------

Each lane carries one 128-bit frame per card sample period at 307.2 Mb/s,
bit 127 first. The frame for card sample ``n`` is laid out as follows.

============  ========  =====================================================
Bits          Field     Contents
============  ========  =====================================================
127:16        samples   channel ``8*lane + i`` in bits ``127-14*i : 114-14*i``,
                        14-bit two's complement, i = 0 to 7
15:8          seq       ``n[7:0]``
7:0           check     CRC-8, polynomial 0x07, initial value 0xFF, no final
                        XOR, over bits 127:8 taken MSB first
============  ========  =====================================================

Both lanes of a card carry the same ``seq``. The forwarded 153.6 MHz clock
is centred in the data eye at the card's pins. Each clock edge carries one
bit, so a frame lasts 64 clock periods. In the IDDRX1F output, Q0 holds the
bit captured on the rising edge and Q1 the bit captured on the following
falling edge. The frame may start on either edge, because delineation
searches every bit offset.

3.2 Capture and delineation
---------------------------

The capture domain holds only the input buffer, one DELAYF per data lane,
one IDDRX1F per lane, a 2-to-32-bit deserializer and the write side of a
dual-clock FIFO into clk_dp. Everything else runs in clk_dp.

A lane is delineated by searching bit offsets 0 to 127. An offset is
accepted after 4 consecutive frames whose check is good and whose ``seq``
values increase by one. A hunting lane moves to the next offset after a
frame whose check fails, and after a frame whose check is good but whose
``seq`` does not follow that of the frame before it, and both count as bad
frames of the hunt. A locked lane that sees 4 consecutive bad frames
loses lock and hunts again. A bad frame of a locked lane is one whose check
fails or whose ``seq`` is not the index that the lane expects (section
3.6), and it is released missing. When a card counts as locked is given in
section 3.6.

A lane that has seen 256 bad frames while hunting moves its DELAYF 32 taps
up (modulo 128) and hunts again, so that a lane whose starting tap lies on
a bit edge still locks.

3.3 Eye training
----------------

After a lane first locks, or after a relock, the DELAYF of that lane is
stepped through its 128 taps, counting check errors over 64 frames at each
tap. The tap in the middle of the longest run of error-free taps is loaded.
A run that ends at the last tap is not treated as circular. Training uses
the MOVE and DIRECTION inputs from tap 0 after LOADN. The lane then
delineates again at the chosen tap and only after that counts as locked, so
a lane is in one of three states: hunting, training and locked. The number
of frames per tap is the parameter ``TRAIN_FRAMES`` (64 in the device and
16 in the top-level testbench). Two frames are discarded after every tap
step, because they hold bits taken at the old tap, so a tap costs
``TRAIN_FRAMES + 2`` frames. When two runs are equally long the first one
wins, and a run of even length takes the lower of its two middle taps.

3.4 Alignment and release
-------------------------

The receiver reconstructs the full index of a frame from ``seq`` as the
latest index not later than ``n_local`` whose low 8 bits equal ``seq``. A
frame is stored in a 64-entry alignment buffer at slot ``n[5:0]`` with its
full index. Frame ``n`` is released to the demodulator when ``n_local``
reaches ``n + LINK_LAG`` with ``LINK_LAG = 32`` card samples. Every card
releases exactly one frame per card sample, whether or not one arrived: a
slot whose stored index is not ``n``, or whose check failed, releases a
missing frame. A stored frame is released good after its card has lost
lock (section 3.7).

A frame that reaches the buffer when ``n_local`` has already reached
``n + LINK_LAG`` is discarded and not written, so a late frame can never
overwrite a newer frame in its slot. The card must deliver the last bit of
frame n to the pins by ``n_local = n + 30``. That leaves 2 card samples
(100 clk_dp cycles) for the deserializer, the card FIFO, delineation and
the slot write.

3.5 Dropout and rejoin
----------------------

A ping p owns the card samples from its start ``ns(p)`` up to the start of
the next ping (section 6). Within a ping, card k is dropped from the first
card sample n at which its released frame is missing, and from then until
the end of the ping every sample of its 16 elements enters the demodulator
as zero. A card whose frame for ``ns(p)`` is missing is dropped for all of
ping p. A card rejoins at the first ping whose first frame is good.

The drop index recorded for the trailer is ``n - ns(p)`` (24 bits,
0xFFFFFF for a card not dropped). Only drops with ``n`` before the end of
the receive window, ``4 * (mw + N)``, are recorded in that ping's trailer.
A drop after the window still zeroes the card until the next ping.

3.6 Lane pairing
----------------

Each lane is delineated, trained and locked on its own, with its own bit
offset and DELAYF tap, because the two lanes of a card can differ in skew
by more than one bit. The lanes are paired by index and never by arrival
time. Both write slot ``n[5:0]`` of the card's alignment buffer with their
own index and check flag, and the released frame n of card k is good only
if both lanes hold index n with a good check. Skew between the two lanes
is absorbed like any other arrival delay (section 3.4), up to 96 bits, so
that the latest frames of the two lanes stay within one index.

Rows of a frame are written before its ``seq`` is known, at the slot of
the index that the lane expects, and the slot is marked good only when the
check is good and ``seq`` equals the low 8 bits of that index. The lane
then sets the index that it expects next. It takes it from ``seq`` (section
3.4) when the check is good and ``seq`` is either the expected one or one
more than the ``seq`` of the lane's last frame with a good check. Otherwise
it adds one to the index that it expected, so a frame whose ``seq`` does not
follow takes the index that the lane expected. A lane that has just locked
counts on from the frame that locked it. The table below gives the frames
that a card loses when its stream and the lane's count part, for a card
that sends index e where the lane expects it.

================================  ==================  ====================
Event at index e                  Released missing    Lane count
================================  ==================  ====================
one good frame with a wrong       e                   unchanged
``seq``
an idle slot (failed check)       e                   follows from frame e
before frame e
frame e skipped, e + 1 sent       e, e + 1, e + 2     follows from e + 2,
                                                      one lock loss
================================  ==================  ====================

The card counts as locked while both lanes are locked and the indices of
their latest frames differ by at most one, which allows for the lane that
finishes a frame first. A lane count that moves by two, as after a skipped
index, parts the two lanes by two until the other lane finishes the same
frame, and the card lock falls for that time. A lane locked on a wrong offset carries an
unrelated sequence, so its card stays unlocked and releases missing
frames.

3.7 Clock loss
--------------

Each capture domain contains a free-running divider whose top bit changes
state every 4 card clock cycles. It is outside the card FIFO reset, because
the monitor has to keep watching it while it holds that reset. clk_dp takes
the bit through a two-flop synchronizer and counts clk_dp cycles since its
last change. The monitor is specified by the figures below.

==================================  ======================  ===============
Item                                Value                   Time
==================================  ======================  ===============
Period of the monitored bit         8 card clock cycles     52.1 ns
Missing after                       24 clk_dp cycles        200 ns
                                    without a change
Steady after                        1,023 clk_dp cycles     8.53 us
                                    with no such gap
Detection after the last edge       at most 27 clk_dp       225 ns
                                    cycles
Always seen running                 card clock above        21.8 MHz
Always seen missing                 card clock below        19.2 MHz
==================================  ======================  ===============

When the clock is declared missing, both sides of the card FIFO are reset
at once (asynchronous assertion in the capture domain), both lanes return
to hunting, and a card that was locked loses lock, which its lock-loss
counter counts (section 3.9). The FIFO is released on both
sides after the clock has been steady for 1,023 clk_dp cycles, the
capture side through its own reset synchronizer. A clock that
runs but far too slowly is not caught here, and its frames fail the check
instead. Detection takes less than a card sample, far inside LINK_LAG, so
frames already stored are released normally and the card drops at its
first missing frame (section 3.5). A stored frame is released good whether
or not its card is still locked, because a lane writes the alignment
buffer only while it is locked. The frame cut by the stop is lost, and so
is the frame before it when the stop comes before its last bits have left
the IDDRX1F and the deserializer, which takes up to 17 card clock cycles.
A frame cut in this way leaves the slot with
rows of two frames 64 samples apart, so the last row of a slot carries
index bits 10:6 beside bits 31:18 and the release finds the slot stale.

The delineation search tests one bit offset per frame and moves on after
each bad check, so a lane locks within 128 + 3 frames (54.6 us). Training
then takes 128 x (``TRAIN_FRAMES`` + 2) frames (3.52 ms at 64) and a second
delineation follows. A card is back about 3.64 ms after its clock returns
and rejoins at the next ping whose first frame is good.

3.8 Frame split
---------------

The 128-bit frame leaves 16 bits beside the eight 14-bit samples. They are
split into 8 bits of sequence and 8 of check, because the sequence has to
name a frame unambiguously over a longer span than any frame can be late.
The spans are compared below.

=====================================  ============  ===========
Span                                   Card samples  Time
=====================================  ============  ===========
Release lag ``LINK_LAG``               32            13.33 us
Slot reuse in the alignment buffer     64            26.67 us
Unambiguous range of ``seq``           256           106.67 us
=====================================  ============  ===========

A frame is used only if it is stored within LINK_LAG of its index. A frame
that is later than that but less than 256 card samples old is
reconstructed with its true index and discarded (section 3.4). Only a
frame delayed by 256 card samples or more would alias to a newer index and
pass its check. The card FIFO holds a few frames and is flushed on clock
loss, so no path in the receiver can delay a frame that long. Six bits,
the least that addresses the buffer, would let a frame 64 samples late
alias onto the slot of a live frame. Eight bits give four times the
buffer span.

The false-lock figures depend on the 16 overhead bits per frame and hardly
on how they are split. With random bits at a wrong offset, a first frame
passes the check with probability 2**-8, and each of the next three passes
the check and continues the sequence with probability 2**-16. A wrong
offset therefore locks with probability 2**-56 (1.4e-17) per candidate
frame. A lane hunting on noise without pause tests 2.4 million candidates
a second and would lock falsely about once in 950 years, and the 16 lanes
together about once in 59 years. The partner lane must then agree within
one index before the card counts as locked, a further factor of about
3 x 2**-8. Structured payloads were also run through every wrong offset
and all 256 sequence values (zero, all ones, positive and negative full
scale, alternating bits, ramps per frame and per channel, and random
samples). No wrong offset passed more than two consecutive frames, against
the four that lock needs. ``doc/derive/frame_check.py`` computes these
figures.

CRC-8 with polynomial 0x07 detects every error of odd weight, every burst
of up to 8 bits and every double error but one. Its Hamming distance of 4
holds for up to 119 data bits, and the frame has 120, so the pair of frame
bits 127 and 0 is not detected. At a bit error rate p this pair occurs
with probability p**2 per frame, which is negligible.

3.9 Card counters
-----------------

Each card has three counters in clk_dp, which the host reads as
CARD_COUNTERS (*Interface* section 1.2). The event that increments each
field is given below.

==============  ======  ====================================================
Field           Width   Counts
==============  ======  ====================================================
check errors    16      every frame with a failed CRC-8 that ends on a lane
                        that is locked at that moment, each lane on its own
lock losses     8       every fall of the card's lock (section 3.6)
dropped pings   8       every trailer that the dropout tracker sends with
                        the card's dropped flag set (section 3.5)
==============  ======  ====================================================

A frame with a good check whose ``seq`` does not follow counts towards the
four bad frames that unlock a lane, but not as a check error. A failed
check that unlocks a lane is still counted, and frames of a lane that is
hunting or training are not. The two lanes can add two in one card sample.

A card is locked while both lanes are locked and their indices agree, so
a lock loss counts once however the lock ends: a lane that sees four bad
frames, a clock declared missing (section 3.7), or lanes whose indices
drift apart. Two lanes that lose lock together, or one after the other
before the card has locked again, count once. A clock that is declared
missing again before the card has relocked counts nothing, and neither does
a clock loss while the card is still hunting or training.

A ping counts for a card only if the card dropped before the end of the
receive window, because a later drop is not recorded in the trailer. A
card dropped for a whole ping, for example while it relocks, counts in
every such ping. The count follows the trailer that the tracker sends at
the release of frame ``4 * (mw + N) - 1``, not the trailer in the queue,
so a ping that the queue drops or that a clk_est or queue reset flushes
still counts. A ping that the beam units close with an aborted trailer
(section 9) counts only if the tracker sent its trailer with the flag
set. A ping whose descriptor clk_dp never received has no trailer and
counts nothing.

Every field stops at its maximum (0xFFFF, 0xFF and 0xFF). The fields are
cleared only by a reset of clk_dp, from a soft reset or a PLL lock loss.
That reset also unlocks every card, which relocks after about 3.64 ms
(section 3.7), so there is no way to clear the counters of a running link.

4 Demodulator, decimator and calibration
========================================

4.1 Mixer and decimation FIR
----------------------------

Element sample ``x[n]`` (14 bits) is multiplied by ``exp(-j pi n / 2)``,
that is by 1, -j, -1, +j for ``n mod 4`` = 0, 1, 2, 3. The result is
filtered by a 20-tap linear-phase FIR ``h[0..19]`` (18-bit signed, sum
``2**17``, ``h[k] = h[19-k]``) and decimated at every ``n`` that is a
multiple of 4. The baseband sample ``m`` is

    acc_i = sum over even k of h[k] * si(k) * x[4m - k],  si(k) = +1 if k % 4 == 0 else -1

    acc_q = sum over odd k of h[k] * sq(k) * x[4m - k],   sq(k) = +1 if k % 4 == 1 else -1

    b_i = sat(rnd(acc_i, 16), 16),  b_q = sat(rnd(acc_q, 16), 16)

The taps are generated by ``model/bfmodel/tables.py`` and committed to
``rtl/tables/fir_taps.hex``. A tone of amplitude A at 600 kHz gives a
baseband amplitude of A.

4.2 Calibration
---------------

Each element has a complex gain ``(cr, ci)``, each a 16-bit signed number
in Q2.14 (16384 is 1.0). The calibrated sample is

    y_i = sat(rnd(b_i*cr - b_q*ci, 14), 16),  y_q = sat(rnd(b_i*ci + b_q*cr, 14), 16)

The calibration word in the table is ``{cr[15:0], ci[15:0]}``. The table
applied to baseband sample m is the one made active at the latest ping
start ``ms <= m`` (section 6.3).

5 Beams
=======

5.1 Delay
---------

Beam b has azimuth 45, 135, 225 and 315 degrees for b = 0 to 3, measured
from +x towards +y, and a tilt of 30 degrees. With the signs below, element
(r, c) of beam b is delayed by

    D(b, r, c) = 1 + k * s(b, r, c)  baseband samples

    s = (c if sx(b) > 0 else 11 - c) + (r if sy(b) > 0 else 11 - r)

    k = fbb * d * sin(30 deg) * cos(45 deg) / c_sound

with (sx, sy) = (+, +), (-, +), (-, -), (+, -) for b = 0 to 3. ``s`` runs
from 0 to 22. At 1400 m/s, k = 0.18940 and the spread 22k is 4.17 samples.

5.2 Generator arithmetic
------------------------

The committed sound speed ``SOUND_SPEED`` is unsigned 16-bit in units of
1/16 m/s and is clamped to [20800, 27200] (1300 to 1700 m/s) before use.
The generator computes, for every beam and element,

    k_q   = KNUM // c_q,  KNUM = 71179699218  (round(265.165043 * 2**28))

    D_q   = 2**24 + s * k_q                 (Q8.24)

    f     = rnd(D_q, 18) & 0x3F,  D_int = rnd(D_q, 18) >> 6

    ph    = rnd(D_q & 0xFFFFFF, 14) & 0x3FF (turns * 1024)

    cs, sn = cos_tab(ph), sin_tab(ph)

    wc = sat(rnd(w * cs, 15), 16),  ws = sat(-rnd(w * sn, 15), 16)

``KNUM = round(600000 * 0.00125 * 0.5 * cos(45 deg) * 2**28)``.
``sin_tab(ph)`` comes from a quarter-wave table ``q[i] = round(32767 *
sin(pi * i / 512))`` for i = 0 to 256, with ``sin_tab(ph) = q[ph]`` for ph
<= 256, ``q[512 - ph]`` for ph <= 512, ``-q[ph - 512]`` for ph <= 768 and
``-q[1024 - ph]`` otherwise, and ``cos_tab(ph) = sin_tab((ph + 256) & 0x3FF)``.
``w`` is the element's 16-bit signed weight (Q1.15) for that beam. The
coefficient word stored in a beam unit is ``{D_int[2:0], f[5:0], wc[15:0],
ws[15:0]}``. D_int runs from 1 to 6.

5.3 Interpolation, rotation and sum
-----------------------------------

Beam output ``y_b[j]`` for baseband index j is

    x_t   = calibrated sample of the element at m = j - D_int + 1 - t,  t = 0..3

    u     = sat(rnd(sum over t of g[f][t] * x_t, 14), 18)     (I and Q alike)

    v_i   = u_i * wc - u_q * ws,   v_q = u_i * ws + u_q * wc

    acc   = sum over the 128 elements of v (no rounding)

    y     = sat(rnd(acc, 22), 16),  sat flag set where the clamp acted

``g[f][t]`` is the 64-phase 4-tap interpolator, 16-bit signed Q2.14, in
``rtl/tables/interp.hex``, generated by ``model/bfmodel/tables.py``. Phase f
delays by f / 64 sample: ``g[0] = (0, 16384, 0, 0)``. The rotation
``(wc, ws)`` is ``w * exp(-j 2 pi frac(D))``.

With uniform weights, a plane wave from a beam's mirror azimuth (azimuth
plus 180 degrees) must come out of that beam at least 30 dB below the wave
from its own azimuth, over the whole sound speed range. The bit-exact chain
gives 31.0 dB at 1700 m/s and more at lower sound speeds (the model
document gives the table), and the opposite rotation sign gives -47 dB at
1500 m/s.

5.4 History
-----------

Each beam unit keeps the calibrated samples in four banks, bank ``m % 4``,
each a 512 x 36 RAM addressed by ``{e[6:0], m[3:2]}`` and holding
``{m[7:4], I[15:0], Q[15:0]}``. A read whose tag differs from the expected
``m[7:4]`` returns zero and sets the sticky ``HISTORY_TAG_ERROR`` status.

5.5 Read timing
---------------

A beam unit computes output j once ``n_local`` has reached
``4 * (j + READ_LAG)`` with ``READ_LAG = 11`` baseband samples. Beam
outputs are computed only for the receive window, j = mw to mw + N - 1.

5.6 Delay range and history depth
---------------------------------

Over the clamped sound speed range the generator arithmetic of section 5.2
gives D_int from 1 to 5, found by evaluating every ``c_q`` and ``s``. The
3-bit field and the history also cover D_int = 6. The spread and the
largest delay at the ends and middle of the range are listed below.

===========  =========  ============  =========
c_sound      k          Spread 22k    Largest D
===========  =========  ============  =========
1300 m/s     0.20397    4.487         5.487
1400 m/s     0.18940    4.167         5.167
1500 m/s     0.17678    3.889         4.889
1600 m/s     0.16573    3.646         4.646
1700 m/s     0.15598    3.432         4.432
===========  =========  ============  =========

Output j reads samples ``j - D_int - 2`` to ``j - D_int + 1`` of every
element (section 5.3), so all reads of one output lie between j - 7 and j,
a span of 8 samples. With D_int = 6 they would reach j - 8.

5.7 Read lag
------------

Baseband sample m is decimated from card sample 4m, which is released at
``n_local = 4m + LINK_LAG``. Output j is read at ``n_local = 4j + 44``.
The newest sample it needs, m = j, was released at 4j + 32, so 12 card
samples (5.0 us, 600 clk_dp cycles) are left for the demodulator, the
calibration, the element bus and the history write. At the read, every
sample up to j + 2 has been written and j + 3 is being released.

The oldest sample read, j - 7, shares its history slot with j + 9, which is
released at 4j + 68, six baseband samples after the read of output j
begins. The read itself takes 128 clk_dp cycles. The history therefore
holds samples j - 7 to j + 3, 11 of its 16, whenever it is read, and the
tag ``m[7:4]`` catches a word that is 16 to 255 samples stale.

5.8 Interpolator span and skew
------------------------------

Each element uses 4 taps, and phase f lies between taps 1 and 2. The newest
tap is one sample ahead of the integer delay, which is why every delay
carries the offset of one sample in section 5.1 and D_int is never 0.
Within a beam the delays of the elements differ by up to 22k, 4.49 samples
at 1300 m/s. There is no arrival skew between elements in the beam unit,
because every card is released by index. Arrival skew between cards is
absorbed in the alignment buffer, within the delivery limit of section 3.4.

6 Ping schedule and configuration
=================================

6.1 Ping
--------

All ping times are baseband indices. A ping starts at ``ms`` (``ns = 4*ms``),
transmits for ``TX_LENGTH`` samples, waits ``BLANKING`` samples and receives
for ``N = CELLS * CELL_LENGTH`` samples from ``mw = ms + TX_LENGTH +
BLANKING``. The next ping starts at ``ms + PERIOD``. The first ping starts
at ``START_INDEX`` after RUN is set. While RUN is clear no ping starts.

The sequencer reads START_INDEX when it sees RUN set. A START_INDEX written
while RUN is set has no effect until RUN is cleared and set again. A ping
begins at its start if its descriptor has left clk_dl. A ping whose answer
has not arrived by then is skipped and does not begin (*Clocks and resets*
section 3.2). When RUN is cleared, a ping that has begun and a ping whose
cut-off has been taken run to their end, and no later cut-off issues a
ping.

START_INDEX is late in either of the cases below. A late START_INDEX
starts no ping and sets CONFIG_ERROR, and the host must clear RUN and set
it again.

* The cut-off of its ping has already passed, that is the wrapped 30-bit
  difference ``START_INDEX - m`` is not greater than CUTOFF.
* It lies less than ``TX_LENGTH + BLANKING + N + 64`` samples after the
  start of the last ping that began, counted with that ping's own fields.
  This is the spacing that the PERIOD limit of section 6.2 gives, so a new
  ping can never cut the previous one short (section 9).

When RUN is set again after the cut-off of a ping has been taken, both
tests are made at the start of that ping, with ``m`` equal to its ``ms``,
and that ping counts as the last one that began if its descriptor has
left. Before the first ping after power-on or PLL lock only the first test
applies.

The start and the fields of the last ping that began belong to the
schedule, which a clk_dl reset keeps (*Clocks and resets* section 3.1),
because clk_dp and clk_est still run that ping. The second test therefore
holds whatever RUN and clk_dl did after that ping began, although a clk_dl
reset restarts the ping number and the next ping can name the coefficient
bank that the last one used.

6.2 Limits
----------

A commit outside the limits below is accepted but the ping that would apply
it runs with the previous configuration and sets ``CONFIG_ERROR``.

==============  ===============  ============================================
Register        Range            Notes
==============  ===============  ============================================
CODE_LENGTH     1 to 64          Ls, baseband samples
LAG_RATIO       0 to 3           selects Ll/Ls from (2, 3, 4, 8)
WINDOW          1 to 256         W
CELL_LENGTH     4 to 64          C
CELLS           1 to 256
TX_LENGTH       1 to 4095        a multiple of Ls is usual, not required
BLANKING        16 to 4095       covers the generator run
PERIOD          below 2**24      at least TX_LENGTH + BLANKING + N + 64
==============  ===============  ============================================

The long lag is ``Ll = Ls * ratio``, at most 512. The hardware limit on
PERIOD leaves the pipeline and the cut-off after the window. The 2 ms
readout of a full ping needs PERIOD >= TX_LENGTH + BLANKING + N + 1,344
(READ_LAG, 1,200 samples of readout and margin), which is the host's rule.

6.3 Commit and apply
--------------------

Host writes land in a shadow. A write to COMMIT is refused with a busy
error while COMMIT_BUSY is set. Otherwise it copies the shadow registers
to the snapshot at once, starts copying the shadow calibration and weight
tables to the snapshot tables, increments COMMIT_COUNT, and sets
COMMIT_BUSY until the copy ends. The snapshot becomes eligible when its
copy ends.

In clk_dp the calibration table has two banks in every demodulator and
the weight table two banks in the generator, and one bank index names a
calibration bank and a weight bank together. One bank holds the tables of
the applied configuration. The other, the inactive bank, is the only one
that the copy writes.

At the cut-off, ``CUTOFF = 16`` baseband samples before each ping start,
the sequencer takes the eligible snapshot if there is one, and otherwise
keeps the configuration of the previous ping. It issues the ping
descriptor with the commit count of the configuration it runs. From the
cut-off until clk_dp reports that the ping has taken its tables,
COMMIT_BUSY is set, so no new snapshot can tear the one being applied. A
commit whose copy is still running at the cut-off is not eligible and
applies at the following ping. A commit during a ping applies at the next
one.

The cut-off is decided in clk_ctl, so that the eligibility of the snapshot
and the refusal of COMMIT change in the same clock cycle. The sequencer
requests the cut-off by handshake. In the clk_ctl cycle that accepts the
request, COMMIT_BUSY is set and the snapshot is taken if its copy has
ended. A COMMIT in that same cycle is refused busy. A snapshot outside the
limits of section 6.2 is discarded there and sets CONFIG_ERROR.

The answer carries the configuration registers, the commit count, a bank
index and a 2-bit tag to the sequencer, which puts them into the
descriptor (*RTL structure and interfaces* section 2.3). The bank index
names the tables that are active from ``ms`` on. It is the inactive bank
when the answer applies a new snapshot, and the bank of the applied
configuration otherwise. The demodulators load it from every descriptor
and use it from baseband sample ``ms``. The generator loads it at the
descriptor and reads the weights of that bank at once, and the coefficient
bank that it fills is used from ``mw``. Because every descriptor names its
bank, a reset of clk_dp never leaves a stale bank select behind.

clk_dp reports with the tag of its descriptor once the generator has
finished and ``n_local`` has reached ``4 * ms + LINK_LAG + 8``, ten
baseband samples after the ping start. The last demodulator read of the
old calibration bank, for sample ``ms - 1``, comes near ``n_local = 4 *
ms + LINK_LAG``, eight card samples earlier. An answer that applied a snapshot makes the snapshot
the applied configuration when the report arrives, and its bank becomes
the active one. A ping that keeps its configuration ends COMMIT_BUSY at
the same point. A COMMIT that is refused busy in this window and repeated
until it is accepted therefore applies at the following ping.

The rules below cover the cases in which a report is lost or comes late.

* If no report with the latest tag arrives, the apply timer ends
  COMMIT_BUSY 4,096 clk_ctl cycles (102 us) after the latest cut-off. The
  timer is longer than the wait for a report (section 6.4) and shorter than
  the shortest period, 85 samples (142 us), so it acts only when a clk_dl
  reset has lost the answer or the descriptor. The snapshot of a lost
  answer is not applied and stays eligible for the next cut-off.
* A cut-off that finds the previous one still open can only follow a clk_dl
  reset that lost the previous answer. It is answered with the open answer
  under the next tag, so both pings name the same configuration and tables,
  whichever of them reaches clk_dp, and the apply timer restarts. Every
  report that arrives while the cut-off is open applies the open answer,
  which the bank index makes harmless to repeat, and only the report that
  carries the latest tag ends COMMIT_BUSY.
* A cut-off request that arrives while clk_dp is in reset is held, because
  its descriptor could not reach clk_dp, and is answered in the first
  clk_ctl cycle after the reset. COMMIT_BUSY is set while it is held. A
  clk_dl reset drops a held request together with the sequencer that waits
  for it.

A reset of clk_dp discards the snapshot, whether it is being copied, is
eligible or was taken at a cut-off and not yet applied, and ends
COMMIT_BUSY unless a cut-off request is held. The applied configuration and
its bank stay active, the inactive bank does not change, and clk_dp learns
the bank again from the next descriptor. A new configuration needs a new
COMMIT after the reset. Such a COMMIT is accepted as soon as the reset has
ended, and it applies at the first ping after the reset if its copy ends
before that ping's cut-off.

A clk_dp reset that begins after a cut-off has been answered and before the
descriptor has reached clk_dp drops the descriptor, because the descriptor
handshake is reset on both sides and the sequencer sends each descriptor
once. The sequencer still counts that ping in the ping number and moves its
schedule on by the answered PERIOD, but clk_dp never runs it, so it writes
no word to the result queue. Its snapshot is discarded like any other, so
the ping after it runs the applied configuration from the applied bank.

While a copy runs, STATUS shows COPY_BUSY and writes to the calibration and
weight shadow tables are refused busy, so a copy always takes the tables as
they were at COMMIT. The copy moves the 512 weight words and, beside the
first 128 of them, the 128 calibration words, in 512 clk_ctl cycles (12.8
us, 7.7 baseband samples) plus one cycle for every host table read during
it. A COMMIT accepted at least CUTOFF + 10 = 26 baseband samples before a
ping start therefore applies at that ping.

6.4 Cut-off timing
------------------

The events around a ping start are listed below in baseband samples from
``ms``.

==========================================  ============  ==================
Event                                       Samples       Notes
==========================================  ============  ==================
Cut-off request                             -16           26.7 us before ms
Descriptor in clk_dp, generator starts      -16           within 1 us
Generator done                              about -10     9.5 us after start
Downlink frame with ping_start is sent      -0.25         card sample ns - 1
Ping start, calibration swap point          0
Report of clk_dp, COMMIT_BUSY ends          about +10     ``n_local = 4 * ms
                                                          + LINK_LAG + 8``
First read of the new coefficient bank      at least +28  mw + READ_LAG
==========================================  ============  ==================

COMMIT_BUSY thus lasts about 26 baseband samples (43 us) around every ping
start, plus the crossing of the report into clk_ctl.

6.5 Minimum blanking
--------------------

The generator divides once in 40 clk_dp cycles and then writes 512
coefficients in about 1,100 cycles, 1,140 cycles in all (9.5 us, 5.7
baseband samples). It starts at the cut-off and must end before the beam
units read output mw from the new bank, at ``n_local = 4 * (mw +
READ_LAG)``. From the cut-off that leaves ``CUTOFF + TX_LENGTH + BLANKING +
READ_LAG``, at least 44 baseband samples (8,800 cycles). CUTOFF +
BLANKING_MIN alone is 32 samples (6,400 cycles), 5.6 times the run, and
the cut-off alone (3,200 cycles) would cover it. BLANKING_MIN therefore
covers the generator with a wide margin and is not set by it.

The bank that the generator fills was last read for the final output of the
previous window, 11 samples after that window ended. With the period limit
below, the next cut-off comes 48 samples after the window end, 37 samples
after that last read.

6.6 Period limits
-----------------

The hardware limit ``PERIOD >= TX_LENGTH + BLANKING + N + 64`` keeps the
last reads of a window (READ_LAG, 11 samples) and the next cut-off (CUTOFF,
16 samples) apart by 37 samples. The host's rule of 1,344 samples adds the
2 ms readout (1,200 samples) to READ_LAG and leaves 133 samples (222 us)
for the processing after the window and the host's reaction. PERIOD below
2**24 keeps it within its 24-bit field.

7 Autocorrelator
================

7.1 Products and running sums
-----------------------------

Let ``x_i = y_b[mw + i]`` for i = 0 to N - 1 and ``x_i = 0`` for i < 0. At
the first window sample every running sum is cleared and no earlier sample
or product is used. With ``L`` either Ls or Ll,

    p_L[i] = x_i * conj(x_{i-L})     (33-bit real and imaginary parts)

    q[i]   = x_i.re**2 + x_i.im**2

    R_L[i] = sum of p_L[k] for k = i-W+1 .. i,  k >= 0

    Q[i]   = sum of q[k] for k = i-W+1 .. i,  k >= 0

The RTL may form ``R`` as ``R[i-1] + p[i] - p[i-W]`` by recomputing the
leaving product from the sample history, since integer sums are exact.

7.2 Cells
---------

Cell c, for c = 0 to CELLS - 1, sums i = c*C to c*C + C - 1:

    A_s = sum R_Ls[i],  A_l = sum R_Ll[i],  P = sum Q[i]

The sums are at most 46 bits wide. The record holds ``rnd(A, 15)`` of each,
which fits 32 bits for W <= 256 and C <= 64.

7.3 CORDIC
----------

The phase of a complex sum (X, Y) is computed as follows, with z in turns
times 2**20.

1. If X = Y = 0 the phase is 0.
2. With ``s = bitlen(max(|X|, |Y|)) - 22``, shift X and Y right (arithmetic)
   by s if s > 0, and left by -s if s < 0.
3. If X < 0, set X, Y = -X, -Y and z = 2**19, else z = 0.
4. For i = 0 to 17: if Y >= 0, (X, Y, z) = (X + (Y >> i), Y - (X >> i),
   z + a[i]), else (X - (Y >> i), Y + (X >> i), z - a[i]), with
   ``a[i] = round(atan(2**-i) / (2 pi) * 2**20)``.
5. The phase is ``rnd(z, 4)`` taken as a 16-bit two's complement number
   (turns times 2**16).

Step 2 brings the larger part of every nonzero sum to 22 bits, whether the
sum is the full-scale 2**45 or a noise-only cell of a few LSB. The phase is
therefore within 1 LSB of ``atan2(Y, X)`` for every nonzero input (bound
0.994 LSB, *Reference model* section 6). A negative part that the right
shift rounds to -2**22 is the only 23-bit case, and the 26-bit iteration
registers cover it.

In the RTL the shift of step 2 takes one clk_est cycle per bit, at most 24
down for a 46-bit sum and at most 21 up, and its decision is registered
one cycle ahead. A phase is ready 79 cycles after its start plus one cycle
per shifted bit, at most 103 cycles for the sums of section 8.5, so a
small sum never takes longer than the largest.

7.4 Unwrap
----------

With the phases phi_s and phi_l of A_s and A_l and ``ratio = Ll / Ls``,

    d      = ratio * phi_s - phi_l

    phi_u  = phi_l + 65536 * ((d + 32768) >> 16)

phi_u is a signed 32-bit number in turns times 2**16.

8 Records
=========

8.1 Order
---------

Every record is 7 words of 32 bits. A ping produces a header, then for each
cell c from 0 to CELLS - 1 the records of beams 0, 1, 2 and 3, then a
trailer, so a full ping is ``(2 + 4 * CELLS) * 7`` words (7,182 at 256
cells).

8.2 Cell record
---------------

The cell record is laid out as follows.

====  ===================================================================
Word  Contents
====  ===================================================================
0     [31:28] 0x1, [27:26] beam, [25] saturation in cell, [24] 0,
      [23:16] cell, [15:0] phi_s
1     rnd(A_s, 15) real
2     rnd(A_s, 15) imaginary
3     rnd(A_l, 15) real
4     rnd(A_l, 15) imaginary
5     rnd(P, 15)
6     phi_u
====  ===================================================================

The saturation bit is set when a beam sample of the cell was clamped
(section 5.3).

8.3 Ping header
---------------

The header holds the seven words of the ping descriptor below. The bank
index and the tag that the descriptor also carries stay inside the design.

====  ===================================================================
Word  Contents
====  ===================================================================
0     [31:28] 0x2, [27:24] 0, [23:16] CELLS - 1, [15:0] ping number
1     commit count of the configuration that the ping runs
2     ms (baseband index of the ping start, low 32 bits)
3     [31:16] TX_LENGTH, [15:0] BLANKING
4     [31:24] CELL_LENGTH, [23:16] CODE_LENGTH, [15:14] LAG_RATIO,
      [13:0] WINDOW
5     [31:16] SOUND_SPEED, [15:12] GAIN, [11:0] 0
6     PERIOD
====  ===================================================================

The ping number counts issued pings from 0 after power-on or a clk_dl
reset, modulo 65536.

8.4 Ping trailer
----------------

The trailer closes the ping.

====  ===================================================================
Word  Contents
====  ===================================================================
0     [31:28] 0x3, [27:25] 0, [24] aborted, [23:16] dropped cards,
      [15:0] ping number
1..6  the eight 24-bit drop indices, card 0 in bits 23:0 of word 1,
      as the 192-bit number {word 6, ..., word 1}
====  ===================================================================

An aborted trailer ends a ping whose beam data were cut by a reset, or
whose trailer did not reach the beam units (section 9). Its cell records
may be fewer than CELLS. An aborted trailer records no dropped card and
every drop index as 0xFFFFFF.

8.5 Scaling and saturation
--------------------------

Every field of a record is sized for the extreme input, so no record field
can overflow. The ranges from the beam sum to the record are listed below.

==========================  =====================================  ========
Quantity                    Range                                  Width
==========================  =====================================  ========
Interpolator sum            magnitude at most 2**32                34
u                           clamped                                18
Rotated term v              magnitude below 2**33                  34
Beam sum acc                magnitude below 2**40                  41
Beam sample y               clamped and flagged                    16
Product p, real part        -2**31 + 65536 to 2**31                33
Product p, imaginary part   magnitude at most 2**31 - 32768        33
Power q                     0 to 2**31                             33
R and Q over W <= 256       magnitude at most 2**39                41
A_s, A_l and P, C <= 64     magnitude at most 2**45                47
rnd(A, 15) and rnd(P, 15)   magnitude at most 2**30                32
==========================  =====================================  ========

The extreme ``A = 2**45`` is reached only when every beam sample of the
window and cell is -32768 - 32768j. It is a 46-bit magnitude, which as a
positive two's complement number takes 47 bits, and its rounded value
2**30 fits the 32-bit field. The only saturation in the chain is therefore
the beam clamp of section 5.3, which sets the saturation bit of every cell
that contains a clamped sample.

9 Queue and reset rules
=======================

The result queue holds 16,384 words, two full pings. The header of a ping
is written only if the queue has room for the whole ping, otherwise the
ping is dropped whole and ``PINGS_DROPPED`` counts it (cleared only by a
clk_ctl reset). After any reset of
the result queue, its write side discards every word until the next
header. A reset of clk_dp while a ping is open ends the ping with an aborted
trailer. A ping is open from its header entering the beam stream until its
trailer has left it, so a reset after the window but before the trailer
also aborts it.

A reset of clk_est clears the autocorrelators but not the beam units, which
go on with the ping in progress. After the reset every autocorrelator
discards each word of its beam stream that is not a header, so the samples
and the trailer of that ping never reach a record, and the ping is lost
whole, without a trailer. The next ping whose header enters the stream after
the reset is computed from its own samples alone (section 7.1).

Each beam unit takes the trailer of its ping from the dropout tracker,
which sends it at the release of frame ``4 * (mw + N) - 1``, nine card
samples before the unit reads the last output of the window. A trailer
whose ping number is not that of the unit's ping is ignored. If the unit
has written the last beam sample of the window and has no trailer, it
waits until the descriptor of the next ping is pending in it and then ends
the open ping with the aborted trailer of section 8.4, carrying the open
ping's number. The next ping then starts normally. Such a ping keeps all
its cell records and loses only its dropout flags and indices.

No event at the pins can withhold a trailer, so this rule is defensive.
The dropout tracker takes every descriptor in the cycle of its strobe, and
the beam units have it pending ten clk_dp cycles later, after its word
train (*RTL structure* section 2.4). Both are reset by copies of rst_dp
that release together, and the descriptor word is kept through a clk_dl
reset, so a reset, a PLL lock loss or a descriptor lost in its crossing
removes the ping from both or from neither. The tracker sends the trailer on the release strobe, which
follows ``n_local`` whatever the cards and their clocks do (section 3.4),
and the timing below brings every descriptor to clk_dp before its ping
starts and after the trailer of the ping before it. The beam unit
testbench (``tests/unit/beam``) exercises the rule by withholding a
trailer.

Every descriptor reaches clk_dp after the beam units have read the last
output of the previous ping and after the dropout tracker has sent its
trailer. The next ping starts at least ``TX_LENGTH + BLANKING + N + 64``
samples after the previous one, by the PERIOD limit of section 6.2 or the
START_INDEX rule of section 6.1, so its cut-off, the earliest point at
which its descriptor can leave clk_dl, lies at least 48 samples after the
window end ``mw + N``. The events are listed below in card samples after
``4 * (mw + N)``.

=====================================  ============  ==============================
Event                                  Card samples  Derivation
=====================================  ============  ==============================
Trailer sent by the dropout tracker    31            frame ``4 * (mw + N) - 1``
                                                     released after LINK_LAG
Last output of the window due          40            ``4 * (READ_LAG - 1)``
Last history and coefficient read      about 43      128 clk_dp cycles of element
ends                                                 issue
Earliest cut-off of the next ping      192           ``4 * (64 - CUTOFF)``
=====================================  ============  ==============================

The descriptor thus arrives at least 149 card samples (62 us) after the
last read and 161 after the trailer, less the few clk_dp cycles by which
``n_local`` lags ``n``. The generator can therefore fill either
coefficient bank at once, including the one that the previous ping read,
and the dropout tracker holds the next descriptor only as its pending ping
once the trailer has left. A descriptor that arrived while the window
still ran would wait in the beam unit for the window to end, but the
rules above never let one arrive then.

The write side publishes words to the read side in whole records, so
QUEUE_LEVEL is a multiple of 7 until the host reads part of a record. What
each reset alone does to the queues and the ports is specified in
*Clocks and resets*.

10 Card downlink
================

Each card receives 40 bits per card sample period at 96 Mb/s, two bits per
clk_dl cycle through an ODDRX1F (D0 first), bit 39 first, under a 48 MHz
clock forwarded at 90 degrees. The frame sent during card sample period
``n - 1`` carries index ``n`` and applies to card sample n.

============  =============  ================================================
Bits          Field          Contents
============  =============  ================================================
39:32         sync           0xA5
31:16         index          n[15:0]
15            tx_on          1 while ``ms <= m < ms + TX_LENGTH``
14            tx_phase       code bit ``(m - ms) mod Ls`` of CODE while
                             tx_on is 1, otherwise 0
13            ping_start     1 for n = ns
12            rx_window      1 while ``mw <= m < mw + N``
11:8          gain           GAIN
7:0           check          CRC-8 as the uplink, over bits 39:8
============  =============  ================================================

A card that receives no valid downlink frame keeps counting its index from
the last good one and keeps sending uplink frames. A clk_dl reset acts on
the downlink only at a frame load, so every frame on the pins is either
whole or 40 low bits. The frame in flight when the reset begins is sent
whole. The serializer sees the reset through a two-flop synchronizer, and
every frame that it loads while it sees the reset is sent low. A frame
loaded within 3 clk_dl cycles after the domain reset is asserted can still
be sent whole, and the first frame loaded 4 or more cycles after its
release is whole again. The index, the fields and the check of every frame
come from the timebase and the schedule, which a clk_dl reset keeps
(*Clocks and resets* section 3.1), so a whole frame is always the true frame
of its slot and a clk_dl reset leaves every card's sequence intact. A card
receives no fields for the frames sent low, so a reset during the transmit
span leaves those samples out of the transmitted code.
A PLL lock loss clears the downlink at once and restarts the index.

11 Host interface summary
=========================

The host port is a QSPI target, SPI mode 0, every phase on four lines,
MSB-first nibbles. Commands are 0xEB (read) and 0x02 (write), followed by a
32-bit byte address. Reads then have 16 dummy clocks, a status byte and
data words. Nibble k of the read response (k = 0, 1 status, then data) is
launched on rising edge 26 + k and sampled by the host on rising edge
27 + k, counting the first command edge as 1. The target drives the data
lines from rising edge 26 until CS_N rises. The full register map is in
*Interface*.

12 Element map
==============

The element map below is generated by ``doc/derive/element_map.py`` from
the rules of sections 1.1 and 1.2. The column ``card_data_p`` gives the
input lane of the element.

=====  =====  ========  ======  ======  =============  =========
e      row    column    card    lane    card_data_p    channel
=====  =====  ========  ======  ======  =============  =========
0      0      2         0       0       0              0
1      0      3         0       0       0              1
2      0      4         0       0       0              2
3      0      5         0       0       0              3
4      0      6         0       0       0              4
5      0      7         0       0       0              5
6      0      8         0       0       0              6
7      0      9         0       0       0              7
8      1      2         0       1       1              8
9      1      3         0       1       1              9
10     1      4         0       1       1              10
11     1      5         0       1       1              11
12     1      6         0       1       1              12
13     1      7         0       1       1              13
14     1      8         0       1       1              14
15     1      9         0       1       1              15
16     2      0         1       0       2              0
17     2      1         1       0       2              1
18     2      2         1       0       2              2
19     2      3         1       0       2              3
20     2      4         1       0       2              4
21     2      5         1       0       2              5
22     2      6         1       0       2              6
23     2      7         1       0       2              7
24     2      8         1       1       3              8
25     2      9         1       1       3              9
26     2      10        1       1       3              10
27     2      11        1       1       3              11
28     3      0         1       1       3              12
29     3      1         1       1       3              13
30     3      2         1       1       3              14
31     3      3         1       1       3              15
32     3      4         2       0       4              0
33     3      5         2       0       4              1
34     3      6         2       0       4              2
35     3      7         2       0       4              3
36     3      8         2       0       4              4
37     3      9         2       0       4              5
38     3      10        2       0       4              6
39     3      11        2       0       4              7
40     4      0         2       1       5              8
41     4      1         2       1       5              9
42     4      2         2       1       5              10
43     4      3         2       1       5              11
44     4      4         2       1       5              12
45     4      5         2       1       5              13
46     4      6         2       1       5              14
47     4      7         2       1       5              15
48     4      8         3       0       6              0
49     4      9         3       0       6              1
50     4      10        3       0       6              2
51     4      11        3       0       6              3
52     5      0         3       0       6              4
53     5      1         3       0       6              5
54     5      2         3       0       6              6
55     5      3         3       0       6              7
56     5      4         3       1       7              8
57     5      5         3       1       7              9
58     5      6         3       1       7              10
59     5      7         3       1       7              11
60     5      8         3       1       7              12
61     5      9         3       1       7              13
62     5      10        3       1       7              14
63     5      11        3       1       7              15
64     6      0         4       0       8              0
65     6      1         4       0       8              1
66     6      2         4       0       8              2
67     6      3         4       0       8              3
68     6      4         4       0       8              4
69     6      5         4       0       8              5
70     6      6         4       0       8              6
71     6      7         4       0       8              7
72     6      8         4       1       9              8
73     6      9         4       1       9              9
74     6      10        4       1       9              10
75     6      11        4       1       9              11
76     7      0         4       1       9              12
77     7      1         4       1       9              13
78     7      2         4       1       9              14
79     7      3         4       1       9              15
80     7      4         5       0       10             0
81     7      5         5       0       10             1
82     7      6         5       0       10             2
83     7      7         5       0       10             3
84     7      8         5       0       10             4
85     7      9         5       0       10             5
86     7      10        5       0       10             6
87     7      11        5       0       10             7
88     8      0         5       1       11             8
89     8      1         5       1       11             9
90     8      2         5       1       11             10
91     8      3         5       1       11             11
92     8      4         5       1       11             12
93     8      5         5       1       11             13
94     8      6         5       1       11             14
95     8      7         5       1       11             15
96     8      8         6       0       12             0
97     8      9         6       0       12             1
98     8      10        6       0       12             2
99     8      11        6       0       12             3
100    9      0         6       0       12             4
101    9      1         6       0       12             5
102    9      2         6       0       12             6
103    9      3         6       0       12             7
104    9      4         6       1       13             8
105    9      5         6       1       13             9
106    9      6         6       1       13             10
107    9      7         6       1       13             11
108    9      8         6       1       13             12
109    9      9         6       1       13             13
110    9      10        6       1       13             14
111    9      11        6       1       13             15
112    10     2         7       0       14             0
113    10     3         7       0       14             1
114    10     4         7       0       14             2
115    10     5         7       0       14             3
116    10     6         7       0       14             4
117    10     7         7       0       14             5
118    10     8         7       0       14             6
119    10     9         7       0       14             7
120    11     2         7       1       15             8
121    11     3         7       1       15             9
122    11     4         7       1       15             10
123    11     5         7       1       15             11
124    11     6         7       1       15             12
125    11     7         7       1       15             13
126    11     8         7       1       15             14
127    11     9         7       1       15             15
=====  =====  ========  ======  ======  =============  =========

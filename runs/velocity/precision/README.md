Velocity precision against LAG_RATIO
====================================

The runs below explain why a longer lag does not make the estimate of
`runs/velocity/` more precise, and test whether it does when additive noise
sets the phase error. The bit-exact model was run at every LAG_RATIO with
scene seed 2024 and 1,000 pings per run, each run a separate process on one
core, six at a time, from the repository root. For LAG_RATIO 0 the commands
were

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 0 --seed 2024 --out runs/velocity/precision/moving_ratio_0
    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 0 --velocity 0 0 0 --seed 2024 --out runs/velocity/precision/still_ratio_0
    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 0 --echo 30 --noise 200 --seed 2024 --out runs/velocity/precision/noise_ratio_0

and the same for ratios 1 to 3. At LAG_RATIO 2 the runs `seed_2024` and
`still_2024` of `runs/velocity/bias/` stand in for the first two. Each run
took 280 to 330 s. The tables `current.md` and `noise_limited.md` are
generated from the run folders by `model/bfmodel/velocity_lags.py`, and
`lag_noise.md` by `model/bfmodel/lag_noise.py`.

Every option run of `velocity_stats` now records, over the half-power cells
of each beam, the ratio abs(A_s)/P and abs(A_l)/P of the summed lag-sum
magnitudes to the summed power. It also records the overlap expected for
the scene, that is, the share of the echo power in those cells whose
lagged sample lies in the same scatterer's echo, and the range migration of
each beam over the lag, 2 v L / c samples of the code.

Current scene
-------------

The figures of the average host are listed below in mm/s, per beam for
the closing speed and for the vector. The phase spread is the closing-speed
spread expressed as long-lag phase, in thousandths of a turn. "moving" is the
velocity (-1.50, 0.40, 0.10) m/s and "still" the bottom at rest.

| LAG_RATIO | Ll | Overlap | abs(A_l)/P still | abs(A_l)/P moving | Phase std still | Phase std moving | Closing std still | Closing std moving | vx std moving |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 64 | 0.960 | 0.955 | 0.952 | 3.21 | 3.96 | 37.7 | 46.4 | 65.9 |
| 1 | 96 | 0.936 | 0.930 | 0.924 | 4.94 | 6.06 | 38.6 | 47.3 | 67.1 |
| 2 | 128 | 0.911 | 0.903 | 0.895 | 6.75 | 8.24 | 39.6 | 48.3 | 68.6 |
| 3 | 256 | 0.788 | 0.780 | 0.759 | 15.84 | 18.67 | 46.4 | 54.7 | 77.8 |

A lag sum is coherent only over the part of the echo that the code repeats
within the lag. A scatterer whose echo begins or ends within the last L
samples adds power to P but nothing coherent to A_L. In this scene the
echoes of 64 scatterers begin evenly over the 550-sample slant-range spread
of the footprint and last 1,024 samples, which leaves the overlap of the
table, and the still bottom's abs(A_l)/P lies within 0.008 of it at every
lag.

The phase spread of the still bottom is proportional to the decorrelation
1 - abs(A_l)/P. Their ratio is 71, 71, 70 and 72 thousandths of a turn at the
four lags. Up to Ll = 128 the decorrelation itself grows in proportion to
the lag (0.045, 0.070, 0.097), so the phase error grows as L and the
velocity error, phase error times c / (2 L), stays at 38 to 40 mm/s per
beam. At Ll = 256 the lag is half the footprint spread and the overlap falls
faster than the lag grows (1 - overlap is 0.212, against 2 x 0.089), so the
spread rises by 17 % for the still bottom and 13 % for the moving one. That
is the rise at LAG_RATIO 3 noted in `runs/velocity/lag_ratio/`.

The moving bottom adds range migration. Its echo is compressed, so over
the lag the code slips by 2 v L / c samples (0.13 samples for beam 3 at
Ll = 128, 0.26 at Ll = 256), which lowers abs(A_l)/P further and raises the
phase spread by about 20 % at every lag. The slip grows with L as well, so
this term is again independent of the lag in velocity. Added in quadrature
it is 48 to 59 mm/s per m/s of the beam's closing speed at all three lags
(from the per-beam spreads of the moving and still runs at Ll = 64, 128 and
256). It is the term that grows with speed in `runs/velocity/ambiguity/`.

The peak host spreads by 95 to 104 mm/s in vx at every lag, moving or
still, and is limited by the choice of one cell rather than by the lag.

Noise-limited scene
-------------------

The noise-limited scene keeps the geometry and the registers and lowers the
echo to 30 LSB rms per element under 200 LSB rms of white noise, an
element echo-to-noise ratio of -16.5 dB. After the beam sum the strongest
cell is 3.4 dB above the noise of the last four cells, and abs(A_s)/P falls
from 0.977 to 0.562, so the additive noise and not the scatterers sets the
phase error at the short lags. The figures are listed below in mm/s. The
robust spread is 1.4826 times the median absolute deviation of the closing
speed, averaged over the beams.

| LAG_RATIO | Ll | abs(A_l)/P | Peak robust closing std | Peak vx std | Average robust closing std | Average vx std | Wrong-turn cells |
|---|---|---|---|---|---|---|---|
| 0 | 64 | 0.547 | 133.8 | 223.5 | 76.1 | 189.5 | 1,175 of 157,369 (0.75 %) |
| 1 | 96 | 0.530 | 114.2 | 190.1 | 70.8 | 173.0 | 1,803 (1.15 %) |
| 2 | 128 | 0.512 | 102.5 | 173.3 | 71.8 | 173.6 | 2,429 (1.54 %) |
| 3 | 256 | 0.437 | 72.5 | 178.2 | 85.1 | 186.6 | 5,886 (3.74 %) |

The longer lag helps the peak host, whose robust spread falls from 134 to
73 mm/s between Ll = 64 and 256, but by far less than the 1/L of the
textbook argument. Two things stand in the way. First, the phase noise of
a cell sum is not independent of the lag here. Every noisy sample x_t
enters two products of one cell, p_t and p_(t+L), as long as L is shorter
than the window and cell together, and with a repeated code its two noise
terms have the same phase relative to the signal, so they change the
magnitude of A_L and not its phase. Only the noise near the ends of the
summed span adds phase error, and that part grows with L until L reaches
the span. The calculation of `lag_noise.md` (WINDOW 128, CELL_LENGTH 32, a
code of 32 samples, signal-to-noise ratio 2 per sample) gives a phase
spread of 0.050 rad at L = 64, 0.065 rad at 128 and 0.067 rad from 192 on.
Below the window the velocity noise therefore falls about as L^-0.6
rather than 1/L. Second, the scene's own decorrelation, whose phase error
grows as L, remains.

The average host does not gain at all. At 3.4 dB its half-power rule admits
cells where the echo is weak or absent (39 cells per beam and ping against
31 in the current scene). The unwrapped phase of such a cell lies anywhere
within half a short-lag turn, up to 11.7 m/s, whatever the long lag, and
these cells set the spread. The wrong-turn share grows with the ratio,
because the unwrap multiplies the short-lag phase noise by 2 to 8.

So in this scene a longer lag gives a better precision only for the peak
host, and only by a factor of 1.85 from LAG_RATIO 0 to 3. The half-power
rule of the average host breaks down near 3 dB, which limits every host
that selects cells by power alone.

Not checked
-----------

One seed, one geometry and one noise level per scene were run. No scene was
run in which the lag is longer than the window and the noise dominates at
every lag, so the 1/L law itself was seen only in `lag_noise.md`. A scene
with a single scatterer per beam was tried and left out, because the random
strength of a single echo made many pings weaker than the noise. The RTL
was not run.

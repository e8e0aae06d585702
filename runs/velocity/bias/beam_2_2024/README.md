Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 2 --seed 2024 --beams 2 --out runs/velocity/bias/beam_2_2024

It took 172 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.50, 0.40, 0.10) m/s
relative to it. The true and the committed sound speed are both 1500 m/s.
Each beam sees 64 point scatterers spread over its footprint and drawn anew for
every ping, with an echo of 300 LSB rms per element and white noise of 20 LSB rms.
The scene seed is 2024.
Only the footprint of beam 2 echoes, and the others are drawn but left out.
A beam without its own echo reads only leakage and noise, so its closing
speed and the vector below mean nothing alone. The wrong turns and the lag
sums cover the echoing beams.
The weights have a raised-cosine taper with a pedestal of 0.3 and the
calibration is unity. The registers are listed below.

| Register | Value |
|---|---|
| PERIOD | 8600 |
| TX_LENGTH | 1024 |
| BLANKING | 4095 |
| CELLS | 64 |
| CELL_LENGTH | 32 |
| WINDOW | 128 |
| CODE_LENGTH | 32 |
| LAG_RATIO | 2 |
| CODE_LO | 0x4D71A3C5 |
| SOUND_SPEED | 24000 |

The long lag is 128 samples, so one turn of phase is 5.86 m/s of closing speed.
The short lag is 32 samples, whose turn is 23.44 m/s. A cell took the wrong
turn when its phi_u lay more than half a long-lag turn from the true phase.
This happened in 0 of the 1000 strongest cells and in 0 of the 31492 half-power
cells. Over the half-power cells, the lag sums kept 0.978 (short) and 0.902 (long)
of the power P, against 0.981 and 0.911 that the overlap of the scatterer echoes
alone leaves.
The host reads the unwrapped long-lag phase of each beam in one of three ways.
"peak" takes the strongest cell. "average" weights every cell whose power is
at least half the strongest by its power. "tail" takes the weak end of the
echo, the furthest cell beyond the strongest whose power is at least 0.001 of it.
The four closing speeds are solved for the vector by least squares.

Results
-------

The errors over 1000 pings are listed below in mm/s, estimate minus truth. A
closing speed is positive when the bottom approaches along the beam. The
last column is the standard error of the bias.

| Host | Quantity | True value | Bias | Standard deviation | Bias standard error |
|---|---|---|---|---|---|
| peak | Beam 0 closing speed | 475.5 | -1700.2 | 1443.9 | 45.7 |
| peak | Beam 1 closing speed | -585.1 | +350.5 | 183.0 | 5.8 |
| peak | Beam 2 closing speed | -302.3 | +2.9 | 67.2 | 2.1 |
| peak | Beam 3 closing speed | 758.4 | -991.0 | 182.7 | 5.8 |
| peak | vx | -1500.0 | +2152.9 | 1023.3 | 32.4 |
| peak | vy | 400.0 | +255.6 | 1030.9 | 32.6 |
| peak | vz | 100.0 | -674.9 | 428.9 | 13.6 |
| average | Beam 0 closing speed | 475.5 | -1698.1 | 974.0 | 30.8 |
| average | Beam 1 closing speed | -585.1 | +nan | nan | nan |
| average | Beam 2 closing speed | -302.3 | +1.5 | 43.4 | 1.4 |
| average | Beam 3 closing speed | 758.4 | +nan | nan | nan |
| average | vx | -1500.0 | +nan | nan | nan |
| average | vy | 400.0 | +nan | nan | nan |
| average | vz | 100.0 | +nan | nan | nan |
| tail | Beam 0 closing speed | 475.5 | -1615.7 | 1519.4 | 48.0 |
| tail | Beam 1 closing speed | -585.1 | +285.6 | 3383.4 | 107.0 |
| tail | Beam 2 closing speed | -302.3 | +10.4 | 1152.5 | 36.4 |
| tail | Beam 3 closing speed | 758.4 | -1073.8 | 3287.9 | 104.0 |
| tail | vx | -1500.0 | +2111.0 | 3555.9 | 112.4 |
| tail | vy | 400.0 | +188.6 | 3504.0 | 110.8 |
| tail | vz | 100.0 | -691.0 | 1522.2 | 48.1 |

The strongest cell lay between cells 0 and 47, and 0 cell records had the
saturation bit set. The largest bias is 171.5 standard errors from zero
(Beam 3 closing speed, peak host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 17 and 63. Its long-lag sum, read from the
record fields, had 16 to 22 bits (median 18), and in 2873 of the 4000 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 0.4 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

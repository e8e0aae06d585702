Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 0 --velocity -1.06066 -1.06066 2.59808 --seed 2024 --out runs/velocity/ambiguity/ratio_0_speed_3

It took 98 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.06, -1.06, 2.60) m/s
relative to it. The true and the committed sound speed are both 1500 m/s.
Each beam sees 64 point scatterers spread over its footprint and drawn anew for
every ping, with an echo of 300 LSB rms per element and white noise of 20 LSB rms.
The scene seed is 2024.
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
| LAG_RATIO | 0 |
| CODE_LO | 0x4D71A3C5 |
| SOUND_SPEED | 24000 |

The long lag is 64 samples, so one turn of phase is 11.72 m/s of closing speed.
The short lag is 32 samples, whose turn is 23.44 m/s. A cell took the wrong
turn when its phi_u lay more than half a long-lag turn from the true phase.
This happened in 0 of the 1200 strongest cells and in 0 of the 37590 half-power
cells. Over the half-power cells, the lag sums kept 0.969 (short) and 0.927 (long)
of the power P, against 0.981 and 0.960 that the overlap of the scatterer echoes
alone leaves.
The host reads the unwrapped long-lag phase of each beam in one of three ways.
"peak" takes the strongest cell. "average" weights every cell whose power is
at least half the strongest by its power. "tail" takes the weak end of the
echo, the furthest cell beyond the strongest whose power is at least 0.001 of it.
The four closing speeds are solved for the vector by least squares.

Results
-------

The errors over 300 pings are listed below in mm/s, estimate minus truth. A
closing speed is positive when the bottom approaches along the beam. The
last column is the standard error of the bias.

| Host | Quantity | True value | Bias | Standard deviation | Bias standard error |
|---|---|---|---|---|---|
| peak | Beam 0 closing speed | 3000.0 | -8.6 | 171.2 | 9.9 |
| peak | Beam 1 closing speed | 2250.0 | -21.5 | 138.1 | 8.0 |
| peak | Beam 2 closing speed | 1500.0 | +7.1 | 102.4 | 5.9 |
| peak | Beam 3 closing speed | 2250.0 | +2.7 | 125.2 | 7.2 |
| peak | vx | -1060.7 | -5.9 | 202.0 | 11.7 |
| peak | vy | -1060.7 | +28.2 | 180.1 | 10.4 |
| peak | vz | 2598.1 | -5.9 | 82.1 | 4.7 |
| average | Beam 0 closing speed | 3000.0 | -6.1 | 145.6 | 8.4 |
| average | Beam 1 closing speed | 2250.0 | -19.0 | 118.7 | 6.9 |
| average | Beam 2 closing speed | 1500.0 | +0.6 | 77.7 | 4.5 |
| average | Beam 3 closing speed | 2250.0 | +11.0 | 107.8 | 6.2 |
| average | vx | -1060.7 | -16.5 | 170.3 | 9.8 |
| average | vy | -1060.7 | +26.0 | 153.9 | 8.9 |
| average | vz | 2598.1 | -3.9 | 64.4 | 3.7 |
| tail | Beam 0 closing speed | 3000.0 | -3.4 | 893.7 | 51.6 |
| tail | Beam 1 closing speed | 2250.0 | -53.8 | 1491.3 | 86.1 |
| tail | Beam 2 closing speed | 1500.0 | -16.9 | 1482.9 | 85.6 |
| tail | Beam 3 closing speed | 2250.0 | -102.6 | 1104.3 | 63.8 |
| tail | vx | -1060.7 | +25.0 | 1863.3 | 107.6 |
| tail | vy | -1060.7 | -44.1 | 1680.0 | 97.0 |
| tail | vz | 2598.1 | -51.0 | 708.2 | 40.9 |

The strongest cell lay between cells 13 and 47, and 0 cell records had the
saturation bit set. The largest bias is 2.9 standard errors from zero
(vy, average host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 49 of the 1200 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 6.0 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 0 --velocity -0.353553 -0.353553 0.866025 --seed 2024 --out runs/velocity/ambiguity/ratio_0_speed_1

It took 86 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-0.35, -0.35, 0.87) m/s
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
This happened in 0 of the 1200 strongest cells and in 0 of the 37822 half-power
cells. Over the half-power cells, the lag sums kept 0.976 (short) and 0.950 (long)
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
| peak | Beam 0 closing speed | 1000.0 | -0.3 | 80.3 | 4.6 |
| peak | Beam 1 closing speed | 750.0 | +10.0 | 74.9 | 4.3 |
| peak | Beam 2 closing speed | 500.0 | -0.1 | 68.9 | 4.0 |
| peak | Beam 3 closing speed | 750.0 | +7.2 | 79.4 | 4.6 |
| peak | vx | -353.6 | +2.1 | 104.9 | 6.1 |
| peak | vy | -353.6 | -1.9 | 107.3 | 6.2 |
| peak | vz | 866.0 | +4.8 | 43.4 | 2.5 |
| average | Beam 0 closing speed | 1000.0 | +1.8 | 59.2 | 3.4 |
| average | Beam 1 closing speed | 750.0 | +0.7 | 51.1 | 2.9 |
| average | Beam 2 closing speed | 500.0 | +2.9 | 44.3 | 2.6 |
| average | Beam 3 closing speed | 750.0 | +6.5 | 51.6 | 3.0 |
| average | vx | -353.6 | -3.3 | 70.1 | 4.0 |
| average | vy | -353.6 | +5.0 | 75.5 | 4.4 |
| average | vz | 866.0 | +3.4 | 29.2 | 1.7 |
| tail | Beam 0 closing speed | 1000.0 | +47.1 | 1076.8 | 62.2 |
| tail | Beam 1 closing speed | 750.0 | -26.3 | 1372.0 | 79.2 |
| tail | Beam 2 closing speed | 500.0 | -20.1 | 981.1 | 56.6 |
| tail | Beam 3 closing speed | 750.0 | -207.2 | 1144.0 | 66.1 |
| tail | vx | -353.6 | +80.4 | 1572.0 | 90.8 |
| tail | vy | -353.6 | -175.4 | 1595.0 | 92.1 |
| tail | vz | 866.0 | -59.6 | 679.9 | 39.3 |

The strongest cell lay between cells 15 and 47, and 0 cell records had the
saturation bit set. The largest bias is 3.1 standard errors from zero
(Beam 3 closing speed, tail host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 55 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 39 of the 1200 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 0.7 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

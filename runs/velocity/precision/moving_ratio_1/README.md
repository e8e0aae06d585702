Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 1 --seed 2024 --out runs/velocity/precision/moving_ratio_1

It took 297 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.50, 0.40, 0.10) m/s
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
| LAG_RATIO | 1 |
| CODE_LO | 0x4D71A3C5 |
| SOUND_SPEED | 24000 |

The long lag is 96 samples, so one turn of phase is 7.81 m/s of closing speed.
The short lag is 32 samples, whose turn is 23.44 m/s. A cell took the wrong
turn when its phi_u lay more than half a long-lag turn from the true phase.
This happened in 0 of the 4000 strongest cells and in 0 of the 125651 half-power
cells. Over the half-power cells, the lag sums kept 0.977 (short) and 0.924 (long)
of the power P, against 0.981 and 0.936 that the overlap of the scatterer echoes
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
| peak | Beam 0 closing speed | 475.5 | -3.4 | 71.3 | 2.3 |
| peak | Beam 1 closing speed | -585.1 | +5.4 | 68.1 | 2.2 |
| peak | Beam 2 closing speed | -302.3 | +8.3 | 66.7 | 2.1 |
| peak | Beam 3 closing speed | 758.4 | -2.9 | 75.5 | 2.4 |
| peak | vx | -1500.0 | +14.1 | 101.3 | 3.2 |
| peak | vy | 400.0 | +2.4 | 100.4 | 3.2 |
| peak | vz | 100.0 | +2.1 | 40.3 | 1.3 |
| average | Beam 0 closing speed | 475.5 | +1.0 | 45.2 | 1.4 |
| average | Beam 1 closing speed | -585.1 | +1.4 | 47.9 | 1.5 |
| average | Beam 2 closing speed | -302.3 | +2.7 | 42.5 | 1.3 |
| average | Beam 3 closing speed | 758.4 | +0.6 | 53.7 | 1.7 |
| average | vx | -1500.0 | +1.8 | 67.1 | 2.1 |
| average | vy | 400.0 | +0.6 | 69.6 | 2.2 |
| average | vz | 100.0 | +1.6 | 27.0 | 0.9 |
| tail | Beam 0 closing speed | 475.5 | -11.7 | 1024.8 | 32.4 |
| tail | Beam 1 closing speed | -585.1 | +14.3 | 1331.9 | 42.1 |
| tail | Beam 2 closing speed | -302.3 | +8.8 | 1184.2 | 37.4 |
| tail | Beam 3 closing speed | 758.4 | -36.2 | 910.5 | 28.8 |
| tail | vx | -1500.0 | +50.2 | 1663.0 | 52.6 |
| tail | vy | 400.0 | -21.2 | 1566.8 | 49.5 |
| tail | vz | 100.0 | -7.1 | 642.3 | 20.3 |

The strongest cell lay between cells 15 and 48, and 0 cell records had the
saturation bit set. The largest bias is 4.4 standard errors from zero
(vx, peak host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 118 of the 4000 tail cells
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

Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 0 --velocity -0.707107 -0.707107 1.73205 --seed 2024 --out runs/velocity/ambiguity/ratio_0_speed_2

It took 88 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-0.71, -0.71, 1.73) m/s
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
This happened in 0 of the 1200 strongest cells and in 0 of the 37569 half-power
cells. Over the half-power cells, the lag sums kept 0.973 (short) and 0.941 (long)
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
| peak | Beam 0 closing speed | 2000.0 | +9.7 | 111.4 | 6.4 |
| peak | Beam 1 closing speed | 1500.0 | -2.9 | 103.2 | 6.0 |
| peak | Beam 2 closing speed | 1000.0 | -8.5 | 87.3 | 5.0 |
| peak | Beam 3 closing speed | 1500.0 | -6.2 | 104.0 | 6.0 |
| peak | vx | -707.1 | -10.5 | 142.0 | 8.2 |
| peak | vy | -707.1 | -15.1 | 144.9 | 8.4 |
| peak | vz | 1732.1 | -2.3 | 59.5 | 3.4 |
| average | Beam 0 closing speed | 2000.0 | +3.7 | 95.8 | 5.5 |
| average | Beam 1 closing speed | 1500.0 | -6.1 | 82.8 | 4.8 |
| average | Beam 2 closing speed | 1000.0 | -5.3 | 58.9 | 3.4 |
| average | Beam 3 closing speed | 1500.0 | +8.5 | 79.5 | 4.6 |
| average | vx | -707.1 | -16.6 | 112.9 | 6.5 |
| average | vy | -707.1 | +4.0 | 113.2 | 6.5 |
| average | vz | 1732.1 | +0.2 | 45.8 | 2.6 |
| tail | Beam 0 closing speed | 2000.0 | -68.8 | 1025.3 | 59.2 |
| tail | Beam 1 closing speed | 1500.0 | +37.2 | 1066.2 | 61.6 |
| tail | Beam 2 closing speed | 1000.0 | +10.8 | 1181.8 | 68.2 |
| tail | Beam 3 closing speed | 1500.0 | -215.4 | 1246.3 | 72.0 |
| tail | vx | -707.1 | +234.9 | 1590.6 | 91.8 |
| tail | vy | -707.1 | -122.3 | 1542.2 | 89.0 |
| tail | vz | 1732.1 | -68.2 | 653.2 | 37.7 |

The strongest cell lay between cells 12 and 48, and 0 cell records had the
saturation bit set. The largest bias is 3.0 standard errors from zero
(Beam 3 closing speed, tail host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 55 and 57. Its long-lag sum, read from the
record fields, had 16 to 22 bits (median 18), and in 38 of the 1200 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 2.7 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

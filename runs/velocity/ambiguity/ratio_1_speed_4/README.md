Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 1 --velocity -1.41421 -1.41421 3.4641 --seed 2024 --out runs/velocity/ambiguity/ratio_1_speed_4

It took 104 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.41, -1.41, 3.46) m/s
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
This happened in 0 of the 1200 strongest cells and in 0 of the 37660 half-power
cells. Over the half-power cells, the lag sums kept 0.964 (short) and 0.830 (long)
of the power P, against 0.981 and 0.936 that the overlap of the scatterer echoes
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
| peak | Beam 0 closing speed | 4000.0 | -11.1 | 245.5 | 14.2 |
| peak | Beam 1 closing speed | 3000.0 | -30.9 | 178.7 | 10.3 |
| peak | Beam 2 closing speed | 2000.0 | +5.2 | 126.6 | 7.3 |
| peak | Beam 3 closing speed | 3000.0 | +2.8 | 174.5 | 10.1 |
| peak | vx | -1414.2 | -12.3 | 273.9 | 15.8 |
| peak | vy | -1414.2 | +35.4 | 251.7 | 14.5 |
| peak | vz | 3464.1 | -9.8 | 105.6 | 6.1 |
| average | Beam 0 closing speed | 4000.0 | -8.6 | 216.8 | 12.5 |
| average | Beam 1 closing speed | 3000.0 | -27.9 | 157.2 | 9.1 |
| average | Beam 2 closing speed | 2000.0 | +1.2 | 102.1 | 5.9 |
| average | Beam 3 closing speed | 3000.0 | +10.5 | 148.2 | 8.6 |
| average | vx | -1414.2 | -20.2 | 238.8 | 13.8 |
| average | vy | -1414.2 | +34.1 | 215.5 | 12.4 |
| average | vz | 3464.1 | -7.1 | 95.1 | 5.5 |
| tail | Beam 0 closing speed | 4000.0 | +77.0 | 1077.6 | 62.2 |
| tail | Beam 1 closing speed | 3000.0 | -23.0 | 1314.7 | 75.9 |
| tail | Beam 2 closing speed | 2000.0 | -73.3 | 1404.2 | 81.1 |
| tail | Beam 3 closing speed | 3000.0 | -135.1 | 1092.6 | 63.1 |
| tail | vx | -1414.2 | -27.0 | 1725.9 | 99.6 |
| tail | vy | -1414.2 | -185.6 | 1812.0 | 104.6 |
| tail | vz | 3464.1 | -44.6 | 691.1 | 39.9 |

The strongest cell lay between cells 13 and 47, and 0 cell records had the
saturation bit set. The largest bias is 3.1 standard errors from zero
(Beam 1 closing speed, average host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 47 of the 1200 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 10.7 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

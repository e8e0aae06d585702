Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 2 --velocity -1.41421 -1.41421 3.4641 --seed 2024 --out runs/velocity/ambiguity/ratio_2_speed_4

It took 89 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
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
| LAG_RATIO | 2 |
| CODE_LO | 0x4D71A3C5 |
| SOUND_SPEED | 24000 |

The long lag is 128 samples, so one turn of phase is 5.86 m/s of closing speed.
The short lag is 32 samples, whose turn is 23.44 m/s. A cell took the wrong
turn when its phi_u lay more than half a long-lag turn from the true phase.
This happened in 0 of the 1200 strongest cells and in 0 of the 37660 half-power
cells. Over the half-power cells, the lag sums kept 0.964 (short) and 0.742 (long)
of the power P, against 0.981 and 0.911 that the overlap of the scatterer echoes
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
| peak | Beam 0 closing speed | 4000.0 | -9.2 | 269.9 | 15.6 |
| peak | Beam 1 closing speed | 3000.0 | -31.8 | 183.4 | 10.6 |
| peak | Beam 2 closing speed | 2000.0 | -0.5 | 128.9 | 7.4 |
| peak | Beam 3 closing speed | 3000.0 | +1.6 | 183.4 | 10.6 |
| peak | vx | -1414.2 | -17.4 | 291.8 | 16.8 |
| peak | vy | -1414.2 | +29.8 | 265.9 | 15.4 |
| peak | vz | 3464.1 | -11.5 | 113.8 | 6.6 |
| average | Beam 0 closing speed | 4000.0 | -5.4 | 239.8 | 13.8 |
| average | Beam 1 closing speed | 3000.0 | -30.7 | 165.9 | 9.6 |
| average | Beam 2 closing speed | 2000.0 | -2.0 | 104.3 | 6.0 |
| average | Beam 3 closing speed | 3000.0 | +10.8 | 156.9 | 9.1 |
| average | vx | -1414.2 | -26.9 | 256.7 | 14.8 |
| average | vy | -1414.2 | +31.7 | 231.6 | 13.4 |
| average | vz | 3464.1 | -7.9 | 102.6 | 5.9 |
| tail | Beam 0 closing speed | 4000.0 | +79.0 | 1076.6 | 62.2 |
| tail | Beam 1 closing speed | 3000.0 | -8.8 | 1456.2 | 84.1 |
| tail | Beam 2 closing speed | 2000.0 | -94.4 | 1543.7 | 89.1 |
| tail | Beam 3 closing speed | 3000.0 | -92.0 | 1291.1 | 74.5 |
| tail | vx | -1414.2 | -63.8 | 1934.7 | 111.7 |
| tail | vy | -1414.2 | -181.5 | 1932.5 | 111.6 |
| tail | vz | 3464.1 | -33.5 | 728.7 | 42.1 |

The strongest cell lay between cells 13 and 47, and 0 cell records had the
saturation bit set. The largest bias is 3.2 standard errors from zero
(Beam 1 closing speed, average host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 44 of the 1200 tail cells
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

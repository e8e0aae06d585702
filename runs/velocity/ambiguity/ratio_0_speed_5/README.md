Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 0 --velocity -1.76777 -1.76777 4.33013 --seed 2024 --out runs/velocity/ambiguity/ratio_0_speed_5

It took 97 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.77, -1.77, 4.33) m/s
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
This happened in 0 of the 1200 strongest cells and in 0 of the 37666 half-power
cells. Over the half-power cells, the lag sums kept 0.957 (short) and 0.883 (long)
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
| peak | Beam 0 closing speed | 5000.0 | -8.4 | 289.9 | 16.7 |
| peak | Beam 1 closing speed | 3750.0 | -20.5 | 207.6 | 12.0 |
| peak | Beam 2 closing speed | 2500.0 | -0.8 | 153.9 | 8.9 |
| peak | Beam 3 closing speed | 3750.0 | -5.1 | 209.8 | 12.1 |
| peak | vx | -1767.8 | -5.5 | 325.4 | 18.8 |
| peak | vy | -1767.8 | +16.2 | 313.4 | 18.1 |
| peak | vz | 4330.1 | -10.1 | 127.3 | 7.4 |
| average | Beam 0 closing speed | 5000.0 | -12.1 | 258.7 | 14.9 |
| average | Beam 1 closing speed | 3750.0 | -20.7 | 187.1 | 10.8 |
| average | Beam 2 closing speed | 2500.0 | -1.1 | 125.6 | 7.3 |
| average | Beam 3 closing speed | 3750.0 | -2.7 | 183.6 | 10.6 |
| average | vx | -1767.8 | -4.9 | 286.5 | 16.5 |
| average | vy | -1767.8 | +20.5 | 269.0 | 15.5 |
| average | vz | 4330.1 | -10.5 | 112.9 | 6.5 |
| tail | Beam 0 closing speed | 5000.0 | -4.0 | 1017.1 | 58.7 |
| tail | Beam 1 closing speed | 3750.0 | -7.0 | 1555.7 | 89.8 |
| tail | Beam 2 closing speed | 2500.0 | -86.9 | 1675.4 | 96.7 |
| tail | Beam 3 closing speed | 3750.0 | -245.7 | 1436.0 | 82.9 |
| tail | vx | -1767.8 | +110.1 | 1911.2 | 110.3 |
| tail | vy | -1767.8 | -227.3 | 2158.2 | 124.6 |
| tail | vz | 4330.1 | -99.2 | 851.3 | 49.2 |

The strongest cell lay between cells 13 and 47, and 0 cell records had the
saturation bit set. The largest bias is 3.0 standard errors from zero
(Beam 3 closing speed, tail host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 29 of the 1200 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 16.7 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 3 --velocity -1.59099 -1.59099 3.89711 --seed 2024 --out runs/velocity/ambiguity/ratio_3_speed_4p5

It took 88 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.59, -1.59, 3.90) m/s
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
| LAG_RATIO | 3 |
| CODE_LO | 0x4D71A3C5 |
| SOUND_SPEED | 24000 |

The long lag is 256 samples, so one turn of phase is 2.93 m/s of closing speed.
The short lag is 32 samples, whose turn is 23.44 m/s. A cell took the wrong
turn when its phi_u lay more than half a long-lag turn from the true phase.
This happened in 9 of the 1200 strongest cells and in 342 of the 37665 half-power
cells. Over the half-power cells, the lag sums kept 0.961 (short) and 0.330 (long)
of the power P, against 0.981 and 0.788 that the overlap of the scatterer echoes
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
| peak | Beam 0 closing speed | 4500.0 | -33.0 | 893.3 | 51.6 |
| peak | Beam 1 closing speed | 3375.0 | -29.4 | 388.5 | 22.4 |
| peak | Beam 2 closing speed | 2250.0 | -10.9 | 171.4 | 9.9 |
| peak | Beam 3 closing speed | 3375.0 | +19.3 | 402.3 | 23.2 |
| peak | vx | -1591.0 | -18.8 | 796.2 | 46.0 |
| peak | vy | -1591.0 | +50.1 | 737.5 | 42.6 |
| peak | vz | 3897.1 | -15.6 | 293.3 | 16.9 |
| average | Beam 0 closing speed | 4500.0 | -30.3 | 682.2 | 39.4 |
| average | Beam 1 closing speed | 3375.0 | -36.9 | 341.9 | 19.7 |
| average | Beam 2 closing speed | 2250.0 | -1.1 | 145.7 | 8.4 |
| average | Beam 3 closing speed | 3375.0 | +17.3 | 324.1 | 18.7 |
| average | vx | -1591.0 | -17.7 | 612.0 | 35.3 |
| average | vy | -1591.0 | +58.9 | 583.6 | 33.7 |
| average | vz | 3897.1 | -14.7 | 248.7 | 14.4 |
| tail | Beam 0 closing speed | 4500.0 | +17.4 | 1416.8 | 81.8 |
| tail | Beam 1 closing speed | 3375.0 | +9.3 | 1674.1 | 96.7 |
| tail | Beam 2 closing speed | 2250.0 | -95.4 | 1637.6 | 94.5 |
| tail | Beam 3 closing speed | 3375.0 | -181.5 | 1723.2 | 99.5 |
| tail | vx | -1591.0 | +55.2 | 2191.9 | 126.5 |
| tail | vy | -1591.0 | -214.6 | 2275.6 | 131.4 |
| tail | vz | 3897.1 | -72.2 | 973.3 | 56.2 |

The strongest cell lay between cells 13 and 46, and 0 cell records had the
saturation bit set. The largest bias is 1.9 standard errors from zero
(Beam 1 closing speed, average host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 22 bits (median 18), and in 30 of the 1200 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 13.5 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 3 --velocity -1.23744 -1.23744 3.03109 --seed 2024 --out runs/velocity/ambiguity/ratio_3_speed_3p5

It took 85 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.24, -1.24, 3.03) m/s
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
This happened in 1 of the 1200 strongest cells and in 95 of the 37623 half-power
cells. Over the half-power cells, the lag sums kept 0.966 (short) and 0.438 (long)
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
| peak | Beam 0 closing speed | 3500.0 | -12.4 | 444.2 | 25.6 |
| peak | Beam 1 closing speed | 2625.0 | -29.8 | 261.9 | 15.1 |
| peak | Beam 2 closing speed | 1750.0 | +3.4 | 138.5 | 8.0 |
| peak | Beam 3 closing speed | 2625.0 | +12.7 | 208.4 | 12.0 |
| peak | vx | -1237.4 | -18.9 | 415.7 | 24.0 |
| peak | vy | -1237.4 | +41.2 | 398.0 | 23.0 |
| peak | vz | 3031.1 | -7.6 | 165.8 | 9.6 |
| average | Beam 0 closing speed | 3500.0 | +0.7 | 367.4 | 21.2 |
| average | Beam 1 closing speed | 2625.0 | -29.8 | 200.7 | 11.6 |
| average | Beam 2 closing speed | 1750.0 | -3.1 | 106.5 | 6.2 |
| average | Beam 3 closing speed | 2625.0 | +24.5 | 185.0 | 10.7 |
| average | vx | -1237.4 | -41.0 | 351.1 | 20.3 |
| average | vy | -1237.4 | +35.8 | 315.3 | 18.2 |
| average | vz | 3031.1 | -2.2 | 135.8 | 7.8 |
| tail | Beam 0 closing speed | 3500.0 | +54.2 | 1297.1 | 74.9 |
| tail | Beam 1 closing speed | 2625.0 | +95.3 | 1528.4 | 88.2 |
| tail | Beam 2 closing speed | 1750.0 | -153.4 | 1811.5 | 104.6 |
| tail | Beam 3 closing speed | 2625.0 | -56.5 | 1475.5 | 85.2 |
| tail | vx | -1237.4 | -39.5 | 2204.5 | 127.3 |
| tail | vy | -1237.4 | -254.2 | 2170.0 | 125.3 |
| tail | vz | 3031.1 | -17.4 | 887.6 | 51.2 |

The strongest cell lay between cells 13 and 48, and 0 cell records had the
saturation bit set. The largest bias is 2.6 standard errors from zero
(Beam 1 closing speed, average host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 43 of the 1200 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 8.2 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

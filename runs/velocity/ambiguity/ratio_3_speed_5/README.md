Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 3 --velocity -1.76777 -1.76777 4.33013 --seed 2024 --out runs/velocity/ambiguity/ratio_3_speed_5

It took 88 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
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
| LAG_RATIO | 3 |
| CODE_LO | 0x4D71A3C5 |
| SOUND_SPEED | 24000 |

The long lag is 256 samples, so one turn of phase is 2.93 m/s of closing speed.
The short lag is 32 samples, whose turn is 23.44 m/s. A cell took the wrong
turn when its phi_u lay more than half a long-lag turn from the true phase.
This happened in 19 of the 1200 strongest cells and in 601 of the 37666 half-power
cells. Over the half-power cells, the lag sums kept 0.957 (short) and 0.305 (long)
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
| peak | Beam 0 closing speed | 5000.0 | -67.0 | 1043.8 | 60.3 |
| peak | Beam 1 closing speed | 3750.0 | -61.4 | 555.8 | 32.1 |
| peak | Beam 2 closing speed | 2500.0 | -2.4 | 196.0 | 11.3 |
| peak | Beam 3 closing speed | 3750.0 | +16.5 | 554.5 | 32.0 |
| peak | vx | -1767.8 | -9.4 | 966.9 | 55.8 |
| peak | vy | -1767.8 | +100.7 | 942.7 | 54.4 |
| peak | vz | 4330.1 | -33.0 | 388.7 | 22.4 |
| average | Beam 0 closing speed | 5000.0 | -41.3 | 812.3 | 46.9 |
| average | Beam 1 closing speed | 3750.0 | -30.9 | 460.6 | 26.6 |
| average | Beam 2 closing speed | 2500.0 | -0.4 | 175.5 | 10.1 |
| average | Beam 3 closing speed | 3750.0 | -1.1 | 434.1 | 25.1 |
| average | vx | -1767.8 | +7.9 | 759.8 | 43.9 |
| average | vy | -1767.8 | +50.0 | 741.8 | 42.8 |
| average | vz | 4330.1 | -21.3 | 305.7 | 17.7 |
| tail | Beam 0 closing speed | 5000.0 | +21.9 | 1484.1 | 85.7 |
| tail | Beam 1 closing speed | 3750.0 | -3.8 | 1792.1 | 103.5 |
| tail | Beam 2 closing speed | 2500.0 | -90.0 | 1623.0 | 93.7 |
| tail | Beam 3 closing speed | 3750.0 | -238.8 | 1760.2 | 101.6 |
| tail | vx | -1767.8 | +87.0 | 2198.0 | 126.9 |
| tail | vy | -1767.8 | -245.3 | 2348.3 | 135.6 |
| tail | vz | 4330.1 | -89.7 | 998.8 | 57.7 |

The strongest cell lay between cells 13 and 47, and 0 cell records had the
saturation bit set. The largest bias is 2.3 standard errors from zero
(Beam 3 closing speed, tail host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 27 of the 1200 tail cells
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

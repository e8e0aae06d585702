Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 1 --velocity 0 0 0 --seed 2024 --out runs/velocity/precision/still_ratio_1

It took 314 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (0.00, 0.00, 0.00) m/s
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
This happened in 0 of the 4000 strongest cells and in 0 of the 126398 half-power
cells. Over the half-power cells, the lag sums kept 0.979 (short) and 0.930 (long)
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
| peak | Beam 0 closing speed | -0.0 | +1.5 | 73.8 | 2.3 |
| peak | Beam 1 closing speed | -0.0 | +2.7 | 65.1 | 2.1 |
| peak | Beam 2 closing speed | -0.0 | -0.1 | 64.8 | 2.0 |
| peak | Beam 3 closing speed | -0.0 | +0.4 | 69.9 | 2.2 |
| peak | vx | 0.0 | +0.5 | 96.9 | 3.1 |
| peak | vy | 0.0 | -2.7 | 96.2 | 3.0 |
| peak | vz | 0.0 | +1.3 | 39.6 | 1.3 |
| average | Beam 0 closing speed | -0.0 | +1.7 | 39.4 | 1.2 |
| average | Beam 1 closing speed | -0.0 | +0.7 | 38.1 | 1.2 |
| average | Beam 2 closing speed | -0.0 | +1.0 | 39.5 | 1.3 |
| average | Beam 3 closing speed | -0.0 | +2.1 | 37.3 | 1.2 |
| average | vx | 0.0 | -1.6 | 54.0 | 1.7 |
| average | vy | 0.0 | +0.5 | 52.8 | 1.7 |
| average | vz | 0.0 | +1.6 | 22.7 | 0.7 |
| tail | Beam 0 closing speed | -0.0 | +23.7 | 962.8 | 30.4 |
| tail | Beam 1 closing speed | -0.0 | -27.2 | 1345.0 | 42.5 |
| tail | Beam 2 closing speed | -0.0 | -3.4 | 1187.4 | 37.5 |
| tail | Beam 3 closing speed | -0.0 | -49.9 | 946.2 | 29.9 |
| tail | vx | 0.0 | -3.1 | 1591.1 | 50.3 |
| tail | vy | 0.0 | -35.3 | 1587.7 | 50.2 |
| tail | vz | 0.0 | -16.4 | 653.5 | 20.7 |

The strongest cell lay between cells 13 and 49, and 0 cell records had the
saturation bit set. The largest bias is 2.2 standard errors from zero
(vz, average host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 22 bits (median 18), and in 102 of the 4000 tail cells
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

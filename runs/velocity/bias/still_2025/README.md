Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 2 --velocity 0 0 0 --seed 2025 --out runs/velocity/bias/still_2025

It took 316 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (0.00, 0.00, 0.00) m/s
relative to it. The true and the committed sound speed are both 1500 m/s.
Each beam sees 64 point scatterers spread over its footprint and drawn anew for
every ping, with an echo of 300 LSB rms per element and white noise of 20 LSB rms.
The scene seed is 2025.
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
This happened in 0 of the 4000 strongest cells and in 0 of the 125812 half-power
cells. Over the half-power cells, the lag sums kept 0.979 (short) and 0.904 (long)
of the power P, against 0.981 and 0.911 that the overlap of the scatterer echoes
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
| peak | Beam 0 closing speed | -0.0 | -3.3 | 66.5 | 2.1 |
| peak | Beam 1 closing speed | -0.0 | -2.1 | 66.2 | 2.1 |
| peak | Beam 2 closing speed | -0.0 | -0.1 | 71.7 | 2.3 |
| peak | Beam 3 closing speed | -0.0 | -2.0 | 69.2 | 2.2 |
| peak | vx | 0.0 | +2.2 | 97.3 | 3.1 |
| peak | vy | 0.0 | +2.3 | 97.2 | 3.1 |
| peak | vz | 0.0 | -2.1 | 39.2 | 1.2 |
| average | Beam 0 closing speed | -0.0 | -0.8 | 39.3 | 1.2 |
| average | Beam 1 closing speed | -0.0 | -2.5 | 38.5 | 1.2 |
| average | Beam 2 closing speed | -0.0 | +0.7 | 40.0 | 1.3 |
| average | Beam 3 closing speed | -0.0 | -1.9 | 39.2 | 1.2 |
| average | vx | 0.0 | +0.7 | 55.0 | 1.7 |
| average | vy | 0.0 | +1.5 | 55.7 | 1.8 |
| average | vz | 0.0 | -1.3 | 22.9 | 0.7 |
| tail | Beam 0 closing speed | -0.0 | -89.2 | 1340.8 | 42.4 |
| tail | Beam 1 closing speed | -0.0 | +7.7 | 1238.5 | 39.2 |
| tail | Beam 2 closing speed | -0.0 | +9.8 | 1262.5 | 39.9 |
| tail | Beam 3 closing speed | -0.0 | -88.1 | 1228.9 | 38.9 |
| tail | vx | 0.0 | +137.7 | 1850.2 | 58.5 |
| tail | vy | 0.0 | +2.3 | 1802.3 | 57.0 |
| tail | vz | 0.0 | -46.1 | 722.6 | 22.8 |

The strongest cell lay between cells 13 and 47, and 0 cell records had the
saturation bit set. The largest bias is 2.4 standard errors from zero
(vx, tail host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 55 and 57. Its long-lag sum, read from the
record fields, had 16 to 22 bits (median 18), and in 104 of the 4000 tail cells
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

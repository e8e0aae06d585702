Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 3 --seed 2024 --out runs/velocity/precision/moving_ratio_3

It took 326 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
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
| LAG_RATIO | 3 |
| CODE_LO | 0x4D71A3C5 |
| SOUND_SPEED | 24000 |

The long lag is 256 samples, so one turn of phase is 2.93 m/s of closing speed.
The short lag is 32 samples, whose turn is 23.44 m/s. A cell took the wrong
turn when its phi_u lay more than half a long-lag turn from the true phase.
This happened in 0 of the 4000 strongest cells and in 56 of the 125651 half-power
cells. Over the half-power cells, the lag sums kept 0.977 (short) and 0.759 (long)
of the power P, against 0.981 and 0.788 that the overlap of the scatterer echoes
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
| peak | Beam 0 closing speed | 475.5 | +6.1 | 65.0 | 2.1 |
| peak | Beam 1 closing speed | -585.1 | +2.9 | 70.1 | 2.2 |
| peak | Beam 2 closing speed | -302.3 | -1.3 | 60.6 | 1.9 |
| peak | Beam 3 closing speed | 758.4 | -1.2 | 77.6 | 2.5 |
| peak | vx | -1500.0 | -2.3 | 98.6 | 3.1 |
| peak | vy | 400.0 | -8.1 | 95.9 | 3.0 |
| peak | vz | 100.0 | +1.9 | 39.7 | 1.3 |
| average | Beam 0 closing speed | 475.5 | +2.9 | 51.8 | 1.6 |
| average | Beam 1 closing speed | -585.1 | +0.8 | 56.1 | 1.8 |
| average | Beam 2 closing speed | -302.3 | +1.3 | 49.3 | 1.6 |
| average | Beam 3 closing speed | 758.4 | +0.7 | 61.5 | 1.9 |
| average | vx | -1500.0 | -1.1 | 77.8 | 2.5 |
| average | vy | 400.0 | -1.1 | 80.0 | 2.5 |
| average | vz | 100.0 | +1.6 | 30.7 | 1.0 |
| tail | Beam 0 closing speed | 475.5 | -15.5 | 1247.6 | 39.5 |
| tail | Beam 1 closing speed | -585.1 | +2.1 | 1443.4 | 45.6 |
| tail | Beam 2 closing speed | -302.3 | +79.9 | 1285.8 | 40.7 |
| tail | Beam 3 closing speed | 758.4 | -60.7 | 1236.8 | 39.1 |
| tail | vx | -1500.0 | +111.9 | 1856.8 | 58.7 |
| tail | vy | 400.0 | +23.1 | 1882.3 | 59.5 |
| tail | vz | 100.0 | +1.6 | 740.0 | 23.4 |

The strongest cell lay between cells 15 and 48, and 0 cell records had the
saturation bit set. The largest bias is 3.0 standard errors from zero
(Beam 0 closing speed, peak host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 54 and 57. Its long-lag sum, read from the
record fields, had 16 to 22 bits (median 18), and in 80 of the 4000 tail cells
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

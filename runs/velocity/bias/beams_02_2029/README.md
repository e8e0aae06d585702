Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 2 --seed 2029 --beams 0 2 --out runs/velocity/bias/beams_02_2029

It took 212 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.50, 0.40, 0.10) m/s
relative to it. The true and the committed sound speed are both 1500 m/s.
Each beam sees 64 point scatterers spread over its footprint and drawn anew for
every ping, with an echo of 300 LSB rms per element and white noise of 20 LSB rms.
The scene seed is 2029.
Only the footprint of beams 0 and 2 echoes, and the others are drawn but left out.
A beam without its own echo reads only leakage and noise, so its closing
speed and the vector below mean nothing alone. The wrong turns and the lag
sums cover the echoing beams.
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
This happened in 0 of the 2000 strongest cells and in 0 of the 62852 half-power
cells. Over the half-power cells, the lag sums kept 0.978 (short) and 0.898 (long)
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
| peak | Beam 0 closing speed | 475.5 | -3.0 | 67.4 | 2.1 |
| peak | Beam 1 closing speed | -585.1 | +680.9 | 255.9 | 8.1 |
| peak | Beam 2 closing speed | -302.3 | +1.2 | 64.7 | 2.0 |
| peak | Beam 3 closing speed | 758.4 | -655.6 | 266.4 | 8.4 |
| peak | vx | -1500.0 | +948.0 | 138.5 | 4.4 |
| peak | vy | 400.0 | -942.1 | 140.7 | 4.4 |
| peak | vz | 100.0 | +6.8 | 147.5 | 4.7 |
| average | Beam 0 closing speed | 475.5 | -0.9 | 43.6 | 1.4 |
| average | Beam 1 closing speed | -585.1 | +677.8 | 112.6 | 3.6 |
| average | Beam 2 closing speed | -302.3 | +0.5 | 42.5 | 1.3 |
| average | Beam 3 closing speed | 758.4 | -665.9 | 112.6 | 3.6 |
| average | vx | -1500.0 | +951.1 | 44.8 | 1.4 |
| average | vy | 400.0 | -949.1 | 45.0 | 1.4 |
| average | vz | 100.0 | +3.3 | 70.6 | 2.2 |
| tail | Beam 0 closing speed | 475.5 | -34.6 | 1308.2 | 41.4 |
| tail | Beam 1 closing speed | -585.1 | +686.6 | 197.3 | 6.2 |
| tail | Beam 2 closing speed | -302.3 | -18.2 | 1266.2 | 40.0 |
| tail | Beam 3 closing speed | 758.4 | -658.3 | 195.6 | 6.2 |
| tail | vx | -1500.0 | +962.6 | 1230.4 | 38.9 |
| tail | vy | 400.0 | -939.4 | 1236.6 | 39.1 |
| tail | vz | 100.0 | -7.1 | 564.2 | 17.8 |

The strongest cell lay between cells 9 and 48, and 0 cell records had the
saturation bit set. The largest bias is 670.7 standard errors from zero
(vx, average host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 30 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 17), and in 1583 of the 4000 tail cells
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

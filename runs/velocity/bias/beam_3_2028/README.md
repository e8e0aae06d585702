Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 2 --seed 2028 --beams 3 --out runs/velocity/bias/beam_3_2028

It took 166 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.50, 0.40, 0.10) m/s
relative to it. The true and the committed sound speed are both 1500 m/s.
Each beam sees 64 point scatterers spread over its footprint and drawn anew for
every ping, with an echo of 300 LSB rms per element and white noise of 20 LSB rms.
The scene seed is 2028.
Only the footprint of beam 3 echoes, and the others are drawn but left out.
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
This happened in 0 of the 1000 strongest cells and in 0 of the 31597 half-power
cells. Over the half-power cells, the lag sums kept 0.977 (short) and 0.892 (long)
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
| peak | Beam 0 closing speed | 475.5 | +137.1 | 356.1 | 11.3 |
| peak | Beam 1 closing speed | -585.1 | +2890.3 | 2480.0 | 78.4 |
| peak | Beam 2 closing speed | -302.3 | +916.5 | 348.5 | 11.0 |
| peak | Beam 3 closing speed | 758.4 | +1.1 | 80.4 | 2.5 |
| peak | vx | -1500.0 | +2594.1 | 1767.2 | 55.9 |
| peak | vy | 400.0 | -1491.9 | 1750.8 | 55.4 |
| peak | vz | 100.0 | +1138.8 | 748.9 | 23.7 |
| average | Beam 0 closing speed | 475.5 | +nan | nan | nan |
| average | Beam 1 closing speed | -585.1 | +2836.3 | 1827.7 | 57.8 |
| average | Beam 2 closing speed | -302.3 | +nan | nan | nan |
| average | Beam 3 closing speed | 758.4 | -0.3 | 53.0 | 1.7 |
| average | vx | -1500.0 | +nan | nan | nan |
| average | vy | 400.0 | +nan | nan | nan |
| average | vz | 100.0 | +nan | nan | nan |
| tail | Beam 0 closing speed | 475.5 | +133.5 | 3322.9 | 105.1 |
| tail | Beam 1 closing speed | -585.1 | +2916.6 | 2464.7 | 77.9 |
| tail | Beam 2 closing speed | -302.3 | +1018.3 | 3264.7 | 103.2 |
| tail | Beam 3 closing speed | 758.4 | -25.3 | 1079.0 | 34.1 |
| tail | vx | -1500.0 | +2705.9 | 3908.5 | 123.6 |
| tail | vy | 400.0 | -1454.6 | 4079.2 | 129.0 |
| tail | vz | 100.0 | +1167.1 | 1474.5 | 46.6 |

The strongest cell lay between cells 0 and 49, and 0 cell records had the
saturation bit set. The largest bias is 83.2 standard errors from zero
(Beam 2 closing speed, peak host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 18 and 63. Its long-lag sum, read from the
record fields, had 16 to 22 bits (median 18), and in 3005 of the 4000 tail cells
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

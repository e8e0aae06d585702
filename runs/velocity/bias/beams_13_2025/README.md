Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 2 --seed 2025 --beams 1 3 --out runs/velocity/bias/beams_13_2025

It took 223 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.50, 0.40, 0.10) m/s
relative to it. The true and the committed sound speed are both 1500 m/s.
Each beam sees 64 point scatterers spread over its footprint and drawn anew for
every ping, with an echo of 300 LSB rms per element and white noise of 20 LSB rms.
The scene seed is 2025.
Only the footprint of beams 1 and 3 echoes, and the others are drawn but left out.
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
This happened in 0 of the 2000 strongest cells and in 0 of the 62723 half-power
cells. Over the half-power cells, the lag sums kept 0.977 (short) and 0.894 (long)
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
| peak | Beam 0 closing speed | 475.5 | -399.8 | 389.4 | 12.3 |
| peak | Beam 1 closing speed | -585.1 | -1.4 | 70.7 | 2.2 |
| peak | Beam 2 closing speed | -302.3 | +376.4 | 383.2 | 12.1 |
| peak | Beam 3 closing speed | 758.4 | -3.7 | 72.5 | 2.3 |
| peak | vx | -1500.0 | +550.5 | 169.9 | 5.4 |
| peak | vy | 400.0 | +547.2 | 165.8 | 5.2 |
| peak | vz | 100.0 | -8.2 | 215.9 | 6.8 |
| average | Beam 0 closing speed | 475.5 | -402.3 | 217.1 | 6.9 |
| average | Beam 1 closing speed | -585.1 | -2.5 | 48.1 | 1.5 |
| average | Beam 2 closing speed | -302.3 | +377.2 | 217.4 | 6.9 |
| average | Beam 3 closing speed | 758.4 | -4.0 | 52.8 | 1.7 |
| average | vx | -1500.0 | +552.3 | 52.0 | 1.6 |
| average | vy | 400.0 | +550.1 | 54.8 | 1.7 |
| average | vz | 100.0 | -9.1 | 128.7 | 4.1 |
| tail | Beam 0 closing speed | 475.5 | -404.5 | 287.8 | 9.1 |
| tail | Beam 1 closing speed | -585.1 | +12.8 | 1305.9 | 41.3 |
| tail | Beam 2 closing speed | -302.3 | +374.8 | 298.6 | 9.4 |
| tail | Beam 3 closing speed | 758.4 | -75.4 | 1422.0 | 45.0 |
| tail | vx | -1500.0 | +613.4 | 1397.9 | 44.2 |
| tail | vy | 400.0 | +488.7 | 1401.8 | 44.3 |
| tail | vz | 100.0 | -26.7 | 577.2 | 18.3 |

The strongest cell lay between cells 9 and 48, and 0 cell records had the
saturation bit set. The largest bias is 336.1 standard errors from zero
(vx, average host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 39 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 1820 of the 4000 tail cells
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

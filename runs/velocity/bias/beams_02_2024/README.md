Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 2 --seed 2024 --beams 0 2 --out runs/velocity/bias/beams_02_2024

It took 204 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.50, 0.40, 0.10) m/s
relative to it. The true and the committed sound speed are both 1500 m/s.
Each beam sees 64 point scatterers spread over its footprint and drawn anew for
every ping, with an echo of 300 LSB rms per element and white noise of 20 LSB rms.
The scene seed is 2024.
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
This happened in 0 of the 2000 strongest cells and in 0 of the 62806 half-power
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
| peak | Beam 0 closing speed | 475.5 | -0.8 | 69.1 | 2.2 |
| peak | Beam 1 closing speed | -585.1 | +672.1 | 255.4 | 8.1 |
| peak | Beam 2 closing speed | -302.3 | +5.5 | 63.1 | 2.0 |
| peak | Beam 3 closing speed | 758.4 | -667.1 | 263.9 | 8.3 |
| peak | vx | -1500.0 | +951.5 | 144.1 | 4.6 |
| peak | vy | 400.0 | -942.5 | 143.8 | 4.5 |
| peak | vz | 100.0 | +2.8 | 144.2 | 4.6 |
| average | Beam 0 closing speed | 475.5 | +1.6 | 46.1 | 1.5 |
| average | Beam 1 closing speed | -585.1 | +677.9 | 111.4 | 3.5 |
| average | Beam 2 closing speed | -302.3 | +2.0 | 43.4 | 1.4 |
| average | Beam 3 closing speed | 758.4 | -665.9 | 111.8 | 3.5 |
| average | vx | -1500.0 | +950.4 | 46.9 | 1.5 |
| average | vy | 400.0 | -950.0 | 48.1 | 1.5 |
| average | vz | 100.0 | +4.5 | 70.0 | 2.2 |
| tail | Beam 0 closing speed | 475.5 | -8.4 | 1104.1 | 34.9 |
| tail | Beam 1 closing speed | -585.1 | +683.4 | 202.1 | 6.4 |
| tail | Beam 2 closing speed | -302.3 | +26.2 | 1122.0 | 35.5 |
| tail | Beam 3 closing speed | 758.4 | -657.6 | 200.6 | 6.3 |
| tail | vx | -1500.0 | +972.7 | 1121.9 | 35.5 |
| tail | vy | 400.0 | -923.8 | 1123.8 | 35.5 |
| tail | vz | 100.0 | +12.5 | 466.3 | 14.7 |

The strongest cell lay between cells 9 and 47, and 0 cell records had the
saturation bit set. The largest bias is 641.3 standard errors from zero
(vx, average host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 31 and 57. Its long-lag sum, read from the
record fields, had 16 to 22 bits (median 17), and in 1651 of the 4000 tail cells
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

Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 300 --lag-ratio 3 --velocity -1.41421 -1.41421 3.4641 --seed 2025 --out runs/velocity/ambiguity/ratio_3_speed_4_seed_2025

It took 86 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.41, -1.41, 3.46) m/s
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
| LAG_RATIO | 3 |
| CODE_LO | 0x4D71A3C5 |
| SOUND_SPEED | 24000 |

The long lag is 256 samples, so one turn of phase is 2.93 m/s of closing speed.
The short lag is 32 samples, whose turn is 23.44 m/s. A cell took the wrong
turn when its phi_u lay more than half a long-lag turn from the true phase.
This happened in 4 of the 1200 strongest cells and in 199 of the 37689 half-power
cells. Over the half-power cells, the lag sums kept 0.964 (short) and 0.377 (long)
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
| peak | Beam 0 closing speed | 4000.0 | +19.3 | 699.1 | 40.4 |
| peak | Beam 1 closing speed | 3000.0 | +2.2 | 308.6 | 17.8 |
| peak | Beam 2 closing speed | 2000.0 | +11.2 | 147.4 | 8.5 |
| peak | Beam 3 closing speed | 3000.0 | +19.3 | 303.5 | 17.5 |
| peak | vx | -1414.2 | -17.8 | 587.1 | 33.9 |
| peak | vy | -1414.2 | +6.3 | 574.5 | 33.2 |
| peak | vz | 3464.1 | +15.0 | 247.1 | 14.3 |
| average | Beam 0 closing speed | 4000.0 | +22.7 | 531.6 | 30.7 |
| average | Beam 1 closing speed | 3000.0 | -0.1 | 242.8 | 14.0 |
| average | Beam 2 closing speed | 2000.0 | +6.2 | 132.7 | 7.7 |
| average | Beam 3 closing speed | 3000.0 | +5.1 | 252.1 | 14.6 |
| average | vx | -1414.2 | -15.3 | 459.2 | 26.5 |
| average | vy | -1414.2 | -8.0 | 450.1 | 26.0 |
| average | vz | 3464.1 | +9.8 | 192.5 | 11.1 |
| tail | Beam 0 closing speed | 4000.0 | -70.3 | 1349.1 | 77.9 |
| tail | Beam 1 closing speed | 3000.0 | -78.5 | 1505.0 | 86.9 |
| tail | Beam 2 closing speed | 2000.0 | -78.5 | 1394.6 | 80.5 |
| tail | Beam 3 closing speed | 3000.0 | -156.7 | 1524.0 | 88.0 |
| tail | vx | -1414.2 | +49.5 | 1991.9 | 115.0 |
| tail | vy | -1414.2 | -61.1 | 2062.0 | 119.0 |
| tail | vz | 3464.1 | -110.8 | 849.6 | 49.1 |

The strongest cell lay between cells 15 and 47, and 0 cell records had the
saturation bit set. The largest bias is 2.3 standard errors from zero
(vz, tail host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 55 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 38 of the 1200 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 10.7 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

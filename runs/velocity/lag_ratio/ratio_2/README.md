Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 200 --lag-ratio 2 --out runs/velocity/lag_ratio/ratio_2

It took 83 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-1.50, 0.40, 0.10) m/s
relative to it. The true and the committed sound speed are both 1500 m/s.
Each beam sees 64 point scatterers spread over its footprint and drawn anew for
every ping, with an echo of 300 LSB rms per element and white noise of 20 LSB rms.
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
This happened in 0 of the 800 strongest cells and in 0 of the 25234 half-power
cells.
The host reads the unwrapped long-lag phase of each beam in one of three ways.
"peak" takes the strongest cell. "average" weights every cell whose power is
at least half the strongest by its power. "tail" takes the weak end of the
echo, the furthest cell beyond the strongest whose power is at least 0.001 of it.
The four closing speeds are solved for the vector by least squares.

Results
-------

The errors over 200 pings are listed below in mm/s, estimate minus truth. A
closing speed is positive when the bottom approaches along the beam. The
last column is the standard error of the bias.

| Host | Quantity | True value | Bias | Standard deviation | Bias standard error |
|---|---|---|---|---|---|
| peak | Beam 0 closing speed | 475.5 | -0.1 | 76.9 | 5.4 |
| peak | Beam 1 closing speed | -585.1 | +0.5 | 64.5 | 4.6 |
| peak | Beam 2 closing speed | -302.3 | +6.5 | 66.7 | 4.7 |
| peak | Beam 3 closing speed | 758.4 | -1.6 | 76.2 | 5.4 |
| peak | vx | -1500.0 | +6.1 | 99.6 | 7.0 |
| peak | vy | 400.0 | +3.2 | 99.4 | 7.0 |
| peak | vz | 100.0 | +1.5 | 42.2 | 3.0 |
| average | Beam 0 closing speed | 475.5 | -2.6 | 47.9 | 3.4 |
| average | Beam 1 closing speed | -585.1 | -1.6 | 52.9 | 3.7 |
| average | Beam 2 closing speed | -302.3 | +7.0 | 44.3 | 3.1 |
| average | Beam 3 closing speed | 758.4 | +5.3 | 54.0 | 3.8 |
| average | vx | -1500.0 | +1.9 | 71.7 | 5.1 |
| average | vy | 400.0 | +11.7 | 71.5 | 5.1 |
| average | vz | 100.0 | +2.4 | 29.0 | 2.1 |
| tail | Beam 0 closing speed | 475.5 | +28.3 | 901.0 | 63.7 |
| tail | Beam 1 closing speed | -585.1 | +34.8 | 1175.2 | 83.1 |
| tail | Beam 2 closing speed | -302.3 | -137.5 | 1016.8 | 71.9 |
| tail | Beam 3 closing speed | 758.4 | -196.5 | 1140.2 | 80.6 |
| tail | vx | -1500.0 | +46.3 | 1468.1 | 103.8 |
| tail | vy | 400.0 | -280.8 | 1494.3 | 105.7 |
| tail | vz | 100.0 | -78.2 | 640.8 | 45.3 |

The strongest cell lay between cells 15 and 47, and 0 cell records had the
saturation bit set. The largest bias is 2.7 standard errors from zero
(vy, tail host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 55 and 57. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 21 of the 800 tail cells
both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum
to 22 bits.

The spread comes from the scene itself. The echo of a beam is the sum of many
scatterers, so the lag products of one cell carry self-noise, and a coded
pulse that the Doppler effect compresses no longer lines up with the lag
exactly. In a separate 10-ping trial of this configuration with the other
three beams' echoes removed by hand, the strongest cell of beam 0 spread by
35.5 mm/s against 39.2 mm/s with all four echoes, so sidelobe leakage between
the beams is not the main term.

The host formula is first order in v/c. Against the exact two-way Doppler
factor of the scene it reads a closing speed v as v c / (c - v), about
v^2 / c high, which is below 0.4 mm/s for every beam here.

Not checked
-----------

Only one geometry, one velocity and one noise level were run. The scene puts
every scatterer of a beam on the beam axis, so beam-width Doppler spread and
bottom slope are absent, and the depth does not change between pings. The RTL
was not run. Its match with this model is checked by the testbench.

Velocity statistics
===================

The bit-exact model was run from the acoustic scene, not from the RTL, with

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 200 --lag-ratio 2 --velocity -7 1.5 0.2 --out runs/velocity/lag_ratio/ratio_2_fast

It took 77 s on one core (Python 3.11.7, NumPy 2.4.6). Every figure is also in
`stats.json` beside this file.

Configuration
-------------

A flat bottom lies 6.0 m below the array and moves at (-7.00, 1.50, 0.20) m/s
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
This happened in 0 of the 800 strongest cells and in 0 of the 25151 half-power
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
| peak | Beam 0 closing speed | 2117.7 | +4.7 | 129.3 | 9.1 |
| peak | Beam 1 closing speed | -2832.0 | -12.9 | 164.5 | 11.6 |
| peak | Beam 2 closing speed | -1771.3 | -7.2 | 113.8 | 8.0 |
| peak | Beam 3 closing speed | 3178.4 | +21.3 | 197.1 | 13.9 |
| peak | vx | -7000.0 | -32.6 | 216.4 | 15.3 |
| peak | vy | 1500.0 | +15.8 | 220.1 | 15.6 |
| peak | vz | 200.0 | +1.7 | 86.8 | 6.1 |
| average | Beam 0 closing speed | 2117.7 | -0.6 | 110.1 | 7.8 |
| average | Beam 1 closing speed | -2832.0 | -8.0 | 150.8 | 10.7 |
| average | Beam 2 closing speed | -1771.3 | -1.1 | 91.9 | 6.5 |
| average | Beam 3 closing speed | 3178.4 | +21.7 | 172.8 | 12.2 |
| average | vx | -7000.0 | -21.4 | 178.4 | 12.6 |
| average | vy | 1500.0 | +20.7 | 190.2 | 13.5 |
| average | vz | 200.0 | +3.4 | 78.1 | 5.5 |
| tail | Beam 0 closing speed | 2117.7 | -129.9 | 991.4 | 70.1 |
| tail | Beam 1 closing speed | -2832.0 | -66.0 | 1373.1 | 97.1 |
| tail | Beam 2 closing speed | -1771.3 | -62.2 | 1022.3 | 72.3 |
| tail | Beam 3 closing speed | 3178.4 | -180.7 | 1337.2 | 94.6 |
| tail | vx | -7000.0 | +129.0 | 1664.0 | 117.7 |
| tail | vy | 1500.0 | -33.2 | 1673.0 | 118.3 |
| tail | vz | 200.0 | -126.7 | 707.3 | 50.0 |

The strongest cell lay between cells 14 and 47, and 0 cell records had the
saturation bit set. The largest bias is 2.5 standard errors from zero
(vz, tail host), so a systematic error of a few mm/s is not excluded.
The tail cell lay between cells 55 and 58. Its long-lag sum, read from the
record fields, had 16 to 21 bits (median 18), and in 16 of the 800 tail cells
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

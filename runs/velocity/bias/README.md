Velocity bias over scene seeds
==============================

The bias of the velocity estimate was measured on the flat-bottom scene of
`runs/velocity/` at LAG_RATIO 2, over six scene seeds of 1,000 pings each.
The scene seed sets the scatterer draw of every ping and the element noise,
so the six runs are independent. Seed 2024 is the seed of the earlier runs,
and its first 400 pings give exactly the closing speeds of
`runs/velocity/stats.json`. Every run below was made with the options added
to `model/bfmodel/velocity_stats.py`, as separate processes on one core each,
from the repository root:

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 1000 --lag-ratio 2 --seed 2024 --out runs/velocity/bias/seed_2024

and the same for seeds 2025 to 2029. Each took 300 to 310 s. The pooled
tables are written by `model/bfmodel/velocity_pool.py`, whose command line
heads every table file (`pooled_seeds.md` for the runs above).

Bias over 6,000 pings
---------------------

The pooled bias of the vector is listed below in mm/s, estimate minus
truth, with its standard error (standard deviation over the root of 6,000).
The true velocity is (-1.50, 0.40, 0.10) m/s. The biases of each seed are
in `pooled_seeds.md`.

| Host | vx bias | vy bias | vz bias | vx std | vy std | vz std |
|---|---|---|---|---|---|---|
| peak | +6.4 ± 1.3 | +1.7 ± 1.3 | +0.5 ± 0.5 | 100.5 | 99.3 | 39.8 |
| average | +2.0 ± 0.9 | +0.9 ± 0.9 | +0.2 ± 0.4 | 67.0 | 68.4 | 27.3 |
| tail | +20.2 ± 21.4 | -36.3 ± 21.2 | +0.3 ± 8.8 | 1,659 | 1,642 | 680 |

The vy bias of +8.7 to +11.7 mm/s in `runs/velocity/` and
`runs/velocity/lag_ratio/` is not confirmed. Those runs all used seed 2024
and its first 200 or 400 pings, so they shared one draw of the scatterers
and the noise, whose vy bias was 2.5 standard errors from zero. Over six
seeds vy is within 1.3 standard errors of zero for the peak and the average
host.

The standard error of vx and vy is below 2 mm/s for the peak and the
average host. For the tail host it is 21 mm/s, because its spread is 1.6 m/s,
and a standard error of 2 mm/s would need about 700,000 pings. Its biases
are within two standard errors of zero.

The one bias beyond three standard errors is vx of the peak host, +6.4 mm/s
(4.9 standard errors). vx of the average host, +2.0 mm/s, is 2.2 standard
errors from zero. Both read the magnitude of vx low, and the cause is
traced below.

Experiments
-----------

The runs below vary one thing at a time. A run named with a seed uses that
seed, so a paired difference of two runs of one seed removes the common
scatterer and noise draw and is far more precise than either bias.

| Runs | Change | Options besides `--lag-ratio 2 --seed S` |
|---|---|---|
| `mirror_2024` to `_2026` | velocity mirrored in x and y | `--velocity 1.5 -0.4 0.1` |
| `still_2024` to `_2026` | bottom at rest | `--velocity 0 0 0` |
| `scatterers_256_2024`, `_2025` | 256 scatterers per beam | `--scatterers 256` |
| `quiet_2024` | no element noise | `--noise 0` |
| `reference_2024` | every ping also through the floating-point chain, 400 pings | `--reference` |
| `beams_02_S`, `beams_13_S`, S = 2024 to 2029 | only the footprints of beams 0 and 2, or 1 and 3, echo | `--beams 0 2` |
| `beam_B_S`, B = 0 to 3, S = 2024 to 2029 | only the footprint of beam B echoes | `--beams B` |

Every run has 1,000 pings unless stated and took 135 to 322 s. A footprint
left out by `--beams` is still drawn, so the others keep the draw of the
full scene and differ from it only by the missing echoes. The four runs
`beam_0_S` to `beam_3_S` of one seed are merged beam by beam into a
four-beam estimate in which no beam receives another beam's echo, and
`beams_02_S` with `beams_13_S` into one in which only the opposite beam
leaks in.

The vector biases of these runs are listed below in mm/s (the `pooled_*.md`
files).

| Runs | Pings | peak vx | peak vy | average vx | average vy |
|---|---|---|---|---|---|
| `seed_*` | 6,000 | +6.4 ± 1.3 | +1.7 ± 1.3 | +2.0 ± 0.9 | +0.9 ± 0.9 |
| `mirror_*` | 3,000 | -6.1 ± 1.8 | -6.1 ± 1.8 | -3.2 ± 1.3 | -0.6 ± 1.2 |
| `still_*` | 3,000 | -1.4 ± 1.8 | -0.2 ± 1.7 | -0.7 ± 1.0 | +0.4 ± 1.0 |
| `scatterers_256_*` | 2,000 | +6.3 ± 2.2 | -2.8 ± 2.2 | +4.0 ± 1.5 | -1.4 ± 1.5 |
| `quiet_2024` | 1,000 | +7.6 ± 3.1 | +2.7 ± 3.1 | +0.0 ± 2.2 | +1.0 ± 2.2 |
| `beams_02_*` with `beams_13_*` | 6,000 | +2.5 ± 1.3 | +3.4 ± 1.3 | +0.9 ± 0.9 | +1.3 ± 0.9 |
| `beam_*`, every beam alone | 6,000 | -0.1 ± 1.3 | -1.6 ± 1.3 | +0.9 ± 0.9 | -0.2 ± 0.9 |

The paired differences are listed below in mm/s (`noise.md`,
`leakage_*.md` and the record of `reference_2024`).

| Difference | Pings | peak vx | peak vy | average vx | average vy |
|---|---|---|---|---|---|
| fixed-point chain minus floating-point chain | 400 | -0.18 ± 0.95 | +0.46 ± 0.95 | -0.02 ± 0.03 | +0.03 ± 0.03 |
| `seed_2024` minus `quiet_2024` | 1,000 | -0.46 ± 0.50 | -0.66 ± 0.50 | +0.02 ± 0.02 | +0.02 ± 0.02 |
| `seed_*` minus `beams_*`, adjacent leakage | 6,000 | +3.85 ± 0.57 | -1.66 ± 0.57 | +1.10 ± 0.04 | -0.33 ± 0.04 |
| `beams_*` minus `beam_*`, opposite leakage | 6,000 | +2.60 ± 0.68 | +4.96 ± 0.69 | +0.01 ± 0.04 | +1.43 ± 0.04 |
| `seed_*` minus `beam_*`, all leakage | 6,000 | +6.45 ± 0.76 | +3.30 ± 0.75 | +1.11 ± 0.05 | +1.10 ± 0.05 |

Cause
-----

The fixed-point datapath is not the cause. The floating-point chain of
`model/bfmodel/reference.py`, fed with the same samples and read by the
same host, differs from the bit-exact chain by 0.03 mm/s or less on average
for the average host. The element noise is not the cause either, and 256
scatterers per beam give the same bias as 64. The bias vanishes with the
bottom at rest and changes sign with the velocity, so it grows with the
velocity and is not an offset of the geometry.

The cause is leakage between the beams. The four footprints of a flat
bottom lie at the same slant range, so each beam also receives the other
beams' echoes through its sidelobes. The levels below were measured with
one noise-free echo from the axis of beam 0 (`leakage_levels.md`, made by
`model/bfmodel/beam_leakage.py`).

| Transmit | Chain | Adjacent beams 1 and 3 (dB) | Opposite beam 2 (dB) |
|---|---|---|---|
| code 0x4D71A3C5 | bit-exact | -33.8 | -24.3 |
| code 0x4D71A3C5 | floating point | -33.6 | -24.2 |
| uncoded pulse | bit-exact | -30.8 | -55.3 |
| uncoded pulse | floating point | -30.2 | -54.6 |

The opposite beam lies on a null of the pattern at the carrier, but the
code with one-sample chips fills the whole baseband, and over that band the
null fills in to -24 dB. The figures of the two chains agree, so this is a
property of the beam coefficients and the transmit code, not of the
rounding. A leaked echo adds lag products at the other beam's Doppler
phase and moves the phase of the beam's own lag sums. With every other
footprint removed the bias of the peak and the average host disappears
(last row of the bias table), so leakage accounts for the whole of it.

The shifts of the closing speeds by the adjacent and by the opposite beams
are listed below for the average host in mm/s.

| Beam | Closing speed | Adjacent beams minus own speed, summed | Adjacent leakage | Opposite beam minus own speed | Opposite leakage |
|---|---|---|---|---|---|
| 0 | +476 | -779 | -0.30 ± 0.03 | -778 | -0.54 ± 0.03 |
| 1 | -585 | +1,344 | +0.50 ± 0.03 | +1,343 | -0.52 ± 0.02 |
| 2 | -302 | +777 | +0.24 ± 0.03 | +778 | +0.47 ± 0.02 |
| 3 | +758 | -1,342 | -0.52 ± 0.03 | -1,343 | +0.48 ± 0.02 |

The adjacent beams pull the closing speed towards their own, by 0.00037
of the summed difference, about two thirds of their power ratio. In a
Janus pattern that shrinks the horizontal components and leaves vz alone
(vx +1.10 mm/s, vy -0.33 mm/s). The opposite beam pulls beams 0 and 2
towards each other but pushes beams 1 and 3 apart, whose speeds differ by
1.34 m/s, so its effect is not a scale error and depends on the velocity.
The sign change is not explained by the leaked power alone and was not
traced further. Together they shift the average host by +1.11 mm/s in vx
and +1.10 mm/s in vy, or 0.07 % and 0.3 % of the true components. The peak
host is three to six times as sensitive (vx +6.45 mm/s, vy +3.30 mm/s). It
picks the cell in which the own and the leaked echoes happen to add, which
probably makes their cross term, of the order of the leaked amplitude
rather than its power, pull the phase as well.

Nothing was fixed. The scene is right to let the footprints leak, since a
flat bottom returns all four echoes at one range, and the host formula
reads each beam correctly from what the beam contains. The leakage lies in
the beam coefficients of the datapath, which the RTL fixes, and in the
band of the transmit code, which the host chooses. Its size in this scene
is given above. Three remedies are open and none was tried: solving the
four closing speeds through a coupling matrix measured on the model, a
code with fewer sign changes, whose narrower band leaks less at the cost
of range resolution, or a stronger taper at the cost of beam width.

Not checked
-----------

Only LAG_RATIO 2, one depth and one velocity besides its mirror and zero
were run. The coupling of a real bottom, which also returns from the
sidelobes between the footprints, is not modelled, because the scene places
every scatterer on a beam axis. The RTL was not run. Its match with the
model is checked by the testbench.

Velocity at the weak end of the echo, before and after CORDIC scaling
====================================================================

The CORDIC now shifts every nonzero cell sum up or down to 22 bits before
its iterations (*Specification* section 7.3). Before, it only shifted sums
down, so the phase of a sum below 2**21 was coarser than 1 LSB. The
velocity statistics were run twice on the same 400 pings of the scene, once
with each CORDIC, from the repository root:

    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 400 --out runs/velocity
    PYTHONPATH=model python3 -m bfmodel.velocity_stats --pings 400 --unscaled-cordic --out runs/velocity/unscaled_cordic

Each took about 430 s on one core. Their records are `README.md` beside
this file (after) and `unscaled_cordic/README.md` (before). Both carry a
third host method, "tail", which takes the furthest cell beyond the
strongest that keeps a thousandth of its power. That cell lies between
cells 55 and 57, where the echo fades into the noise. Its long-lag sum had
16 to 22 bits (median 18) in the record fields, and in 41 of the 1,600
tail cells it was below 2**14, so almost every tail phase went through the
old coarse path.

Result
------

The per-ping closing speeds in the two `stats.json` files were compared
beam by beam. The bias and standard deviation of the vector components
are listed below in mm/s, before and after.

| Host | Closing speeds that changed | Largest change | vx bias | vy bias | vz bias | vx std | vy std | vz std |
|---|---|---|---|---|---|---|---|---|
| peak, before | | | +5.3 | +3.4 | +1.9 | 97.0 | 99.1 | 42.3 |
| peak, after | 0 of 1,600 | 0 | +5.3 | +3.4 | +1.9 | 97.0 | 99.1 | 42.3 |
| average, before | | | -2.2 | +8.7 | +2.6 | 67.9 | 71.0 | 27.3 |
| average, after | 0 of 1,600 | 0 | -2.2 | +8.7 | +2.6 | 67.9 | 71.0 | 27.3 |
| tail, before | | | +83.0 | -65.4 | -65.5 | 1,617.7 | 1,582.2 | 646.9 |
| tail, after | 152 of 1,600 | 0.54 | +83.0 | -65.4 | -65.5 | 1,617.7 | 1,582.3 | 646.9 |

The peak and average methods read only strong cells and are bit for bit
the same as before. Their figures also equal those of the earlier 400-ping
record of this folder, made before the change. At the weak end 152 closing speeds changed, by at
most 0.54 mm/s (about 6 LSB of the long-lag phase) and by 0.01 mm/s on
average over all 1,600. That is far below the spread of the tail estimate
itself, about 1.1 m/s per beam, which comes from the noise of those cells
and from unwrap errors of a whole turn (5.86 m/s). The scaling therefore
removes an error that the statistics of this scene cannot resolve. Its
effect on single phases is shown in *Reference model* section 6, where the
unscaled CORDIC is off by up to 252 LSB on the noise-only cells of a ping.

Not checked
-----------

Only the scene of `README.md` was run. A weaker echo at the bottom cells
themselves, where the peak method would read small sums, was not run. The
RTL was not run. Its match with the model is checked by the testbench.

# Top-level testbench runs

The Verilator testbench (`tb/`) drives the real `bf_top` through its pins:
eight card emulators send bit-level LVDS lanes at 307.2 Mb/s under
forwarded 153.6 MHz clocks, a QSPI host model reads the result queue at
50 MHz, and every word read is compared with the model's `expected.txt`.
`TRAIN_FRAMES` is 16 and the initial state is random (`--x-initial
unique`, seed 1).

## Every case, commit 53f21a7

    TB_CASES=all python3 -m pytest -q tests/tb

    57 passed in 1432.56s (0:23:52)

The 57 tests are the 17 case files of `tests/cases/` run bit for bit, the
20 model-rule tests of `tests/tb/test_reset_model.py`, and 20 checks that
must fail: five damaged case files, eight damaged reset markers, five reset
checks run on a wrong expectation, one wrong expected word and the frame
encoding check. The cases are the following.

| Case | What it exercises |
|---|---|
| short_pings | three short pings, unity calibration, bottom echo |
| card_crc_dropout | one card's frame with a bad check inside a window |
| card_lock_loss | a card silent long enough to lose lock, rejoin at a later ping |
| commit_mid_ping | commit of sound speed and calibration inside a receive window |
| cutoff_commit | two commits before one ping, a commit at the cut-off met by COMMIT_BUSY |
| window_change | running window, code length and lag ratio changed by a commit; reads of 1, 7, 13, 3 words and a cut word |
| queue_reads | reads of 1 word, 1 record, odd lengths and words cut by CS_N |
| sound_speed_limits | sound speeds clamped at both ends, taper and trim |
| plane_beam0_azimuth, plane_beam0_mirror | plane waves from beam 0's azimuth and its mirror |
| cells_256 | 256 cells per ping |
| long_lag_max | long lag 512, window 256, cell length 64 |
| reset_host, reset_est, reset_dl, reset_dp | each domain's soft reset alone in mid-traffic, an access right after it |

Earlier runs of the same cases during development also passed with four
DELAYF eye windows, card clocks 100 and 250 ppm off and 400 ps of wander,
and failed as they should with an extra bad frame that the model did not
expect and with `TRAIN_FRAMES = 2`, which relocks cards sooner than the
model's relock bound.

## What was not run

Line coverage, the netlist smoke test and the four-state run were not
part of this run. They have their own records in `runs/coverage/`,
`runs/netlist/` and `runs/fourstate/`. The PLL model never loses lock,
so a PLL lock loss and a clk_ctl reset after power-on are not exercised. The primitive models have
no delays, so the testbench checks protocols and data, not timing margins.

# Resets at the top level, first access after each

Each reset runs alone inside a receive window while the host reads, and is
followed by a host access whose first SCK edge the testbench checks to lie
in the first clk_ctl cycle after the reset ends, seen through a probe of
the RTL. The PLL lock loss (`unlock`), the reconfiguration that resets
clk_ctl (`reconfigure`) and the wait for a card's capture reset
(`release card`) are new testbench commands. `TRAIN_FRAMES` is 16, seed 1.

## Runs

Every case file, 3 at a time on the final sources:

    ls tests/cases/*.yaml | xargs -P 3 -I{} python3 tests/tb/run_case.py {}

| Case             | Verdict              | Simulated | Wall  | First SCK edge after the release |
|------------------|----------------------|-----------|-------|----------------------------------|
| reset_dp         | 36 passed, 0 failed  | 4449 us   | 109 s | 10.002 ns                        |
| reset_est        | 33 passed, 0 failed  | 2950 us   | 71 s  | 10.002 ns (second reset)         |
| reset_dl         | 35 passed, 0 failed  | 2950 us   | 71 s  | 10.002 ns                        |
| reset_host       | 32 passed, 0 failed  | 2951 us   | 70 s  | 10.002 ns (second reset)         |
| reset_pll        | 40 passed, 0 failed  | 4805 us   | 103 s | 10.002 ns                        |
| reset_ctl        | 34 passed, 0 failed  | 4493 us   | 108 s | 10.002 ns                        |
| reset_card_clock | 31 passed, 0 failed  | 3782 us   | 94 s  | 10.002 ns                        |

The other 12 case files passed in the same batch (short_pings,
card_crc_dropout, card_lock_loss, commit_mid_ping, cutoff_commit,
window_change, queue_reads, sound_speed_limits, plane_beam0_azimuth,
plane_beam0_mirror, cells_256, long_lag_max), each with 0 failed.

Lines from the logs:

    [ 2214.512 us] the PLL lock reset ends at this clk_ctl edge
    [ 2214.523 us] first access after the PLL lock reset: SCK edge 1 at 10002 ps, inside the first clk_ctl cycle
    [ 2215.238 us] read of 0x00000014 gave 0x00000000 as expected
    [ 4023.048 us] resynchronised on ping 0 after the pll reset, 1 pings lost in the flush
    [ 2235.698 us] first access after the clk_ctl reset: SCK edge 1 at 10002 ps, inside the first clk_ctl cycle
    [ 4045.068 us] resynchronised on ping 0 after the ctl reset, 1 pings lost in the flush
    [ 1865.998 us] first access after the card 3 capture reset: SCK edge 1 at 10002 ps, inside the first clk_ctl cycle
    [ 2226.588 us] aborted trailer after 12 cell records

## Self-checks

    TB_CASES=all python3 -m pytest -q tests/tb -k "not test_case"

    57 passed, 20 deselected in 533.16s (0:08:53)

The 57 are the model-rule tests of `tests/tb/test_reset_model.py` (27) and
the harness self-checks (30), each of which must see a damaged run or case
fail at its rule. The damaged runs of the new checks fail as below
(messages from the logs).

| Damage                                              | Failure seen                                                   |
|-----------------------------------------------------|----------------------------------------------------------------|
| reset_dl with `--release-delay-ps 25000`            | first access after the clk_dl reset: its first SCK edge comes 35002 ps after the release, in clk_ctl cycle 2 |
| reset_est, two reads inside its second reset        | the clk_est reset was not seen, or had already ended           |
| reset_card_clock, `fault silent` for `fault clock`  | the card 3 capture reset was not seen                          |
| reset_dl, refused COMMIT expected with 0x00         | ERROR_COUNT is 1, expected 0                                   |
| reset_pll, TIMEBASE expected at 0x14xx              | read of 0x00000014 gave 0x00000000                             |
| reset_ctl, ERROR_COUNT expected 1                   | gave 0x00000000, expected 0x00000001                           |
| reset_pll marker renamed, reset_ctl marker removed  | no resync marker of the same domain (load time)                |
| `release est` ending a clk_dl reset, card 8         | release ends the wrong reset, card out of range (load time)    |

During development a read inside the second clk_est reset ended 26 ns
before the reset did, so the host's first access came 33 ns after the
release and failed the first-cycle check.

## Faults found and fixed

reset_card_clock failed first at ping 0 (word 35, expected 0x100117b5, got
0x10011712). The card link released the frames already stored for card 3
as missing as soon as the clock loss unlocked its lanes, because the
release tested the card's lock, so card 3 dropped 27 samples early. A
release on the slot's index and check alone fixed it (design review T1).
A `silent` fault in the same place failed in the same way before the fix.

It then failed at word 63 (expected 0x10020647, got 0x1002062f). A probe of
the release showed frame 4359 of card 3 released good with wrong samples on
channels 6, 7, 14 and 15: the clock stop cut the frame after its first
rows, and the last row left in the slot was that of frame 4295, whose index
bits 31:18 are the same. Row 3 now also carries index bits 10:6 (design
review T2). The frame before a clock stop is then missing, which the model
did not expect (got 0x10020628, the model's value for a drop at 4359), so
the model's clock fault now starts one frame earlier (*Reference model*
section 3.3, specification section 3.7).

| Run of reset_card_clock        | Result                               |
|--------------------------------|--------------------------------------|
| before the fixes               | FAIL word 35, card 3 dropped at 4333 |
| release without the lock test  | FAIL word 63, torn frame 4359 good   |
| row 3 tag, model frame n - 1   | 31 passed, 0 failed                  |

tests/unit/link passed after both fixes (9 passed, 0 failed).

## Not run or not checked

A soft reset with a read inside it cannot also have a first access in its
first clk_ctl cycle, so reset_est and reset_host make two resets each and
reset_dp and reset_dl put a COMMIT write inside. CARD_COUNTERS refused
during a clk_dp reset alone is no longer checked at the top level, only
during the PLL lock loss. A commit lost with the snapshot at a PLL lock
loss is a model rule only (tests/tb/test_reset_model.py). A card clock
that stays stopped for several pings, a reconfiguration with its pins
released for the configuration time, and line coverage over a
reconfiguration were not run. The first access is timed from an RTL probe,
which shows that the port serves it and not how a host would find that
cycle.

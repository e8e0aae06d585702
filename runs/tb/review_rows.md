# Top-level cases for the open review rows

These runs add the top-level cases that the design review left open (rows
R1 to R4, R8 and 10f), a case with drifting card clocks and narrow DELAYF
eyes, and a case that shows a fault of the lane hunt. Every run used the
RTL of this change, `TRAIN_FRAMES` 16, seed 1 and the default 150 ps of
clock wander. Wall times are from a machine shared with other runs, with
three simulations side by side.

## Cases

Each case was first run alone with the command below, and later in the
full set and the CI set (further down). The table gives the figures of the
full set, whose pass lines equal those of the single runs.

    python3 tests/tb/run_case.py tests/cases/NAME.yaml

| Case | Rows | Simulated | Wall | Result |
|---|---|---|---|---|
| card_absent | R2 | 2,616 us | 57 s | 31 passed, 0 failed |
| reset_dp_cutoff | R1, R8 | 4,451 us | 104 s | 30 passed, 0 failed |
| reset_dl_run | R3 | 3,411 us | 76 s | 32 passed, 0 failed |
| reset_est_sample | R4 | 2,951 us | 70 s | 31 passed, 0 failed |
| reset_dl_repeat | R8 | 2,666 us | 64 s | 31 passed, 0 failed |
| host_stall | 10f | 9,121 us | 228 s | 31 passed, 0 failed |
| card_drift | drift, eyes | 3,951 us | 97 s | 31 passed, 0 failed |
| card_eye_hunt | lane hunt | 1,867 us | 39 s | 1 passed, 1 failed (listed) |

Lines from the logs:

    card_absent       [ 2111.151 us] read of 0x00000098 gave 0x01000000 as expected
                      [ 2616.056 us] ERROR_COUNT 2 as expected
    reset_dp_cutoff   [ 2038.769 us] CONTROL write placed to end 3393333 ps after index 4824
                      [ 4334.488 us] ping 3 header read (record 68)
    reset_dl_run      [ 2279.466 us] read of 0x00000004 gave 0x00ff0001 as expected
                      [ 2529.548 us] read of 0x00000004 gave 0x00ff0005 as expected
    reset_est_sample  [ 2950.604 us] 1 pings lost in queue flushes, 3 trailers read
    host_stall        [ 8089.949 us] ping 3 header read (record 2052)
                      [ 9120.339 us] ping 3 matched, 21546 words so far
    card_drift        lane  6: eye  70 to 127, tap  98
                      lane 15: eye  90 to 121, tap 105

## Placement of the timed resets

Three cases place a reset by time (*Verification* section 1.2). Each
placement was checked once in a trace of the same case (`--trace`), with
times taken from the end of the downlink frame that carries the cut-off
index.

| Case | Write ends | Reset asserted | Event before | Event after |
|---|---|---|---|---|
| reset_dp_cutoff | +60 ns | rst_dp and both sides of the descriptor crossing at +213 ns | cut-off answered in clk_ctl at +113 ns | descriptor send at +234 ns, refused by the crossing in reset |
| reset_dl_repeat | +15 ns | rst_dl at +188 ns | answer sent at +138 ns | answer due in clk_dl at about +213 ns, never arrives |
| reset_est_sample | +185 ns after index 5243 | stream in reset from 2210.663 to 2211.163 us | sample write at 2210.371 us | next sample write at 2212.038 us, into the fresh stream |

From the last SCK edge of the CONTROL write to the reset flop in clk_ctl
took 153.5 ns in one trace and 173.5 ns in another, depending on the phase
of clk_ctl. A first placement of reset_dp_cutoff at +100 ns asserted the
reset 263 ns after the frame, 29 ns after the descriptor had been sent and
before it arrived, which also drops it. The generator accepts 20 to 80 ns
for a clk_dp reset and 0 to 20 ns for a clk_dl reset.

In reset_dl_repeat the restarted cut-off came 50 us after the lost one,
repeated the open answer under a new tag, and its report at 2132.5 us
ended COMMIT_BUSY. The commit's copy ran from 2032.7 to 2045.5 us, across
the lost cut-off at 2039.1 us.

## CI set

    python3 -m pytest -q tests/tb

    top-level reset cases of day 355: reset_dl_run, reset_est (TB_RESET_DAY=355 repeats them)
    44 passed, 6 skipped in 333.21s (0:05:33)

That run used a model already built. A change of the RTL adds a build of
about two minutes with three jobs. The longest case is host_stall (233 s),
so the set cannot finish in less than about four minutes on any number of
cores. The reset_dl_repeat case joined the rotation after this run, and a
second run took the day that runs both new clk_dp and clk_dl cases, after
a rebuild of the testbench alone (10 s):

    TB_RESET_DAY=4 python3 -m pytest -q tests/tb

    top-level reset cases of day 4: reset_dp_cutoff, reset_dl_repeat (TB_RESET_DAY=4 repeats them)
    44 passed, 6 skipped in 298.00s (0:04:57)

## Checks seen to fail

Each check below was run once on a damaged input and failed as it should.

| Damage | Failure |
|---|---|
| card_absent expecting 2 dropped pings at 5000 | `read of 0x00000098 gave 0x01000000, expected 0x02000000` |
| reset_dp_cutoff placed at -110 ns (before the answer) | `read of 0x00000004 gave 0x00000007, expected 0x00000001 under mask 0x00000f03` (the held request keeps COMMIT_BUSY set) |
| reset_dl_repeat expecting commit 2 in the restarted ping | `word 239 (header record 34, word 1): expected 0x00000002, got 0x00000001` |
| reset_dl_run with RUN kept in the first write | `read of 0x00000004 gave 0x00ff0005, expected 0x00000001 under mask 0x00000f05` |
| host_stall without the stall line | `word 14364 (header record 2052, word 0): expected 0x20ff0003, got 0x20ff0002` (ping 2 is kept) |
| testbench started outside the repository root | `FAIL rtl/tables/fir_taps.hex not found, run from the repository root` |

reset_dp_cutoff placed at -60 ns still passed: the reset flop then rose on
the clk_ctl edge that took the cut-off, which still answers it.

## Listed failure: card_eye_hunt

card_eye_hunt starts five lanes outside their DELAYF eye. The eye model
inverts such a lane, and before the first ping the cards send frames of
zero samples, so every frame of the lane is the same inverted pattern but
for `seq` and the check. A trace of card 0 lane 0 shows the hunt finding a
bit offset where this pattern passes the check:

    60.371 us    good_run 1      (hunt_frames 61)
    60.4 to 1734 us  a frame every 0.42 us, check good, no slip, good_run 1
    1734.537 us  good_run 0      (first frame of samples.bin, check fails)
    1816.412 us  SEEKING         (256 bad frames reached, tap moves to 32)

`seq` never continues at that offset, so the lane does not lock, and
because the check is good it neither slips to the next offset nor counts the
frame toward the 256 that move its tap. It stays there until the payload
changes at the first ping, and the cards are not locked at ping 0, whose
records then differ:

    [ 1867.096 us] FAIL word 35 (cell record 5, word 0): expected 0x10012acc, got 0x1001d491

The failing rule is specification section 3.2, which searches bit offsets
until one gives four good checks with `seq` increasing by one. The RTL of
`rtl/link/link_lane.sv` was not changed. The inversion is the testbench's
eye model, and a lane outside its eye in hardware would see random errors,
so the fault needs a constant payload and a systematic corruption such as a
swapped pair to show on a board. card_drift avoids it by having the cards
send noise from power-on (`n0: 0`), and its lanes with eyes that exclude
tap 0 move up 32 taps and train to the middle.

## Full set

    TB_CASES=all python3 -m pytest -q tests/tb

    FAILED tests/tb/test_top.py::test_case[card_eye_hunt] - AssertionError: [ 186...
    1 failed, 65 passed in 1009.94s (0:16:49)

The 66 tests are the 24 case files, the 20 model-rule tests of
`tests/tb/test_reset_model.py`, the check that every case file exists, the
frame encoding check and 20 checks that must fail (five damaged case files,
eight damaged reset markers, six reset checks run on a wrong expectation,
among them a placed reset that can no longer be placed, and one wrong
expected word). Every case but card_eye_hunt passed. The longest were
host_stall (228 s), card_lock_loss (138 s), long_lag_max (129 s), reset_dp
(109 s) and reset_dp_cutoff (104 s).

## Not run

The placements were traced once each, on seed 1 only, and no case was run
on another seed or with `--edge-data`. The second CI run below used the
reset choice of day 4.

## card_eye_hunt after the lane hunt fix

A hunting lane now slips and counts toward the tap move on a frame whose
check is good but whose `seq` breaks the run (specification section 3.2).
On that RTL the case passes:

    python3 tests/tb/run_case.py tests/cases/card_eye_hunt.yaml --jobs 4

    lane 15: eye  90 to 121, tap 105
    simulated 2283.0 us in 44.3 s wall, 51.5 us/s, 12297742 evaluations
    28 passed, 0 failed

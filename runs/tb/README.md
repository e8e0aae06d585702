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

## Beam capture case

`tests/cases/capture.yaml` was run alone, then in the default CI set, and
its two self-checks were run with `TB_CASES=all`, all on the sources that
add the case and its `burst` and `wait` commands.

    python3 tests/tb/run_case.py tests/cases/capture.yaml

    [ 3218.686 us] wait on 0x00000004 met after 25.725 us, TIMEBASE 7659 of at most 7672
    [ 3546.986 us] burst of 2048 words from 0x00020000 as expected
    [ 4569.781 us] read of 0x00020000 answered status 0x02 as expected
    [ 4571.336 us] burst of 1 words from 0x00020190 as expected
    [ 4572.126 us] read of 0x00000004 gave 0x00ff0045 as expected
    [ 5272.738 us] wait on 0x00000004 met after 37.805 us, TIMEBASE 12589 of at most 12600
    [ 5601.038 us] burst of 2048 words from 0x00020000 as expected
    simulated 5629.4 us in 136.5 s wall, 41.2 us/s, 30482584 evaluations
    54 passed, 0 failed

The whole command took 138 s with the model already built, and the same
case took 120 s of simulation inside the CI set. With `--seed 7` it gave
the same 54 passed, 0 failed in 136.4 s.

    python3 -m pytest -q tests/tb

    41 passed, 7 skipped in 472.16s (0:07:52)

Every capture of the case set CAPTURE_DONE a few card samples after its
last captured output was due, inside the bound of *Verification* section
1.5, as the table below shows. TIMEBASE is the value read just before the
STATUS read that showed the bit.

| Ping | N   | Last output due | TIMEBASE at the bit | Bound |
|------|-----|-----------------|---------------------|-------|
| 1    | 520 | 7656            | 7659                | 7672  |
| 3    | 64  | 10024           | 10027               | 10040 |
| 5    | 64  | 12584           | 12589               | 12600 |

The first version of the case ran two pings of 576 outputs at a PERIOD of
800 and eight pings in all. It passed (56 checks) but took 176 s of
simulation, so it was cut before it went into the CI set.

| Version                  | Pings | Simulation |
|--------------------------|-------|------------|
| N = 576 in pings 0 and 1 | 8     | 176.0 s    |
| N = 520 in ping 1 only   | 6     | 136.5 s    |

The self-checks damage a copy of the generated case and must see the run
fail at the damaged rule. Both did.

    TB_CASES=all python3 -m pytest -q tests/tb/test_top.py -k capture_checks_fail

    [ 3546.986 us] burst word 1324 at 0x000214b0: expected 0x00010002, read 0x00000002
    [ 3546.986 us] FAIL stim.txt line 300: burst of 2048 words from 0x00020000: 1 words differ, the first is word 1324 at 0x000214b0
    [ 3224.729 us] FAIL stim.txt line 298: wait on 0x00000004: it read 0x00ff0005 after TIMEBASE 7674, expected 0x00000040 under mask 0x00000040 by TIMEBASE 7672
    2 passed, 38 deselected in 160.61s (0:02:40)

The first has bit 16 of window word 1324 (beam 2, output 300 of ping 1)
inverted. The second moves the first arming from card sample 4400 to 5700,
inside ping 1, so ping 2 is captured and CAPTURE_DONE is still clear at the
bound of ping 1. Two damaged copies of short_pings, one with a burst short
of its data words and one with an extra data word, are refused by the case
reader. They were added after the CI set above was run, and
`python3 -m pytest -q tests/tb/test_top.py -k bad_case_files` gave 7
passed.

The case does not try an arming during a capture, two armings before one
header, an arming while clk_est is in reset, a clk_dp reset during a
capture or a ping that the queue drops (*Verification* section 3). Ping 3
was still in the queue at the first clk_est reset and is lost in its
flush, so its records were not compared, while its window words were.

## Capture start rule and identity registers

The capture now starts on a header that opens a ping no beam has begun,
and CAPTURE_PING and CAPTURE_COMMIT (*Interface* section 1.2) name the
captured ping. `capture.yaml` reads both after every CAPTURE_DONE, once
more after the clk_est reset with CAPTURE_DONE set, and CAPTURE_PING during
the second clk_est reset. On the final sources:

    python3 tests/tb/run_case.py tests/cases/capture.yaml

    [ 3219.466 us] read of 0x00000070 gave 0x02000001 as expected
    [ 3220.256 us] read of 0x00000074 gave 0x00000002 as expected
    [ 4205.873 us] read of 0x00000070 gave 0x00400003 as expected
    [ 4572.358 us] read of 0x00000070 gave 0x00400003 as expected
    [ 4673.461 us] read of 0x00000070 answered status 0x02 as expected
    [ 5273.205 us] read of 0x00000070 gave 0x00400005 as expected
    simulated 5630.6 us in 122.1 s wall, 46.1 us/s, 30489148 evaluations
    61 passed, 0 failed

A copy of the generated case with the first expected CAPTURE_PING changed
to 0x02000002 failed at that read, as it must. The damage is now the third
capture self-check of `tests/tb/test_top.py`, and all three failed their
damaged copies at the damaged rule.

    [ 3219.466 us] FAIL stim.txt line 300: read of 0x00000070 gave 0x02000001, expected 0x02000002 under mask 0xffffffff

    TB_CASES=all python3 -m pytest -q tests/tb/test_top.py -k capture_checks_fail

    3 passed, 40 deselected in 211.90s (0:03:31)

The first build of these sources failed every case 0.54 us after start,
at the first clk_dp edge, in an assertion of `link_lane`:

    [537500] %Fatal: link_lane.sv:272: Assertion failed in TOP.tb_top.dut.card[1].link.lane[1].receiver: link_lane: pulse_busy differs from the pulse count

The reset of clk_dp is high from time zero, which gives no edge in
simulation, so with the random initial state of seed 1 the lane's reset
copy could still read 0 at the first clk_dp edge, and the assertion
checked registers that had not been reset. The change in the capture
buffer only moved the random values. `short_pings.yaml` passed with
`--seed 2` on the same build (29 passed). The assertions of `link_lane`
now start once its rst_dp has risen, after which short_pings passed with
seed 1 (29 passed, 64.5 s of simulation) and the CI set passed on the
final sources (the skipped tests are the manual cases and self-checks).

    python3 -m pytest -q tests/tb

    43 passed, 8 skipped in 494.48s (0:08:14)

| Case or set | Before the assertion change | After |
|---|---|---|
| short_pings.yaml, seed 1 | failed at 0.54 us | 29 passed |
| capture.yaml, seed 1 | failed at 0.54 us | 61 passed |
| CI set | not run | 43 passed, 8 skipped |

The other manual cases were not run, and no case loses a trailer while a
capture is armed.

## Interrupt drain and full-size pings

`irq_thresholds` (CI) drains the short pings on interrupts and checks the
queue-threshold and ping-complete interrupts at the IRQ_N pin against
QUEUE_LEVEL, and `full_scale` (`make tb-full`, outside CI) runs five
full-size pings with the readout latency of each. Their runs, the checks
seen to fail on bad input and the per-ping figures are in
[`full_scale/`](full_scale/README.md).

## What was not run

Line coverage, the netlist smoke test and the four-state run were not
part of this run. They have their own records in `runs/coverage/`,
`runs/netlist/` and `runs/fourstate/`. The PLL model never loses lock,
so a PLL lock loss and a clk_ctl reset after power-on are not exercised. The primitive models have
no delays, so the testbench checks protocols and data, not timing margins.

The resets, the PLL lock loss, the reconfiguration and the card clock stop
that came later, each with a first access in the first clk_ctl cycle after
it, are recorded in `resets.md`.

## Cases for the open review rows

The cases added for review rows R1 to R4, R8 and 10f, the drifting card
clocks and the lane hunt fault, and a later run of every case, are recorded
in `review_rows.md`.

## Every case with the capture, reset and review-row cases together

The capture case, the resets with a first-cycle access and the cases of
the open review rows were run together on one set of sources, with the CI
set taking two of the eleven reset cases a day. Seed 1 fails on this
machine's Verilator (5.046) at 0.54 us on an RTL assertion, before any
traffic, so the runs below use seed 2 through a pytest plugin kept outside
the repository that changes the default seed of `run_case.run`.

    python3 -m pytest -q tests/tb

    [537500] %Fatal: link_lane.sv:275: Assertion failed in TOP.tb_top.dut.card[1].link.lane[1].receiver: link_lane: pulse_busy differs from the pulse count
    10 failed, 48 passed, 14 skipped in 16.65s

The assertion is checked at the first clk_dp edge after lock, where the
random initial state of the lane's reset synchronizer can still read 0,
so `pulse_busy` and `pulse_count` are compared before either was reset.
The same binary built from the sources before the review-row cases were
added fails in the same way at seed 1 and passes at seeds 2 and 3. The
sources before the capture and reset cases, which do not have that
assertion, pass short_pings at seed 1.

    TB_SEED=2 python3 -m pytest -p seedplug -q tests/tb

    top-level reset cases of day 355: reset_dl_repeat, reset_dp_cutoff (TB_RESET_DAY=355 repeats them)
    58 passed, 14 skipped in 392.20s (0:06:32)

That includes a Verilator build of 55 s. The seven fixed CI cases and the
two reset cases took 60 to 227 s each, host_stall the longest.

    TB_CASES=all TB_SEED=2 python3 -m pytest -p seedplug -q tests/tb

    [ 1867.651 us] FAIL word 35 (cell record 5, word 0): expected 0x10012ac1, got 0x1001d420
    FAILED tests/tb/test_top.py::test_case[card_eye_hunt] - AssertionError: [ 186...
    1 failed, 90 passed in 1557.58s (0:25:57)

Every case but card_eye_hunt passed with the same count of checks as on
the sources that added it. The figures are from the full run, three
cases at a time.

| Case | Simulated | Wall | Result |
|---|---|---|---|
| capture | 5629.3 us | 141 s | 54 passed, 0 failed |
| card_absent | 2615.3 us | 59 s | 31 passed, 0 failed |
| card_crc_dropout | 2616.8 us | 50 s | 29 passed, 0 failed |
| card_drift | 3949.2 us | 99 s | 31 passed, 0 failed |
| card_eye_hunt | 1867.7 us | 32 s | 1 passed, 1 failed |
| card_lock_loss | 5615.6 us | 143 s | 29 passed, 0 failed |
| cells_256 | 3601.9 us | 84 s | 27 passed, 0 failed |
| commit_mid_ping | 3282.9 us | 75 s | 29 passed, 0 failed |
| cutoff_commit | 3283.3 us | 65 s | 29 passed, 0 failed |
| host_stall | 9122.6 us | 227 s | 31 passed, 0 failed |
| long_lag_max | 5203.3 us | 133 s | 27 passed, 0 failed |
| plane_beam0_azimuth | 2282.7 us | 39 s | 28 passed, 0 failed |
| plane_beam0_mirror | 2282.7 us | 42 s | 28 passed, 0 failed |
| queue_reads | 2619.0 us | 51 s | 29 passed, 0 failed |
| reset_card_clock | 3782.0 us | 96 s | 31 passed, 0 failed |
| reset_ctl | 4493.4 us | 91 s | 34 passed, 0 failed |
| reset_dl | 2950.7 us | 64 s | 35 passed, 0 failed |
| reset_dl_repeat | 2666.3 us | 61 s | 31 passed, 0 failed |
| reset_dl_run | 3411.2 us | 74 s | 32 passed, 0 failed |
| reset_dp | 4449.7 us | 111 s | 36 passed, 0 failed |
| reset_dp_cutoff | 4450.9 us | 114 s | 30 passed, 0 failed |
| reset_est | 2950.6 us | 67 s | 33 passed, 0 failed |
| reset_est_sample | 2950.6 us | 69 s | 31 passed, 0 failed |
| reset_host | 2950.7 us | 68 s | 32 passed, 0 failed |
| reset_pll | 4804.6 us | 83 s | 40 passed, 0 failed |
| short_pings | 2617.5 us | 48 s | 29 passed, 0 failed |
| sound_speed_limits | 3615.8 us | 92 s | 28 passed, 0 failed |
| window_change | 3289.8 us | 65 s | 29 passed, 0 failed |

`make lint` failed before the run on a blocking assignment in the PLL
model's lock-loss sampling (`tb/models/ehxplll.sv`, BLKSEQ). It is waived
there with a lint comment, which leaves the model's behaviour as it was.

The full set was not run at seed 1, and no case was run on a third seed.
The seed 1 failure stays open until the lane assertion waits for the
lane's own reset.

## Every case on the RTL of commit 892b350

The whole set was run on the last RTL of the session (commit 892b350) in a
clean worktree, three cases at a time, seed 1, while four place-and-route
runs shared the machine. full_scale runs only with `make tb-full` and is
recorded in `full_scale/`.

    TB_CASES=all TB_JOBS=3 python3 -m pytest -q tests/tb

    97 passed, 1 skipped in 1903.05s (0:31:43)

The 97 tests are the 30 case files below and the self-checks of the
damaged copies. Every case passed, card_eye_hunt among them.

| Case | Simulated | Wall | Result |
|---|---|---|---|
| capture | 5630.9 us|129.9 s | 61 passed, 0 failed |
| card_absent | 2615.8 us|77.1 s | 31 passed, 0 failed |
| card_crc_dropout | 2616.0 us|77.2 s | 29 passed, 0 failed |
| card_drift | 3951.1 us|98.4 s | 31 passed, 0 failed |
| card_eye_hunt | 2282.8 us|57.3 s | 28 passed, 0 failed |
| card_lock_loss | 5616.1 us|144.7 s | 29 passed, 0 failed |
| cells_256 | 3601.7 us|73.0 s | 27 passed, 0 failed |
| commit_mid_ping | 3283.2 us|70.9 s | 29 passed, 0 failed |
| cutoff_commit | 3283.3 us|96.1 s | 29 passed, 0 failed |
| host_stall | 9122.4 us|218.6 s | 31 passed, 0 failed |
| irq_thresholds | 2627.4 us|69.8 s | 32 passed, 0 failed |
| long_lag_max | 5202.5 us|133.3 s | 27 passed, 0 failed |
| plane_beam0_azimuth | 2283.3 us|62.5 s | 28 passed, 0 failed |
| plane_beam0_mirror | 2283.3 us|62.9 s | 28 passed, 0 failed |
| queue_reads | 2618.2 us|74.9 s | 29 passed, 0 failed |
| reset_card_clock | 3784.7 us|91.5 s | 31 passed, 0 failed |
| reset_ctl | 4492.7 us|112.0 s | 34 passed, 0 failed |
| reset_dl | 2950.0 us|87.0 s | 35 passed, 0 failed |
| reset_dl_repeat | 2666.1 us|80.4 s | 31 passed, 0 failed |
| reset_dl_run | 3411.3 us|111.2 s | 32 passed, 0 failed |
| reset_dp | 4449.2 us|115.4 s | 36 passed, 0 failed |
| reset_dp_cutoff | 4451.0 us|108.8 s | 30 passed, 0 failed |
| reset_est | 2950.7 us|85.0 s | 33 passed, 0 failed |
| reset_est_sample | 2950.6 us|85.8 s | 31 passed, 0 failed |
| reset_host | 2950.7 us|92.7 s | 32 passed, 0 failed |
| reset_pll | 4804.6 us|128.5 s | 40 passed, 0 failed |
| restart_after_dl_reset | 2618.0 us|75.4 s | 33 passed, 0 failed |
| short_pings | 2616.7 us|68.1 s | 29 passed, 0 failed |
| sound_speed_limits | 3616.1 us|93.2 s | 28 passed, 0 failed |
| window_change | 3282.0 us|85.9 s | 29 passed, 0 failed |

## Beam capture collisions and the keyed reset rotation

Run on commit 79112f6 with uncommitted changes: the case files
`capture_collisions.yaml` and `capture_dp_reset.yaml`, the `arm: again`
and `during: {arm: true}` keys of the case generator, the testbench check
that a write inside a held reset acts inside it, and the reset rotation
keyed on the source content instead of the day of the year. The RTL is
that of 79112f6. Seed 1, three jobs.

    python3 tests/tb/run_case.py tests/cases/capture_collisions.yaml

    [ 2579.509 us] wait on 0x00000004 met after 136.450 us, TIMEBASE 6125 of at most 6136
    [ 2580.289 us] read of 0x00000070 gave 0x00800001 as expected
    [ 3485.228 us] wait on 0x00000004 met after 41.830 us, TIMEBASE 8299 of at most 8312
    [ 3486.008 us] read of 0x00000070 gave 0x00200003 as expected
    [ 3815.093 us] burst of 2048 words from 0x00020000 as expected
    [ 4551.886 us] wait on 0x00000004 met after 108.270 us, TIMEBASE 10859 of at most 10872
    [ 4552.666 us] read of 0x00000070 gave 0x00200005 as expected
    simulated 4911.2 us in 102.2 s wall, 48.0 us/s, 26527357 evaluations
    51 passed, 0 failed

    python3 tests/tb/run_case.py tests/cases/capture_dp_reset.yaml

    [ 3835.753 us] reset dp
    [ 3844.783 us] aborted trailer after 24 cell records
    [ 3902.156 us] read of 0x00000004 gave 0x00000005 as expected
    [ 5772.924 us] wait on 0x00000004 met after 162.630 us, TIMEBASE 13790 of at most 13800
    [ 5773.704 us] read of 0x00000070 gave 0x00400002 as expected
    [ 6102.789 us] burst of 2048 words from 0x00020000 as expected
    simulated 6155.8 us in 154.8 s wall, 39.8 us/s, 33172084 evaluations
    36 passed, 0 failed

The first run of capture_collisions, before the testbench check of held
writes was added, gave 50 passed. The extra check is the arming inside
the clk_est reset, which the probe showed still in reset 100 ns after the
write. Every collision of *Interface* section 5 that the cases apply gave
the outcome stated there, and no word differed from the model.

Each new check was run once on a damaged copy of its generated case and
failed as listed below.

| Damage | Failure |
|---|---|
| capture_collisions, a read inside the clk_est reset before the arming, so the arming lands after it | `FAIL stim.txt line 329: write to 0x00000008 acted after the soft reset it was written inside had ended` |
| capture_collisions, word 1064 (beam 2, output 40, from ping 2) flipped in the window read after ping 3 | `FAIL stim.txt line 70: burst of 2048 words from 0x00020000: 1 words differ, the first is word 1064 at 0x000210a0` |
| capture_dp_reset, word 1000 flipped in the window read after ping 2 | `FAIL stim.txt line 36: burst of 2048 words from 0x00020000: 1 words differ, the first is word 1000 at 0x00020fa0` |

The CI set and the cases with a held write were then run on the same
sources.

    python3 -m pytest -q tests/tb

    top-level reset cases of key f7481212f19cfc6b: reset_dl_repeat, reset_dp_cutoff (TB_RESET_KEY=f7481212f19cfc6bf097d50d3883cccdd3ea11cdfda771b22646b2a10e2b99bf repeats them)
    60 passed, 18 skipped in 342.42s (0:05:42)

    TB_CASES=capture_collisions,capture_dp_reset,reset_dp,reset_dl python3 -m pytest -q tests/tb

    54 passed, 18 skipped in 319.76s (0:05:19)

reset_dp and reset_dl each gave one check more than before (37 and 36
passed), the new check on their COMMIT inside the reset.

The reset rotation was computed twice on the same tree and gave the same
key and cases. A comment line added to a case file moved the key and the
choice, and removing it restored both. With `run_case.source_files`
returning nothing, the key fails with `RuntimeError: reset rotation:
rtl/top/bf_top.sv not found`.

| Key | Reset cases |
|---|---|
| tree before the testbench change (7e960c3b...) | reset_ctl, reset_dl_run |
| same tree with a comment line added to a case file (5f60e6a5...) | reset_host, reset_ctl |
| tree of this run (f7481212...) | reset_dl_repeat, reset_dp_cutoff |
| `TB_RESET_KEY=abc` | reset_est, reset_pll |

Not run: the whole set with `TB_CASES=all`, line coverage and the netlist
smoke test. The new cases are manual and not in the CI set.

## Every case on the release RTL (commit e839a40)

The whole set was run on commit f23a2ca (RTL of e839a40, the testbench
with the collision, full-scale echo and rate changes), three cases at a
time, seed 1, while the full-size run, the coverage run and four
place-and-route runs shared the machine.

    TB_CASES=all TB_JOBS=3 python3 -m pytest -q tests/tb

    100 passed, 1 skipped in 2225.66s (0:37:05)

The 100 tests are the 33 case files (every file but full_scale) and the
self-checks of the damaged copies. The skipped test is the full-size case,
which runs only with `TB_FULL=1` (`make tb-full`). The same set had passed
on commit ded6b3a (RTL of be5ab63, before the stream FIFO change and the
three new cases), 99 passed and 1 skipped.

## Every case on the RTL of 07b5d50

The RTL of 07b5d50 registers the trailer match of the beam units, so the
trailer leaves one cycle later, and keeps each unit's copy of its shared
inputs. The whole set was run on commit 45a87e9, whose `rtl/` equals that
of 07b5d50, three cases at a time, seed 1, while four place-and-route runs
shared the machine.

    TB_CASES=all nice -n 15 make tb-test

    100 passed, 1 skipped in 1863.56s (0:31:03)

The CI set had passed on 07b5d50 itself (61 passed, 18 skipped). The
full-size run, line coverage, the netlist smoke test and the four-state
run of the records in `runs/tb/full_scale/`, `runs/coverage/` and
`runs/netlist/` are those of the RTL of e839a40 and were not repeated on
this RTL; the four-state run is part of CI.

## Every case on the RTL of release 1.1 (commit dea7ae9)

`TB_CASES=all make tb-test` ran in a worktree of dea7ae9 with its own build
folder, beside the coverage, netlist and full-size runs of the same commit
(load about 7):

    101 passed, 1 skipped in 1208.55s (0:20:08)

The skipped test is the full-size case, which `make tb-full` ran (36 min,
38 passed, `full_scale/`). The set now holds lag_ratio_steps, which is also
in the CI set. Every reset case ran, not only the two of the rotation.

## Every case on the RTL of release 1.2 (commit 40ec8cd)

`TB_CASES=all TB_JOBS=3 make tb-test` ran at commit 40ec8cd (RTL of
ccaff81) in a worktree with its own build folder, beside the coverage,
netlist and full-size runs of the same commit:

    113 passed, 1 skipped in 1257.69s (0:20:57)

The set now holds the three card-fault cases of design review S7
(card_lane_unlock, card_clock_repeat, card_drop_after_window) and the three
runs of `test_counter_checks_fail`, each of which must see a wrong
expectation fail (`card_counters.md`). The skipped test is the full-size
case, which `make tb-full` runs.

## Every case on the RTL of release 1.3 (commit 3439fec)

`TB_CASES=all make tb-test` ran at commit 3439fec (RTL of 1d7334a, with
the descriptor spacing check of `word_feed` in the descriptor feed) in a
worktree with its own build folder, beside the full-size, coverage and
placement trial runs:

    113 passed, 1 skipped in 1584.63s (0:26:24)

No run stopped on the spacing check. The skipped test is the full-size
case, which `make tb-full` ran at the same commit: 38 passed, and the
output (`full_scale/output_3439fec.txt`) equals that of 40ec8cd line for
line but for the wall time. `make tb-late-host` at the same commit gave
31 passed and the last word 1,943.960 us after the window end of ping 1
(`full_scale/late_host.txt`).

## Every case on the RTL of release 1.4 (commit fa6f784)

`TB_CASES=all python3 -m pytest -q tests/tb` ran at commit fa6f784 (RTL
of 6d3c4d2) in a worktree with its own build folder, beside `make seeds`,
the full-size run and a clean-clone `.ci/run`:

    124 passed, 1 skipped in 1420.34s (0:23:40)

The five new case files (card_seq_jump, card_seq_repeat, card_idle_slot,
card_dropout_irq and downlink_reset_cut) and the new self-checks (the seq
fault frames, the damaged counter read of card_idle_slot and the cut
downlink slot) account for the 11 tests more than release 1.3. The card
decoder's check of whole or low downlink frames stayed on through every
clk_dl reset case. The skipped test is the full-size case, which `make
tb-full` ran at the same commit (`full_scale/output_fa6f784.txt`).

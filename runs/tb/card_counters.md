# Card counter cases

Design review row S7 asked for top-level cases of the card counter rules of
specification section 3.9 that only the link unit testbench covered. Three
cases were added, with a `check` fault (bad checks on one lane for a run of
frames) in the card emulator and the model, and reads of CARD_COUNTERS and
of the card bits of STATUS whose values the model computes
(`counters` and `card_status` in a case file).

| Case | Faults | Checks |
|---|---|---|
| card_lane_unlock | four bad checks on lane 1 of card 4, on both lanes of card 6 together, on lane 0 then lane 1 of card 7, three on lane 0 of card 2 | one lock loss each for cards 4, 6 and 7, none for card 2, every failed check of a locked lane, one dropped ping each, STATUS during and after ping 0 and in ping 1, both pings bit-exact |
| card_clock_repeat | clock of card 3 stopped twice 8 samples apart, clock of card 5 stopped twice 554 samples apart | one lock loss and no check error for each card, STATUS, both pings bit-exact |
| card_drop_after_window | a bad frame of card 1 at the first sample after the window of ping 0, two bad checks of card 5 later in ping 0, a bad frame of card 2 at the last sample of the window of ping 1 | cards 1 and 5 dropped in STATUS but not flagged or counted, card 2 flagged with drop index 447 and counted, both pings bit-exact |

## Runs on the sources of this change

Each case was run with seed 1, three cases at a time, while other work
loaded the machine (load average 12 to 17). The wall times below are those
of the whole set, and the range is over every run of each case, the
slowest beside a Verilator build.

    TB_CASES=all TB_JOBS=3 python3 -m pytest -q tests/tb

    107 passed, 1 skipped in 1420.02s (0:23:40)

| Case | Simulated | Wall in the whole set | Range | Result |
|---|---|---|---|---|
| card_lane_unlock | 3795.1 us | 53.9 s | 48 to 54 s | 53 passed, 0 failed |
| card_clock_repeat | 4128.0 us | 54.9 s | 51 to 71 s | 48 passed, 0 failed |
| card_drop_after_window | 2296.5 us | 30.7 s | 28 to 46 s | 55 passed, 0 failed |

The 107 tests are the 101 of release 1.1, the three new cases and their
three self-checks. All three cases joined the CI set. card_clock_repeat is
the closest to the minute that a CI case may take. The CI set with the
three cases then ran through

    python3 -m pytest -q tests/tb -k "card_lane_unlock or card_clock_repeat or card_drop_after_window"

    3 passed, 3 skipped, 80 deselected in 331.66s (0:05:31)

in which the session ran all 15 cases of the CI set and its rotation
(reset_dl_run and reset_est), each passing, and the three self-checks were
skipped because they need `TB_CASES=all`.

The first runs of card_lane_unlock and card_clock_repeat failed with

    FAIL stim.txt line 55 (at 9100) had not run when the last trailer was read

because the testbench ends when it has read the last trailer, about 130
card samples after the window end. The last reads were moved to 66 card
samples after the window end, just past the 64 that the generator keeps
clear of the trailer.

## Planted faults

Each check was run once on a fault. The RTL faults were planted in copies
of the tree under the build folder, each built on its own. The model fault
was planted in a copy of `model/` that generated the case, which then ran
on the unchanged RTL.

| Fault | Case | First failure |
|---|---|---|
| `link_rx`: card lock from lane 0 alone (`pair_ok <= lane_locked[0] && lanes_agree`) | card_lane_unlock | `read of 0x00000090 gave 0x00020004, expected 0x00010004` |
| `link_rx`: a lock loss counted for every lane that falls | card_lane_unlock | `read of 0x00000090 gave 0x00020004, expected 0x00010004` |
| the same, card 4 reads removed | card_lane_unlock | `read of 0x00000098 gave 0x00020008, expected 0x00010008` |
| `link_rx`: a missing declaration counted while the card is unlocked | card_clock_repeat | `read of 0x0000008c gave 0x00020000, expected 0x00010000` |
| model: drops recorded up to the ping end instead of the window end | card_drop_after_window | `read of 0x00000084 gave 0x00000002, expected 0x01000002` |
| the same, counter reads at 4620 and 4800 removed | card_drop_after_window | `word 231 (trailer record 33, word 0): expected 0x30220000, got 0x30000000` |
| `drop_tracker`: window end one card sample late | card_drop_after_window | `read of 0x00000084 gave 0x01000002, expected 0x00000002` |

The per-lane count also counted one lane each of cards 4 and 7 falling
during the start-up lock, before those cards had locked. On the same fault
card_drop_after_window, which has no fault on either card, read 0x00010000
for both at 4480, and 0 for cards 0 to 3, 5 and 6. So the first failure of
card_lane_unlock on that fault came from the start-up, and the run without
the card 4 reads shows the two lanes of card 6 counted twice. The card
lock never fell at start-up, so the unchanged RTL counts nothing there, as
specification section 3.9 requires.

`tests/tb/test_top.py::test_counter_checks_fail` (with `TB_CASES=all`)
repeats one wrong expectation per case: two lock losses for card 6, two
for card 3, and a dropped ping for card 1.

## Not run

Line coverage, the netlist smoke test and the full-size case were not run
on this change. The whole set ran before the generator learnt to refuse
counter reads after a fault that precedes the first ping, a change that
leaves every committed case as it was generated.

# Protocol model runs

`make model` runs the Murphi models in `model_check/` with rumur
2025.02.02 (Debian package `rumur`), compiled with `cc -O2 -mcx16`, with
deadlock detection set to `stuck`. Each model has an `exploration bound`
rule that is enabled only in the quiet final state, so a real deadlock is
still reported.

## Results

| Model | Size explored | States | Result |
|---|---|---|---|
| commit_apply.m | 3 commits, 3 pings | 466 | No error found |
| card_link.m | 2 cards, samples 0 to 8, period 4, window 3 | 1,207 | No error found |
| commit_cycle.m | 3 copy words, 3 commits, 3 pings, 1 clk_dp and 2 clk_dl soft resets | 481,712 | No error found |

commit_apply.m and card_link.m finish in well under a second. commit_cycle.m
takes 29 s and 33 MB with `--threads 2`, far inside the five-minute limit.
`make model` leaves the thread count to rumur, which takes every hardware
thread, and the whole target took 45 s when held to two cores.

`make model` was run again on commit 60c07f8 (no model changed since):
every model reported `No error found`, commit_cycle.m with 481,712 states
in 17 s, and the whole target took 32 s.

## Seen to fail

Each model was run once on a deliberately wrong copy to show that its
checks bite.

| Copy | Change | Outcome |
|---|---|---|
| commit_apply.m | COMMIT accepted between the cut-off and the acknowledged swap | `ping uses a torn table` |
| card_link.m | trailer index overwritten by every later bad frame | `trailer index differs from the first bad frame in the window` |
| card_link.m | a dropped card stays dropped across a ping start | `zero flag differs from the dropout rule` |
| commit_cycle.m | COMMIT accepted in the same cycle as cfg_req | `copy writes a calibration bank that clk_dp uses or will swap in` |
| commit_cycle.m | table writes accepted while the copy runs | `ping runs weights torn or of another commit` |
| commit_cycle.m | inactive_bank forced to 1 on a clk_dp reset | `copy writes a calibration bank that clk_dp uses or will swap in` |
| commit_cycle.m | cfg_req answered during a clk_dp reset instead of held | `apply_done without an open cut-off` |
| commit_cycle.m | a cut-off that finds one open is answered with the applied configuration | `COMMIT starts a copy into a calibration bank that clk_dp uses or will swap in` |
| commit_cycle.m | every apply_done closes the cut-off, whatever its tag | `apply_done without an open cut-off` |
| commit_cycle.m | one-bit answer tag | `apply_done without an open cut-off` |
| commit_cycle.m | apply_timer not restarted by a repeated cut-off | `apply_done without an open cut-off` |
| commit_cycle.m | a held cut-off kept over a clk_dl reset | `cut-off while one is open` |

The third to eighth commit_cycle.m rows each remove one part of the fix
below, so every part is needed. Each wrong copy stopped within 7 s.
commit_cycle.m also has 17 `cover` statements, one per collision that it
must reach, and rumur counts a cover that is never reached as an error.
With two copy words, the copy that accepts table writes was caught only by
an unreached cover, because the COMMIT's own acknowledge holds the bus
through the first copy step and no write could reach an unread word. With
three words the table check itself fails, so the copy has three.

## What the models leave out

commit_apply.m abstracts time: the guard of its `cut-off` rule states the
assumption that the period limit puts every cut-off after the previous
swap has been acknowledged. The copy is one step, and table writes during a
copy are not modelled because they are refused with busy. Its answer still
carries a swap flag, which is the message content before the fix below,
so it checks the order of the messages and not the bank index.
card_link.m abstracts eye training into the hunting state and uses lock
and unlock runs of two frames instead of four. Neither model is cycle
accurate. The register bank's same-cycle collisions are covered by
commit_cycle.m and by its unit testbench.

## Commit and apply, cycle by cycle

commit_cycle.m steps `rtl/host/reg_bank.sv` by one clk_ctl edge per firing
of its `clk_ctl cycle` rule. The rule reads the flops as they were before
the edge and writes them at the edge, and the host access, cfg_req,
apply_done, the end of apply_timer and the domain_in_reset view are inputs
of that edge, so every combination that can meet in one cycle is explored.
The sequencer, the crossings and the clk_dp side move between edges, as in
commit_apply.m, and the clk_ctl reset is the start state, because rst_ctl
comes only from the power-on counter. The clk_ctl rule is always enabled,
so the `stuck` deadlock check cannot fire here, and deadlock is checked
instead by two liveness properties (COMMIT_BUSY always ends, every cut-off
is answered). The model follows reg_bank.sv as now written, with the fix
below, and has no switch.

```
reg_bank.sv before the fix
	Assertion failed: commit_cycle.m:386.3-70: apply_done without an open cut-off
	1 error(s) found.
reg_bank.sv now
	No error found.
	481712 states, 2544185 rules fired in 29s.
```

### Counterexamples before the fix

These were found with reg_bank.sv as first written, modelled by a second
copy of the cut-off and apply logic that has since been removed. A run
stops at its first error, so the later causes were separated in copies
with one kind of soft reset and, from cause 2 on, with cfg_req kept out
of a clk_dp reset. Each trace is the shortest found on one thread, cut
to its decisive steps. The causes are listed below.

| No. | Check that fails | Cause in reg_bank.sv as written |
|---|---|---|
| 1 | `apply_done without an open cut-off` | A cut-off that arrives while dp_in_reset is set is answered but not held open, because the dp_in_reset branch clears cutoff_busy in every cycle of the reset. If clk_dp leaves reset before the descriptor leaves clk_dl, the ping runs, its apply_done finds no open cut-off, and COMMIT is accepted between its cut-off and its ping start. |
| 2 | `ping runs weights torn or of another commit` | coef_gen toggles active_half when a descriptor with swap arrives and keeps it through a clk_dp reset, while reg_bank.sv discards that snapshot. The next ping runs the applied configuration on the discarded snapshot's weights. |
| 3 | `ping runs a calibration table torn or of another commit` | A clk_dp reset forces inactive_bank to 1, so calibration bank 0 becomes active although the applied table may be in bank 1. |
| 4 | `COMMIT starts a copy into a calibration bank that clk_dp uses or will swap in` | A clk_dl reset loses a descriptor that was answered with swap, and cutoff_busy and answered_swap stay set. The restarted schedule's cut-off is answered with the applied configuration, and its apply_done applies the lost snapshot and moves inactive_bank onto the bank that the demodulators read. |
| 5 | `ping runs weights torn or of another commit` | The same restart when the descriptor did reach clk_dp. The new cut-off comes before the old apply_done, is answered with the old configuration, and that ping runs on the new weights. |
| 6 | `apply_done without an open cut-off` | A cut-off that finds one open does not restart apply_timer, so the timer of a lost ping can end while the restarted ping is in flight. |

```
1   clk_dl leaves reset, cut-off raised
    clk_dp leaves reset                 clk_ctl still sees dp_in_reset
    clk_ctl edge, cfg_req               answer count 0, cutoff_busy stays 0
    descriptor reaches clk_dp, ping start
    clk_ctl edge, apply_done            apply_done without an open cut-off

2   COMMIT 1, copy into bank 1, eligible
    clk_ctl edge, cfg_req               answer count 1 with swap
    descriptor reaches clk_dp           active_half 0 -> 1
    clk_dp reset                        eligible, cutoff_busy, answered_swap cleared
    clk_ctl edge, cfg_req               answer count 0, no swap
    descriptor reaches clk_dp           weight half 1 holds count 1

3   COMMIT 1 into bank 1, answered with swap, ping start on bank 1
    clk_ctl edge, apply_done            applied 1, inactive_bank 0
    clk_dp reset                        inactive_bank 1, demodulators on bank 0
    clk_ctl edge, cfg_req               answer count 1, no swap
    ping start                          bank 0 holds count 0

4   COMMIT 1 into bank 1, answered count 1 with swap
    clk_dl reset                        answer lost, cutoff_busy and answered_swap stay
    restarted cut-off                   answer count 0, no swap
    ping start, apply_done              applied 1, inactive_bank 0, demodulators on bank 0
    COMMIT 2                            copy starts into bank 0
```

### Fix

The fix has three parts, all in `rtl/host/reg_bank.sv`, and the
descriptor grows from 225 to 227 bits.

1. Descriptor bit 224 names the table bank, calibration and weights alike,
   that is active from ms on. A snapshot answer names inactive_bank, and
   any other answer names the applied bank. The weight copy goes to
   inactive_bank as the calibration copy does (new output wgt_wr_bank of
   host_top), and a clk_dp reset no longer changes inactive_bank. This
   removes causes 2 and 3.
2. A cfg_req that arrives while dp_in_reset is set is held in cutoff_held
   and taken in the first cycle after the reset, and COMMIT is refused busy
   while it is held. A clk_dl reset drops it. A soft reset lasts well under
   2 us, and the sequencer waits for its answer until the ping start,
   26.7 us after the cut-off. This removes cause 1.
3. Every answer carries the next value of a two-bit tag (cfg_t.tag), which
   the sequencer puts in descriptor bits 226:225 and clk_dp returns with
   apply_done (new input apply_tag of host_top). A cut-off that finds one
   open repeats the open answer under the next tag, stays open and
   restarts apply_timer. Every apply_done applies the open answer, which
   the absolute bank makes idempotent, and only the one with the latest
   tag closes the cut-off. This removes causes 4 to 6.

The clk_dp side must match. Until it does, the design as a whole still
runs the bank toggle that caused 2 and 3.

* `rtl/demod/demod.sv` takes the bank from descriptor bit 224 at every
  descriptor and loads it at ms, instead of toggling at a descriptor with
  the bit set.
* `rtl/beam/coef_gen.sv` loads active_half from bit 224 at every
  descriptor, writes the weight RAM at {wgt_wr_bank, wgt_wr_addr}, and
  drops its active_half synchronizer to clk_ctl.
* `rtl/demod/dp_ping.sv` latches bits 226:225 at the descriptor and
  returns them with apply_done, and apply_cross in `rtl/top/bf_top.sv`
  carries these two bits to host_top.

The checks before and after the fix are compared below.

| Check | Before the fix | Now |
|---|---|---|
| No ping runs tables torn or of another commit than its label and registers | fails (2, 3, 5) | holds |
| No copy into a bank that clk_dp uses or will swap in | fails (4) | holds |
| No apply_done without an open cut-off | fails (1, 6) | holds |
| No cut-off while one is open, except after a clk_dl reset | no counterexample before the first error | holds |
| COMMIT_COUNT equals the COMMIT writes answered with status 0x00 | no counterexample before the first error | holds |
| Liveness: COMMIT_BUSY ends, every cut-off is answered | not reached | holds |
| States and time | 1,720 to the first error, under 0.1 s on one thread | 481,712, 29 s on two threads |

Larger runs also found no error: two clk_dp and two clk_dl resets
(1,063,678 states, 65 s) and four pings (760,874 states, 49 s), both on
two threads.

### The clk_dl reset and the ping schedule

The first record of this model noted that a clk_dl reset cleared the
schedule, against section 3.2 of Janus DVL beamformer: clocks and resets.
That note was wrong. `rtl/seq/sequencer.sv` already kept RUN as seen, the
next ping start, the active configuration and the ping in progress in the
timebase reset group, and reg_bank.sv keeps RUN and sends it again after
the reset, where the sequencer ignores it. Two real gaps were found on the
way and are closed in sequencer.sv.

A ping whose descriptor had already left lost its configuration in the
clk_dl reset (ready and the next_* fields were in the clk_dl group). The
downlink skipped it while clk_dp could still run it, and the schedule
moved on by the previous PERIOD. These flops are now in the timebase
group, so both sides run the ping and the schedule moves on by its
PERIOD.

A START_INDEX set with RUN cleared and set again was checked only against
the current index, so a new ping could begin within the ping in progress
and raise its cut-off before clk_dp had applied that ping, which also
breaks the rule that the ping in progress completes. Such a START_INDEX is
now late, as one whose cut-off has passed: the new ping must begin at least
TX_LENGTH + BLANKING + N + 64 samples after the start of the ping in
progress, the spacing that the PERIOD limit gives. The specification
(section 6.1) and the collision table of the interface (section 5) do not
state this rule yet.

A cut-off can therefore find the previous one open only when a clk_dl
reset lost that one's answer before its descriptor left and the host then
sets RUN again with an early START_INDEX. clk_dp holds nothing of that
ping, and the repeated answer makes the case safe. The model lets the
first cut-off after each clk_dl reset come as soon as clk_dp has started
any ping that it holds, which contains this case.

### Other findings

apply_timer ends after 4,096 clk_ctl cycles (102 us). A ping reports about
26 baseband samples (43 us) after its cut-off, and the next cut-off of the
schedule comes at least 85 samples (142 us) after it, so the timer ends a
wait only after its ping can no longer report and before the next cut-off.

eligible rises one cycle before the copy's last word is written, because
copy_done is taken from copy_read and the write follows in cal_wr_en. The
word lands at the edge that takes the earliest cut-off that can see
eligible set, so it is written before any answer leaves.

### What commit_cycle.m leaves out

The copy is three words, each carrying a calibration and a weight word,
instead of 512 weight words of which the first 128 carry calibration, and
the limit check is taken as finished when the copy ends (9 cycles against
at least 512). The register fields travel in the same flops as the label,
so `descriptor registers and label differ` can fail only in a changed
model. The demodulators and coef_gen are assumed to take their banks from
descriptors only, and no ping reads a bank between a clk_dp reset and its
first descriptor. That is the clk_dp change listed above, and the model
checks the protocol that it needs, not the clk_dp RTL.

The guards state these timing assumptions. Each cut-off comes after the
previous ping start and after clk_ctl has closed its cut-off, except the
first after a clk_dl reset, which comes after the ping start of any ping
that clk_dp holds. A ping start comes after the previous apply_done. A
clk_dp soft reset outlasts the answer path and the copy's write pipeline.
apply_timer ends only when its answer's ping can no longer report and
every earlier ping has. Host accesses are taken whenever the register bank
is idle, which is faster than host_port.sv presents them.

Not modelled: the sequencer's deadline for a late answer, a PLL lock loss
(which asserts rst_dp up to three clk_ctl cycles before dp_in_reset rises,
a window in which COMMIT is still accepted), clk_est and queue resets,
CONFIG_ERROR, the coefficient banks of the beam units, and a clk_ctl reset
after power-on. The sizes are 3 commits, 3 pings, 1 clk_dp reset and 2
clk_dl resets, and the larger runs above go one step further.

`make model` was run again on commit dea7ae9 (the RTL of release 1.1; no
model changed since 60c07f8), with rumur 2025.02.02 installed from Debian on
this machine: every model reported `No error found`, commit_cycle.m with
481,712 states in 14 s, and the whole target took 21 s.

`make model` was run again at commit e3649df (RTL of release 1.2; no model
changed since 60c07f8): every model reported `No error found`,
commit_cycle.m with 481,712 states in 12 s, and the whole target took 17 s.


`make model` was run again at commit 3439fec (RTL of release 1.3; no
model changed since 60c07f8): every model reported `No error found`,
commit_cycle.m with 481,712 states in 11 s, and the whole target took 17 s.

`make model` was run again at commit fa6f784 (RTL of release 1.4; no
model changed since 60c07f8): every model reported `No error found`,
commit_cycle.m with 481,712 states in 12 s, and the whole target took 19 s.

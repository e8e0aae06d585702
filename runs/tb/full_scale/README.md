# Full-size pings and the interrupt drain

## 1 Runs

`tests/cases/full_scale.yaml` runs five pings of 256 cells of 64 samples on
four beams, with W = 256, Ls = 64 and Ll = 512 (LAG_RATIO 3), TX_LENGTH
1,024 and BLANKING 64. PERIOD is 18,816 samples (31.36 ms), the shortest
that the host's readout rule of *Specification* section 6.2 allows,
TX_LENGTH + BLANKING + N + 1,344. The host drains the queue on interrupts
(`drain: {burst: 49, threshold: 7182}`), so QUEUE_THRESHOLD is one whole
ping and every ping is read whole in 7-record bursts once its trailer is
counted, which is the case that *Budgets* section 4.2 budgets. The echo
of a bottom at 10 m falls in cells 128 to 150. No cell saturates.

The number of pings came from a short run first. irq_thresholds simulated
2.63 ms in 58.7 s (44.8 us/s), so five pings and the start-up, 158 ms,
were expected to take about an hour. The runs below were made on a shared
machine with a load of about 13, from a copy of the checkout with its own
build folder, seed 1.

| Run | Command | Simulated | Wall | Result |
|---|---|---|---|---|
| full_scale | `make tb-full` | 157.6 ms, 45.1 us/s | 0:59:28 | 36 passed, 0 failed |
| first two pings, late host | `build/tb/obj-t16/Vtb_top --case CASE --irq-delay-us 680 +verilator+seed+1 +verilator+rand+reset+2` | 64.2 ms, 41.2 us/s | 0:25:58 | 30 passed, 0 failed |

An earlier run of the same case, made before the monitor started its word
count at the host's set-up instead of at power-on, gave the same figures
in 1:07:19. The second run takes the case folder of the first with
`pings 2` and
`expected.txt` cut after the trailer of ping 1. The host answers IRQ_N
680 us late, so it starts 0.70 ms after the end of the window, the host
figure that *Budgets* section 4.2 assumes. `make tb-late-host` now makes
this run and records it (Late host on release 1.1, below).

## 2 Per-ping figures

The testbench prints one line per ping (`tb/README.md`, section 6). Times
after the window end run from the frame of card sample 4 (mw + N) that card
0 decodes with rx_window 0. The readout runs from the CS_N fall of the read
that takes the header to the last SCK edge of the trailer. The lines of
`make tb-full` read:

    ping  window end   last cell  trailer    IRQ_N      last word  readout    to next start
          us           +us        +us        +us        +us        us         us
    0     30852.407    20.905     21.180     21.205     1263.620   1240.440   976.380
    1     62212.407    20.905     21.180     21.205     1263.640   1240.440   976.360
    2     93572.407    20.905     21.180     21.205     1263.630   1240.440   976.370
    3     124932.407   20.905     21.180     21.205     1263.620   1240.440   976.380
    4     156292.407   20.905     21.180     21.205     1263.640   1240.440   not reached
    IRQ_N fell 5 times and rose 5 times, QUEUE_LEVEL reached the threshold 5 times

and those of the late host:

    0     30852.407    20.905     21.180     21.205     1943.620   1240.440   296.380
    1     62212.407    20.905     21.180     21.205     1943.640   1240.440   not reached

The figures against the budget are compared below.

| Figure | Budget or limit | Measured |
|---|---|---|
| Last cell record ready after the window end | about 24 us (estimate) | 20.9 us, trailer 21.2 us |
| Full-ping readout, 7-record bursts at 50 MHz | 1.239 ms | 1.240 ms |
| Last trailer word after the window end, host at once | 2 ms | 1.264 ms |
| The same, host starting 0.70 ms after the window end | 2 ms | 1.944 ms (`late_host.txt`, RTL of dea7ae9) |
| Last trailer word before the next ping starts | before it | 0.976 ms before, 0.296 ms with the late host |

The readout is 1.7 us above the budget's 1.2388 ms because the host's
CS_N setup rotates through 10, 15 and 25 ns and its last SCK edge to CS_N
high is 15 ns, where the budget counts the 10 ns minimum of each, about
12 ns more in each of the 147 transactions. The IRQ_STATUS read and write
and the QUEUE_LEVEL read take the 2.0 us between the IRQ_N fall and the
start of the readout.

## 3 Interrupts at the pin

`tests/cases/irq_thresholds.yaml` (CI, about 60 s) drains the short pings
with QUEUE_THRESHOLD at 25 records, a level at which the queue rests
between two cells. IRQ_N falls on the threshold once in every window, and
the trailer arrives below the threshold, so each clear rule shows alone.
The worst delays that the monitor saw, against the bounds of
*Verification* section 1.2, were:

| Event | Bound, clk_ctl cycles | Seen |
|---|---|---|
| QUEUE_LEVEL reaches QUEUE_THRESHOLD to IRQ_N low | 2 | 1 |
| QUEUE_LEVEL below it to IRQ_N high | 2 | 1 |
| Trailer counted to IRQ_N low | 4 | 3 |
| Last SCK edge of the IRQ_STATUS write to IRQ_N high | 10 | 5 |

In full_scale the threshold and the trailer arrive in the same cycle, so
only the first two rows show there. The case passed with seeds 1 and 7.

## 4 Checks seen to fail

Each check of the drain was run once on a bad input and failed as follows.

| Bad input | Run | Failing line |
|---|---|---|
| QUEUE_THRESHOLD written as 203 while the monitor holds 175 (`test_drain_checks_fail[threshold]`) | irq_thresholds | `FAIL IRQ_N high 2 clk_ctl cycles after QUEUE_LEVEL reached 175 with QUEUE_THRESHOLD 175` |
| `level >= queue_threshold` changed to `>` in a copy of `rtl/host/reg_bank.sv`, by hand | irq_thresholds | the same line |
| Host answering IRQ_N 2.1 ms late (`test_drain_checks_fail[late_host]`) | irq_thresholds | `FAIL ping 0: last record word 2137.459 us after the end of the receive window, more than 2 ms`, and `last record word read after the next ping started` for pings 1 and 2 |
| A timed command in a drained case (`test_drain_line_refused`) | irq_thresholds | `timed commands are not run by the interrupt drain` |

The `>` copy passed with a threshold of 24 records, where QUEUE_LEVEL runs
through the threshold word by word within one cycle. The threshold of the
case was moved to 25 records for that reason.

## 5 Findings and what was not checked

The runs above saw QUEUE_LEVEL count the words of a record one by one as
they were written (173, 24 records and 5 words, in the damaged threshold
run), against *Specification* section 9 and *Interface* section 1.6. The
queue now publishes whole records through a record count (*Clocks and
resets* section 2.5), and the run of section 6 is on that RTL.

Not checked: the element bus load, the beam unit and autocorrelator rates
of the full-length runs; a full-scale echo that drives the beam clamp at
full size; a host that reads during the window at full size; seeds other
than 1 for full_scale; IRQ bits 2 to 5 at the pin in a drained run.

## 6 Run on the RTL of commit 4ed1667

full_scale was run again on the RTL of commit 4ed1667, which adds the
whole-record queue, the later CS_N stage, the CORDIC scaling, the capture
start rule and registers and the link fixes to the RTL of the runs above.
It ran in a clean worktree with two build jobs while four place-and-route
runs shared the machine.

    python3 tests/tb/run_case.py tests/cases/full_scale.yaml --timeout-s 7200 --jobs 2

    ping  window end   last cell  trailer    IRQ_N      last word  readout    to next start
          us           +us        +us        +us        +us        us         us
    0     30852.407    21.255     21.505     21.530     1263.945   1240.440   976.055
    1     62212.407    21.255     21.505     21.530     1263.965   1240.440   976.035
    2     93572.407    21.255     21.505     21.530     1263.955   1240.440   976.045
    3     124932.407   21.255     21.505     21.530     1263.945   1240.440   976.055
    4     156292.407   21.280     21.530     21.555     1263.990   1240.440   not reached
    IRQ_N fell 5 times and rose 5 times, QUEUE_LEVEL reached the threshold 5 times
    simulated 157558.0 us in 3773.1 s wall, 41.8 us/s, 844436063 evaluations
    36 passed, 0 failed

Every ping was bit-exact and its last record word reached the pins
1.264 ms after the end of its receive window, 0.976 ms before the next
ping started. The last cell record is ready 21.3 us after the window end,
0.4 us later than in the runs above, because the CORDIC now takes up to 24
more cycles per cell. The late-host run of section 3 was not repeated on
this RTL. The RTL changed once more after 4ed1667 (commit 892b350: the
capture buffer's stream register stage and the hunting lane's decision),
which this case does not exercise beyond the lane hunt at start-up, and
full_scale was not run again on it.

## Release RTL (commit e839a40)

`make tb-full` ran full_scale with the rate counters on the RTL of
e839a40 and the testbench of commit 14942e8, whose full-size test keeps the
run's output (`output_e839a40.txt`), seed 1, in 1:00:06 on a shared
machine. An earlier run on the same RTL passed as well (1:03:54) but kept
no output. Every ping was bit-exact, 38 checks passed and none failed.

    ping  window end   last cell  trailer    IRQ_N      last word  readout    to next start
          us           +us        +us        +us        +us        us         us
    0     30852.407    21.255     21.505     21.530     1263.960   1240.440   976.040
    4     156292.407   21.280     21.530     21.555     1263.980   1240.440   not reached

The last word of every ping reached the pins 1.264 ms after its window
end, within the 2 ms of the requirement, and the rates stayed within
*Budgets* section 2 (`runs/tb/rates.md`): element bus load 0.640, 128.00
beam cycles per output every 200.00 cycles, 29.12 to 29.45 autocorrelator
cycles per sample against 133.3.

## Release 1.1 (commit dea7ae9)

`make tb-full` ran full_scale with the rate counters on the RTL of dea7ae9,
seed 1, in 36:05 on a machine shared with three other simulations, and
kept its output (`output_dea7ae9.txt`). Every ping was bit-exact, 38 checks
passed and none failed.

    ping  window end   last cell  trailer    IRQ_N      last word  readout    to next start
          us           +us        +us        +us        +us        us         us
    0     30852.407    21.255     21.505     21.530     1263.960   1240.440   976.040
    4     156292.407   21.280     21.530     21.555     1263.980   1240.440   not reached

The figures are those of e839a40 to the nanosecond. The word trains delay
the header and trailer inside the beam unit by about ten clk_dp cycles,
which the trailer's 450-cycle lead and the readout rule absorb, so the last
word of every ping still reaches the pins 1.264 ms after its window end.
The rates are unchanged: element bus load 0.64000, 128.00 beam cycles per
output every 200.00 cycles, 29.12 to 29.45 autocorrelator cycles per
sample against 133.3.

## Late host on release 1.1 (commit ca8a4de)

`make tb-late-host` runs `tests/tb/late_host.py`, which generates
full_scale, sets `pings 2` in `stim.txt`, cuts `expected.txt` before the
header of ping 2 and runs the testbench with the host answering IRQ_N
680 us late, seed 1. It writes `late_host.txt` with the commit of the
checkout and whether `rtl/`, `tb/` or the file list differ from it, the
command, the per-ping lines and the worst last-word time, and fails on a
failed check, a missing figure line or a last word later than 2 ms. A run
that ends without a verdict is recorded as failed.

It ran at commit ca8a4de, whose RTL is that of dea7ae9, in 888 s (72.3
us/s) beside other simulations on a shared machine. Both pings were
bit-exact, and 31 checks passed and none failed.

    ping  window end   last cell  trailer    IRQ_N      last word  readout    to next start
          us           +us        +us        +us        +us        us         us
    0     30852.407    21.255     21.505     21.530     1943.960   1240.440   296.040
    1     62212.407    21.255     21.505     21.530     1943.955   1240.440   not reached

The last word of each ping reached the pins 1.944 ms after its window end,
56 us inside the 2 ms, and 0.296 ms before the next ping started. The
figures are those of the host answering at once (Release 1.1 above) plus
680 us to the nanosecond. They are about 0.3 us later than the late-host
run of section 1, as the last cell record has been since the CORDIC
scaling (section 6). Only two pings are run, so a host that falls behind
over many pings is not covered.


## Release 1.2 (commit 40ec8cd)

`make tb-full` ran full_scale with the rate counters at commit 40ec8cd
(RTL of ccaff81, release 1.2), seed 1, in 34:33 beside the other release
checks, and kept its output (`output_40ec8cd.txt`). Every ping was
bit-exact, 38 checks passed and none failed.

    ping  window end   last cell  trailer    IRQ_N      last word  readout    to next start
          us           +us        +us        +us        +us        us         us
    0     30852.407    21.255     21.505     21.530     1263.960   1240.440   976.040
    4     156292.407   21.280     21.530     21.555     1263.980   1240.440   not reached

The figures and the rates equal those of release 1.1: the last word of
every ping 1.264 ms after its window end, element bus load 0.64000, 128.00
beam cycles per output every 200.00 cycles, and 29.12 to 29.45
autocorrelator cycles per sample against 133.3. `make tb-late-host` at the
same commit, in 805 s, gave 31 passed and the last word 1.944 ms after
each of the two window ends (`late_host.txt`), the figures of release 1.1.

## Release 1.4 (commit fa6f784)

`make tb-full` ran full_scale with the rate counters at commit fa6f784
(RTL of 6d3c4d2, release 1.4), seed 1, in 37:38 beside the other release
checks, and kept its output (`output_fa6f784.txt`). Every ping was
bit-exact, 38 checks passed and none failed.

    ping  window end   last cell  trailer    IRQ_N      last word  readout    to next start
          us           +us        +us        +us        +us        us         us
    0     30852.407    21.255     21.505     21.530     1263.960   1240.440   976.040
    4     156292.407   21.280     21.530     21.555     1263.980   1240.440   not reached

The output equals that of release 1.3 (`output_3439fec.txt`) line for line
but for the wall time and the count of downlink slots held low, which the
card decoder now prints (0 on every card). `make tb-late-host` at the same
commit, in 850 s of simulation, gave 31 passed and the last word 1.944 ms
after each of the two window ends (`late_host.txt`).

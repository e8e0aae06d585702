# Line coverage of the RTL

Every case of `tests/cases/` was run through the top-level testbench built
with Verilator line coverage (`COVERAGE=1`, `--coverage-line`), and the
data were merged with `verilator_coverage`. `tests/tb/coverage.py` counts a
source line of `rtl/` as coverable when a line or branch point of Verilator
spans it, and as covered when one such point has a count above zero. A line
is covered when any instance of its module reaches it.

    python3 tests/tb/coverage.py all --seed 2 --jobs 2 --uncovered

Verilator 5.046, RTL of commit 7b86103. The 16 cases took 694 s of wall
clock at two cases at a time, after a build of 165 s. Every case passed.
The full output is `report_all.txt`, and the CI set alone, merged from the
same data, is `report_ci.txt`.

## Result

The totals are listed below. The target is 90 % of the RTL's lines.

| Set | Cases | Lines | Covered | Line coverage |
|---|---|---|---|---|
| CI (short_pings, card_crc_dropout, commit_mid_ping, reset_dp) | 4 | 2,648 | 2,505 | 94.6 % |
| every case file | 16 | 2,648 | 2,519 | 95.1 % |

The files below 99 % over every case are listed with the cause of their
uncovered lines.

| File | Lines | Covered | Uncovered lines and cause |
|---|---|---|---|
| rtl/est/capture_buffer.sv | 78 | 59.0 % | no top-level case arms the beam capture (a listed open item). The buffer has its own unit testbench |
| rtl/est/result_writer.sv | 126 | 89.7 % | a beam stream reset while a header or trailer is collected, and a ping dropped for lack of queue room. No case fills the queue |
| rtl/host/host_port.sv | 137 | 89.8 % | the error log of a fetched-ahead word and of an unknown command. The host model sends neither |
| rtl/link/link_lane.sv | 240 | 92.5 % | a sequence break while hunting, a hunt that finds no offset and a training run that finds no eye. No case narrows the eye or breaks a lane's sequence |
| rtl/host/reg_bank.sv | 386 | 93.3 % | the unmapped, misaligned, read-only, busy and refused statuses other than those of the reset cases, table reads, a late START_INDEX and a rejected snapshot. The host unit testbench drives them |
| rtl/seq/sequencer.sv | 152 | 95.4 % | RUN cleared, and RUN cleared and set within a ping. No case clears RUN |
| rtl/beam/coef_gen.sv | 116 | 96.6 % | the body of `quarter_index`, although its callers in a clocked block run. The same shows for `clamp` in demod.sv. This looks like a counting artefact of functions in Verilator and was not investigated further |
| rtl/host/qspi_front.sv | 87 | 97.7 % | an unknown command |
| rtl/beam/beam_unit.sv | 134 | 97.8 % | a lost trailer (the aborted trailer of a beam unit) and the default state, which only `tests/unit/beam/` reaches |
| rtl/est/result_queue.sv | 55 | 98.2 % | PINGS_DROPPED saturating |
| rtl/demod/demod.sv | 213 | 98.6 % | the body of `clamp` (see coef_gen.sv) |

The CI set alone leaves 14 more lines uncovered than every case together.

## Limits of the figure

* Verilator counts statement blocks and branches. Continuous assignments
  and instances carry no point, so `est_top.sv`, `host_top.sv`,
  `seq_top.sv`, `bf_clocks.sv` and the packages have no coverable line,
  and the structural part of `bf_top.sv` is not counted.
* `bf_io_check.sv` is not part of `bf_top` and has no coverable line. The
  `ifdef SYNTHESIS` bodies of `beam_cells.sv`, `beam_mult.sv` and
  `beam_ram.sv` are not compiled in simulation.
* Combinational blocks are evaluated once when the model settles, so a
  line of an `always_comb` block counts as covered even when no case
  makes it matter.
* Only line coverage is measured, no toggle, branch-condition or FSM
  coverage.

## Seed 1 fails in the coverage build

The runs use seed 2. With seed 1, the seed of CI, the coverage build stops
at 0.54 us, on the first clk_dp edge:

    [537500] %Fatal: link_lane.sv:272: Assertion failed in TOP.tb_top.dut.card[1].link.lane[1].receiver: link_lane: pulse_busy differs from the pulse count

The assertion in `link_lane.sv` is evaluated whenever its rst_dp reads 0.
rst_dp comes from a `reset_sync` whose flops start from the random initial
state, and Verilator gives the reset input, high from time zero, no edge.
On the first clk_dp edge the chain is set, but the lane's assertion samples
the random value it held before, and the pulse counter it checks is random
too. Whether that fails depends only on the initial state, so every case
fails the same way at seed 1 in this build. Seeds 2 and 3 pass. The plain
build that CI uses fails short_pings the same way at seed 1 on the same
commit (run for this record, `run_case.py tests/cases/short_pings.yaml`),
so the CI cases fail there too. The assertion must be held off until its
reset has been seen once. This is listed as a known issue, and the
coverage must be run again at seed 1 once the assertion is fixed.

## Run on the RTL of commit 4ed1667

Every case file but full_scale (30 cases) was run again with seed 1 on the
RTL of commit 4ed1667, which adds the capture case, the reset and review
cases and the RTL changes of the capture buffer, the queue, the CORDIC and
the link receiver. full_scale is left out of `all`, as it is of
`TB_CASES=all`, because it takes over an hour in the coverage build. Every
case passed, and `report_all.txt` and `report_ci.txt` now hold this run.

    make coverage
    python3 tests/tb/coverage.py all --merge-only
    python3 tests/tb/coverage.py ci --merge-only

| Set | Cases | Lines | Covered | Line coverage |
|---|---|---|---|---|
| CI, without the two rotated reset cases | 8 | 2,838 | 2,721 | 95.9 % |
| every case file but full_scale | 30 | 2,838 | 2,749 | 96.9 % |

The least covered files are now the capture buffer (86.4 %: an arming
during a capture, a clk_dp reset during a capture and the lost trailer
cases, which only its unit testbench reaches) and the host port (89.8 %,
as above). The seed 1 failure of the first run is gone, because the lane
assertions start after the first reset. The RTL changed once more after
4ed1667 (commit 892b350), and coverage was not run again on it.

## Run on the RTL of commit e839a40

`make coverage` ran every case file but full_scale (33 cases, with the
capture collisions, the clk_dp reset during a capture and the full-scale
echo) with seed 1 on the RTL of commit e839a40, the release RTL. Every
case passed, in 1,829 s at two cases at a time. `report_all.txt` and
`report_ci.txt` now hold this run.

| Set | Cases | Lines | Covered | Line coverage |
|---|---|---|---|---|
| CI, without the two rotated reset cases | 9 | 2,708 | 2,611 | 96.4 % |
| every case file but full_scale | 33 | 2,708 | 2,646 | 97.7 % |

The capture buffer is at 99.1 % with the top-level collision cases. The least covered file is the host port (89.8 %, as above), then
the result writer (90.9 %). The demodulator has fewer coverable lines
than before (176), because its datapath registers lost their reset.

## Run on the RTL of release 1.1 (commit dea7ae9)

`make coverage` (every case file but full_scale, 34 cases, seed 1, two at a
time) ran on the RTL of dea7ae9 in 930 s of wall clock after its build, and
every case passed. The output is `report_dea7ae9.txt`; it was run without
`--uncovered`, so no CI-set figure and no list of uncovered lines were
made for this RTL.

| Set | Lines | Covered | Line coverage |
|---|---|---|---|
| every case file but full_scale | 2,790 | 2,728 | 97.8 % |

The least covered files are again the host port (89.8 %) and the result
writer (90.9 %), for the causes given above. beam_unit.sv is at 98.3 % with
the word-train RAMs.

## Records of make coverage

`make coverage` runs `tests/tb/coverage.py all --jobs 2 --record
runs/coverage`, which writes two files from one merged data file, so the
list and the percentage always come from the same run. Both are generated
and carry the name of their generator in their first lines.

| File | Contents |
|---|---|
| `report.txt` | lines, covered lines and percentage of every file of `rtl/`, and the total |
| `uncovered.txt` | every uncovered line as `file:line` with its source text, in file order |

Each file starts with the commit of the checkout and whether `rtl/`, `tb/`
or the file list differ from it, the seed, the count of cases that passed,
the case list and the total, and ends with the verdict of the script and
any failure. A run that stops before its figures (a missing tool, a case
name without a file, a failed build or merge) writes both files with the
cause and no figures, so an old list is never left standing beside a new
failure. The count of listed lines must equal the uncovered lines of the
total, or the run fails.

The files `report_all.txt`, `report_ci.txt` and `report_dea7ae9.txt` are
console output kept from the runs above and are not written by the
target.

## Run with the records (commit ca8a4de, RTL of dea7ae9)

`make coverage` ran at commit ca8a4de, whose RTL and testbench are those
of dea7ae9, with seed 1 and two cases at a time, in 999 s of wall clock
beside other simulations, with the coverage build already in place. All
34 cases passed, and the figures equal those of the release 1.1 run
above.

| Set | Lines | Covered | Uncovered | Line coverage |
|---|---|---|---|---|
| every case file but full_scale | 2,790 | 2,728 | 62 | 97.8 % |

`uncovered.txt` lists the 62 lines, which fall in the files below.

| File | Uncovered | Lines and cause |
|---|---|---|
| rtl/host/host_port.sv | 14 | 262 to 276, the error log of a fetched-ahead word and the stray access. The host model sends neither |
| rtl/est/result_writer.sv | 12 | a beam stream reset while a header or trailer is collected, the abort paths, and the `default` arm |
| rtl/host/reg_bank.sv | 10 | a misaligned access, a table write during a copy, a write to the queue window, a calibration table read, a rejected snapshot (694 to 696) and the `default` arm |
| rtl/link/link_lane.sv | 6 | a hunt that finds no offset (472 to 475) and the `default` arm of the step machine |
| rtl/beam/coef_gen.sv | 4 | the body of `quarter_index` (see the first run) |
| rtl/seq/sequencer.sv | 4 | a late or early restart (153 to 155) and RUN cleared at a ping start (161) |
| rtl/beam/beam_unit.sv | 3 | the aborted trailer of a beam unit |
| rtl/demod/demod.sv | 3 | the body of `clamp` |
| rtl/est/acorr.sv | 3 | a ping end without a trailer (166) and the `default` arms of its two state machines |
| rtl/est/capture_buffer.sv, rtl/est/phase_cordic.sv | 1 each | the `default` arm |
| rtl/est/result_queue.sv | 1 | PINGS_DROPPED saturating |

No CI-set figure was made for this run.

## Run on the RTL of release 1.2 (commit 40ec8cd)

`make coverage` ran at commit 40ec8cd, whose RTL is that of ccaff81
(release 1.2), with seed 1 and two cases at a time, in 957 s of wall clock
beside the other release checks. All 37 cases passed, the three card-fault
cases of design review S7 included.

| Set | Lines | Covered | Uncovered | Line coverage |
|---|---|---|---|---|
| every case file but full_scale | 2,800 | 2,738 | 62 | 97.8 % |

The ten lines added by the word-train rule are all covered, and the 62
uncovered lines are those of the table above, with the line numbers of
`beam_unit.sv` moved (`report.txt`, `uncovered.txt`). No CI-set figure was
made for this run.


## Release 1.4

`make coverage` ran at commit fa6f784, whose RTL is that of 6d3c4d2
(release 1.4), with seed 1 and two cases at a time, in 1,074 s of wall
clock beside the other release checks. All 42 cases passed, the five new
case files of the lane index rule, the dropout interrupt and the clk_dl
reset included.

| Set | Lines | Covered | Uncovered | Line coverage |
|---|---|---|---|---|
| every case file but full_scale | 2,817 | 2,754 | 63 | 97.8 % |

The uncovered lines are listed with their source text in `uncovered.txt`.
No CI-set figure was made for this run.

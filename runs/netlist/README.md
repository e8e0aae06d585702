# Netlist smoke test

The synthesized netlist of `bf_top` was built into the top-level testbench
in Verilator and run through short_pings. It passes with the same checks
as the RTL: every one of the 714 result words of the three pings equals
`expected.txt`.

    python3 tests/netlist/run.py tests/cases/short_pings.yaml

Yosys 0.69, Verilator 5.046, RTL of commit 7b86103, seed 1. The netlist is
synthesized as in the flow (`synth_ecp5 -nowidelut`) but with
`TRAIN_FRAMES` = 16, the value of the testbench build.

## Build and run times

A piece was measured first. `host_top` alone synthesized to 3,860 cells in
16 s and built in Verilator in 76 s on one job. The whole top has 20 times
as many cells, which forecast about 25 minutes of build, so the whole top
was built and no cut of the design was needed. The figures of the passing
run are listed below.

| Step | Figure |
|---|---|
| Synthesis | 325 s, 76,472 cells |
| Netlist (`write_verilog -noattr`) | 52 MB, 1,012,033 lines |
| Verilator build, 2 jobs, `-O1` | 985 s (elaboration 22 s, conversion 267 s, C++ 670 s), 3.4 GB |
| Run of short_pings | 2,617 us simulated in 357 s, 7.3 us/s |
| RTL run of the same case, coverage build | 2,618 us in 73 s, 35.8 us/s |

Synthesis, build and run took 28 minutes of wall clock on a loaded machine.

## Result

    [   27.310 us] PLL locked and every domain out of reset
    [   37.120 us] commit 1 accepted
    [ 1835.186 us] ping 0 header read (record 0)
    [ 1948.146 us] ping 0 matched, 238 words so far
    [ 2169.101 us] ping 1 header read (record 34)
    [ 2282.221 us] ping 1 matched, 476 words so far
    [ 2500.546 us] ping 2 header read (record 68)
    [ 2616.161 us] ping 2 matched, 714 words so far
    [ 2616.941 us] ERROR_COUNT 0 as expected
    29 passed, 0 failed

The RTL run of the same case also ends with `29 passed, 0 failed`. Every
lane trained to tap 63, and every card decoded its downlink fields against
the ping headers (2,123 field checks each).

## Cell models

`cells_sim.v` and `simcells.v` of the installed Yosys are read in place.
Yosys 0.69 has DP16KD only as a black box (ports and parameters) and
MULT18X18D not at all, so the project models them in
`tests/netlist/dp16kd.sv` and `tests/netlist/mult18x18d.sv`. Each covers the
settings that the netlist uses, listed below, and stops the run on any
other.

| Cell | Cells | Setting |
|---|---|---|
| DP16KD | 33 | 36-bit, write on A and read on B, no output register, asynchronous reset |
| DP16KD | 24 | 36-bit, output register, synchronous reset (`beam_ram`, placed by hand) |
| DP16KD | 11 | 18-bit, read before write, asynchronous reset |
| DP16KD | 32 | 1-bit, read before write, asynchronous reset |
| MULT18X18D | 50 | input and output registers on CLK0 (`beam_mult`, placed by hand) |
| MULT18X18D | 32 | no register |

Three DP16KD cells carry INITVAL contents (the sine table and the two
shadow tables). The model reads INITVAL_xx as 16 words of 18 bits at a
stride of 20 bits, which the sine table of the netlist confirms, and keeps
a 36-bit word as two such words, low half first, which the calibration
table's 0x4000_0000 entries confirm.

## Run that failed

Before the DP16KD model existed, the same netlist was run with the black
box of `cells_sim.v`. The run failed, which shows that the test sees a
data path without working EBR.

    [ 5706.667 us] FAIL time-out at 5706.667 us
    simulated 5706.7 us in 360.1 s wall, 15.8 us/s, 30718243 evaluations
    1 passed, 1 failed

The host, the commit, the sequencer, the downlinks and lane training all
worked, but no result word was ever read.

## Run on the release RTL (commit e839a40)

`make netlist-smoke` synthesized the RTL of e839a40 (the registered
demodulator multipliers, the split history RAMs and the stream FIFO flag
of the release) in 332 s and built the model in 965 s. The first build
stopped on the testbench's reset probes, which read `dut.resets` and
`dut.card[k].link` by hierarchy; the flat netlist keeps them only under
escaped names, so `tb/tb_top.sv` now reads those names when `NETLIST` is
defined, and leaves the rate counters and queue probes of the full-size
run out. short_pings then passed, 30 passed and 0 failed, in 342 s of
simulation, and again in 629 s on commit f23a2ca with the netlist and the
model reported up to date.

## Not covered

* The models are written from the netlist's use of the cells and the
  sysMEM and sysDSP behaviour as understood, not from a vendor model. A
  fault shared by a model and the hand-placed bodies of `beam_ram.sv` and
  `beam_mult.sv` (the `ifdef SYNTHESIS` branches, which no RTL run
  compiles) would not show. The pass shows that the hand-placed cells and
  the model agree with the RTL behaviour on this case.
* Only short_pings was run on the netlist, at seed 1.
* The netlist is not simulated four-state. TRELLIS_FF of `cells_sim.v`
  starts every flop at its reset value, so the random initial state of the
  RTL runs does not apply, and the netlist has no timing.
* Verilator reports one combinational loop (UNOPTFLAT through
  `generator.sound_raw` and `beam[3].unit.pending_desc`), which comes from
  the flattening of vectors and slows the model only.
* The flow's netlist has `TRAIN_FRAMES` = 64 and was not simulated.

## Run on the RTL of release 1.1 (commit dea7ae9)

`make netlist-smoke` synthesized the RTL of dea7ae9 (164 s), built the
netlist testbench (553 s, on a machine loaded by three other simulations)
and ran short_pings on it: 2,617.5 us simulated in 239 s, 30 passed, 0
failed.

## Run on the RTL of release 1.2 (commit 40ec8cd)

`make netlist-smoke` at commit 40ec8cd (RTL of ccaff81) synthesized the
RTL (165 s), built the netlist testbench (551 s, beside the other release
checks) and ran short_pings on it in 232 s: 30 passed, 0 failed.


## Run on the RTL of release 1.3 (commit 3439fec)

`make netlist-smoke` at commit 3439fec (RTL of 1d7334a) synthesized the
RTL (157 s), built the netlist testbench (555 s) and ran short_pings on it
in 235 s: 30 passed, 0 failed. The descriptor spacing check is a
simulation construct and is not in the netlist.

## Run on the RTL of release 1.4 (commit fa6f784)

`make netlist-smoke` at commit fa6f784 (RTL of 6d3c4d2) synthesized the
RTL (175 s), built the netlist testbench (533 s, beside the other release
checks) and ran short_pings on it in 233 s: 30 passed, 0 failed. The new
downlink check of the card decoder was on.

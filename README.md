# Janus DVL beamformer

FPGA image of a 128-element broadband Janus Doppler velocity log
beamformer for the LFE5U-85F, speed grade 8, CABGA554. Eight receiver
cards feed 307.2 Mb/s LVDS links under forwarded clocks; the fabric
demodulates every element, forms four beams tilted 30 degrees along the
array diagonals and reduces each beam to up to 256 range cells of lag-pair
autocorrelations, which the host reads over a 50 MHz QSPI target. The RTL
is SystemVerilog and is matched bit for bit by a Python model.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, clocks and resets, budgets, pin and bank plan, RTL structure, design review, verification plan, reference model |
| `rtl/` | the design: `top/`, `link/`, `demod/`, `beam/`, `est/`, `host/`, `seq/`, `common/`, generated `tables/` |
| `constraints/` | the frozen board pinout `bf_top.lpf` |
| `model/` | the bit-exact model `bfmodel`, its scene and the host velocity computation |
| `model_check/` | Murphi models of the commit protocol and the card link rules |
| `tb/` | the Verilator top-level testbench (card emulators, QSPI host) |
| `tests/` | model tests, unit testbenches, top-level cases (`tests/cases/`), planted faults |
| `flow/` | Yosys and nextpnr scripts, report checkers |
| `runs/` | run records with the tools' figures |

## Test command

    make ci

`make ci` lints the RTL with Verilator, Yosys `read_slang` and Icarus
`-g2012`, checks the generated tables, runs the model tests, the
four-state Icarus run of `bf_top`, every unit testbench and the short
top-level testbench cases against the model,
synthesizes the whole design and packs it for the device. `.ci/run`
installs the Python packages and runs it. The tools themselves (Yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus) are taken from the machine.

Outside CI:

| Command | Runs |
|---|---|
| `make full` | full-device synthesis, place and route on the committed seed (2, in the seed folder that `make seeds` shares), timing and hold of every clock, routed crossings, utilization, bitstream, placement picture; figures into `runs/full_device/` |
| `make seeds` | the committed seed and three others side by side |
| `make ooc UNIT=... FREQ=...` | one unit out of context |
| `make model` | the Murphi models (needs the `rumur` package) |
| `TB_CASES=all make tb-test` | every top-level case but the full-size one |
| `make tb-full` | the full-size pings of `tests/cases/full_scale.yaml`, drained on interrupts, with the readout latency of every ping (about an hour; record in `runs/tb/full_scale/`) |
| `make coverage` | line coverage of `rtl/` over every case file but the full-size one, at least 90 % (`tests/tb/coverage.py`) |
| `make netlist-smoke` | short_pings on the synthesized netlist with the Yosys ECP5 cell models (`tests/netlist/run.py`) |

## Status

Every figure below names the commit or the run record it comes from. The
RTL was last changed in commit 892b350. The CI set of top-level cases and
every unit testbench passed on it in `.ci/run` from a clean clone;
every top-level case passed on it with `TB_CASES=all` (97 tests,
`runs/tb/`). The full-size run, the line coverage and the netlist smoke
test are from earlier commits, as each row says.

### Met

| Item | Evidence |
|---|---|
| Whole function at full width: 8 card links, 128 elements, 4 beams, 256 cells, result queue, beam capture buffer, QSPI host port, sequencer and downlinks | `rtl/`, `runs/tb/` |
| RTL matches the model bit for bit on every ping record, header and trailer, and on the capture window, including a mid-ping commit, a commit at the cut-off, card dropouts, an absent card, drifting card clocks with narrow eyes, lock loss and rejoin, a host stall with a whole ping dropped, 256 cells, the longest lag and window | `runs/tb/` |
| Every reset and loss alone in mid-traffic (clk_ctl by reconfiguration, clk_dp, clk_est, clk_dl, queue, a card's capture domain by a clock stop, PLL lock loss), each with a host access whose first SCK edge is checked to fall in the first clk_ctl cycle after the reset | `tests/cases/reset_*.yaml`, `runs/tb/resets.md` |
| Full-size pings (256 cells, 4 beams, W = 256, Ll = 512) bit-exact and read within 2 ms of the window end at 50 MHz in 7-record bursts, drained on interrupts: 1.264 ms after the window end in every ping on the RTL of 4ed1667, and 1.944 ms on an earlier RTL with the host starting 0.70 ms late; the last cell record is ready 21.3 us after the window | `runs/tb/full_scale/` |
| Queue-threshold and ping-complete interrupts set and cleared at their stated levels, checked at the IRQ_N pin | `tests/cases/irq_thresholds.yaml` (CI) |
| Mirror azimuth at least 30 dB down from 1300 to 1700 m/s, and the wrong rotation sign fails | `tests/model/test_planewave.py`, planted fault 4 in `tests/mutants/table.csv` |
| Cell phase within 1 LSB of atan2 for every nonzero sum from 2^0 to 2^45, small sums scaled up (*Specification* section 7.3); without the upward shift the check fails | `tests/model/test_cordic.py`, RTL against the model in `tests/unit/est/` |
| Velocity error statistics from the scene (400 pings), with the weak-echo end of the window | `runs/velocity/` |
| Frozen pinout, every port on its pin with its I/O standard, card clocks on dedicated PCLKT routing | `runs/pinout/`, `doc/pinout.rst` |
| Every unit closes out of context a third above its clock | `runs/ooc_*/` |
| On the full device every clock but clk_dp meets its target with hold on every routed seed of the RTL of 892b350, every global routed and every crossing within its bound | `runs/full_device/` |
| Hold analysed by nextpnr on every clock and reported per clock, with a self-test that must fail on a design built to violate hold | `flow/timing_report.py`, `make hold-selftest` (CI) |
| Every clock crossing listed, and every routed crossing endpoint matched to a row of the crossing table and within its bound | `flow/crossing_check.py`, `runs/full_device/crossings.txt` |
| Commit protocol and card link rules model-checked, including a cycle model of the register bank | `runs/model_check/` |
| CI: three-tool lint, model tests, unit testbenches, short top-level cases (drifting card clocks, check errors and a dropout, an absent card, a host stall, stray accesses, a beam capture, the interrupts, and two reset cases a day in rotation), four-state run, hold self-test, synthesis, packing, planted faults | `make ci` |
| Line coverage of `rtl/` at least 90 %: 96.9 % over every case file but the full-size one, 95.9 % over the CI set (seed 1, RTL of 4ed1667) | `runs/coverage/` |
| Four-state Icarus run of `bf_top`: no control output X or Z in 40 us after the reset sequence, and two planted reset faults caught | `runs/fourstate/`, `make fourstate` (CI) |
| Netlist smoke test: short_pings on the synthesized netlist of the whole top (`TRAIN_FRAMES` = 16), every word equal to the model, with project models of DP16KD and MULT18X18D beside the Yosys cell models (RTL of 7b86103) | `runs/netlist/`, `make netlist-smoke` |
| Design review of the plan, of the changed plan and of the capture buffer and recovery rules, every row with its fix and test | `doc/design_review.rst` |

### Open

| Item | State |
|---|---|
| clk_dp at 120 MHz on the committed seed and one of three others | not met, a listed miss after five routed attempts: each netlist met 120 MHz on at most one seed (best 123.78 MHz, seed 3 of e520fda). On the RTL of 892b350 the best routed figure is 113.47 MHz (seed 2, now the committed seed), seeds 1 and 4 stall in routing, and the limit is a card demodulator multiplier used without its own registers, whose registers HeAP places 25 rows away (`runs/full_device/`) |
| Hold margin against clock skew | nextpnr-ecp5 0.11.1 times the primary clock network without insertion delay or skew, and the margin left for that skew (0.327 to 0.407 ns) is not compared with a data sheet figure. The hold of the downlink outputs at the card is not budgeted (*Clocks and resets* section 1.4) |
| Full-length datapath rates (element bus load 0.64, 128 of 200 beam unit cycles, autocorrelator within 133 cycles per sample) | not measured; `make tb-full` measures the readout and its latency only |
| Crossing bounds | the DELAYF control bound (row 5) is open and nextpnr reports no SCK insertion delay, so row 31 is held to a bound that assumes the QSPI budget's figure |
| QSPI budget | routed pad and fabric delays of the data, enable, input and CS_N paths are in `runs/full_device/`; the SCK insertion delay stays assumed |
| Beam capture at the top level | an arming during a capture, two armings before one header, an arming during a clk_est reset, a clk_dp reset during a capture and a lost trailer with a capture armed are tested in `tests/unit/capture/` only |
| Netlist smoke test and line coverage on the last RTL | the netlist run is from 7b86103, before the queue, capture and link changes of this session |
| LUT estimate of the card link receiver | about 1,440 LUT4 per card against 900 estimated |

### Known issues

- The SCK-side hand-over registers of the QSPI front end are reset only by
  rst_ctl, which is high from time zero. A four-state simulation sees no
  edge of it, so they stay X and every host read is refused unless the
  testbench gives the reset an edge, as `tests/fourstate/` does
  (`runs/fourstate/`). The device starts them at 0 from configuration.
- Yosys 0.69 has DP16KD and MULT18X18D only as black boxes, so the
  netlist smoke test simulates them with models written for the project
  (`tests/netlist/`). A fault that a model shares with the hand-placed
  cells of `beam_ram.sv` and `beam_mult.sv` would not show there.
- The check-error and lock-loss counts of CARD_COUNTERS saturate now
  instead of wrapping (*Interface* section 1.2). `tests/unit/link/`
  drives them past their maximum only in a build that narrows them to 3
  and 1 bits. The full 16-bit and 8-bit fields and the dropped-ping
  count are not driven to saturation in any simulation.
- A beam unit whose trailer never arrives no longer stalls until a clk_dp
  reset. The next descriptor closes the ping with the aborted trailer
  (specification section 9), as the `lost_trailer` and `lost_pending`
  cases of `tests/unit/beam/` show. The top-level testbench has no way to
  lose a trailer, so the rule is not exercised there.

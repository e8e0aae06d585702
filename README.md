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
| `doc/` | specification, interface, clocks and resets, budgets, pin and bank plan, RTL structure, design review, verification plan, reference model, hand-off datasheet |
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
synthesizes the whole design, packs it for the device and checks that no
QSPI data pin reaches an SCK flip-flop through more than one LUT. `.ci/run`
installs the Python packages and runs it. The tools themselves (Yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus) are taken from the machine.

Outside CI:

| Command | Runs |
|---|---|
| `make seeds` | synthesis, then placement and routing of the committed seed (2) and seeds 1, 3 and 4 side by side, each within 7,200 s; timing, hold, route and crossing checks of every seed into `runs/full_device/seeds.txt` |
| `make full` | the reports of the committed seed (timing and hold of every clock, routed crossings, utilization, bitstream, pins, QSPI figures, placement picture) into `runs/full_device/`, reusing the seed folder of `make seeds` |
| `make ooc UNIT=... FREQ=...` | one unit out of context |
| `make congestion CONGESTION_SEED=n` | placement of one seed with router2's heat map and the per-tile counts before routing, summarized by `flow/heat_summary.py` |
| `make model` | the Murphi models (needs the `rumur` package) |
| `TB_CASES=all make tb-test` | every top-level case but the full-size one |
| `make tb-full` | the full-size pings of `tests/cases/full_scale.yaml`, drained on interrupts, with the readout latency of every ping and the datapath rates (about 80 minutes; records in `runs/tb/full_scale/` and `runs/tb/rates.md`) |
| `make coverage` | line coverage of `rtl/` over every case file but the full-size one, at least 90 % (`tests/tb/coverage.py`) |
| `make netlist-smoke` | short_pings on the synthesized netlist with the Yosys ECP5 cell models (`tests/netlist/run.py`) |
| `make handoff` | the generated tables of the hand-off document from the last `make seeds` (`flow/handoff_tables.py`) |
| `python3 flow/worst_paths.py REPORT ROUTED --clock clk_dp --period 8.333` | the worst endpoints of one clock of a routed seed, grouped by unit and cause |

## Status

Every figure below names the commit or the run record it comes from. The
image is built from the RTL of commit 07b5d50 (round 6 of
`runs/full_device/README.md`), with the constraints and floorplan of that
commit. The commits after it change documents, run records, tests and flow
scripts; `rtl/` is the same, and the one placement option added since
(`--placer-heap-cell-placement-timeout 0`) only removes an error check
that seeds 2 and 4 never reached. It replaces the earlier 1.0 image of
e839a40 (SHA-256 `e513912e...`), and like it reads VERSION 1.0.

### Release 1.1 candidate (RTL of b705e35)

The RTL of b705e35 sends the beam header and trailer as 32-bit word trains
into LUT RAM in each beam unit, decodes the QSPI command one LUT from the
pins and reads VERSION 0x0001_0001. Round 8 of `runs/full_device/README.md`
placed it with `make seeds` (the files of `runs/full_device/` are now from
that round). It is a candidate: the clean-clone release run and the release
checks below were not made on it.

| Check | Result on the RTL of b705e35 |
|---|---|
| `make seeds` | seeds 2, 1 and 3 routed (router1 2,058, 846 and 2,974 s); seed 4 stopped by the 7,200 s limit at 59,240 unrouted arcs |
| clk_dp | committed seed 2 141.72 MHz (+1.277 ns), seed 1 134.10 MHz, seed 3 143.33 MHz; every other clock and hold pass on all three; route_check and crossing_check pass on all three |
| Bitstream of seed 2 | SHA-256 `a5e49c3a6b25ab389066edd6740cd6e13772655abc2ea8027831ee5f6aa54097`, 1,345,404 bytes (`make full`) |
| QSPI | pad to SCK register 4.691 ns; command setup slack t_g + 0.14 ns, budget held for t_g from 0 to 6.50 ns (*Budgets* section 5.5) |
| Unit testbenches | beam 43 passed (with the word-train bench and four planted faults), host 31 passed |
| CI set of top-level cases | 61 passed, 18 skipped |
| `lag_ratio_steps` top-level case | passed bit-exact (31 checks) in a copy of the testbench with the VERSION constant of 1.1; not in the CI set (114 s of simulation) and not rerun in this tree |
| LAG_RATIO velocity figures | 200 pings per ratio, `runs/velocity/lag_ratio/`, host guidance in *Hand-off* section 9 |
| Not run on this RTL | `.ci/run` on a clean clone, `TB_CASES=all`, `make tb-full`, `make coverage`, `make netlist-smoke`, `make model`, `make congestion`, hand-off tables |

The image below stays the release until those are made.

### Release image

| Check | Result | Record |
|---|---|---|
| `.ci/run` on a clean clone with an empty build folder and an empty HOME | passed in 16.9 min on commit 0dc5cdf (RTL of 07b5d50); its synthesized netlist is byte for byte the one that the seeds placed (SHA-256 `61666b57...`) | this section |
| `make seeds` (committed seed 2 and seeds 1, 3, 4) | seeds 2 and 4 routed within the 7,200 s limit; seeds 1 and 3 did not (the first runs stopped by hand to free the machine, the runs made again stopped by the limit at 57,589 and 76,445 unrouted arcs) | `runs/full_device/seeds.txt`, `runs/full_device/README.md` rounds 6 and 7 |
| clk_dp and every other clock, hold, routed crossings | every clock and hold pass on the committed seed 2: clk_dp 126.23 MHz (+0.411 ns), clk_est 110.00 MHz, 102,172 nets routed, every crossing within its bound. Seed 4 passes as well, clk_dp 123.29 MHz (+0.222 ns) | `runs/full_device/timing.txt`, `crossings.txt`, `round6/` |
| Bitstream of the committed seed | SHA-256 `78733fb48f749bf787696ef7b96706207f9ff0daa1ffa3cd86d082db024673f1`, 1,367,748 bytes | `runs/full_device/handoff_tables.rst` |
| `TB_CASES=all` | 100 passed, 1 skipped (the full-size case) on commit 45a87e9 (RTL of 07b5d50) | `runs/tb/README.md` |
| CI set of top-level cases and every unit testbench | 61 passed and 18 skipped (top level), every unit testbench passed, in the CI run above (RTL of 07b5d50) | this section |
| `make tb-full` | on the RTL of e839a40, before the trailer change: 38 passed, five full-size pings bit-exact, last word 1.264 ms after each window end, rates within budget; not repeated on 07b5d50 | `runs/tb/full_scale/`, `runs/tb/rates.md` |
| `make coverage` | on the RTL of e839a40: 97.7 % of `rtl/` lines over every case file but full_scale, 96.4 % over the CI set; not repeated on 07b5d50 | `runs/coverage/` |
| `make netlist-smoke` | on the netlist of e839a40: short_pings, 30 passed, 0 failed; not repeated on 07b5d50 | `runs/netlist/` |
| `make fourstate` | passed in the CI run above | `runs/fourstate/` |
| `make model` | three models, no error found (commit 60c07f8, models unchanged since) | `runs/model_check/` |

### Met

| Item | Evidence |
|---|---|
| Whole function at full width: 8 card links, 128 elements, 4 beams, 256 cells, result queue, beam capture buffer, QSPI host port, sequencer and downlinks | `rtl/`, `runs/tb/` |
| RTL matches the model bit for bit on every ping record, header and trailer, and on the capture window, including a mid-ping commit, a commit at the cut-off, card dropouts, an absent card, drifting card clocks with narrow eyes, lock loss and rejoin, a host stall with a whole ping dropped, 256 cells, the longest lag and window, and a full-scale coded echo | `runs/tb/` |
| Beam capture collisions at the top level against the model: an arming during a capture, two armings before one header, an arming inside a clk_est reset, a clk_dp reset during a capture | `tests/cases/capture_collisions.yaml`, `capture_dp_reset.yaml`, `runs/tb/README.md` |
| Every reset and loss alone in mid-traffic (clk_ctl by reconfiguration, clk_dp, clk_est, clk_dl, queue, a card's capture domain by a clock stop, PLL lock loss), each with a host access whose first SCK edge is checked to fall in the first clk_ctl cycle after the reset | `tests/cases/reset_*.yaml`, `runs/tb/resets.md` |
| Full-size pings (256 cells, 4 beams, W = 256, Ll = 512) bit-exact and read within 2 ms of the window end at 50 MHz in 7-record bursts, drained on interrupts: last word 1.264 ms after every window end on the RTL of e839a40 | `runs/tb/full_scale/` |
| Datapath rates at full size against *Budgets* section 2: element bus load 0.640 (budget 0.64), 128 beam cycles per 200-cycle output, 29.1 to 29.6 autocorrelator cycles per sample (budget 133.3), RTL of e839a40 | `runs/tb/rates.md`, `runs/tb/full_scale/` |
| CARD_COUNTERS fields and PINGS_DROPPED driven to saturation at their full widths, held at all ones | `runs/tb/saturation.md` (unit testbenches, CI) |
| VERSION (0x038) reads 0x0001_0000 beside ID, checked in the host unit and at the top level | *Interface* section 1.2 |
| Queue-threshold and ping-complete interrupts set and cleared at their stated levels, checked at the IRQ_N pin | `tests/cases/irq_thresholds.yaml` (CI) |
| Mirror azimuth at least 30 dB down from 1300 to 1700 m/s, and the wrong rotation sign fails | `tests/model/test_planewave.py`, planted fault 4 in `tests/mutants/table.csv` |
| Cell phase within 1 LSB of atan2 for every nonzero sum from 2^0 to 2^45 | `tests/model/test_cordic.py`, `tests/unit/est/` |
| Velocity error statistics from the scene (400 pings) | `runs/velocity/` |
| Frozen pinout, every port on its pin with its I/O standard, card clocks on dedicated PCLKT routing | `runs/pinout/`, `doc/pinout.rst` |
| Every changed unit closes out of context at 160 MHz: demodulator 176.6 to 177.7 MHz, link receiver 172.5 MHz (RTL of be5ab63), beam unit 208.3 MHz (RTL of 07b5d50) | `runs/ooc_*/` |
| clk_dp at 120 MHz on the committed seed and one of three others: 126.23 MHz on seed 2 and 123.29 MHz on seed 4, with every other clock and hold, every global routed, route and crossing checks passing on both | `runs/full_device/timing.txt`, `route_check.txt`, `round6/` |
| Hold analysed by nextpnr on every clock and reported per clock, with a self-test that must fail on a design built to violate hold | `flow/timing_report.py`, `make hold-selftest` (CI) |
| Every clock crossing listed, and every routed crossing endpoint matched to a row of the crossing table and within its bound, the DELAYF controls (row 5) included | `flow/crossing_check.py`, `runs/full_device/crossings.txt` |
| QSPI, downlink and DELAYF budgets from routed figures, with the figures that no source gives named as assumptions | *Budgets* section 5, *Clocks and resets* sections 1.4 and 2.2, `runs/full_device/budgets_note.md` |
| Commit protocol and card link rules model-checked | `runs/model_check/` |
| Line coverage of `rtl/` at least 90 %: 97.7 % over every case file but the full-size one, 96.4 % over the CI set (RTL of e839a40, not repeated on 07b5d50) | `runs/coverage/` |
| Four-state run of `bf_top` (CI) and netlist smoke test (RTL of e839a40) | `runs/fourstate/`, `runs/netlist/` |
| Design review of the plan, of the changed plan and of the capture buffer and recovery rules, every row with its fix and test or the reason it stays open | `doc/design_review.rst` |
| Hand-off document with the rebuild command, bitstream hash, pins, clocks, registers, timing of every seed and resources | `doc/handoff.rst` |

### Open

| Item | State |
|---|---|
| Every seed routed within the flow's limit | on the RTL of b705e35 (round 8) three of four seeds route, the committed seed with router1 at 2,058 s; seed 4 stopped at the 7,200 s limit at 59,240 unrouted arcs and has no heat map yet. Before that, not met after four further attempts (rounds 4 to 7). On the released RTL seeds 2 and 4 routed within the 7,200 s limit (router1 5,658 s and 2,641 s); seeds 1 and 3, placed again while four runs shared the machine, met the limit at 57,589 and 76,445 unrouted arcs. What limits router1 is the congestion in the top centre of the die, columns 56 to 75 and rows 4 to 31, where the control of all four beam units gathers around the descriptor and trailer registers they share (`runs/full_device/round6/congestion_*.txt`). Routing time varies from 44 to over 100 minutes between seeds of one netlist |
| Hold margin against clock skew | no primary-clock skew figure for speed grade 8 was found in the sources available here; the margin (0.327 ns on clk_dp and 0.342 to 0.407 ns on the other clocks of the committed seed) rests on the assumption stated in *Clocks and resets* section 1.4 |
| QSPI command inputs | the command decode sits between the pins and the first SCK flip-flops. On the committed seed that path is 4.546 ns, so the budget holds for a primary clock network delay from 0 to 6.72 ns with 0.28 ns of command setup margin, which depends on the placement (*Budgets* section 5.5). A decode with one LUT from the pins (85e0c8e) gave 3.761 ns in round 7, but its netlist did not meet the release rule and it was withdrawn |
| Downlink at the card | the requirements give no card setup or hold, so the budget uses assumed card figures and leaves 2.60 ns for four device terms that no source gives |
| DELAYF control pulses | the bound is met (1.90 ns against 33.3 ns on the committed seed), but the DELAYF minimum pulse width is assumed |
| Beam clamp at the top level | no echo at the pins can reach it (31,681 of 32,767 with a clipped coded echo and the largest gain), so it is exercised only by `tests/unit/beam/` |
| LUT estimate of the card link receiver | about 1,440 LUT4 per card against 900 estimated |

### Known issues

- The SCK-side hand-over registers of the QSPI front end are reset only by
  rst_ctl, which is high from time zero. A four-state simulation sees no
  edge of it, so they stay X unless the testbench gives the reset an edge,
  as `tests/fourstate/` does. The device starts them at 0 from
  configuration.
- Yosys 0.69 has DP16KD and MULT18X18D only as black boxes, so the
  netlist smoke test simulates them with models written for the project
  (`tests/netlist/`). A fault that a model shares with the hand-placed
  cells of `beam_ram.sv` and `beam_mult.sv` would not show there.
- A beam unit whose trailer never arrives is closed by the next descriptor
  with the aborted trailer. No event at the pins loses a trailer, so only
  `tests/unit/beam/` exercises the rule (*Specification* section 9).
- The saturation tests force the counters' event inputs rather than
  driving frames and trailers, so the real event paths are covered only by
  the exact-count runs.
- router1 takes 44 to 95 minutes on a seed that routes, and more when the
  machine is shared, so a seed can meet the flow's limit of 7,200 s before
  it routes (`runs/full_device/README.md`, rounds 6 and 7).
- The image of 07b5d50 reads VERSION 0x0001_0000 like the earlier image
  of e839a40, so only the bitstream hash tells the two apart. The next
  change of the RTL moves VERSION on.
- nextpnr 0.11.1 computes HeAP's per-cell attempt limit in a 32-bit int
  that wraps for this design, so the flow passes
  `--placer-heap-cell-placement-timeout 0` (`flow/flow.mk`).
- The DELAYF model of the top-level testbench (`tb/models/delayf.sv`)
  steps on the rising edge of MOVE, the unit model on the falling edge.
  Neither is the device's own model, and at the pulse widths of the
  design the difference does not show.

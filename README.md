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
`-g2012`, checks the generated tables, runs the model tests, the tests of
the floorplan checks, the four-state Icarus run of `bf_top`, every unit
testbench (with the expected failures of the descriptor spacing check) and the short
top-level testbench cases against the model,
synthesizes the whole design, packs it for the device and checks that no
QSPI data pin reaches an SCK flip-flop through more than one LUT. `.ci/run`
installs the Python packages and runs it. The tools themselves (Yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus) are taken from the machine.

Outside CI:

| Command | Runs |
|---|---|
| `make seeds` | synthesis, then placement and routing of the committed seed (2) and seeds 1, 3 and 4 side by side, each within 7,200 s; with the static placer, every block RAM and multiplier bound to its site in `flow/macro_sites.txt` (`MACRO_SITES=none` leaves them to the placer and the region repair); timing, hold, route, crossing, region and site checks of every seed into `runs/full_device/seeds.txt` |
| `make full` | the reports of the committed seed (timing and hold of every clock, routed crossings, held cells against their regions and sites, utilization, bitstream, pins, every QSPI slack with the SCK route read from the routed design, placement picture) into `runs/full_device/`, reusing the seed folder of `make seeds` |
| `python3 flow/macro_sites.py ROUTED.json flow/macro_sites.txt --source TEXT` | a new site table from a placed design whose held cells all lie in their boxes, for a netlist whose macro names changed |
| `make ooc UNIT=... FREQ=...` | one unit out of context |
| `make congestion CONGESTION_SEED=n` | placement of one seed with router2's heat map and the per-tile counts before routing, summarized by `flow/heat_summary.py` |
| `make model` | the Murphi models (needs the `rumur` package) |
| `TB_CASES=all make tb-test` | every top-level case but the full-size one |
| `make tb-full` | the full-size pings of `tests/cases/full_scale.yaml`, drained on interrupts, with the readout latency of every ping and the datapath rates (about 80 minutes; records in `runs/tb/full_scale/` and `runs/tb/rates.md`) |
| `make tb-late-host` | the first two pings of `full_scale` with the host answering IRQ_N 680 us late, which must read the last word within 2 ms of the window end; the figure and the commit into `runs/tb/full_scale/late_host.txt` (15 to 30 minutes, `tests/tb/late_host.py`) |
| `make coverage` | line coverage of `rtl/` over every case file but the full-size one, at least 90 %; the per-file table into `runs/coverage/report.txt` and the uncovered lines with their source text into `runs/coverage/uncovered.txt` (`tests/tb/coverage.py`) |
| `make netlist-smoke` | short_pings on the synthesized netlist with the Yosys ECP5 cell models (`tests/netlist/run.py`) |
| `make handoff` | the generated tables of the hand-off document from the last `make seeds` (`flow/handoff_tables.py`) |
| `make crossing-table CROSSING_COMMIT=...` | the figure columns of the crossing table of *Clocks and resets* section 2.2 from `runs/full_device/crossings.txt`, for the run of the given commit (`flow/crossing_table.py`). `make tables-check` fails when they differ |
| `python3 flow/worst_paths.py REPORT ROUTED --clock clk_dp --period 8.333` | the worst endpoints of one clock of a routed seed, grouped by unit and cause |

## Status

Every figure below names the commit or the run record it comes from. The
image is release 1.3, built from the RTL of commit 1d7334a with the
constraints of 9ca4cc9 and the flow of 879c047 (the regions of 431c589,
the site table of 32feab7 and the region repair), and it reads VERSION
0x0001_0003. The release run was a clean
clone of commit ba1a3a7 with an empty build folder and an empty HOME,
which ran `.ci/run` and then `make seeds` with nothing else on the
machine. `make full`, `make handoff` and `make crossing-table` then ran in
the same clone at b6285aa, which changes only the format of one run record
(`runs/full_device/README.md`, round 14). The commits after b6285aa change
documents and run records only. Releases 1.2 (RTL of ccaff81), 1.1 (RTL of
dea7ae9) and 1.0 (RTL of 07b5d50) are kept below for comparison.

### Release 1.3 (RTL of 1d7334a)

| Check | Result | Record |
|---|---|---|
| `.ci/run`, clean clone of ba1a3a7, empty build folder and HOME | passed in 17.1 min (lint, tables, 178 model tests, 13 floorplan check tests, four-state, every unit testbench with beam unit 106 passed of which 4 are the expected failures of the descriptor spacing check, CI set 71 passed and 21 skipped, synthesis, pack, planted faults 4 caught and 3 listed as equivalent, capture and estimator faults caught, input depth). Netlist SHA-256 `b18d757f...`, 28,363 LUT4, 39,724 flip-flops | this section |
| `make seeds` in the same clone, alone on the machine | exit status 0 in 20.5 min of wall clock: every seed routed and every clock, hold, route, crossing, region and site check passes on all four. Annealing 175 to 197 s, router1 794 s (seed 2), 800 s (seed 1), 517 s (seed 3) and 465 s (seed 4), each under the 1,800 s of the routing bar; route_check 100,895 nets, 0 unrouted | `runs/full_device/seeds.txt`, `runs/full_device/README.md` round 14 |
| clk_dp and every other clock, hold, routed crossings | clk_dp 130.60 MHz (+0.676 ns) on the committed seed 2, 130.63, 122.59 and 124.84 MHz on seeds 1, 3 and 4, against +1.174, +1.068, +0.465 and +0.948 ns in release 1.2. Hold margin +0.327 ns on clk_dp, +0.342 ns on the card clocks, +0.407 ns on clk_est, clk_dl, clk_ctl and sck | `runs/full_device/timing.txt`, `crossings.txt`, `round14/` |
| Held cells in their boxes | all 108 block RAMs and 82 multipliers bound to the sites of `flow/macro_sites.txt` (written from the committed seed of release 1.2). On all four seeds the 174 held cells lie in their boxes and the 190 bound cells on their sites, and the region repair moved no cell | `runs/full_device/regions.txt`, `repair.txt`, `round14/` |
| Bitstream of the committed seed 2 | SHA-256 `2003c4de0b31ce272f341b2319e1a89ab67d6e3e3a105e839bfdca69ef42e112`, 1,303,677 bytes. 45,245 LUT4 after packing (54.1 %), 39,724 registers, 108 EBR, 82 MULT18X18D | `runs/full_device/handoff_tables.rst` |
| QSPI, every figure read from the routed seed | SCK route to its DCCA 2.080 to 2.217 ns, pad to SCK register 3.413 ns (CS_N to a clear). Read setup 7.87 ns less t_g, read hold 6.46 ns plus t_g, command setup t_g + 1.42 ns, command hold 9.56 ns less t_g, CS_N release 8.42 ns plus t_g, so the budget holds for t_g from 0 to 7.87 ns | *Budgets* section 5.5, `runs/full_device/qspi.txt` |
| Router2 overuse at iteration 5 (`make congestion` on the four seeds of the same netlist and sites, trial A of round 13) | 9,726, 10,544, 10,216 and 10,295 on seeds 1 to 4: 57, 43, 40 and 54 % of round 9's, and 3 to 12 % above release 1.2, of which the netlist change alone gives 4 to 9 % on seeds 2 to 4 (trial C) | `runs/full_device/round13/` |
| Descriptor spacing (design review V4) | `word_feed` stops every simulation that holds the descriptor feed on a strobe fewer than nine cycles after the last. `tb_load_gap` shows it fire exactly once on gaps of 8 and 1 (expected failures in `make ci`, Verilator and Icarus) and pass at 9, and four planted faults in the check are caught | `tests/unit/beam/`, *Verification* section 4 |
| `TB_CASES=all` | 113 passed, 1 skipped (the full-size case), commit 3439fec (RTL of 1d7334a) | `runs/tb/README.md` |
| `make tb-full` | 38 passed, five full-size pings bit-exact, last word 1.264 ms after every window end, commit 3439fec | `runs/tb/full_scale/output_3439fec.txt` |
| `make tb-late-host` | 31 passed, two full-size pings bit-exact, last word 1.944 ms after each window end with the host 0.70 ms late, commit 3439fec | `runs/tb/full_scale/late_host.txt` |
| `make coverage` | 97.8 % of `rtl/` lines (2,743 of 2,806) over every case file but full_scale, 37 cases passed, commit 3439fec | `runs/coverage/report.txt`, `uncovered.txt` |
| `make netlist-smoke` | short_pings on the netlist of the RTL of 1d7334a, 30 passed, 0 failed, commit 3439fec | `runs/netlist/` |
| `make fourstate`, `make mutants`, `make model` | passed at commit 3439fec, four-state and planted faults again in the `.ci/run` above; the three models report no error | `runs/fourstate/`, `runs/mutants/`, `runs/model_check/` |
| Design review | a review of the release 1.3 changes (section 10, X1 to X12) found three medium and nine low cases, each fixed in the documents or answered with a test or run, two left open (X1, X2). Every row is mapped to the check that closes it on this RTL, or stated as not closed, in section 11 | `doc/design_review.rst` |

The clk_dp margin is lower than in release 1.2 on every seed. Trial C of
round 13, the same netlist without the site table, reached 134.43,
134.10 and 131.72 MHz on seeds 2, 3 and 4, so binding costs 3.8 to 11.5
MHz, but under it the annealing of seed 1 made no progress for 41 minutes
and seed 4 took 1,448 s of router1. Binding was the only floorplan of
round 13 under which every seed placed and routed.

### Release 1.2 (RTL of ccaff81)

| Check | Result | Record |
|---|---|---|
| `.ci/run`, clean clone of 8ed0494, empty build folder and HOME | passed in 14.9 min (lint, tables, 178 model tests, four-state, every unit testbench with beam unit 84 passed, CI set 71 passed and 21 skipped, synthesis, pack, planted faults 4 caught and 3 listed as equivalent, capture and estimator faults caught, input depth), while `make tb-full` and `make tb-late-host` of the release checks still ran. Netlist SHA-256 `e178faad...`, 28,363 LUT4, 39,724 flip-flops, the netlist of the round 11 trials | this section |
| `make seeds` in the same clone, alone on the machine | every seed routed and met its clocks within the 7,200 s limit in 16.5 min of wall clock: simulated annealing refinement 171 to 240 s, router1 615 s (seed 2), 449 s (seed 1), 593 s (seed 3) and 212 s (seed 4), each under the 1,800 s of the routing bar; route_check 100,898 nets, 0 unrouted, and crossing_check pass on all four. `make seeds` exits with an error because the region check fails seed 3 (row below) | `runs/full_device/seeds.txt`, `runs/full_device/README.md` round 12 |
| clk_dp and every other clock, hold, routed crossings | every clock and hold pass on all four seeds. clk_dp 139.68 MHz (+1.174 ns) on the committed seed 2, 137.65, 127.10 and 135.41 MHz on seeds 1, 3 and 4. Hold margin +0.327 ns on clk_dp of the committed seed, +0.342 ns on the card clocks, +0.407 ns on clk_est, clk_dl and clk_ctl | `runs/full_device/timing.txt`, `crossings.txt`, `round12/` |
| Held cells against the floorplan regions | every held block RAM and multiplier in its box on seeds 1, 2 and 4 (174 held cells). On seed 3 one block RAM of the result queue lies at x 114, two columns outside the readout region, so `flow/region_check.py` fails that seed; its timing passes | `runs/full_device/seeds.txt`, `regions.txt` |
| Bitstream of the committed seed 2 | SHA-256 `c399e3609908531ebd12765b6d4bc9d1858539f2953e74c9c54829c29d876fc2`, 1,307,072 bytes, from `make full` in the same clone. 45,247 LUT4 after packing (54.1 %), 39,724 registers, 108 EBR, 82 MULT18X18D | `runs/full_device/handoff_tables.rst` |
| QSPI | pad to SCK register 4.032 ns with the decode one LUT from the pins (`make input-depth` in CI). Command setup slack t_g + 0.79 ns, read setup 7.39 ns less t_g, hold 6.90 ns plus t_g, and the command hold of 7.30 ns less t_g (not read again) sets the upper limit, so the budget holds for a primary network delay t_g from 0 to 7.30 ns | *Budgets* section 5.5, `runs/full_device/qspi.txt` |
| Router2 overuse at iteration 5 against round 9 (the routing bar) | at most half on seeds 2, 3 and 4 (9,452, 9,704 and 9,445 against 24,775, 25,509 and 18,967), 55 % on seed 1 (9,438 against 17,165), netlist of 431c589 | `runs/full_device/round11/` |
| `TB_CASES=all` | 113 passed, 1 skipped (the full-size case), commit 40ec8cd (RTL of ccaff81) | `runs/tb/README.md` |
| `make tb-full` | 38 passed, five full-size pings bit-exact, last word 1.264 ms after every window end, rates within budget, commit 40ec8cd (RTL of ccaff81) | `runs/tb/full_scale/` |
| `make tb-late-host` | host starting 0.70 ms after the window end: 31 passed, two full-size pings bit-exact, last word 1.944 ms after each window end, commit 40ec8cd | `runs/tb/full_scale/late_host.txt` |
| `make coverage` | 97.8 % of `rtl/` lines (2,738 of 2,800) over every case file but full_scale, 37 cases passed, commit 40ec8cd | `runs/coverage/report.txt`, `uncovered.txt` |
| `make netlist-smoke` | short_pings on the netlist of the RTL of ccaff81, 30 passed, 0 failed | `runs/netlist/` |
| `make fourstate` and `make mutants` | passed in the `.ci/run` above | this section |
| `make model` | three models, no error found, commit e3649df | `runs/model_check/` |
| Design review | a review of the release 1.2 changes (section 8, V1 to V5) found one high and three medium cases, each fixed or answered in the documents. Every row is mapped to the check that closes it on this RTL, or stated as not closed, in section 9 | `doc/design_review.rst` |
| Velocity bias and LAG_RATIO | the bias of vx and vy over six scene seeds (6,000 pings) within 2 mm/s standard error, the one bias beyond three standard errors (peak host vx, +6.4 +- 1.3 mm/s) traced to the leakage of the other beams' echoes; precision and the largest speed with fewer than 1 % wrong turns per ratio in the velocity scene and a noise-limited scene | *Hand-off* section 9, `runs/velocity/bias/`, `precision/`, `ambiguity/` |

The release run gave the figures of the candidate `make seeds` of round 11
on 431c589 to the picosecond (clk_dp, slacks, hold), because the netlist
(`e178faad...`), seeds and options are the same. Its router1 times are 12
to 17 % shorter (212 to 615 s against 255 to 737 s), because the candidate
ran beside the trials of the round, and the region check, which came after
the candidate, fails its seed 3 as it failed the candidate's.

### Release 1.1 (RTL of dea7ae9)

| Check | Result | Record |
|---|---|---|
| `.ci/run`, clean clone of d3fda01, empty build folder and HOME | passed in 14.6 min (lint, tables, 141 model tests, four-state, every unit testbench, CI set 62 passed and 18 skipped, synthesis, pack, planted faults, input depth). Netlist SHA-256 `7f9cfc43...`, 28,129 LUT4, 39,553 flip-flops | this section |
| `make seeds` in the same clone, alone on the machine | every seed routed within the 7,200 s limit: HeAP 121 to 153 s, router1 1,136 s (seed 2), 918 s (seed 1), 1,028 s (seed 3) and 3,439 s (seed 4); route_check 100,484 nets, 0 unrouted, and crossing_check pass on all four | `runs/full_device/seeds.txt`, `runs/full_device/README.md` round 10 |
| clk_dp and every other clock, hold, routed crossings | every clock and hold pass on all four seeds. clk_dp 134.32 MHz (+0.888 ns) on the committed seed 2, 129.58, 132.78 and 136.41 MHz on seeds 1, 3 and 4. Hold margin +0.407 ns on clk_dp of the committed seed, +0.342 ns on the card clocks | `runs/full_device/timing.txt`, `crossings.txt`, `round10/` |
| Bitstream of the committed seed 2 | SHA-256 `93fdef44e02e600f53522d7d9bb78898bc1e3250345e7b0538b8f58fa63fb15f`, 1,333,073 bytes, from `make full` in the same clone | `runs/full_device/handoff_tables.rst` |
| QSPI | pad to SCK register 3.926 ns with the decode one LUT from the pins (`make input-depth` in CI). Command setup slack t_g + 0.90 ns, read setup 6.94 ns less t_g, hold 7.24 ns plus t_g, so the budget holds for a primary network delay t_g from 0 to 6.94 ns | *Budgets* section 5.5, `runs/full_device/qspi.txt` |
| `TB_CASES=all` | 101 passed, 1 skipped (the full-size case), RTL of dea7ae9 | `runs/tb/README.md` |
| `make tb-full` | 38 passed, five full-size pings bit-exact, last word 1.264 ms after every window end, rates within budget, RTL of dea7ae9 | `runs/tb/full_scale/` |
| `make tb-late-host` | host starting 0.70 ms after the window end: 31 passed, two full-size pings bit-exact, last word 1.944 ms after each window end, at commit ca8a4de (RTL of dea7ae9) | `runs/tb/full_scale/late_host.txt` |
| `make coverage` | 97.8 % of `rtl/` lines over every case file but full_scale, every case passed, RTL of dea7ae9. Run again at commit ca8a4de with the same figures, with the 62 uncovered lines listed | `runs/coverage/report.txt`, `uncovered.txt` |
| `make netlist-smoke` | short_pings on the netlist of dea7ae9, 30 passed, 0 failed | `runs/netlist/` |
| `make fourstate` | passed on dea7ae9 and in the `.ci/run` above | `runs/fourstate/` |
| `make model` | three models, no error found, on dea7ae9 | `runs/model_check/` |
| Design review | every row of `doc/design_review.rst` mapped to the check that closes it on this RTL, or stated as not closed, in its section 8. A review of the word-train change (section 7, W1 to W8) found one medium fault, fixed in dea7ae9 | `doc/design_review.rst` |

Against the candidate figures of round 8 (RTL of b705e35), the release
netlist differs only by the descriptor register without reset (design
review W1), and its seeds route differently: seed 4, which round 8 stopped
at the limit, routed in 3,439 s, and the committed seed went from 141.72 to
134.32 MHz and from 2,058 to 1,136 s of router1. Round 8 ran beside helper
simulations and this run alone, so part of the time difference is the
machine. No congestion fix lies between the two, so the four routed seeds
show that this netlist routes, not that the top-centre congestion is gone
(`runs/full_device/README.md`, rounds 9 and 10).

### Release 1.0 (RTL of 07b5d50)

The files of `runs/full_device/` that this table cites for 1.0 are those
of commit 3ba8655, before round 8 replaced them. `round6/` keeps the seed
records of the 1.0 run.

| Check | Result | Record |
|---|---|---|
| `.ci/run` on a clean clone with an empty build folder and an empty HOME | passed in 16.9 min on commit 0dc5cdf (RTL of 07b5d50); its synthesized netlist is byte for byte the one that the seeds placed (SHA-256 `61666b57...`) | this section |
| `make seeds` (committed seed 2 and seeds 1, 3, 4) | seeds 2 and 4 routed within the 7,200 s limit; seeds 1 and 3 did not (the first runs stopped by hand to free the machine, the runs made again stopped by the limit at 57,589 and 76,445 unrouted arcs) | `round6/seeds.txt`, `runs/full_device/README.md` rounds 6 and 7 |
| clk_dp and every other clock, hold, routed crossings | every clock and hold pass on the committed seed 2: clk_dp 126.23 MHz (+0.411 ns), clk_est 110.00 MHz, 102,172 nets routed, every crossing within its bound. Seed 4 passes as well, clk_dp 123.29 MHz (+0.222 ns) | `round6/`, `timing.txt` and `crossings.txt` at 3ba8655 |
| Bitstream of the committed seed | SHA-256 `78733fb48f749bf787696ef7b96706207f9ff0daa1ffa3cd86d082db024673f1`, 1,367,748 bytes | `handoff_tables.rst` at 3ba8655 |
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
| Full-size pings (256 cells, 4 beams, W = 256, Ll = 512) bit-exact and read within 2 ms of the window end at 50 MHz in 7-record bursts, drained on interrupts: last word 1.264 ms after every window end on the RTL of 1d7334a (and of ccaff81, dea7ae9 and e839a40), 1.944 ms with the host 0.70 ms late | `runs/tb/full_scale/` |
| Datapath rates at full size against *Budgets* section 2: element bus load 0.640 (budget 0.64), 128 beam cycles per 200-cycle output, 29.1 to 29.6 autocorrelator cycles per sample (budget 133.3), RTL of 1d7334a and ccaff81 | `runs/tb/rates.md`, `runs/tb/full_scale/` |
| CARD_COUNTERS fields and PINGS_DROPPED driven to saturation at their full widths, held at all ones | `runs/tb/saturation.md` (unit testbenches, CI) |
| VERSION (0x038) reads 0x0001_0003 beside ID, checked in the host unit and at the top level | *Interface* section 1.2 |
| Queue-threshold and ping-complete interrupts set and cleared at their stated levels, checked at the IRQ_N pin | `tests/cases/irq_thresholds.yaml` (CI) |
| Mirror azimuth at least 30 dB down from 1300 to 1700 m/s, and the wrong rotation sign fails | `tests/model/test_planewave.py`, planted fault 4 in `tests/mutants/table.csv` |
| Cell phase within 1 LSB of atan2 for every nonzero sum from 2^0 to 2^45 | `tests/model/test_cordic.py`, `tests/unit/est/` |
| Velocity error statistics from the scene (400 pings), and its bias over six scene seeds (6,000 pings) traced to the leakage between beams | `runs/velocity/`, `runs/velocity/bias/` |
| Frozen pinout, every port on its pin with its I/O standard, card clocks on dedicated PCLKT routing | `runs/pinout/`, `doc/pinout.rst` |
| Every changed unit closes out of context at 160 MHz: demodulator 176.6 to 177.7 MHz, link receiver 172.5 MHz (RTL of be5ab63), beam unit 203.2 MHz (RTL of ccaff81, with the word trains and their order rule) | `runs/ooc_*/` |
| clk_dp at 120 MHz, every other clock and hold, every global routed, route, crossing, region and site checks, on all four seeds of one netlist, router1 at most 800 s per seed with the four side by side, and `make seeds` exiting 0: 130.60 MHz on the committed seed 2, 130.63, 122.59 and 124.84 MHz on seeds 1, 3 and 4 (RTL of 1d7334a, macros bound to their sites; release 1.2 routed all four at 127.10 to 139.68 MHz but failed the region check on one seed) | `runs/full_device/timing.txt`, `seeds.txt`, `round14/` |
| Every held block RAM and multiplier in its region on every seed: the cause (the annealing refinement displaces held cells where boxes overlap) found, every macro bound to a site, a repair before routing for runs without the table, and the region and site check failing a seed otherwise | *Pin and bank plan* section 3, `runs/full_device/README.md` rounds 13 and 14 |
| Descriptor strobes at least nine clk_dp cycles apart, asserted in every simulation that holds the descriptor feed and seen to fire once on closer strobes | `rtl/beam/word_feed.sv`, `tests/unit/beam/tb_load_gap.sv` |
| Hold analysed by nextpnr on every clock and reported per clock, with a self-test that must fail on a design built to violate hold | `flow/timing_report.py`, `make hold-selftest` (CI) |
| Every clock crossing listed, and every routed crossing endpoint matched to a row of the crossing table and within its bound, the DELAYF controls (row 5) included | `flow/crossing_check.py`, `runs/full_device/crossings.txt` |
| QSPI, downlink and DELAYF budgets from routed figures, with the figures that no source gives named as assumptions | *Budgets* section 5, *Clocks and resets* sections 1.4 and 2.2, `runs/full_device/budgets_note.md` |
| Commit protocol and card link rules model-checked | `runs/model_check/` |
| Line coverage of `rtl/` at least 90 %: 97.8 % over every case file but the full-size one (RTL of 1d7334a) | `runs/coverage/` |
| Four-state run of `bf_top` (CI) and netlist smoke test (RTL of 1d7334a) | `runs/fourstate/`, `runs/netlist/` |
| Design review of the plan, of the changed plan, of the capture buffer and recovery rules, of the word trains and of the release 1.2 and 1.3 changes, every row with its fix and test or the reason it stays open, and mapped to the release check that closes it on the RTL of 1d7334a. Every word-train case (W1 to W8) and the card-fault cases of S7 but the aborted trailer have a directed test with a planted fault | `doc/design_review.rst` |
| Hand-off document with the rebuild command, bitstream hash, pins, clocks, registers, timing of every seed and resources | `doc/handoff.rst` |

### Open

| Item | State |
|---|---|
| Routing margin, seeds 1 and 4 | the cause of the top-centre congestion was found (the logic of beams 1 and 3 placed up to 35 columns from its macros, pushed aside by the readout logic) and removed with the static placer, a readout region and per-unit coefficient registers. On the release 1.3 netlist and sites router2 overuse at iteration 5 is at most half of round 9's on seeds 2 and 3, but 57 % on seed 1 (9,726 against a bar of 8,582), where the register bank and the queue in the readout corner set it, and 54 % on seed 4 (10,295 against 9,483), which release 1.2 met with 9,445. The rise on seed 4 comes with the netlist change under the release 1.2 floorplan (10,110, trial C) and with binding (a further 1.8 %). Seven placement trials of round 11 in three approaches missed the bar on seed 1, so it stays a listed miss, and seed 4 joins it (`runs/full_device/README.md`, rounds 11 and 13) |
| Hold margin against clock skew | no primary-clock skew figure for speed grade 8 was found in the sources available here; the margin (+0.327 ns on clk_dp and +0.342 to +0.407 ns on the other clocks of the committed seed of release 1.3) rests on the assumption stated in *Clocks and resets* section 1.4 |
| QSPI primary clock network delay | no figure for the delay t_g of the SCK network was found. Every other figure is read from the routed committed seed of release 1.3, which holds the budget for t_g from 0 to 7.87 ns, with a command setup slack of t_g + 1.42 ns that still depends on the routes from the pads, and the SCK low phase is assumed to be half the period (*Budgets* section 5.5) |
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
- router1 took 7.7 to 13.3 minutes per seed in the release 1.3 run with
  nothing else on the machine, against 3.5 to 10.3 minutes in release 1.2
  and 15 to 57 minutes in release 1.1 under HeAP, and has taken up to the
  flow's limit of 7,200 s on earlier netlists (`runs/full_device/README.md`,
  rounds 6 to 14).
- The routing bar of round 11 is met on seeds 2 and 3 and missed on seeds
  1 and 4, whose router2 overuse at iteration 5 is 57 and 54 % of round
  9's (9,726 against 8,582 and 10,295 against 9,483). On seed 1 the
  register bank, the queue and the register read logic in the readout
  corner set it, and making the bank less dense is a change of its
  structure that was not made. Seed 4 met the bar in release 1.2 (9,445)
  and lost it with the netlist change of release 1.3 and the site binding.
- The site binding costs clk_dp margin: +0.176 to +0.678 ns on the four
  seeds of release 1.3, against +0.465 to +1.174 ns in release 1.2 and
  131.72 to 134.43 MHz on the unbound seeds of the same netlist that
  finished (round 13).
- The site table is matched to the netlist by cell name (design review
  X1). A netlist change that kept the names of the block RAMs and
  multipliers but changed what they connect to would pass the floorplan
  script and the region check and show only as lost margin. The table in
  use was written from the release 1.2 netlist.
- Without the site table (`MACRO_SITES=none`) the static placer of nextpnr
  0.11.1 can leave held cells outside their box, because its annealing
  refinement checks the region of the cell it moves and not of the cell it
  displaces. `flow/region_repair.py` moves each such cell back with one
  move or swap and stops the run when neither exists (design review X2); a
  global assignment was not written.
- The floorplan script does not refuse a site named twice or a site of the
  wrong type, and does not compare the table's region column with its own
  groups. nextpnr stops on a bel bound twice or of another type, as its
  source reads, but that was not planted (design review X5).
- With the interpolator table in block ROM (trial E of round 11), and on
  seed 1 of the release 1.3 netlist without the site table (trial C of
  round 13), the annealing of the static placer made no progress for 25
  and 41 minutes, so a change of the netlist or of the floorplan can stall
  a seed until the 7,200 s limit of the flow stops it.
- The descriptor feed reads the crossing's output live and needs the next
  descriptor at least nine clk_dp cycles later. The sequencer sends one
  descriptor per cut-off answer (*RTL structure* section 2.4), and every
  simulation that holds the feed stops on a closer strobe, but the device
  itself has no such check (design review V4).
- The LAG_RATIO figures come from one scene geometry and one seed per
  setting, and no closing speed above 5 m/s was run (*Hand-off* section 9).
- Each beam receives the other beams' echoes of a flat bottom at -34 dB
  (adjacent) and -24 dB (opposite) for the transmit code, which shifts the
  velocity of the average host by +1.1 mm/s in vx and vy and of the peak
  host by +6.5 and +3.3 mm/s in the velocity scene. Neither the datapath
  nor the host corrects it (`runs/velocity/bias/`).
- Near 3 dB above the noise the half-power rule of the average host admits
  cells without echo, which then set its spread
  (`runs/velocity/precision/`).
- nextpnr 0.11.1 computes HeAP's per-cell attempt limit in a 32-bit int
  that wraps for this design, so the flow passes
  `--placer-heap-cell-placement-timeout 0` whenever HeAP places the full
  device (`PLACER=heap`). The release flow uses the static placer, and the
  out-of-context runs use HeAP (`flow/flow.mk`).
- The DELAYF model of the top-level testbench (`tb/models/delayf.sv`)
  steps on the rising edge of MOVE, the unit model on the falling edge.
  Neither is the device's own model, and at the pulse widths of the
  design the difference does not show.

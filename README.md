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
image is release 1.4, built from the RTL of commit 6d3c4d2 with the
constraints of 9ca4cc9 and the flow of 879c047 (the regions of 431c589,
the site table of 32feab7 and the region repair), and it reads VERSION
0x0001_0004. The release layout was `make seeds` on a clean clone of
d7eb6c0 with an empty build folder and an empty HOME, followed there by
`make full`, `make handoff` and `make crossing-table`. A clean clone of
fa6f784, whose RTL, constraints and flow are those of d7eb6c0, ran
`.ci/run` at the same time and synthesized the same netlist. The commits
after fa6f784 change documents, run records and the printed row 31 limit
of `flow/crossing_check.py` only.

### Release 1.4 (RTL of 6d3c4d2)

Release 1.4 changes the index rule of a locked lane (*Specification*
section 3.6), sets the card-dropout interrupt on every drop of a card in a
ping (*Interface* section 4) and lets a clk_dl reset act on the downlink
only at a frame load (*Specification* section 10).

| Check | Result | Record |
|---|---|---|
| `.ci/run`, clean clone of fa6f784, empty build folder and HOME | passed in 19.0 min (lint, tables, 203 model tests, 13 floorplan check tests, four-state, every unit testbench with link 20, host 32, seq 18 and beam 106 passed of which 4 are the expected failures of the descriptor spacing check, CI set 81 passed and 22 skipped, synthesis, pack, planted faults, input depth), with `make seeds` and two testbench runs beside it. Netlist SHA-256 `a5f80dc5...`, 28,365 LUT4, 39,759 flip-flops | this section |
| `make seeds`, clean clone of d7eb6c0 | exit status 0 in 20.8 min of wall clock: every seed routed and every clock, hold, route, crossing, region and site check passes on all four. Annealing 262 to 362 s, router1 533 s (seed 2), 410 s (seed 1), 353 s (seed 3) and 468 s (seed 4); route_check 100,935 nets, 0 unrouted, on each | `runs/full_device/seeds.txt`, `runs/full_device/README.md` round 15 |
| clk_dp and every other clock, hold, routed crossings | clk_dp 129.68 MHz (+0.622 ns) on the committed seed 2, 146.67, 144.45 and 144.05 MHz on seeds 1, 3 and 4. Hold margin +0.407 ns on clk_dp, clk_est, clk_dl, clk_ctl and sck and +0.342 ns on the card clocks | `runs/full_device/timing.txt`, `crossings.txt`, `round15/` |
| Held cells in their boxes | all 108 block RAMs and 82 multipliers bound to the sites of `flow/macro_sites.txt`. On all four seeds the 174 held cells lie in their boxes and the 190 bound cells on their sites, and the region repair moved no cell | `runs/full_device/regions.txt`, `repair.txt`, `round15/` |
| Bitstream of the committed seed 2 | SHA-256 `a465e95d42311bbe46bef54c981a3120af027842e82b453583ef90abb228580a`, 1,302,210 bytes. 45,249 LUT4 after packing (54.1 %), 39,759 registers, 108 EBR, 82 MULT18X18D | `runs/full_device/handoff_tables.rst` |
| QSPI, every figure read from the routed seed | SCK route to its DCCA 2.080 to 2.217 ns, pad to SCK register 3.357 ns (CS_N to a clear). Read setup 7.77 ns less t_g, read hold 6.63 ns plus t_g, command setup t_g + 1.47 ns, command hold 9.64 ns less t_g, CS_N release 8.47 ns plus t_g, so the budget holds for t_g from 0 to 7.77 ns | *Budgets* section 5.5, `runs/full_device/qspi.txt` |
| Router2 overuse at iteration 5 (`make congestion` on the four seeds of the release netlist and sites) | 9,210, 10,043, 10,550 and 10,764 on seeds 1 to 4: 54, 41, 41 and 57 % of round 9's, so the bar of one half is met on seeds 2 and 3 and missed on seeds 1 and 4, as in release 1.3 | `runs/full_device/round15/` |
| Wrong `seq` under a good check | card_seq_jump (seq n + 0x35, cards 1 to 22.9 samples late) and card_seq_repeat (repeated seq, cards 20.5 to 27 samples late) fail on the RTL of f683d4a with the zeroed cell word and CARD_COUNTERS 0x01010000 and pass on 6d3c4d2. card_idle_slot keeps a fast card's idle slot followed. tb_link_rx checks the frames lost, the lane counts and the counters for a wrong seq, an idle slot and a skipped index | `tests/cases/`, *Verification* sections 3 and 4 |
| Dropout interrupt at a ping start | card_dropout_irq fails on f683d4a (IRQ_STATUS 0x02, IRQ_N high) and passes on 6d3c4d2; tb_host_top and tb_drop_tracker check the toggle rule | `tests/cases/card_dropout_irq.yaml` |
| clk_dl reset inside a downlink frame | downlink_reset_cut fails on f683d4a (0xA5_0280_00_00 accepted as index 640 a second time) and passes on 6d3c4d2. The card decoder's check of whole or low frames stays on through every clk_dl reset, and tb_seq_top starts a reset at every cycle of a frame | `tests/cases/downlink_reset_cut.yaml` |
| `TB_CASES=all` | 124 passed, 1 skipped (the full-size case), commit fa6f784 (RTL of 6d3c4d2) | `runs/tb/README.md` |
| `make tb-full` | 38 passed, five full-size pings bit-exact, last word 1.264 ms after every window end, rates within budget, commit fa6f784 | `runs/tb/full_scale/output_fa6f784.txt` |
| `make tb-late-host` | 31 passed, two full-size pings bit-exact, last word 1.944 ms after each window end with the host 0.70 ms late, commit fa6f784 | `runs/tb/full_scale/late_host.txt` |
| `make coverage` | 97.8 % of `rtl/` lines (2,754 of 2,817) over every case file but full_scale, 42 cases passed, commit fa6f784 | `runs/coverage/report.txt`, `uncovered.txt` |
| `make netlist-smoke` | short_pings on the netlist of the RTL of 6d3c4d2, 30 passed, 0 failed, commit fa6f784 | `runs/netlist/` |
| `make fourstate`, `make mutants`, `make model` | four-state and planted faults passed in the `.ci/run` above, the three models report no error at commit fa6f784 | `runs/fourstate/`, `runs/mutants/`, `runs/model_check/` |
| Design review | a review of the release 1.4 changes (section 11, Y1 to Y12) found one high, eight medium and three low cases. Y1, Y2, Y5, Y6, Y9, Y11 and Y12 were answered in the documents, Y8 by the RTL of 6d3c4d2; Y3, Y7 and Y10 stay open and Y4 is kept as designed. Section 12 maps every row to the check that closes it on this RTL | `doc/design_review.rst` |

The earlier releases and their figures are in `runs/full_device/README.md`
(rounds 5 to 14, and the clk_dp summary there).

### Met

| Item | Evidence |
|---|---|
| Whole function at full width: 8 card links, 128 elements, 4 beams, 256 cells, result queue, beam capture buffer, QSPI host port, sequencer and downlinks | `rtl/`, `runs/tb/` |
| RTL matches the model bit for bit on every ping record, header and trailer, and on the capture window, including a mid-ping commit, a commit at the cut-off, card dropouts, good-check frames with a wrong seq, an idle slot of a fast card, an absent card, drifting card clocks with narrow eyes, lock loss and rejoin, a host stall with a whole ping dropped, 256 cells, the longest lag and window, and a full-scale coded echo | `runs/tb/` |
| Beam capture collisions at the top level against the model: an arming during a capture, two armings before one header, an arming inside a clk_est reset, a clk_dp reset during a capture | `tests/cases/capture_collisions.yaml`, `capture_dp_reset.yaml`, `runs/tb/README.md` |
| Every reset and loss alone in mid-traffic (clk_ctl by reconfiguration, clk_dp, clk_est, clk_dl, queue, a card's capture domain by a clock stop, PLL lock loss), each with a host access whose first SCK edge is checked to fall in the first clk_ctl cycle after the reset | `tests/cases/reset_*.yaml`, `runs/tb/resets.md` |
| Full-size pings (256 cells, 4 beams, W = 256, Ll = 512) bit-exact and read within 2 ms of the window end at 50 MHz in 7-record bursts, drained on interrupts: last word 1.264 ms after every window end on the RTL of 6d3c4d2 (and of 1d7334a, ccaff81, dea7ae9 and e839a40), 1.944 ms with the host 0.70 ms late | `runs/tb/full_scale/` |
| Datapath rates at full size against *Budgets* section 2: element bus load 0.640 (budget 0.64), 128 beam cycles per 200-cycle output, 29.1 to 29.6 autocorrelator cycles per sample (budget 133.3), RTL of 6d3c4d2, 1d7334a and ccaff81 | `runs/tb/rates.md`, `runs/tb/full_scale/` |
| CARD_COUNTERS fields and PINGS_DROPPED driven to saturation at their full widths, held at all ones | `runs/tb/saturation.md` (unit testbenches, CI) |
| VERSION (0x038) reads 0x0001_0004 beside ID, checked in the host unit and at the top level | *Interface* section 1.2 |
| Card-dropout interrupt on every drop of a card in a ping, the first sample of a ping included, checked at IRQ_STATUS and the IRQ_N pin | `tests/cases/card_dropout_irq.yaml` (CI), `tests/unit/host/`, `tests/unit/link/` |
| Every downlink frame at the pins whole or 40 low bits through every clk_dl reset, checked by the card decoder in every top-level case and by a reset at each cycle of a frame in the unit testbench | `tests/cases/downlink_reset_cut.yaml` (CI), `tests/unit/seq/` |
| Queue-threshold and ping-complete interrupts set and cleared at their stated levels, checked at the IRQ_N pin | `tests/cases/irq_thresholds.yaml` (CI) |
| Mirror azimuth at least 30 dB down from 1300 to 1700 m/s, and the wrong rotation sign fails | `tests/model/test_planewave.py`, planted fault 4 in `tests/mutants/table.csv` |
| Cell phase within 1 LSB of atan2 for every nonzero sum from 2^0 to 2^45 | `tests/model/test_cordic.py`, `tests/unit/est/` |
| Velocity error statistics from the scene (400 pings), and its bias over six scene seeds (6,000 pings) traced to the leakage between beams | `runs/velocity/`, `runs/velocity/bias/` |
| Frozen pinout, every port on its pin with its I/O standard, card clocks on dedicated PCLKT routing | `runs/pinout/`, `doc/pinout.rst` |
| Every changed unit closes out of context at 160 MHz: demodulator 176.6 to 177.7 MHz, link receiver 172.5 MHz (RTL of be5ab63), beam unit 203.2 MHz (RTL of ccaff81, with the word trains and their order rule) | `runs/ooc_*/` |
| clk_dp at 120 MHz, every other clock and hold, every global routed, route, crossing, region and site checks, on all four seeds of one netlist, router1 at most 533 s per seed with the four side by side, and `make seeds` exiting 0: 129.68 MHz on the committed seed 2, 146.67, 144.45 and 144.05 MHz on seeds 1, 3 and 4 (RTL of 6d3c4d2, macros bound to their sites) | `runs/full_device/timing.txt`, `seeds.txt`, `round15/` |
| Every held block RAM and multiplier in its region on every seed: the cause (the annealing refinement displaces held cells where boxes overlap) found, every macro bound to a site, a repair before routing for runs without the table, and the region and site check failing a seed otherwise | *Pin and bank plan* section 3, `runs/full_device/README.md` rounds 13 and 14 |
| Descriptor strobes at least nine clk_dp cycles apart, asserted in every simulation that holds the descriptor feed and seen to fire once on closer strobes | `rtl/beam/word_feed.sv`, `tests/unit/beam/tb_load_gap.sv` |
| Hold analysed by nextpnr on every clock and reported per clock, with a self-test that must fail on a design built to violate hold | `flow/timing_report.py`, `make hold-selftest` (CI) |
| Every clock crossing listed, and every routed crossing endpoint matched to a row of the crossing table and within its bound, the DELAYF controls (row 5) included | `flow/crossing_check.py`, `runs/full_device/crossings.txt` |
| QSPI, downlink and DELAYF budgets from routed figures, with the figures that no source gives named as assumptions | *Budgets* section 5, *Clocks and resets* sections 1.4 and 2.2, `runs/full_device/budgets_note.md` |
| Commit protocol and card link rules model-checked | `runs/model_check/` |
| Line coverage of `rtl/` at least 90 %: 97.8 % over every case file but the full-size one (RTL of 6d3c4d2) | `runs/coverage/` |
| Four-state run of `bf_top` (CI) and netlist smoke test (RTL of 6d3c4d2) | `runs/fourstate/`, `runs/netlist/` |
| Design review of the plan, of the changed plan, of the capture buffer and recovery rules, of the word trains and of the release 1.2, 1.3 and 1.4 changes, every row with its fix and test or the reason it stays open, and mapped to the release check that closes it on the RTL of 6d3c4d2. Every word-train case (W1 to W8) and the card-fault cases of S7 but the aborted trailer have a directed test with a planted fault | `doc/design_review.rst` |
| Hand-off document with the rebuild command, bitstream hash, pins, clocks, registers, timing of every seed and resources | `doc/handoff.rst` |

### Open

| Item | State |
|---|---|
| Routing margin, seeds 1 and 4 | the cause of the top-centre congestion was found (the logic of beams 1 and 3 placed up to 35 columns from its macros, pushed aside by the readout logic) and removed with the static placer, a readout region and per-unit coefficient registers. On the release 1.4 netlist and sites router2 overuse at iteration 5 is at most half of round 9's on seeds 2 and 3, but 54 % on seed 1 (9,210 against a bar of 8,582) and 57 % on seed 4 (10,764 against 9,483), where the register bank, the queue and the register read logic in the readout corner set it. Seven placement trials of round 11 in three approaches missed the bar on seed 1, so it stays a listed miss with seed 4 (`runs/full_device/README.md`, rounds 11, 13 and 15) |
| Hold margin against clock skew | no primary-clock skew figure for speed grade 8 was found in the sources available here; the margin (+0.407 ns on clk_dp and +0.342 to +0.407 ns on the other clocks of the committed seed of release 1.4) rests on the assumption stated in *Clocks and resets* section 1.4 |
| QSPI primary clock network delay | no figure for the delay t_g of the SCK network was found. Every other figure is read from the routed committed seed of release 1.4, which holds the budget for t_g from 0 to 7.77 ns, with a command setup slack of t_g + 1.47 ns that still depends on the routes from the pads, and the SCK low phase is assumed to be half the period (*Budgets* section 5.5) |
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
- router1 took 5.9 to 8.9 minutes per seed in the release 1.4 run, with
  other runs on the machine for part of the time, and 25 minutes on the
  committed seed of the first netlist of the same changes. It has taken up
  to the flow's limit of 7,200 s on earlier netlists
  (`runs/full_device/README.md`, rounds 6 to 15).
- The routing bar of round 11 is met on seeds 2 and 3 and missed on seeds
  1 and 4, whose router2 overuse at iteration 5 is 54 and 57 % of round
  9's on the release 1.4 netlist (9,210 against 8,582 and 10,764 against
  9,483). The register bank, the queue and the register read logic in the
  readout corner set it, and making the bank less dense is a change of its
  structure that was not made.
- The committed seed has the least clk_dp margin of the four (+0.622 ns
  against +1.391 to +1.515 ns on seeds 1, 3 and 4 of release 1.4). The
  unbound seeds of the release 1.3 netlist (trial C of round 13) reached
  131.72 to 134.43 MHz, so the site binding may cost margin, which was not
  measured again on this netlist.
- The site table is matched to the netlist by cell name (design review
  X1). A netlist change that kept the names of the block RAMs and
  multipliers but changed what they connect to would pass the floorplan
  script and the region check and show only as lost margin. The table in
  use was written from the release 1.2 netlist and is used unchanged on
  the release 1.4 netlist.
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
- After a skipped index the lane that finishes the next frame first moves
  its count by two while the other lane still expects the skipped frame,
  so the card lock falls for a few cycles and one lock loss is counted,
  as before release 1.4 (*Specification* section 3.6, design review Y7).
- A card whose lanes stop writing keeps its 64 last frames in the
  alignment buffer. After the 32-bit index wraps (2**32 card samples,
  29.8 min) those slots match their index again and are released good
  once. A release does not clear its slot (design review Y10).
- A soft clk_dl reset inside the transmit span sends one or two downlink
  frames low, so the cards miss those samples of the code, and no record
  shows it (design review Y3). A PLL lock loss still clears the downlink at
  once, so the frame in flight can be cut; the timebase then restarts and
  the cards follow it.
- The drop toggles of `drop_tracker` have no reset. A four-state
  simulation whose clk_dp reset has no rising edge leaves them X for the
  whole run, which `tests/unit/link/tb_drop_tracker.sv` avoids by raising
  the reset at 1 ps. The device starts them at 0 from configuration.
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

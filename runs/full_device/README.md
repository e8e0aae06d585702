# Full-device runs

Each run places and routes the whole `bf_top` on the LFE5U-85F, speed 8,
CABGA554, with the frozen `constraints/bf_top.lpf`, Yosys 0.69
`synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11.1 with router1. Runs A to D
were made by hand with the flow's own commands on the way to the `make
full` run E; their logs stayed in the build folder and only the figures
below were kept.

## Run A: router1 stalls, rst_dp is the most congested net

Synthesis of the first complete RTL gave 28,291 LUT4, 5,878 CCU2C, 37,689
flip-flops, 96 DP16KD and 82 MULT18X18D. Placement took about 12 minutes
and estimated clk_dp at 75.8 MHz and card clock 7 at 140 MHz. router1 then
spent 25 minutes near 200,000 unrouted arcs, and router2 circled between
13 and 65 overused wires for 480 iterations. Both were stopped.

router2's congestion map put `rst_dp` first (616), a single reset net that
reached every clk_dp flop on both halves of the die. Every unit now takes
its own `reset_sync` copy of its domain's reset (kept apart with a `keep`
attribute, since Yosys merged identical synchronizers), and every card and
beam unit its own registered copy of the timebase and of the descriptor
fields it needs.

## Run B: routed, clk_dp 106.6 MHz, three clocks without a global

With the resets split, router1 finished in 8.5 minutes on seed 2. The
timing report gave every clock a pass but clk_dp:

    clk_dp         120.0       120.00          106.63        -1.045    FAIL
    clk_est        80.0        80.00           89.81         +1.366    PASS
    card_clk_p[1]  153.6       153.61          188.25        +1.198    PASS

The worst clk_dp path ran from the write pointer of beam 0's stream FIFO
through its combinational full flag into the beam unit's output logic and
the enable of its 224 header flops, 7.72 ns of it routing across the unit:

    Net beam[0].unit....LUT4_D_Z (82,49) -> (54,75)   2.74 ns
    Sink beam[0].unit.header_words_TRELLIS_FF_Q_202.CE

`flow/route_check.py` then failed the run: clk_dp, clk_est and clk_ctl had
no routing at all, although nextpnr ended normally. nextpnr 0.11.1 gives a
clock that also drives EBR or multiplier clock pins only global lines 0 to
7, and it hands out lines in descending order of DCCA name. Its own
buffers for the eight card clocks and SCK took lines 0 to 8 first, and the
three fabric clocks were skipped without a message. A small test design
with the same clocks reproduced it, and routed all 14 clocks once the card
clocks and SCK had DCCAs named to sort below `clocks.` (`rtl/top/bf_top.sv`).
The figures of run B are therefore not timing figures of the design: the
three unrouted clocks were analysed without insertion delay.

The stream FIFO now gives the beam unit a registered almost-full flag
(four words of margin), which takes the full compare out of that path.

## Run C: every clock routed, clk_dp 91.3 MHz

With the almost-full flag and the named DCCAs, seed 2 routed all 14 clocks
(`route_check: 101166 routed nets, 0 unrouted`), and every clock but
clk_dp passed. clk_dp fell to 91.3 MHz, now with the clock network in the
figures. The worst path ran from card 3's demodulator registers at x 34 to
a multiplier that the static placer had put at x 79 and back to x 22:

    Net front[3].demodulator.word_2[18] (34,79) -> (79,58)            3.47 ns
    Net front[3].demodulator.tap_even_2_MULT18X18D_A9_P9[3] (79,58) -> (22,75)  4.03 ns

The same run showed card 3's link logic spread from x 3 to x 74 and card 5
(a right-side card) with its median at x 47. `flow/floorplan.py` now pins
the block RAMs and multipliers of every card front beside its pins and
those of the beams, the generator, the element bus and the tracker in the
centre. Pinning the logic cells as well made HeAP fail on a carry chain
that the packer had renamed, and the static placer with any region spent
over 30 minutes in its annealing without progress, so the flow now uses
HeAP.

## Run D: floorplan, HeAP, clk_dp 110.8 MHz

HeAP with the first floorplan (one region per side) routed in about 20
minutes of placement and 8 of routing. The run was then repeated as

    make full PLACER=heap

on the RTL of commit 8c5794c with the floorplan of commit 1f9e525 and gave
the same figures; `timing.txt`, `route_check.txt`, `pins.txt`, `qspi.txt`,
`stat.txt`, `versions.txt` and `placement.png` in this folder are from that
run.

    clk_dp       120.0       120.00          110.82        -0.691    FAIL
    clk_est      80.0        80.00           97.38         +2.231    PASS
    card_clk[6]  153.6       153.61          221.68        +1.999    PASS

The worst clk_dp path was now inside card 1's link receiver: the lane
index compare of the pairing test feeding the lock-loss counter, with the
receiver's logic spread over rows 13 to 67 (7.09 of 9.02 ns routing). The
pairing test is now registered once before it sets `locked`, and every
card's blocks are held within about 20 rows of its pins.

The routed QSPI pad and fabric delays of this run are below (from
`flow/qspi_figures.py`). nextpnr gives the SCK global no insertion delay,
so that term of the QSPI budget stays an assumed figure.

    Path                              Nets  Loads   Max ns
    IO output data, flop to pad          4      4    2.754
    IO output enable, flop to pad        4      4    3.501
    IO input, pad to first flop          4     12    2.293
    CS_N, pad to its loads               1     91    2.725

## Run E: per-card regions, not finished

With the pairing test registered and every card's blocks held near its
pins (`make full`, the committed floorplan and RTL), HeAP's placement
estimated clk_dp at 100.8 MHz, against 83.3 MHz for run D's placement,
whose routed figure was 110.8 MHz. router1 then came down to about 400
unrouted arcs after 20 minutes and stayed there, as seed 1 of run C had
done, and the run was stopped unfinished. Its routed figure is therefore
unknown; run D stays the best routed result.

| Run | Change | clk_dp | Globals routed | Result |
|---|---|---|---|---|
| A | first complete RTL | 75.8 MHz placer estimate | not reached | not routed |
| B | reset copies, fed timebase | 106.6 MHz | 11 of 14 | fails, clocks unrouted |
| C | almost-full flag, named DCCAs | 91.3 MHz | 14 of 14 | fails |
| D | floorplan per side, HeAP | 110.8 MHz | 14 of 14 | fails by 0.69 ns |
| E | registered pairing test, per-card regions | 100.8 MHz placer estimate | not reached | routing stalled, stopped |
| G | as E, seed 2 | 120.82 MHz | 14 of 14 | passes by 0.056 ns |
| I | as E with run D's floorplan, seed 2 | 121.26 MHz | 14 of 14 | passes by 0.086 ns |
| J | capture buffer and counters, one region per beam, seed 1 | 123.24 MHz | 14 of 14 | passes by 0.219 ns |
| K | as J, seed 3 | 115.75 MHz | 14 of 14 | fails by 0.306 ns |
| L | as J, seed 2 | 100.96 MHz | 14 of 14 | fails by 1.572 ns |

## Runs F to I: the registered pairing test routed

Run E had changed the RTL and the regions together. The same netlist
(RTL of commit 6cdd1c0) was therefore placed four times side by side, with
`make full FULL_DIR=... FLOORPLAN=... FLOW_SEED=...`:

| Run | Floorplan | Seed | Router | Placer estimate | Routed clk_dp | Result |
|---|---|---|---|---|---|---|
| F | per side (run D) | 1 | router1 | not reached | - | stopped after 35 min in the annealing refinement |
| G | per card | 2 | router1 | 87.8 MHz | 120.82 MHz, +0.056 ns | every clock passes, hold passes |
| H | per card | 1 | router2, heat map | 100.8 MHz | - | stopped at iteration 86, overuse rising |
| I | per side (run D) | 2 | router1 | 91.1 MHz | 121.26 MHz, +0.086 ns | every clock passes, hold passes |

With the pairing test registered, clk_dp met 120 MHz under both floorplans
on seed 2, with every other clock and hold passing, every global routed and
every crossing within its bound. Its margin was a few tens of
picoseconds, so both limiting paths were treated as causes.

    G  clk_dp  120.0  120.00  120.82  +0.056  PASS
    I  clk_dp  120.0  120.00  121.26  +0.086  PASS

In run I (one region per side) the limit was card 4's demodulator, whose
multiplier had been placed 33 rows from the registers that feed it and that
it feeds (2.45 and 2.33 ns of routing around 3.07 ns in the multiplier).
The per-card regions hold every demodulator's multipliers near its card,
so they stay. In run G the limit was a lane state path of card 0's
receiver, nine LUTs from the delay line's pulse count through the tap
compare into the lane state (1.62 ns logic, 6.26 ns routing over 21
columns). The busy flag of the delay line and the tap compares are now
flops, with assertions in simulation that they equal the compares they
replace.

Run H repeated run E's placement with router2 and its congestion heat
map. The overuse sat at rows 7 to 38 of columns 50 to 67, and the nets
that carried it were the beam units' (beam 2, 0, 3 and 1 in that order,
mostly the multiplier products and history words of `beam_datapath`). In
run G each beam's block RAMs lay on three or four of the four block RAM
rows and its multipliers on one or two of the three multiplier rows, so
one beam pipeline spanned up to 60 rows. Each beam now has its own region
with one multiplier row and the block RAM row beside it.

## Runs J to M: one region per beam

Runs J, K and L placed one netlist (RTL of commit 7b86103: the capture
buffer, the saturating counters, the lost-trailer rule and the lane tests
that followed run G, without the CORDIC scaling) with the per-beam
regions, on seeds 1, 3 and 2.

| Run | Seed | Floorplan | Routed clk_dp | Limiting path |
|---|---|---|---|---|
| J | 1 | per card, per beam | 123.24 MHz, +0.219 ns | Gray to binary of the timebase in clk_dp, a chain of 10 LUTs |
| K | 3 | per card, per beam | 115.75 MHz, -0.306 ns | card 2 lane state, 10 LUTs over 15 rows |
| L | 2 | per card, per beam | 100.96 MHz, -1.572 ns | card 0 lane state, 11 LUTs, 7.71 ns of routing over 28 rows |
| M | 1 | as J, and every link flip-flop held in its card region | - | HeAP found no legal site for a lane LUT after 10,001 attempts |

Every run routed, every other clock and hold passed, and every global was
routed. Run J, the committed seed, met 120 MHz with the largest margin so
far. Its crossing check failed only because `flow/crossing_check.py` did
not yet list the three crossings of the capture buffer, which it now does.

    J  clk_dp  120.0  120.00  123.24  +0.219  PASS
    K  clk_dp  120.0  120.00  115.75  -0.306  FAIL
    L  clk_dp  120.0  120.00  100.96  -1.572  FAIL

On two of three seeds the lane state machine of one card receiver was
the limit. Its next-state logic tests counts against their limits inside
the case statement, and HeAP spread one lane's flops over up to 28 rows.
Holding the link flip-flops in their card region (run M) left a LUT that
the packer had paired with one of them without a legal site, as the logic
regions of run C had done. The count tests (good run, bad run, hunt
frames, settle count, empty run) are now flops, since every count moves
only at a frame end and is read at the next, and the choice of the middle
tap is taken in the first cycle of CHOOSING and used in the second. Each
of these has a simulation assertion that it equals the test it replaces.
The Gray to binary conversion of `gray_count_sync` is written in kept
four-bit levels, three LUTs deep for 32 bits.

## Seeds round 2: every change of the session, committed seed fails

`make seeds` placed the RTL of commit e520fda (CORDIC scaling, whole-record
queue, later CS_N stage, capture start rule and registers, the link
fixes of *Design review* section 6, the kept Gray conversion and the
CHOOSING flops) on seeds 1 to 4. Seeds 1 and 3 routed. Seeds 2 and 4 were
stopped in routing at 7,800 and 35,600 unrouted arcs to start the next
round, so they have no figures.

| Seed | clk_dp | clk_est | Other clocks, hold | Routed | Crossings |
|---|---|---|---|---|---|
| 1 | 110.89 MHz, -0.685 ns | 83.83 MHz | pass | 103,425 nets | pass |
| 3 | 123.78 MHz, +0.254 ns | 81.63 MHz | pass | 103,425 nets | pass |

On seed 1 the limit was again a lane state path, card 1 lane 0, from the
load and move pulses of the delay line through the hunting decision (11
LUTs, 1.52 and 1.71 ns of routing between rows 19 and 35). In the hunt no
pulse is issued, and every pulse has ended before the next frame end, so
the hunting decision no longer looks at the delay line flags, with an
assertion at every hunting frame end that the line is idle. On seed 3 the
limit was a demodulator multiplier of card 0 placed 25 rows from its
registers (3.07 ns in the multiplier, 2.51 and 2.11 ns of routing).

clk_est fell from 91 to 101 MHz in runs J to L to 82 to 84 MHz. Its
limit on both seeds ran from the read data of the beam stream FIFOs
through the start rule of the capture buffer into the enable of an
autocorrelator, 12.25 ns with 2.11 to 2.98 ns routes between the beam
and estimator areas. The capture buffer now takes the stream words through
a register stage, so its decisions are off the autocorrelators' paths.

The crossing check first failed on both seeds on a prefetch pointer bit
that synthesis had named after its synchronizer, and was corrected to find
it under that name.

## Seeds round 3: the committed seed stalls, clk_dp missed on every seed

`make seeds` placed the RTL of commit 892b350 (round 2 with the capture
buffer's stream register stage and the hunting lane's decision without
the delay line flags) on seeds 1 to 4.

| Seed | clk_dp | clk_est | Other clocks, hold | Routed | Limiting clk_dp path |
|---|---|---|---|---|---|
| 1 | - | - | - | no, router1 stalled near 160,000 unrouted arcs after 150,000 iterations and was stopped | - |
| 2 | 113.47 MHz, -0.480 ns | 108.58 MHz | pass | 103,574 nets | card 0 demodulator multiplier, 2.81 and 2.54 ns of routing |
| 3 | 111.66 MHz, -0.623 ns | 102.29 MHz | pass | all nets | card 0 demodulator multiplier, 2.83 and 2.67 ns of routing |
| 4 | - | - | - | no, stopped by the 5,400 s limit of the flow near 16,200 unrouted arcs (router1 had stalled there for 4,000 iterations) | - |

The register stage of the capture buffer brought clk_est back to 102 to
109 MHz. The lane state paths no longer limit clk_dp on any routed seed.
On seeds 2 and 3 the limit is now card 0's demodulator: its multiplier
sits on the multiplier row of the card region, while HeAP pulled the
registers that feed it and that it feeds 25 rows up, towards beam units 0
and 1 in the top centre, so 5.35 to 5.49 ns of the 8.8 ns path is routing
around 3.07 ns through the multiplier, which is used without its own
registers. Holding those registers in the card region failed in run M.
The fix that follows from it is to register the demodulator's products in
the multiplier block or beside it, which moves the demodulator pipeline by
one or two cycles. It was not made in this session.

The crossing check failed on seed 2 on a host-port register that reads a
held command word, whose source net synthesis had named after its sink.
It now reads the routed design and counts every SCK-launched endpoint in
`host_port` under row 26, and passes on every routed seed.

## Round 4: every clk_dp multiplier registered, multiplier row 58 relieved

The 50 worst clk_dp endpoints of seeds 2 and 3 of round 3, read from
nextpnr's detailed timing report with `flow/worst_paths.py`
(`round3/worst_clk_dp_seed2.txt`, `round3/worst_clk_dp_seed3.txt`), were
all card 0 and card 4 demodulator paths through a MULT18X18D used without
its registers (46 and 50 of 50). Among the worst 1,500 the next classes
were beam unit enables (the stream handshake enabling 448 header and
trailer flip-flops) and card link LUT RAM reads, all with positive slack.

router2's congestion map of seed 1 on the same netlist
(`round3/congestion_seed1.txt`) put the overuse over columns 64 to 91 and
rows 52 to 67, around multiplier row 58, and the nets that carried it were
beam 3's and beam 1's datapaths. Row 58 held 42 of its 52 multipliers (beams
2 and 3, four demodulators, the estimator and the generator), row 34 only
11. Seeds 1 and 4 of round 3 had stalled in router1 on that placement.

The RTL of be5ab63 therefore:

- passes the FIR and calibration products of every demodulator through
  `beam_mult`, with the operands in the multiplier's input registers and
  the product in its output register, at the same latency (*RTL structure*
  section 3);
- splits the demodulator history into one RAM per half word, read in every
  cycle and marked `no_rw_check`, so the RAM feeds the multiplier input
  registers with no LUT between them;
- removes the reset of the demodulator, element bus and released-sample
  datapath registers, keeping it on every valid flag and counter;
- selects the beam header and trailer words by the word count instead of
  shifting them, so the stream handshake enables only the 36-bit output
  register;
- moves the multipliers of beams 2 and 3 to row 34 (`flow/floorplan.py`).

Out of context at 160 MHz the demodulator went from 146 to 177.7 MHz and
from 1,086 to 530 LUT4 (`runs/ooc_demod/`). `make seeds` placed the RTL of
be5ab63 on seeds 1 to 4 with the flow's limit of 7,200 s.

| Seed | clk_dp | clk_est | Other clocks, hold | Placement, routing | Limiting clk_dp path |
|---|---|---|---|---|---|
| 1 | 113.83 MHz, -0.452 ns | 110.53 MHz | pass | 25 min, 29 min | almost-full flag of beam 1's stream FIFO |
| 2 | - | - | - | 22 min, stopped | no routed design: the 7,200 s limit stopped router1 at 10,623 unrouted arcs |
| 3 | 133.01 MHz, +0.815 ns | 108.94 MHz | pass | 21 min, 76 min | almost-full flag of beam 2's stream FIFO |
| 4 | - | - | - | 22 min, stopped | no routed design: the 7,200 s limit stopped router1 at 87,410 unrouted arcs |

Seed 1, which had not routed in round 3, routed in 29 minutes, and seed 3
met every clock with 0.815 ns to spare on clk_dp. No demodulator path is
among the 50 worst of either seed (`round4/`). On seed 1 the only failing
endpoint was the almost-full flag of a beam stream FIFO, whose Gray to
binary conversion, subtraction and compare ran in one cycle (five LUTs and
two carry chains, 8.78 ns in three rows):

    Info:      logic  0.35  8.28 Source beam[1].stream.wr_push_..._CCU2C_A1$CCU2_COMB1.FCO
    Info:    routing  0.12  8.78 Net beam[1].stream.wr_push_..._CCU2C_A1_COUT
    Info: 3.03 ns logic, 5.76 ns routing

Seeds 2 and 4 ran while the top-level cases, the full-size run and the
coverage run shared the machine, and router1 slowed from about 4 s to 20
to 80 s per thousand iterations in their last hour, so the limit stopped
them with 10,623 and 87,410 arcs left (`round4/seeds.txt`). Seed 2's
folder still held round 3's report, which the flow now deletes before
each run, so that a stopped seed cannot be read with an older figure.

The same flag is the worst endpoint of seed 3. `async_fifo` now converts
the read pointer a cycle ahead of the subtraction (RTL of e839a40). The
stale pointer only overstates the words in use, so the flag still rises
with four words free, and `tests/unit/common/tb_async_fifo.sv` passes. The
next endpoints of seed 1 were trailer-word enables of beams 1 and 3
(+0.167 to +0.5 ns, 20 to 32 rows), left as they are.

## Round 5: the release run of e839a40

The release run placed the RTL of e839a40 (round 4 with the stream FIFO's
read pointer converted a cycle ahead) on a clean clone of that commit with
an empty build folder, after its `.ci/run` had passed with an empty HOME
in 17.7 minutes. `make seeds` then ran the four seeds with the flow's limit
of 7,200 s while the full-size run and a netlist run shared the machine.
Its figures (`timing.txt`, `crossings.txt`, `pins.txt`, `qspi.txt`,
`route_check.txt`, `stat.txt`, `versions.txt`, `placement.png`,
`seeds.txt`) were those of this folder until round 6 replaced them.

| Seed | clk_dp | clk_est | Other clocks, hold | Placement, routing | Limiting clk_dp path |
|---|---|---|---|---|---|
| 2 (committed) | 132.52 MHz, +0.787 ns | 105.26 MHz | pass | 16 min, 59 min | beam 2 stream FIFO write address into its EBR, 31 rows |
| 1 | - | - | - | 16 min, stopped | no routed design: the 7,200 s limit stopped router1 at 10,909 unrouted arcs |
| 3 | 118.58 MHz, -0.100 ns | 112.16 MHz | pass | 19 min, 61 min | beam 1 trailer-word enable through logic shared with beams 3, 24 rows |
| 4 | - | - | - | 16 min, stopped | no routed design: the 7,200 s limit stopped router1 at 17,147 unrouted arcs |

The committed seed meets every clock and hold, with 0.787 ns to spare on
clk_dp, and its stream FIFO path is now the worst endpoint, with no logic
between the write counter and a RAM placed 31 rows away:

    Info:   clk-to-q  0.40  0.40 Source beam[2].stream.wr_bin_TRELLIS_FF_Q_1.Q
    Info: 1.50 ns logic, 6.05 ns routing

On seed 3 the 44 worst endpoints are the enables of beam 1's 224 trailer
flip-flops. Synthesis merges the ping number and trailer-match logic of
the four beam units, which load the same descriptor, so beam 1's enable
starts in beam 1's header register, passes LUTs placed for beam 3, and
spreads over 24 rows (2.21 ns for its last net):

    Info:    routing  1.69  5.29 Net beam[1].unit.u_datapath.issue_bank_LUT4_B_Z_LUT4_C_Z[3] (58,26) -> (61,6)
    Info:    routing  2.21  8.43 Net beam[1].unit.take_desc_LUT4_Z_C_LUT4_A_Z[3] (61,6) -> (49,30)
    Info: 1.29 ns logic, 7.14 ns routing

The fix that follows is to register the trailer strobe and data at each
beam unit and load the trailer words from a flip-flop enable, with the
trailer flag one cycle later, and to keep each unit's match logic its
own. It was not made, because a further round did not fit in the time
left for the release.

## Round 6: registered trailer load, unmerged beam inputs

The trailer-word enable that limited seed 3 of round 5 came from a compare
and state decode that Yosys had merged across the four beam units. A
router2 heat map of release seed 1, made with the commands of `make
congestion` (`round6/congestion_release_seed1.txt`), put the overuse at
columns 52 to 71 and rows 12 to 31, between multiplier row 10 and block
RAM row 22 where beams 0 and 1 meet, and the logic placed there belonged
to all four beam units, beams 2 and 3 included, whose multipliers and
block RAMs lie 15 to 35 rows further down:

    # hottest 8 x 8 windows: overuse, columns x, rows y
       1248  x  56- 63  y  16- 23
    # logic cells placed in x 52-67, y 12-27, by unit
        748  beam[1].unit
        585  beam[0].unit
        491  beam[2].unit
        350  beam[3].unit

Synthesis had merged every register that the four units load from the
same inputs (descriptor, trailer, timebase and element bus), so each unit's
header, trailer and history-write logic hung on one register placed
between the units. The RTL of 07b5d50 therefore:

- registers the trailer match in `trailer_pend`, which alone enables the
  224 trailer flip-flops a cycle later from a copy of the trailer data,
  and selects an aborted trailer at the output instead of storing it (the
  trailer leaves one cycle later, *RTL structure* section 3);
- keeps each unit's copy of its shared inputs (`keep` on the process), so
  that Yosys no longer merges them.

The beam unit tests passed (35), and out of context at 160 MHz the beam
unit went from 194.25 to 208.29 MHz (`runs/ooc_beam/`).

`make seeds` placed the netlist (29,062 LUT4, 41,073 flip-flops) on seeds 1
to 4. Seed 1 stopped in HeAP's legaliser with one flip-flop unplaced
(`round6/seed1_legaliser.txt`):

    Info: Running main analytical placer, max placement attempts per cell = 10000.
    ERROR: Unable to find legal placement for cell 'beam[0].unit.cells_minus1_TRELLIS_FF_Q_5' ...

nextpnr 0.11.1 computes that limit as cells^2 / 8 in a 32-bit int, which
wraps above 46,340 cells and leaves 10,000 attempts. The flow now passes
`--placer-heap-cell-placement-timeout 0`, which only removes the error
check, so a seed that never reaches the limit is placed the same, and seed
1 was placed again with it. router2's map of seed 4 of this netlist
(`round6/congestion_seed4.txt`) still peaks at columns 60 to 71 and rows 8
to 23, with 10,687 overused wires at iteration 5 against 13,457 for
release seed 1.

| Seed | clk_dp | clk_est | Other clocks, hold | HeAP, router1 | Limiting clk_dp path |
|---|---|---|---|---|---|
| 2 (committed) | 126.23 MHz, +0.411 ns | 110.00 MHz | pass | 517 s, 5,658 s | beam 3 output load enable, state logic spread over rows 7 to 40 |
| 4 | 123.29 MHz, +0.222 ns | 112.70 MHz | pass | 466 s, 2,641 s | beam 0 output word multiplexer into `out_data` |
| 1 | - | - | - | 718 s, stopped | stopped by hand at 110,241 unrouted arcs after 2,480 s of router1 |
| 3 | - | - | - | 667 s, stopped | stopped by hand at 115,392 unrouted arcs after 3,554 s of router1 |

The committed seed and seed 4 meet every clock and hold, route and
crossing checks pass on both (`round6/seeds.txt`, `round6/timing_seed2.txt`,
`round6/timing_seed4.txt`), and the 50 worst clk_dp endpoints of both are
at least 0.22 ns positive (`round6/worst_clk_dp_seed*.txt`). The release
rule for clk_dp, the committed seed and one of three others, is met on
this netlist. Seeds 1 and 3 were stopped by hand, far from the end, to
leave the machine to round 7, while eight nextpnr runs shared it and
router1 took up to 30 s per thousand iterations; they would not have
finished within the limit at that pace. The trailer class of round 5 and
the stream FIFO flag of round 4 are gone from the worst endpoints.

Seeds 1 and 3 were placed again with `make -f flow/flow.mk
build/seeds/seed_1/routed.json build/seeds/seed_3/routed.json` on the same
netlist, while the two reruns of round 7 and, for 17 minutes, a CI run
shared the machine. Both met the 7,200 s limit in router1, at 57,589 and
76,445 unrouted arcs after 421,000 and 422,000 iterations (`seeds.txt`),
against 439,000 and 605,000 iterations for the whole of seeds 4 and 2.

## Round 7: QSPI command decode off the pins, withdrawn

The netlist of 85e0c8e is that of round 6 with the QSPI command byte
decoded on edge 3 from the shifter, so that no more than one LUT lies
between a QSPI data pin and an SCK flip-flop (four levels before, counted
in the Yosys netlist by the `flow/input_depth.py` of that commit). `make
seeds FLOW_OUT=build/r7` placed it while round 6 was still routing, so
that up to eight nextpnr runs shared the machine.

| Seed | clk_dp | Other clocks, hold | HeAP, router1 | Result |
|---|---|---|---|---|
| 2 (committed) | 135.35 MHz, +0.945 ns | pass | 593 s, 3,769 s | routed; the last 1,200 arcs took 1,500 s at up to 320 s per thousand iterations |
| 3 | - | - | 749 s, stopped | stopped by the 7,200 s limit at 12,222 unrouted arcs after 500,000 iterations |
| 1 | - | - | 574 s, stopped | stopped by hand at 126,331 arcs after 3,522 s of router1, when it could not finish within the limit at its pace |
| 4 | - | - | 639 s, stopped | stopped by hand at 97,215 arcs after 3,392 s of router1, likewise |

On seed 2 the worst pad to SCK register path was 3.761 ns, against 4.546
ns on seed 2 of round 6 and 5.112 ns in round 5, and clk_dp had 0.945 ns to
spare (`round7/timing_seed2.txt`, `round7/qspi_seed2.txt`,
`round7/worst_clk_dp_seed2.txt`). While seed 2 was still crawling, the
change was withdrawn from the RTL (45a87e9), so that the release stays on
the netlist of round 6, which had met the release rule, and seeds 1 and 3
of round 6 were placed again. Seed 2 then finished, but with seed 3
stopped by the limit this netlist does not meet the rule either, and the
decode stays an open item for the next netlist round.

Seeds 1 and 4 were then placed again with the flow's command on the
netlist of round 7, beside the reruns of round 6. At 108,558 and 79,714
unrouted arcs after 5,621 and 5,551 s of router1 they were stopped by
hand, when the round 6 reruns had met the limit, since at their pace
they could not finish within it.

A trial with `--placer-heap-beta 0.75` on seed 1 of this netlist left
186,441 arcs after 50,000 router1 iterations, exactly as seed 1 with the
default did, so the setting did not change HeAP's placement here. It was
stopped, and the flow keeps the default.

## Round 8: header and trailer as word trains, QSPI decode off the pins

The netlist of b705e35 (SHA-256 `519740d3...`) sends the descriptor header
and the trailer to the beam units as trains of 32-bit words into LUT RAM
(*RTL structure* section 2.4), which removes the 224-bit registers that all
four units loaded and that the heat maps of round 6 put at the centre of the
congestion. It also carries the one-LUT QSPI command decode of 85e0c8e again
and reads VERSION 1.1. Synthesis went from 29,062 to 28,257 LUT4 and from
41,073 to 39,553 flip-flops, with 64 more TRELLIS_DPR16X4.

`make seeds` ran the four seeds side by side with no other nextpnr run on
the machine (15 cores). Helper simulations and model runs of up to about
ten cores ran beside them for part of the time, so router1 times are not
strictly comparable with a run alone. `make congestion` was not run on this
netlist before the round, for lack of session time.

| Seed | HeAP s | Router1 s | clk_dp MHz | Slack ns | Hold | Crossings |
|---|---|---|---|---|---|---|
| 2 (committed) | 337 | 2,058 | 141.72 | +1.277 | pass | pass |
| 1 | 203 | 846 | 134.10 | +0.876 | pass | pass |
| 3 | 225 | 2,974 | 143.33 | +1.356 | pass | pass |
| 4 | 274 | stopped by the 7,200 s limit at 59,240 unrouted arcs | - | - | - | - |

Round 6 on the RTL of 07b5d50 gave router1 5,658 s (seed 2) and 2,641 s
(seed 4) and did not finish seeds 1 and 3. Three of four seeds now route,
and the committed seed needs 2,058 s, 29 % of the limit. Seed 4 fell from
about 112,000 to 59,240 unrouted arcs between 3,900 s and 6,590 s, so it
was converging but slowly. No heat map of it was made, so its congestion
is not located. On every routed seed every other clock passes; the
committed seed's figures are in `timing.txt`, seeds 1 and 3 in `round8/`.

The QSPI pad to SCK register path of the committed seed is 4.691 ns,
longer than the 3.761 ns of round 7 and the 4.546 ns of round 6, although
the decode is one LUT deep (`make input-depth` passes), so the path is
set by routing from the pads. *Budgets* section 5.5 gives the margins.

Files: `round8/pnr_times.txt`, `round8/timing_seed1.txt`,
`round8/timing_seed3.txt`, `round8/seed4_last_router1_line.txt`,
`seeds.txt`; the committed seed's reports are the top-level files of this
folder.

## Round 9: congestion maps of the word-train netlist, two placement trials

`make congestion` ran on the netlist of b705e35 for all four seeds side by
side (1,800 s each, router2 heat map at iteration 5,
`round9/congestion_seed*.txt`). Yosys names many LUTs after a register that
they only reach through other logic, so the cell names of the heat summary
do not tell which unit owns the logic of a window. `flow/window_sources.py`
now lists the RTL lines of the cells that a placed design (`nextpnr
--no-route --write`, same seed and options) puts in a window, taking a
LUT's lines from the flip-flops that it drives. The two hottest places are
listed below.

| Seeds | Window | Logic placed there (cells by RTL file) |
|---|---|---|
| 2, 3 (hottest), 1, 4 | x 52 to 75, y 4 to 31 | beam_unit 1,623, sequencer 1,035, drop_tracker 959, cdc_word 724 (the descriptor and configuration crossings), beam_datapath 284, word_feed 219 (seed 2, 6,325 cells) |
| 4, 1 (hottest) | x 64 to 79, y 44 to 55 | reg_bank 1,194 (cut-off answer and applied configuration, register read multiplexer, snapshot), cdc_word 118, gray_count_sync 80, result_queue 68, capture_buffer 45 (seed 4, 1,820 cells) |

    # seed 4, iteration 5: overuse 18,967
       946  x  68- 75  y  44- 51
       861  x  72- 79  y  44- 51
    # seed 2, iteration 5: overuse 24,775
      1112  x  56- 63  y  12- 19
      1087  x  56- 63  y  16- 23

The flip-flops of the placed designs show the cause of the top centre: the
logic of the beam units does not stay beside their block RAMs and
multipliers, which alone are constrained. On seed 4 the datapath registers
of beam 1 lie at columns 37 to 59, in the columns of beam 0, while its
multipliers are at columns 69 to 88, and the control of beams 2 and 3 has
its median at rows 16 and 23 although their macros are on rows 34 and 46.
The estimator macros are left free as well, and HeAP put the capture
buffer and up to 12 queue RAMs on row 22 and estimator multipliers on rows
10 and 34, among the beams.

Two placement changes were tried on the seeds and rejected:

| Trial | Change | Result |
|---|---|---|
| beam flip-flops in their regions | every TRELLIS_FF of `beam[b].unit.` constrained to the region of beam b | HeAP's main analytical placer had not finished after 1,500 s on any of the four seeds (164 to 250 s without the constraint); stopped, not kept |
| estimator and host macros below row 55 | region (20, 55, 105, 94) for the block RAMs and multipliers of `estimator.` and `host.` | router2 overuse at iteration 5: seed 1 26,168 (17,165 without), seed 2 30,109 (24,775), seed 3 19,931 (25,509); seed 4 did not reach iteration 5 within 1,100 s. The hot spot moved to x 68 to 87, y 32 to 71. Worse on two of three seeds, not kept (`round9/readout_trial_seed*.txt`) |

The second trial placed the netlist of dea7ae9, which differs from that of
b705e35 only in the reset of the descriptor crossing's clk_dp register
(28,129 against 28,296 LUT4 in the synthesis report of this machine), so
its overuse is compared with the maps of b705e35 as an estimate only. The
flow keeps the floorplan of round 8, and the release placement of round 10
uses it unchanged. No RTL change against the congestion was made in this
round: the next class, the beam logic spreading from its macros into the
top centre, is not fixed, and the two attempts above are attempts one and
two of the three that the release allows before every seed routed becomes
a listed miss.

## Round 10: release 1.1, every seed routed

The release run was a clean clone of d3fda01 (RTL of dea7ae9, floorplan of
round 8) with an empty build folder and an empty HOME. `.ci/run` passed in
14.6 min, and `make seeds` then placed the netlist (SHA-256 `7f9cfc43...`,
28,129 LUT4, 39,553 flip-flops) on the four seeds side by side with nothing
else on the machine. `make full` and `make handoff HANDOFF_COMMIT=d3fda01`
followed in the same clone, and the files of this folder are theirs.

| Seed | HeAP s | Router1 s | clk_dp MHz | Slack ns | Other clocks, hold | Route, crossings |
|---|---|---|---|---|---|---|
| 2 (committed) | 151 | 1,136 | 134.32 | +0.888 | pass | pass (100,484 nets) |
| 1 | 153 | 918 | 129.58 | +0.616 | pass | pass |
| 3 | 122 | 1,028 | 132.78 | +0.802 | pass | pass |
| 4 | 131 | 3,439 | 136.41 | +1.002 | pass | pass |

Every seed routed within the 7,200 s limit, the longest (seed 4) in 48 %
of it. Against round 8 on the netlist of b705e35, which ran beside helper
simulations, router1 of the committed seed went from 2,058 to 1,136 s and
seed 4 from the limit at 59,240 arcs to 3,439 s. The netlist differs from
that of round 8 only by the descriptor crossing's register without reset
(design review W1). No change against the congestion was made in between
(round 9), so the gain cannot be given to a fix: it is the spread of
router1 between netlists that differ slightly, and the rounds differ in
machine load as well. Seed 4 converged slowly as in round 8 (44,931 arcs
after 1,423 s, 17,684 after 2,349 s, 4,628 after 3,252 s), so the top
centre congestion of round 9 remains and a small change of the netlist can
again put a seed past the limit.

The bitstream of seed 2 has the SHA-256
`93fdef44e02e600f53522d7d9bb78898bc1e3250345e7b0538b8f58fa63fb15f`
(1,333,073 bytes). The QSPI figures of the committed seed (`qspi.txt`) are
3.318 to 3.824 ns from flip-flop to data pad, 3.834 to 4.334 ns for the
enables, at most 3.469 ns from a pad to the first input flip-flops, 3.926
ns from a pad to an SCK register and at most 3.447 ns for CS_N
(*Budgets* section 5.5). The hold margin is +0.407 ns on clk_dp of the
committed seed and +0.327 ns on seeds 1 and 3.

Files: `round10/pnr_times.txt`, `round10/timing_seed1.txt`,
`round10/timing_seed3.txt`, `round10/timing_seed4.txt`, `seeds.txt`,
`handoff_tables.rst`, and the committed seed's reports at the top of this
folder.

## Round 11: the cause of the top-centre congestion, the static placer

The router2 maps of round 9 (netlist of b705e35, HeAP, seed 4, iteration 5)
were read again by net with `flow/heat_summary.py --nets` and
`--wire-types` (`round11/nets_round9_seed4.txt`), and the placed design of
the same seed with `flow/unit_spread.py` and `flow/window_sources.py`.

Beams 1 and 3 carry three times the overuse of beams 0 and 2 because their
logic does not sit beside their macros. Their overused nets are the nets
from their block RAMs and multipliers into the datapath logic: on seed 4
beam 3 has 499 on the history read words (`hist_6`, 137 nets) and 757 on
the interpolator products (`product_i_10`, `product_q_10`, 238 nets),
against 48 and 159 for beam 0. The medians of the placed flip-flops show
why (`round11/spread_round9_seed4.txt`):

| Unit | Block RAM x median | Multiplier x median | Flip-flop x median, y median |
|---|---|---|---|
| beam 0 | 38.5 | 42.5 | 39, 9 |
| beam 1 | 72.0 | 78.5 | 53, 9 |
| beam 2 | 38.5 | 42.5 | 43, 37 |
| beam 3 | 72.0 | 80.5 | 46, 50 |

The region of beam 3 (x 63 to 92, y 31 to 52) held none of beam 3's logic
among its twelve largest sources. It held the register bank (1,475 cells by
source), the autocorrelators (1,408) and the capture buffer (446)
(`round11/beam3_region_seed4.txt`). The readout logic (autocorrelators,
queue, writer, capture, 12,700 cells, and the 1,900 cells of the register
bank) gathers in the right half of the centre, between the beam streams
and the QSPI pins at the bottom right, and HeAP had put its block RAMs and
multipliers on rows 22, 34 and 46 among the beams. It spread the logic of
beams 1 and 3 up to 35 columns to the left, into the columns of beams 0
and 2. Horizontal length-6 wires are overused six times as often as
vertical ones (1,964 against 303 of 9,403 overused wires), which are the
paths of that spread. Synthesis had also merged the coefficient write
registers of the four units into beam 3, which then drove all four
coefficient RAMs across the die (49 flip-flops, 57 nets to each unit).

The 2,486 top-level overuse is mostly the readout and the wide control
words: logic that Yosys named after `irq_n` (the register read and
interrupt logic of the bank, 413), the 215-bit configuration word from the
bank into its crossing (`cfg_data`, 169), the descriptor word (161), the
capture address (131) and the sample counters to the units (125). The 463
of `host.registers.inactive_bank` and the 340 of
`sequencer.schedule.frame_index` are local nets. The first are the 215
answer and snapshot multiplexers of the bank, which Yosys names after the
bank bit, all inside the hottest window (x 52 to 80, y 17 to 59), and the
second the frame counter compares of the sequencer (x 51 to 61). Both are
congested because they lie in the same window as the spread beam logic,
not because they are long.

The coefficient write registers are now kept per unit. The flow places
the full device with nextpnr's static placer, and the block RAMs of the
result queue, the capture buffer and the register bank are held in a
readout region at the bottom right (x 76 to 112, y 44 to 94). With the
static placer every beam's logic lies beside its macros
(`round11/spread_static_seed4.txt`), and the region of beam 3 holds its
datapath, unit and multiplier logic and the element bus
(`round11/beam3_region_seed4.txt`).

Every placement change of this round was run with `make congestion` on
the four seeds side by side (`round11/trials.txt`). Trial B used the
netlist of dea7ae9 with the kept coefficient registers, all others the
netlist of 431c589 (SHA-256 `e178faad...`), which adds the word-train
rule of design review W3 and VERSION 0x0001_0002.

| Trial | Placer and floorplan | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| round 9 | HeAP, floorplan of release 1.1 (b705e35) | 17,165 | 24,775 | 25,509 | 18,967 |
| bar | half of round 9 | 8,582 | 12,387 | 12,754 | 9,483 |
| A | HeAP, the logic of each beam unit and of the readout in regions | not placed | not placed | not placed | not placed |
| B | HeAP, macros of the autocorrelators bottom left, of the readout bottom right | 20,917 | 18,145 | 16,400 | 18,443 |
| S | static, as B | 10,766 | 11,888 | 9,997 | 10,987 |
| S2 | static, floorplan of release 1.1 | 9,492 | 9,839 | 9,381 | 10,019 |
| C, kept | static, readout region | 9,438 | 9,452 | 9,704 | 9,445 |
| D | static, register bank and capture macros bottom right only | 9,946 | 9,780 | 10,229 | 10,004 |
| E | C with the interpolator table in two block ROMs per beam | not finished | not finished | 9,093 | 8,976 |

In trial A HeAP had not finished its first iteration after 17 minutes on
any seed, as with the flip-flops alone in round 9, because its legaliser
searches the whole region for each cell that spreading moved outside it.
Trial E removed 1,284 LUT4 (27,079 against 28,363) and lowered the overuse
of seeds 3 and 4 by 6 %, but the simulated annealing refinement of seeds 1
and 2 made no progress for 25 minutes after its tenth iteration, with
more block RAMs in the beam regions (9 of 12 sites in those of beams 1
and 3), so it was not kept.

With trial C the overuse at iteration 5 is 38 to 55 % of round 9's, at
most half on seeds 2, 3 and 4 and 55 % on seed 1, so the bar is met on
three of four seeds. Seed 1 is now limited by the readout corner, not by
the beams. Its hottest window (x 72 to 79, y 72 to 79, 555) holds the
register bank (1,147 cells), the queue (296) and the register read logic
that Yosys names after `status[1].dropped_sync` (272), and its largest
hierarchies are the top level (884), the autocorrelator of beam 1 (616)
and the datapath of beam 3 (534) (`round11/congestion_seed1.txt`). The
next change would make the register bank and its read path less dense,
which is a change of the bank's structure and was not made.

`make seeds` on 431c589, beside the trials and model runs of this round,
routed every seed and met every clock and hold with router1 times of 255
to 737 s (`round11/seeds_431c589.txt`), against 918 to 3,439 s alone in
round 10. clk_dp reached 139.68 MHz on the committed seed 2 and 127.10 to
137.65 MHz on the others.

## Round 12: release 1.2

The release run was a clean clone of 8ed0494 (RTL of ccaff81, the
floorplan and static placer of 431c589, the region check of e3649df) with
an empty build folder and an empty HOME. `.ci/run` passed in 14.9 min
while two release simulations still ran, and `make seeds` then placed the
netlist (SHA-256 `e178faad...`, the netlist of the round 11 trials and of
the candidate run) on the four seeds side by side with nothing else on the
machine, in 16.5 min of wall clock. `make full`, `make handoff
HANDOFF_COMMIT=8ed0494` and `make crossing-table CROSSING_COMMIT=8ed0494`
followed in the same clone, and the files of this folder are theirs.

| Seed | Annealing s | Router1 s | clk_dp MHz | Slack ns | Hold | Crossings | Regions |
|---|---|---|---|---|---|---|---|
| 2 (committed) | 171 | 615 | 139.68 | +1.174 | pass | pass | pass |
| 1 | 204 | 449 | 137.65 | +1.068 | pass | pass | pass |
| 3 | 201 | 593 | 127.10 | +0.465 | pass | pass | fail |
| 4 | 240 | 212 | 135.41 | +0.948 | pass | pass | pass |

Every seed met every clock and hold, and route_check passed with 100,898
routed nets. The figures equal those of the candidate run to the
picosecond, because the netlist, the seeds and the options are the same.
Router1 took 212 to 615 s, against 918 to 3,439 s in round 10 under HeAP,
so every seed is under the 1,800 s of the routing bar. The region check
fails seed 3, where the static placer left the queue block RAM
`estimator.queue.memory.0.4` at x 114, two columns outside the readout
box (`round12/regions_seed3.txt`), so `make seeds` ended with an error
after writing its summary. The timing of seed 3 passes.

The bitstream of seed 2 has the SHA-256
`c399e3609908531ebd12765b6d4bc9d1858539f2953e74c9c54829c29d876fc2`
(1,307,072 bytes). The QSPI figures of the committed seed (`qspi.txt`) are
2.977 to 3.183 ns from flip-flop to data pad, 3.492 to 3.880 ns for the
enables, at most 2.589 ns from a pad to the first input flip-flops, 4.032
ns from a pad to an SCK register and at most 3.745 ns for CS_N (*Budgets*
section 5.5). The hold margin is +0.327 ns on clk_dp of the committed
seed.

Files: `round12/pnr_times.txt`, `round12/timing_seed1.txt`,
`round12/timing_seed3.txt`, `round12/timing_seed4.txt`,
`round12/regions_seed*.txt`, `seeds.txt`, `regions.txt` (seed 2),
`handoff_tables.rst`, and the committed seed's reports at the top of this
folder.

## Round 13: held cells kept in their boxes, three floorplans

Release 1.2 left the queue block RAM `estimator.queue.memory.0.4` of seed 3
at x 114, two columns outside the readout box (76, 44, 112, 94). The box
has 48 block RAM sites (16 on each of rows 46, 70 and 82) against its 38
held block RAMs. Of the 48, 7 are shared with beam 3, 24 with the
right-side cards and 8 with the centre alone, and only 9 lie in no other
box. In the routed designs of release 1.2 the cells of other boxes held 10
of the 48 sites on seeds 1, 2 and 4, which left exactly 38, and 11 on
seed 3, which left 37:

| Seed | Readout sites held by other cells | by box |
|---|---|---|
| 1 | 10 | beam 3 3, card 6 2, card 4 2, card 7 2, unheld 1 |
| 2 | 10 | card 6 3, card 4 3, beam 3 2, unheld 2 |
| 3 | 11 | beam 3 3, card 6 3, card 4 2, card 7 2, unheld 1 |
| 4 | 10 | beam 3 3, unheld 2, card 6 2, card 4 2, card 7 1 |

The site count alone does not explain how a held cell got out, because
the static placer's legaliser tries only sites inside a held cell's box.
The nextpnr source shows the path. The placer ends with the annealing
refinement of placer1, whose swap checks the region of the cell it moves
(`random_bel_for_cell`) but not of the cell it displaces, and whose
constraint cost counts relative placement only. A card 7 block RAM that
moves onto a shared site in its own box therefore pushes the readout block
RAM there to the card's old site, x 114 in card 7's box. The unheld
autocorrelator macros can displace any held cell the same way.

Three fixes were tried on the release 1.3 netlist (`b18d757f...`, RTL of
1d7334a, the VERSION change and the simulation-only spacing check), each
on four seeds side by side with `make congestion` on the same seeds, on a
machine shared with the other trials and the release simulations
(`round13/trials.txt`).

| Trial | Floorplan | clk_dp seeds 2, 1, 3, 4 (MHz) | Router1 s | Overuse, seeds 1 to 4 | Result |
|---|---|---|---|---|---|
| A | release 1.2 boxes, every macro bound to the sites of the release 1.2 committed seed | 130.60, 130.63, 122.59, 124.84 | 859, 919, 552, 539 | 9,726, 10,544, 10,216, 10,295 | every check passes on all four seeds |
| B | each site in one region only, cards merged per side, autocorrelators in the centre | 108.11, -, -, 103.58 | 738, stopped, stopped, 830 | 21,407, 19,453, 21,127, 17,984 | clk_dp fails on card 7's demodulator and link |
| C | release 1.2 boxes unbound, region repair before routing | 134.43, -, 134.10, 131.72 | 431, -, 407, 1,448 | -, 10,280, 10,050, 10,110 | seed 1's annealing made no progress for 41 min; seed 2 needed two cells of beam 3 moved back |
| A' | as A, with the sites of seed 3 of trial C | -, 126.33, -, 136.50 | stopped, 348, stopped, 285 | 10,130, 9,895, 9,976, 10,060 | seeds 2 and 3 still routing at 1,050 and 1,699 s, stopped |

Trial B made the boxes disjoint in sites, so that no swap can move a held
cell out. Its placer estimate fell to 73 to 89 MHz, because the right side
kept only 4 block RAM sites per row on rows 46, 70 and 82 for its cards,
and the 50 worst clk_dp endpoints of seed 2 are all in card 7's
demodulator and link. Trial C kept the release 1.2 floorplan and moved
stray cells back in a pre-route hook (`flow/region_repair.py`). It gave the
best clk_dp, but the refinement of seed 1 stopped logging at iteration 10
and ran for 41 minutes without a further line, as two seeds of the
interpolator trial of round 11 did, and seed 4 took 1,448 s of router1.
A' bound the macros to the sites of trial C's seed 3, which lowered the
overuse against A by 2 to 6 % on seeds 2 to 4 and raised it by 4 % on
seed 1, but two of its seeds were still routing after 1,050 and 1,699 s.

Trial A is kept. Every seed routed, every clock, hold, route, crossing and
region check passes on all four, its annealing takes 173 to 197 s, and
the binding cannot leave a held cell outside its box. It costs clk_dp
margin against the unbound placement of the same netlist (trial C, 3.8 to
11.5 MHz on the seeds that finished) and against release 1.2 (slack
+0.676, +0.678, +0.176 and +0.323 ns on seeds 2, 1, 3 and 4, against
+1.174, +1.068, +0.465 and +0.948 ns). The overuse rose against release
1.2 on every seed (9,726 to 10,544 against 9,438 to 9,704). Trial C shows
that most of that rise, 4 to 9 % on seeds 2 to 4, comes with the netlist
change under the same floorplan, and binding adds 1.7 to 2.6 %. Seed 4 is now
above half of round 9 (10,295 against 9,483) in both, and seed 1 stays
above it (9,726 against 8,582). Seeds 2 and 3 stay below (10,544 against
12,387 and 10,216 against 12,754).

The repair hook stays in the flow for a run with `MACRO_SITES=none`, which
is how a new table is written. On a copy of a placed design with two held
block RAMs swapped out of their boxes it moved both back before routing,
and with a readout box narrowed to 15 sites it stopped the run with
`region_repair: no site of readout can take
estimator.capture.beam[0].memory.0.0`. The region check was seen to fail
on the release 1.2 seeds: seed 3 for its cell outside the box, and seeds
1, 3 and 4 for 152 to 168 cells off the sites of the table.

Files: `round13/trials.txt`, `round13/repair_trialC_seed2.txt`,
`round13/congestion_trialA_seed*.txt`.

## Round 14: release 1.3

The release run was a clean clone of ba1a3a7 (RTL of 1d7334a, the site
table and region repair of trial A) with an empty build folder and an
empty HOME. `.ci/run` passed in 17.1 min, and `make seeds` then placed the
netlist (SHA-256 `b18d757f...`, the netlist of the round 13 trials) on the
four seeds side by side with nothing else on the machine, in 20.5 min of
wall clock, and exited 0. `make full` first failed in the same clone,
because the line that names the site table had gone into the nextpnr
command of `versions.txt` and both `flow/handoff_tables.py` and
`flow/crossing_table.py` refused the file. b6285aa puts it on a line of
its own. The clone was brought to b6285aa, which changes no placement
input, and `make full` (reusing the routed seeds), `make handoff
HANDOFF_COMMIT=b6285aa` and `make crossing-table CROSSING_COMMIT=b6285aa`
followed. The files of this folder are theirs.

| Seed | Annealing s | Router1 s | clk_dp MHz | Slack ns | Hold | Crossings | Regions and sites | Repair |
|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 187 | 794 | 130.60 | +0.676 | pass | pass | pass | 0 moved |
| 1 | 197 | 800 | 130.63 | +0.678 | pass | pass | pass | 0 moved |
| 3 | 180 | 517 | 122.59 | +0.176 | pass | pass | pass | 0 moved |
| 4 | 175 | 465 | 124.84 | +0.323 | pass | pass | pass | 0 moved |

Every seed met every clock and hold, route_check passed with 100,895
routed nets, and every held cell lies in its box and every bound cell on
its site. The figures equal those of trial A to the picosecond, because
the netlist, the seeds and the bound sites are the same and the repair
moved nothing. Router1 took 465 to 800 s, under the 1,800 s of the bar
and 7 to 15 % below the loaded trial, but up to 3.8 times the 212 s of
release 1.2's fastest seed. The hold margin is +0.327 ns on clk_dp, as in
release 1.2.

Against release 1.2 the clk_dp slack fell on every seed:

| Seed | Release 1.2 slack ns | Release 1.3 slack ns |
|---|---|---|
| 2 | +1.174 | +0.676 |
| 1 | +1.068 | +0.678 |
| 3 | +0.465 | +0.176 |
| 4 | +0.948 | +0.323 |

The bitstream of seed 2 has the SHA-256
`2003c4de0b31ce272f341b2319e1a89ab67d6e3e3a105e839bfdca69ef42e112`
(1,303,677 bytes). `qspi.txt` now gives every slack of *Budgets* section
5.5 from the routed seed: the SCK route is 2.080 to 2.217 ns, the command
hold slack 9.56 ns less t_g, and the budget holds for t_g from 0 to
7.87 ns, set by the read setup.

Files: `round14/pnr_times.txt`, `round14/timing_seed1.txt`,
`round14/timing_seed3.txt`, `round14/timing_seed4.txt`,
`round14/regions_seed*.txt`, `round14/repair_seed*.txt`, `seeds.txt`,
`regions.txt` and `repair.txt` (seed 2), `handoff_tables.rst`, and the
committed seed's reports at the top of this folder.

## Round 15: release 1.4

The RTL of release 1.4 changes the index rule of a locked lane
(`link_lane`), sets the card-dropout interrupt from a toggle per card
(`drop_tracker`, `reg_bank`) and makes a clk_dl reset act on the downlink
only at a frame load (`downlink_tx`). It adds 2 LUT4 and 35 flip-flops
against release 1.3 (28,365 LUT4 and 39,759 flip-flops after synthesis).

The first netlist of these changes (ceb037b) was placed on the four seeds
with `make seeds` while simulations shared the machine. Every seed routed
and passed every check, but router1 took 1,525 s on the committed seed,
which spent over 10 minutes on its last 300 arcs (`round15/netlist_ceb037b.txt`).
The design review of the changes (*Design review* section 11, row Y8)
then moved each drop toggle behind a reset event flop, which changed the
netlist, so the release run placed that netlist again.

The release run was a clean clone of d7eb6c0 (RTL of 6d3c4d2) with an
empty build folder and an empty HOME. `make seeds` placed the netlist
(SHA-256 `a5f80dc5...`, identical to the one that a clean-clone `.ci/run`
of fa6f784 synthesized at the same time) on the four seeds side by side in
20.8 min and exited 0. A `.ci/run` and two testbench runs shared the
machine for part of that time, so the router times are not those of a
machine alone. `make full`, `make handoff HANDOFF_COMMIT=d7eb6c0` and
`make crossing-table CROSSING_COMMIT=d7eb6c0` followed in the same clone,
and `make full` ran once more with the `crossing_check.py` of 58d4677,
which changes only the printed limit of row 31. The files of this folder
are theirs.

| Seed | Annealing s | Router1 s | clk_dp MHz | Slack ns | Hold | Crossings | Regions and sites | Repair |
|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 262 | 533 | 129.68 | +0.622 | pass | pass | pass | 0 moved |
| 1 | 302 | 410 | 146.67 | +1.515 | pass | pass | pass | 0 moved |
| 3 | 362 | 353 | 144.45 | +1.410 | pass | pass | pass | 0 moved |
| 4 | 335 | 468 | 144.05 | +1.391 | pass | pass | pass | 0 moved |

Every seed met every clock and hold, route_check passed with 100,935
routed nets on each, and every held cell lies in its box and every bound
cell on its site. The hold margin is +0.407 ns on clk_dp (+0.327 ns in
release 1.3), +0.342 ns on the card clocks and +0.407 ns on the others.

Against release 1.3 the clk_dp slack rose on seeds 1, 3 and 4 and fell
slightly on the committed seed:

| Seed | Release 1.3 slack ns | Release 1.4 slack ns |
|---|---|---|
| 2 | +0.676 | +0.622 |
| 1 | +0.678 | +1.515 |
| 3 | +0.176 | +1.410 |
| 4 | +0.323 | +1.391 |

The changes touch no logic of the paths that set clk_dp, so the spread is
that of the placer on a changed netlist. The bitstream of seed 2 has the
SHA-256 `a465e95d42311bbe46bef54c981a3120af027842e82b453583ef90abb228580a`
(1,302,210 bytes). `qspi.txt` gives a command hold slack of 9.64 ns less
t_g and a read setup slack of 7.77 ns less t_g, so the budget holds for
t_g from 0 to 7.77 ns, an SCK insertion from the device pin of 3.00 to
10.96 ns.

`make congestion` ran on all four seeds of the same netlist in the same
clone after the release run, and the router2 runs were stopped by hand
after their maps of iteration 27 or later, because only iteration 5 is
read. The routing bar is half of round 9's overuse at iteration 5.

| Seed | Round 9 | Release 1.3 | Release 1.4 | Share of round 9 | Bar |
|---|---|---|---|---|---|
| 1 | 17,165 | 9,726 | 9,210 | 54 % | missed |
| 2 | 24,775 | 10,544 | 10,043 | 41 % | met |
| 3 | 25,509 | 10,216 | 10,550 | 41 % | met |
| 4 | 18,967 | 10,295 | 10,764 | 57 % | missed |

The hottest windows on every seed lie at x 72 to 87 and y 56 to 71, the
readout corner of round 11, and at x 52 to 63 and y 52 to 59. Seeds 1 and
4 stay above the bar, as in release 1.3 (`round15/congestion_seed*.txt`).

Files: `round15/pnr_times.txt`, `round15/timing_seed1.txt`,
`round15/timing_seed3.txt`, `round15/timing_seed4.txt`,
`round15/regions_seed*.txt`, `round15/repair_seed*.txt`,
`round15/route_check_seed*.txt`, `round15/congestion_seed*.txt`,
`round15/netlist_ceb037b.txt`,
`seeds.txt`, `handoff_tables.rst`, and the committed seed's reports at the
top of this folder.

## Summary of clk_dp

Every attempt below was routed to the end on the seeds listed, and each
met every other clock and hold on every seed that routed.

| Attempt | RTL | Change | Seeds routed | clk_dp per seed | Seeds at 120 MHz |
|---|---|---|---|---|---|
| D | 8c5794c | floorplan per side, HeAP | 1 | 110.82 | 0 |
| F to I | 6cdd1c0 | registered lane pairing test, per-card regions | 2 and 2 | 120.82 (per card), 121.26 (per side) | 1 of 1 per floorplan |
| J to L | 7b86103 | one region per beam, lane count tests as flops | 1, 3, 2 | 123.24, 115.75, 100.96 | 1 of 3 |
| round 2 | e520fda | Gray conversion in kept levels, CHOOSING on flops | 1, 3 | 110.89, 123.78 | 1 of 2 |
| round 3 | 892b350 | capture stream register stage, hunting without pulse flags | 2, 3 | 113.47, 111.66 | 0 of 2 (seeds 1 and 4 not routed) |
| round 4 | be5ab63 | registered demodulator multipliers, history RAMs without enable, datapath without reset, beams 2 and 3 on row 34 | 1, 3 | 113.83, 133.01 | 1 of 2 (seeds 2 and 4 stopped by the limit) |
| round 5 | e839a40 | stream FIFO flag a cycle later | 2, 3 | 132.52, 118.58 | 1 of 2, the committed seed (seeds 1 and 4 stopped by the limit) |
| round 6, release | 07b5d50 | registered trailer load, unmerged beam inputs | 2, 4 | 126.23, 123.29 | 2 of 2, the committed seed and seed 4 (seeds 1 and 3 stopped by the limit) |
| round 7 | 85e0c8e | round 6 with the QSPI decode off the pins | 2 | 135.35 | 1 of 1 (seed 3 stopped by the limit, seeds 1 and 4 stopped by hand) |
| round 8 | b705e35 | header and trailer as 32-bit word trains into LUT RAM, QSPI decode off the pins | 2, 1, 3 | 141.72, 134.10, 143.33 | 3 of 3 (seed 4 stopped by the limit at 59,240 arcs) |
| round 10, release 1.1 | dea7ae9 | descriptor crossing register without reset (no congestion change) | 2, 1, 3, 4 | 134.32, 129.58, 132.78, 136.41 | 4 of 4, every seed routed |
| round 12, release 1.2 | ccaff81 | static placer, readout region, coefficient registers per unit, whole trains only | 2, 1, 3, 4 | 139.68, 137.65, 127.10, 135.41 | 4 of 4, router1 at most 615 s |
| round 14, release 1.3 | 1d7334a | every block RAM and multiplier bound to the sites of the release 1.2 committed seed | 2, 1, 3, 4 | 130.60, 130.63, 122.59, 124.84 | 4 of 4, router1 at most 800 s, every held cell in its box |
| round 15, release 1.4 | 6d3c4d2 | lane index rule, drop toggles, downlink reset at frame loads | 2, 1, 3, 4 | 129.68, 146.67, 144.45, 144.05 | 4 of 4, router1 at most 533 s, every held cell in its box |

On the RTL of 07b5d50 the committed seed meets clk_dp with 0.411 ns to
spare and seed 4 with 0.222 ns, so the release rule, 120 MHz on the
committed seed and on one of three others, is met, with every other clock
and hold passing on both. The registered trailer load removed the class
that limited seed 3 of round 5, and no path of the 50 worst endpoints of
either seed is below +0.2 ns. Every seed routed within the
limit is not met: seeds 1 and 3, placed again while the two reruns of
round 7 shared the machine, met the 7,200 s limit at 57,589 and 76,445
unrouted arcs after 421,000 and 422,000 router1 iterations. After four
further attempts (rounds 4 to 7) this stays a listed miss. Its cause is
the congestion in the top centre, where each beam unit's 224-bit header
and trailer words still hang on registers that all four units load; a
narrower word path from those registers to the units (one 32-bit word at
a time into each unit's stream) is the next change, and it was not made.

On the RTL of b705e35 (round 8) the word trains brought three of four
seeds inside the limit, the committed seed at 141.72 MHz with router1 at
2,058 s. Seed 4 did not route within 7,200 s, so every seed routed is still
not met on that netlist. On the RTL of dea7ae9 (round 10, release 1.1) all
four seeds routed within the limit and met every clock and hold, so every
seed routed is met for the release netlist, without a fix of the remaining
congestion. On the RTL of ccaff81 (round 12, release 1.2) the static
placer took the congestion at its cause, and all four seeds routed with
router1 at most 615 s. The files of this folder (`timing.txt`,
`route_check.txt`, `crossings.txt`, `regions.txt`, `pins.txt`, `qspi.txt`,
`stat.txt`, `versions.txt`, `placement.png`, `seeds.txt`,
`handoff_tables.rst`) are now those of `make seeds`, `make full` and `make
handoff` on seed 2 of round 12. The paragraph
below describes the files of round 6 as they were. They were those of `make full PLACER_OPTS=` on seed 2 of round
6, which reused its routed design (the empty option keeps the stamp of
the run, made before the option existed, so nothing was placed again).
`seeds.txt` is the seeds summary of the same build folder. `.ci/run` on
a clean clone of 0dc5cdf synthesized a netlist identical byte for byte to
the one that the seeds placed.

Before round 6, router2 was tried on seeds 1 and 4 of the release netlist
of round 5 outside the flow (`--router router2`), and again on seed 1 with
its heat map (`round6/congestion_release_seed1.txt`). It still had 9,600
to 10,700 overused wires after 13 to 15 iterations and was not converging,
so the flow keeps router1.

In round 5 `make full` was run in the release clone of e839a40 after
`make seeds`, whose summary step then stopped when the limit stopped seeds
1 and 4; the summary step now runs whatever the seeds do. The crossing
check first failed there on the committed seed, because synthesis had
named the Gray write pointer nets of the beam stream FIFOs after a LUT of
the new almost-full count. It now also matches a crossing by the cell that
drives its net, and passes on every routed seed of rounds 4 to 7.

## Run D: hold and crossings

nextpnr-ecp5 0.11.1 does analyse hold, but prints a hold section only for a
violation, so run D's log had been read as setup only. `timing.txt` was
made again from run D's log and report with the hold reading of
`flow/timing_report.py`, and `crossings.txt` comes from
`flow/crossing_check.py` on the same report. Nothing was placed or routed
again.

    Clock        Endpoints  Shortest path ns  Margin ns  Violations  Worst hold ns  Result
    clk_dp       76650      0.413             +0.327     0           > 0            PASS
    card_clk[6]  576        0.600             +0.342     0           > 0            PASS

No clock has a hold violation. The margin is what the unmodelled skew of
the primary clock network may take (*Clocks and resets* section 1.4). Every
bounded crossing is within its bound. The longest is the held command word
of row 26, and the count of words sent (row 31) takes 1.18 ns against the
10 ns of case R5.

    Row  Instance  From         To           Source nets                                   Endpoints  Max ns  Skew ns  Bound ns  Result
    26             sck          clk_ctl      host\.port\.                                  174        12.260  -        25.00     PASS
    31             sck          clk_ctl      host\.sent_gray                               15         1.183   0.280    10.00     PASS

    1555 endpoints between two clocks, 0 not in the crossing table.

## Not checked

No primary-clock skew figure for speed grade 8 was found, so the hold
margins rest on the assumption of *Clocks and resets* section 1.4. The
downlink budget at the card uses assumed card figures, and the DELAYF
minimum pulse width is assumed (`budgets_note.md`). The router2 runs of
`make congestion` are stopped after the map of iteration 6 and never
finish. The stalled annealing of trial C's seed 1 and the two slow seeds
of trial A' were stopped by hand, so it is not known whether or when they
would have ended. The round 13 trials ran beside each other and beside the
release simulations, so their router1 times are not those of a machine
alone. Earlier rounds list what they left unchecked in their own
sections. In round 15 the release seeds ran beside a `.ci/run` and
testbench runs, so their router times are not those of a machine alone,
and the router2 runs of `make congestion` were stopped by hand after
their iteration 27 or later.

#!/usr/bin/env python3
# ===========================================================================
# budgets.py  Derived sizes, margins and budgets of the beamformer
# ===========================================================================

import math

# ---- clocks ----------------------------------------------------------------
F_OSC, F_VCO = 40e6, 480e6
F_DP, F_EST, F_DL, F_CTL = 120e6, 80e6, 48e6, 40e6
F_CARD, BIT_RATE = 153.6e6, 307.2e6
FS, FBB = 2.4e6, 600e3
F_SCK = 50e6

# ---- constants ---------------------------------------------------------------
ELEMENTS, CARDS, BEAMS = 128, 8, 4
LINK_LAG, ALIGN_DEPTH, SEQ_RANGE = 32, 64, 256
READ_LAG, HISTORY_DEPTH = 11, 16
CUTOFF, BLANKING_MIN, PERIOD_MARGIN = 16, 16, 64
KNUM, SOUND_MIN, SOUND_MAX = 71179699218, 20800, 27200
WINDOW_MAX, CELL_LENGTH_MAX, CELLS_MAX = 256, 64, 256
LONG_LAG_MAX, RECORD_WORDS, QUEUE_WORDS = 512, 7, 16384
DUMMY_CLOCKS = 16


def section(title):
    print()
    print(f"---- {title} " + "-" * (70 - len(title)))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def pll():
    section("PLL")
    clki_div, clkfb_div, clkop_div = 1, 3, 4
    vco = F_OSC / clki_div * clkfb_div * clkop_div
    print(f"VCO {vco / 1e6:.0f} MHz, PFD {F_OSC / clki_div / 1e6:.0f} MHz")
    for name, divider in (("CLKOP", 4), ("CLKOS", 6), ("CLKOS2", 10), ("CLKOS3", 10)):
        print(f"{name:7s} /{divider:<3d} {vco / divider / 1e6:6.1f} MHz")
    offset = 0.25 * 10
    coarse, fine = int(offset), int(round((offset - int(offset)) * 8))
    print(f"90 deg of 48 MHz = {offset} VCO periods -> CPHASE +{coarse}, FPHASE {fine}"
          f" ({(coarse + fine / 8) / vco * 1e9:.3f} ns)")


def element_bus():
    section("element bus and beam units")
    words = ELEMENTS * FBB
    print(f"bus {words / 1e6:.1f} Mword/s, load {words / F_DP:.2f}, per side {words / 2 / F_DP:.2f}")
    cycles = F_DP / FBB
    print(f"clk_dp cycles per baseband sample {cycles:.0f}, beam unit busy {ELEMENTS}/{cycles:.0f}"
          f" = {ELEMENTS / cycles:.2f}")
    est_cycles = F_EST / FBB
    print(f"clk_est cycles per beam sample {est_cycles:.1f}")
    multiplies = 2 * (4 + 4 + 2)
    print(f"autocorrelator real multiplies per sample {multiplies}, on 2 MULT18 {multiplies // 2} cycles")
    cordic = 2 * (18 + 2)
    print(f"CORDIC per record {cordic} cycles, cell at C = 4 lasts {4 * est_cycles:.0f} cycles")


def delays():
    section("delays and history")
    spreads = {}
    d_int_all = set()
    for c_q in range(SOUND_MIN, SOUND_MAX + 1):
        k_q = KNUM // c_q
        for s in range(23):
            d_q = (1 << 24) + s * k_q
            d_int_all.add(rnd(d_q, 18) >> 6)
    print(f"D_int over the clamp range: {min(d_int_all)} to {max(d_int_all)}")
    for speed in (1300, 1400, 1500, 1600, 1700):
        k = FBB * 1.25e-3 * 0.5 * math.cos(math.pi / 4) / speed
        spreads[speed] = 22 * k
        print(f"c = {speed} m/s: k = {k:.5f}, spread 22k = {22 * k:.3f}, D max = {1 + 22 * k:.3f}")
    oldest = -(max(d_int_all) + 2)
    print(f"reads from j{oldest} to j, span {1 - oldest} samples")

    need = 4 * 0 + LINK_LAG
    read = 4 * READ_LAG
    print(f"newest needed m = j released at n_local = 4j + {need}, read at 4j + {read},"
          f" slack {read - need} card samples = {(read - need) / FS * 1e6:.2f} us"
          f" = {(read - need) / FS * F_DP:.0f} clk_dp cycles")
    newest_sure = (read - LINK_LAG) // 4 - 1
    print(f"newest sample surely written at read time j+{newest_sure}, j+{newest_sure + 1} released at that instant")
    overwrite = oldest + HISTORY_DEPTH
    release = 4 * overwrite + LINK_LAG
    print(f"slot of j{oldest} reused by j+{overwrite}, released at 4j + {release},"
          f" {(release - read) / 4:.0f} baseband samples after the read starts")
    print(f"occupied history j{oldest} .. j+{newest_sure + 1}: {newest_sure + 1 - oldest + 1} of {HISTORY_DEPTH}")


def schedule():
    section("cut-off, blanking and period")
    generator = 40 + 1100
    print(f"generator {generator} clk_dp cycles = {generator / F_DP * 1e6:.2f} us"
          f" = {generator / F_DP * FBB:.2f} baseband samples")
    available = CUTOFF + 1 + BLANKING_MIN + READ_LAG
    print(f"cut-off to first use of the new bank >= {available} samples = {available / FBB * F_DP:.0f} cycles")
    print(f"CUTOFF + BLANKING_MIN = {CUTOFF + BLANKING_MIN} samples = {(CUTOFF + BLANKING_MIN) / FBB * F_DP:.0f}"
          f" cycles, {(CUTOFF + BLANKING_MIN) / FBB * F_DP / generator:.1f} x the generator run")
    print(f"CUTOFF alone = {CUTOFF / FBB * F_DP:.0f} cycles")
    copy_cycles = 512
    print(f"COMMIT copy {copy_cycles} cycles = {copy_cycles / F_CTL * 1e6:.1f} us"
          f" = {copy_cycles / F_CTL * FBB:.1f} baseband samples,"
          f" CUTOFF + 10 leaves {(10 - copy_cycles / F_CTL * FBB) / FBB * 1e6:.1f} us")
    print(f"CUTOFF = {CUTOFF / FBB * 1e6:.2f} us; swap in clk_dp {LINK_LAG // 4} samples after ms,"
          f" COMMIT_BUSY about {(CUTOFF + LINK_LAG // 4) / FBB * 1e6:.0f} us")
    last_read = READ_LAG - 1
    next_cutoff = PERIOD_MARGIN - CUTOFF
    print(f"last window output read {last_read + 1} samples after window end,"
          f" next cut-off {next_cutoff} samples after, gap {next_cutoff - last_read - 1}")
    readout = 2e-3 * FBB
    print(f"host rule margin: 1344 - {READ_LAG} - {readout:.0f} = {1344 - READ_LAG - readout:.0f}"
          f" samples = {(1344 - READ_LAG - readout) / FBB * 1e6:.0f} us")


def scaling():
    section("record scaling")
    low, high = -32768, 32767
    corners = [low, high]
    p_re = [a * c + b * d for a in corners for b in corners for c in corners for d in corners]
    p_im = [b * c - a * d for a in corners for b in corners for c in corners for d in corners]
    q = [a * a + b * b for a in corners for b in corners]
    print(f"p re {min(p_re)} .. {max(p_re)} (2^31 = {2 ** 31})")
    print(f"p im {min(p_im)} .. {max(p_im)}")
    print(f"q <= {max(q)}")
    terms = WINDOW_MAX * CELL_LENGTH_MAX
    a_max = max(p_re) * terms
    a_min = min(p_re) * terms
    print(f"R over W = {WINDOW_MAX}: {min(p_re) * WINDOW_MAX} .. {max(p_re) * WINDOW_MAX}")
    print(f"A over W*C = {terms}: {a_min} .. {a_max} (2^45 = {2 ** 45})")
    print(f"two's complement width for +2^45: {a_max.bit_length() + 1} bits")
    print(f"rnd(A, 15) max {rnd(a_max, 15)} (2^30), min {rnd(a_min, 15)}")
    print(f"P max {max(q) * terms} -> rnd {rnd(max(q) * terms, 15)}")
    u_max = 4 * 32768 * 32768
    print(f"interpolator sum <= {u_max} = 2^{math.log2(u_max):.0f}, rnd 14 -> 2^{math.log2(u_max) - 14:.0f}, sat 18 bits")
    v_max = 2 * (1 << 17) * 32767
    print(f"rotation |v| < 2^{math.log2(v_max):.2f}, beam sum < 2^{math.log2(v_max * 128):.2f}")


def queue():
    section("records, queue and readout")
    ping_records = 2 + BEAMS * CELLS_MAX
    ping_words = ping_records * RECORD_WORDS
    print(f"ping {ping_records} records = {ping_words} words = {ping_words * 4} bytes")
    print(f"queue {QUEUE_WORDS} words = {QUEUE_WORDS / ping_words:.2f} pings, spare after two {QUEUE_WORDS - 2 * ping_words}")
    period = 1 / F_SCK
    overhead_cycles = 2 + 8 + DUMMY_CLOCKS + 2
    cs_high = 50e-9
    per_record = RECORD_WORDS * 8
    for burst in (1, 7, 64, ping_records):
        transactions = math.ceil(ping_records / burst)
        time = ping_records * per_record * period + transactions * (overhead_cycles * period + cs_high)
        print(f"burst {burst:5d} records: {transactions:5d} transactions, {time * 1e3:.3f} ms")
    latency = (READ_LAG + 1) / FBB + 4e-6
    print(f"pipeline after the window end about {latency * 1e6:.0f} us")


def qspi():
    section("QSPI")
    period = 1 / F_SCK
    ctl = 1 / F_CTL
    fetch = 3 + 6
    route = 5e-9
    print(f"fetch {fetch} clk_ctl cycles = {fetch * ctl * 1e9:.0f} ns, window edge 10 to 24 = 14 T")
    print(f"at 50 MHz 14 T = {14 * period * 1e9:.0f} ns, margin {(14 * period - fetch * ctl - route) * 1e9:.0f} ns")
    print(f"minimum SCK period {(fetch * ctl + route) / 14 * 1e9:.1f} ns"
          f" ({14 / (fetch * ctl + route) / 1e6:.0f} MHz)")
    word = 8 * period
    print(f"word every {word * 1e9:.0f} ns, access within 5 clk_ctl cycles = {5 * ctl * 1e9:.0f} ns")

    trace, trace_min = 0.5, 0.3
    ibuf, ibuf_min = 0.970, 0.921
    route_ck, route_ck_min = 1.6, 1.0
    oreg, obuf, obuf_min = 1.018, 2.193, 1.819
    tsreg, obuf_en = 0.763, 2.542
    host_su, host_h = 2.0, 1.5
    launch = trace + ibuf + route_ck + oreg + obuf + trace + host_su
    enable = trace + ibuf + route_ck + tsreg + obuf_en + trace + host_su
    print(f"read setup path without clock tree {launch:.3f} ns, first nibble {enable:.3f} ns,"
          f" slack {period * 1e9 - max(launch, enable):.3f} ns less the tree")
    hold = trace_min + ibuf_min + route_ck_min + oreg + obuf_min + trace_min
    print(f"read hold path min {hold:.3f} ns against host hold {host_h} ns, margin {hold - host_h:.3f}")
    half = period * 1e9 / 2
    host_co, host_co_min = 7.0, 0.0
    ireg_su, ireg_h = 0.317, 0.258
    clock_min = trace_min + ibuf_min + route_ck_min
    clock_max = trace + ibuf + route_ck
    setup = half - host_co - trace - ibuf + clock_min - ireg_su
    hold_in = half + host_co_min + trace_min + ibuf_min - clock_max - ireg_h
    print(f"write/command input setup slack {setup:.3f} ns plus the tree, hold slack {hold_in:.3f} ns less the tree")
    cs_route = 3.0
    lsr = 0.287
    css_need = trace + ibuf + cs_route + lsr - clock_min
    print(f"CS_N release needs t_CSS >= {css_need:.2f} ns less the SCK tree delay, rule 10 ns,"
          f" margin {10 - css_need:.2f} ns")


def eye():
    section("capture eye")
    ui = 1 / BIT_RATE * 1e12
    taps, tap = 128, 25
    print(f"UI {ui:.1f} ps, DELAYF range {taps * tap} ps = {taps * tap / ui:.2f} UI")
    losses = {
        "IDDRX1F setup + hold": 305 + 197,
        "DELAYF tap quantization": tap,
        "card clock-to-data skew": 300,
        "board skew within a card": 100,
        "data jitter": 300,
        "forwarded clock jitter": 150,
        "clock duty-cycle distortion": 200,
        "drift after training": 200,
    }
    left = ui
    for name, loss in losses.items():
        left -= loss
        print(f"{name:30s} {loss:5.0f} ps")
    print(f"eye left {left:.0f} ps = {left / ui:.2f} UI")
    train = taps * 64 / FS
    print(f"training {taps} x 64 frames = {train * 1e3:.2f} ms")
    hunt = 128 + 3
    print(f"hunt at one offset per frame <= {hunt} frames = {hunt / FS * 1e6:.1f} us")
    print(f"relock <= {(2 * hunt + taps * 64) / FS * 1e3:.2f} ms")


def clock_loss():
    section("card clock loss")
    toggle_cycles, gap_limit, steady_limit = 4, 24, 1023
    level = toggle_cycles / F_CARD
    print(f"toggle level {level * 1e9:.2f} ns = {level * F_DP:.2f} clk_dp cycles,"
          f" period {2 * level * 1e9:.2f} ns")
    print(f"missing after {gap_limit} cycles = {gap_limit / F_DP * 1e9:.1f} ns,"
          f" detection <= {gap_limit + 3} cycles = {(gap_limit + 3) / F_DP * 1e9:.0f} ns")
    print(f"steady after {steady_limit} cycles = {steady_limit / F_DP * 1e6:.3f} us"
          f" = {steady_limit / F_DP * FS:.1f} card samples")
    present = toggle_cycles / ((gap_limit - 2) / F_DP)
    absent = toggle_cycles / ((gap_limit + 1) / F_DP)
    print(f"always present above {present / 1e6:.1f} MHz, always missing below {absent / 1e6:.1f} MHz")


def resources():
    section("resources")
    ebr = {
        "card link receiver":     (8, 1, 8),
        "demodulator":            (8, 2, 16),
        "beam unit":              (4, 9, 40),
        "generator":              (1, 2, 2),
        "autocorrelator":         (4, 2, 12),
        "capture and result":     (1, 36, 36),
        "host port":              (1, 2, 4),
        "sequencer":              (1, 0, 2),
    }
    mult = {
        "card link receiver":     (0, 0),
        "demodulator":            (3, 24),
        "beam unit":              (12, 56),
        "generator":              (2, 2),
        "autocorrelator":         (2, 8),
        "capture and result":     (0, 0),
        "host port":              (0, 0),
        "sequencer":              (0, 0),
    }
    ebr_total = sum(count * each for count, each, _ in ebr.values())
    ebr_estimate = sum(estimate for _, _, estimate in ebr.values())
    mult_total = sum(ebr[name][0] * each for name, (each, _) in mult.items())
    mult_estimate = sum(estimate for _, estimate in mult.values())
    print(f"EBR derived {ebr_total} ({ebr_total / 208:.1%}), estimate {ebr_estimate} ({ebr_estimate / 208:.1%})")
    print(f"MULT18 derived {mult_total} ({mult_total / 156:.1%}), estimate {mult_estimate} ({mult_estimate / 156:.1%})")
    print(f"LUT estimate 50800 of 83640 = {50800 / 83640:.1%}")
    align = ALIGN_DEPTH * 2 * 4
    print(f"alignment buffer {align} words of 28 bits")
    history = max(0, WINDOW_MAX + LONG_LAG_MAX) + 1
    print(f"autocorrelator sample history {history} words -> {math.ceil(history / 512)} EBR")
    products = WINDOW_MAX * (2 * 66 + 33)
    print(f"product history instead: {products} bits, {math.ceil((2 * 66 + 33) / 36)} EBR wide")
    capture_bits = 4 * 512 * 32
    print(f"queue {QUEUE_WORDS // 512} EBR, capture {capture_bits} bits in 4 x 512 x 32 -> "
          f"{4 * math.ceil(512 / 512)} EBR, {capture_bits / (4 * 18432):.0%} of their bits")
    demod_macs = 16 * 20 / (F_DP / FBB)
    print(f"demodulator FIR {demod_macs:.2f} multiplies per cycle, calibration {16 * 4 / (F_DP / FBB):.2f}")


if __name__ == "__main__":
    pll()
    element_bus()
    delays()
    schedule()
    scaling()
    queue()
    qspi()
    eye()
    clock_loss()
    resources()

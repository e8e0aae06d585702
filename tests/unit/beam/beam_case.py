#!/usr/bin/env python3
# ===========================================================================
# beam_case.py  Stimulus and expected words for the beam testbench
# ===========================================================================

import argparse
import cmath
import pathlib
import random

# ---- specification constants ------------------------------------------------
KNUM = 71179699218
SOUND_MIN = 20800
SOUND_MAX = 27200
READ_LAG = 11
CUTOFF = 16
BUS_LAG = 8
M_BITS = 30

# ---- stream and file layout -------------------------------------------------
KIND_SAMPLE, KIND_HEADER, KIND_TRAILER = 0, 1, 2
EVENT_DESC, EVENT_TRAILER, EVENT_WEIGHTS, EVENT_RESET, EVENT_IN_RESET = 1, 2, 3, 4, 5
MODES = ('nominal', 'stress', 'pending', 'reset', 'lost_trailer', 'lost_pending')
NEVER = 0xFFFFFFFF
STREAM_SLOTS = 1024


def aborted_trailer(number):
    return [(0x3 << 28) | (1 << 24) | (number & 0xFFFF)] + [0xFFFFFFFF] * 6


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# =============================================================================
# Array, delays and coefficients
# =============================================================================

def element_positions():
    edge = {0, 1, 10, 11}
    return [(r, c) for r in range(12) for c in range(12)
            if not (r in edge and c in edge)]


POSITIONS = element_positions()


def offset(beam, row, col):
    sx = beam in (0, 3)
    sy = beam in (0, 1)
    return (col if sx else 11 - col) + (row if sy else 11 - row)


def quarter_table():
    import math
    return [round(32767 * math.sin(math.pi * i / 512)) for i in range(257)]


def sin_tab(q, ph):
    if ph <= 256:
        return q[ph]
    if ph <= 512:
        return q[512 - ph]
    if ph <= 768:
        return -q[ph - 512]
    return -q[1024 - ph]


def delay_q(sound, beam, element):
    c_q = min(max(sound, SOUND_MIN), SOUND_MAX)
    k_q = KNUM // c_q
    row, col = POSITIONS[element]
    return (1 << 24) + offset(beam, row, col) * k_q


def phase_index(d_q):
    return rnd(d_q & 0xFFFFFF, 14) & 0x3FF


def coefficient(q, sound, beam, element, weight):
    d_q = delay_q(sound, beam, element)
    f = rnd(d_q, 18) & 0x3F
    d_int = rnd(d_q, 18) >> 6
    ph = phase_index(d_q)
    cs, sn = sin_tab(q, (ph + 256) & 0x3FF), sin_tab(q, ph)
    wc = rnd(weight * cs, 15)
    ws = -rnd(weight * sn, 15)
    assert 1 <= d_int <= 6 and -32768 <= wc < 32768 and -32768 <= ws < 32768
    return (d_int << 38) | (f << 32) | ((wc & 0xFFFF) << 16) | (ws & 0xFFFF)


def read_interp(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split('//')[0].strip()
        if line:
            values.append(signed(int(line, 16), 16))
    if len(values) != 256:
        raise SystemExit(f'{path}: {len(values)} entries, expected 256')
    return [values[4 * f:4 * f + 4] for f in range(64)]


# =============================================================================
# Beam output from the history
# =============================================================================

class History:
    def __init__(self):
        self.words = {}

    def write(self, m, element, i, q):
        self.words[(m % 4, (element << 2) | ((m >> 2) & 3))] = ((m >> 4) & 15, i, q)

    def read(self, m, element):
        tag, i, q = self.words.get((m % 4, (element << 2) | ((m >> 2) & 3)), (0, 0, 0))
        if tag != (m >> 4) & 15:
            return 0, 0, True
        return i, q, False


STATS = dict(u_clamps=0, quarter=0)


def beam_output(history, interp, coefs, j):
    acc_i = acc_q = 0
    mismatch = False
    for element in range(128):
        word = coefs[element]
        d_int, f = word >> 38, (word >> 32) & 0x3F
        wc, ws = signed(word >> 16, 16), signed(word, 16)
        sum_i = sum_q = 0
        for t in range(4):
            i, q, bad = history.read(j - d_int + 1 - t, element)
            mismatch |= bad
            sum_i += interp[f][t] * i
            sum_q += interp[f][t] * q
        u_i = sat(rnd(sum_i, 14), 18)
        u_q = sat(rnd(sum_q, 14), 18)
        STATS['u_clamps'] += (u_i != rnd(sum_i, 14)) + (u_q != rnd(sum_q, 14))
        acc_i += u_i * wc - u_q * ws
        acc_q += u_i * ws + u_q * wc
    r_i, r_q = rnd(acc_i, 22), rnd(acc_q, 22)
    y_i, y_q = sat(r_i, 16), sat(r_q, 16)
    clamp = int(y_i != r_i or y_q != r_q)
    return (KIND_SAMPLE << 34) | (clamp << 33) | ((y_i & 0xFFFF) << 16) | (y_q & 0xFFFF), mismatch


# =============================================================================
# Test case
# =============================================================================

def make_case(seed, interp, mode):
    """Modes: nominal; stress (random phases, plane waves, clamps); pending
    (ping 1's descriptor arrives in the middle of ping 0's window); reset
    (clk_dp reset in ping 0's window, and beam 3's stream in reset for the
    whole of ping 1); lost_trailer (ping 0's trailer never comes, so ping
    1's descriptor closes ping 0 with the aborted trailer); lost_pending
    (both, so the aborted trailer follows ping 0's last sample)."""
    rng = random.Random(seed)
    stress = mode == 'stress'
    q = quarter_table()

    m_start = (1 << M_BITS) - 150
    n_start = (4 * m_start) & NEVER

    # Weight tables: the first is applied by ping 0, the second is written
    # during ping 1's generator run and must wait for ping 2.
    tables = []
    for extreme in (32767, -32768):
        if stress:
            table = [extreme] * 512
        else:
            table = [rng.randrange(-32768, 32768) for _ in range(512)]
            for k in rng.sample(range(512), 12):
                table[k] = rng.choice((-32768, 32767, 0, -1))
        tables.append(table)

    # Ping 0 runs at a sound speed where some delay has a quarter-turn phase
    # (ph = 256, sin = 1), and those elements get w = -1.0, the largest ws.
    corner = [c for c in range(SOUND_MIN, SOUND_MAX + 1)
              if any(phase_index(delay_q(c, 0, e)) == 256 for e in range(128))]
    sounds = (rng.choice(corner), 19000, 30000)
    corner_hits = 0
    for table, applied in ((tables[0], sounds[:2]), (tables[1], sounds[2:])):
        for b in range(4):
            for e in range(128):
                if any(phase_index(delay_q(c, b, e)) == 256 for c in applied):
                    table[128 * b + e] = -32768
                    corner_hits += 1
    STATS['quarter'] = corner_hits

    pings = []
    ms = m_start + 30
    number = 0xFFFE if seed % 2 else rng.randrange(65536)
    for p in range(3):
        cells = rng.randrange(2, 4)
        cell_length = rng.randrange(4, 7)
        tx = rng.randrange(1, 9)
        blank = rng.randrange(16, 25)
        n_samples = cells * cell_length
        period = tx + blank + n_samples + 64 + rng.randrange(0, 8)
        pings.append(dict(number=(number + p) & 0xFFFF, ms=ms, tx=tx, blank=blank,
                          cells=cells, cell_length=cell_length, n=n_samples,
                          mw=ms + tx + blank, sound=sounds[p], period=period,
                          half=0 if p == 2 else 1, commit=rng.randrange(1 << 32)))
        ms += period
    m_end = pings[-1]['mw'] + pings[-1]['n'] + READ_LAG + 6

    # Element samples, with some words left out to leave stale history
    bus = []
    dropped = set()
    if not stress:
        for p in pings[:2]:
            for _ in range(3):
                dropped.add((p['mw'] + rng.randrange(p['n']), rng.randrange(128)))
    for m in range(m_start - BUS_LAG, m_end):
        draw = rng.random()
        order = list(range(128))
        rng.shuffle(order)
        # In the stress case, runs of 12 samples carry a full-scale plane
        # wave matched to one beam, which drives its sum into the clamp
        block = (m // 12) % 5
        sound = [p['sound'] for p in pings if p['ms'] <= m + CUTOFF][-1:] or [pings[0]['sound']]
        for e in order:
            if (m, e) in dropped:
                continue
            if stress and block < 4:
                phase = 2 * cmath.pi * delay_q(sound[0], block, e) / (1 << 24)
                wave = 32767 * cmath.exp(1j * phase)
                i, q_ = (max(-32768, min(32767, round(v))) for v in (wave.real, wave.imag))
            elif draw < 0.1:
                i, q_ = rng.randrange(-64, 64), rng.randrange(-64, 64)
            else:
                i, q_ = rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)
            bus.append((m, e, i, q_))

    # Events in card sample time
    # Table 0 goes to weight half 1, which pings 0 and 1 use. Table 1 goes
    # to half 0 during ping 1's generator run and serves ping 2.
    events = [((n_start + 4) & NEVER, EVENT_WEIGHTS, (1 << 8) | 0)]
    for p_index, p in enumerate(pings):
        words = [(0x2 << 28) | ((p['cells'] - 1) << 16) | p['number'],
                 p['commit'],
                 p['ms'] % (1 << M_BITS),
                 (p['tx'] << 16) | p['blank'],
                 (p['cell_length'] << 24) | (rng.randrange(1, 65) << 16)
                 | (rng.randrange(4) << 14) | rng.randrange(1, 257),
                 (p['sound'] << 16) | (rng.randrange(16) << 12),
                 p['period']]
        p['header'] = words
        # Bit 224 names the weight half, bits 226:225 are not the beam's
        desc = (sum(w << (32 * k) for k, w in enumerate(words)) | (p['half'] << 224)
                | (rng.randrange(4) << 225))
        cut = 4 * (p['ms'] - CUTOFF)
        if mode in ('pending', 'lost_pending') and p_index == 1:
            cut = 4 * (pings[0]['mw'] + 2)
        p['cut'] = cut
        events.append((cut & NEVER, EVENT_DESC, desc))
        if p_index == 1:
            events.append(((cut + 2) & NEVER, EVENT_WEIGHTS, (0 << 8) | 1))

        trailer = [(0x3 << 28) | (rng.randrange(256) << 16) | p['number']]
        trailer += [rng.randrange(1 << 32) for _ in range(6)]
        p['trailer'] = trailer
        p['trailer_n'] = 4 * (p['mw'] + p['n']) + 32 + rng.randrange(8)
        # A trailer of another ping must be ignored
        other = [(0x3 << 28) | ((p['number'] + 5) & 0xFFFF)] + [rng.randrange(1 << 32) for _ in range(6)]
        events.append(((4 * (p['mw'] + 2)) & NEVER, EVENT_TRAILER,
                       sum(w << (32 * k) for k, w in enumerate(other))))
        p['lost'] = mode in ('lost_trailer', 'lost_pending') and p_index == 0
        if p['lost']:
            p['trailer'] = aborted_trailer(p['number'])
        else:
            events.append((p['trailer_n'] & NEVER, EVENT_TRAILER,
                           sum(w << (32 * k) for k, w in enumerate(trailer))))
    if mode == 'reset':
        p0, p1 = pings[0], pings[1]
        events.append(((4 * (p0['mw'] + READ_LAG + p0['n'] // 2)) & NEVER, EVENT_RESET, 1))
        events.append(((4 * (p1['ms'] - CUTOFF) + 8) & NEVER, EVENT_IN_RESET, 0b1000))
        events.append(((4 * (p1['mw'] + p1['n'] + READ_LAG + 4)) & NEVER, EVENT_IN_RESET, 0))
    events.sort(key=lambda ev: (ev[0] - n_start) & NEVER)

    # Expected coefficients and beam streams
    coef_runs = []
    streams = [[] for _ in range(4)]
    starts = [[] for _ in range(4)]
    tag_errors = [0] * 4
    history = History()
    bus_index = 0
    for p_index, p in enumerate(pings):
        # A reset in ping 0 clears the sticky flag, and beam 3 drops ping 1
        if mode == 'reset' and p_index == 1:
            tag_errors = [0] * 4
        skip = [mode == 'reset' and p_index == 1 and b == 3 for b in range(4)]
        for b in range(4):
            starts[b].append(len(streams[b]))
        active = tables[1 - p['half']]
        coefs = [[coefficient(q, p['sound'], b, e, active[128 * b + e]) for e in range(128)]
                 for b in range(4)]
        coef_runs.append((p['number'] & 1, coefs))

        first_due = 4 * (p['mw'] + READ_LAG)
        for b in range(4):
            for w in p['header']:
                if not skip[b]:
                    streams[b].append((KIND_HEADER << 34 | w, first_due, first_due + 16))
        for j in range(p['mw'], p['mw'] + p['n']):
            while bus_index < len(bus) and bus[bus_index][0] <= j + 3:
                history.write(*bus[bus_index])
                bus_index += 1
            due = 4 * (j + READ_LAG)
            for b in range(4):
                word, bad = beam_output(history, interp, coefs[b], j)
                tag_errors[b] |= bad
                if not skip[b]:
                    streams[b].append((word, due, due + 12))
        last_due = 4 * (p['mw'] + p['n'] - 1 + READ_LAG)
        # A lost trailer is replaced once the next descriptor is waiting
        if p['lost']:
            last_due = max(last_due, pings[p_index + 1]['cut'])
        for b in range(4):
            for w in p['trailer']:
                if not skip[b]:
                    streams[b].append((KIND_TRAILER << 34 | w, last_due, last_due + 16))

    end_n = 4 * (m_end + 4)
    return dict(n_start=n_start, end_n=end_n & NEVER, tables=tables, bus=bus,
                events=events, coef_runs=coef_runs, streams=streams, starts=starts,
                tag_errors=tag_errors, pings=pings)


# =============================================================================
# Files for the testbench
# =============================================================================

def write_case(case, directory):
    out = pathlib.Path(directory)
    out.mkdir(parents=True, exist_ok=True)

    def dump(name, lines):
        (out / name).write_text(''.join(line + '\n' for line in lines))

    streams = case['streams']
    dump('params.hex', ['%08x' % v for v in
                        [case['n_start'], case['end_n'], len(case['bus']), len(case['events']),
                         len(case['coef_runs'])]
                        + [len(s) for s in streams] + case['tag_errors']
                        + [start for b in range(4) for start in case['starts'][b]]])
    dump('bus.hex', ['%08x%02x%04x%04x' % (m % (1 << M_BITS), e, i & 0xFFFF, q & 0xFFFF)
                     for m, e, i, q in case['bus']])
    dump('events.hex', ['%08x%02x%057x' % (n, kind, payload)
                        for n, kind, payload in case['events']])
    dump('weights.hex', ['%04x' % (w & 0xFFFF) for table in case['tables'] for w in table])
    dump('coef.hex', ['%x%011x' % (bank, word)
                      for bank, coefs in case['coef_runs'] for b in range(4) for word in coefs[b]])
    # One list per beam, beam b from address b * STREAM_SLOTS
    lines = []
    for b in range(4):
        assert len(streams[b]) <= STREAM_SLOTS
        lines.append('@%x' % (b * STREAM_SLOTS))
        lines += ['%08x%08x%09x' % (lo & NEVER, hi & NEVER, word) for word, lo, hi in streams[b]]
    dump('expect.hex', lines)


def write_stress_interp(path, seed):
    # Positive taps of up to 2.0, so u overflows and keeps its phase sign
    rng = random.Random(seed)
    lines = ['// random interpolator phases for saturation tests']
    lines += ['%04x' % rng.randrange(32768) for _ in range(256)]
    pathlib.Path(path).write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('directory')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--interp', default='rtl/tables/interp.hex')
    parser.add_argument('--mode', choices=MODES, default='nominal')
    args = parser.parse_args()

    interp_path = args.interp
    if args.mode == 'stress':
        interp_path = str(pathlib.Path(args.directory) / 'interp_stress.hex')
        pathlib.Path(args.directory).mkdir(parents=True, exist_ok=True)
        write_stress_interp(interp_path, args.seed)
    interp = read_interp(interp_path)
    if args.mode != 'stress' and interp[0] != [0, 16384, 0, 0]:
        raise SystemExit(f'{interp_path}: phase 0 is {interp[0]}, expected (0, 16384, 0, 0)')

    case = make_case(args.seed, interp, args.mode)
    write_case(case, args.directory)
    (pathlib.Path(args.directory) / 'interp_path.txt').write_text(interp_path + '\n')
    clamps = sum((w >> 33) & 1 for s in case['streams'] for w, _, _ in s if w >> 34 == 0)
    samples = sum(1 for s in case['streams'] for w, _, _ in s if w >> 34 == 0)
    print(f'case {args.directory}: {samples} beam samples, {clamps} clamped, '
          f'{STATS["u_clamps"]} u clamps, {STATS["quarter"]} quarter-turn w = -1, '
          f'tag errors {case["tag_errors"]}, '
          f'{len(case["bus"])} bus words')


if __name__ == '__main__':
    main()

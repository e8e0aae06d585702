# ===========================================================================
# golden.py  Reference cell records and queue words for est_top
# ===========================================================================

import math

import numpy as np

RECORD_SHIFT = 15
CORDIC_STEPS = 18
RATIOS = (2, 3, 4, 8)
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(CORDIC_STEPS)]

TYPE_CELL = 0x1
TYPE_HEADER = 0x2
TYPE_TRAILER = 0x3


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def word(value):
    return int(value) & 0xFFFFFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ---------------------------------------------------------------------------
# Autocorrelator
# ---------------------------------------------------------------------------

def cell_sums(re, im, clamp, cells, cell_length, window, short_lag, long_lag, history=None):
    """Cell sums (A_s, A_l, P) and the clamp flag of every cell.

    Without a history the sums follow the window definition directly, with
    samples before the window taken as zero. A history (re, im lists of the
    samples before the window) gives the result of a start rule that reuses
    stale samples, for the negative test.
    """
    n = cells * cell_length
    x_re = np.array(re, dtype=object)
    x_im = np.array(im, dtype=object)

    if history is None:
        def lagged(values, lag):
            return np.concatenate([np.zeros(lag, dtype=object), values])[:n]

        def running(values):
            total = np.concatenate([[0], np.cumsum(values)])
            index = np.arange(n)
            return total[index + 1] - total[np.maximum(index - window + 1, 0)]

        sums = []
        for lag in (short_lag, long_lag):
            b_re, b_im = lagged(x_re, lag), lagged(x_im, lag)
            sums.append((running(x_re * b_re + x_im * b_im), running(x_im * b_re - x_re * b_im)))
        power = running(x_re * x_re + x_im * x_im)
    else:
        full_re = np.concatenate([np.array(history[0], dtype=object), x_re])
        full_im = np.concatenate([np.array(history[1], dtype=object), x_im])
        offset = len(history[0])
        sums = [_stale_running(full_re, full_im, offset, n, window, lag)
                for lag in (short_lag, long_lag)]
        power = _stale_running(full_re, full_im, offset, n, window, 0)[0]

    results = []
    for c in range(cells):
        cell = slice(c * cell_length, (c + 1) * cell_length)
        results.append(((int(sum(sums[0][0][cell])), int(sum(sums[0][1][cell]))),
                        (int(sum(sums[1][0][cell])), int(sum(sums[1][1][cell]))),
                        int(sum(power[cell])),
                        any(clamp[cell])))
    return results


def _stale_running(full_re, full_im, offset, n, window, lag):
    """R[i] = R[i-1] + p[i] - p[i-W] from zero at i = 0, every sample taken as stored."""
    def product(k):
        a_re, a_im = full_re[offset + k], full_im[offset + k]
        if lag == 0:
            return a_re * a_re + a_im * a_im, 0
        b_re, b_im = full_re[offset + k - lag], full_im[offset + k - lag]
        return a_re * b_re + a_im * b_im, a_im * b_re - a_re * b_im

    run_re = np.zeros(n, dtype=object)
    run_im = np.zeros(n, dtype=object)
    total_re = total_im = 0
    for i in range(n):
        new_re, new_im = product(i)
        old_re, old_im = product(i - window)
        total_re += new_re - old_re
        total_im += new_im - old_im
        run_re[i], run_im[i] = total_re, total_im
    return run_re, run_im


def cordic(x, y):
    if x == 0 and y == 0:
        return 0
    shift = max(abs(x), abs(y)).bit_length() - 22
    if shift > 0:
        x >>= shift
        y >>= shift
    else:
        x <<= -shift
        y <<= -shift
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    else:
        z = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return signed16(rnd(z, 4))


def unwrap(phi_s, phi_l, ratio):
    d = ratio * phi_s - phi_l
    return phi_l + 65536 * ((d + 32768) >> 16)


def cell_record(beam, cell, sums, ratio):
    (s_re, s_im), (l_re, l_im), power, flag = sums
    phi_s = cordic(s_re, s_im)
    phi_l = cordic(l_re, l_im)
    phi_u = unwrap(phi_s, phi_l, ratio)
    return [
        (TYPE_CELL << 28) | (beam << 26) | (int(flag) << 25) | (cell << 16) | (phi_s & 0xFFFF),
        word(rnd(s_re, RECORD_SHIFT)),
        word(rnd(s_im, RECORD_SHIFT)),
        word(rnd(l_re, RECORD_SHIFT)),
        word(rnd(l_im, RECORD_SHIFT)),
        word(rnd(power, RECORD_SHIFT)),
        word(phi_u),
    ]


# ---------------------------------------------------------------------------
# Pings
# ---------------------------------------------------------------------------

class Ping:
    """One ping as the four beam streams carry it."""

    def __init__(self, rng, number, cells, cell_length, window, code_length, lag_ratio,
                 amplitude=32767, clamp_rate=0.02, extreme=False):
        self.number = number
        self.cells = cells
        self.cell_length = cell_length
        self.window = window
        self.code_length = code_length
        self.lag_ratio = lag_ratio
        self.long_lag = code_length * RATIOS[lag_ratio]
        assert self.long_lag <= 512
        n = cells * cell_length
        self.n = n
        self.header = [
            (TYPE_HEADER << 28) | ((cells - 1) << 16) | (number & 0xFFFF),
            int(rng.integers(0, 1 << 32)),
            int(rng.integers(0, 1 << 32)),
            int(rng.integers(0, 1 << 32)),
            (cell_length << 24) | (code_length << 16) | (lag_ratio << 14) | window,
            int(rng.integers(0, 1 << 16)) << 16 | int(rng.integers(0, 16)) << 12,
            int(rng.integers(0, 1 << 24)),
        ]
        dropped = int(rng.integers(0, 256))
        self.trailer = [(TYPE_TRAILER << 28) | (dropped << 16) | (number & 0xFFFF)] + \
            [int(rng.integers(0, 1 << 32)) for _ in range(6)]
        self.re = []
        self.im = []
        self.clamp = []
        for _ in range(4):
            if extreme:
                re = np.full(n, -32768, dtype=np.int64)
                im = np.full(n, -32768, dtype=np.int64)
            else:
                re = _beam_signal(rng, n, code_length, amplitude)
                im = _beam_signal(rng, n, code_length, amplitude)
            self.re.append([int(v) for v in re])
            self.im.append([int(v) for v in im])
            self.clamp.append([bool(v) for v in rng.random(n) < clamp_rate])

    def sample_word(self, beam, i):
        return (int(self.clamp[beam][i]) << 33) | ((self.re[beam][i] & 0xFFFF) << 16) | \
            (self.im[beam][i] & 0xFFFF)

    def sums(self, beam, history=None):
        return cell_sums(self.re[beam], self.im[beam], self.clamp[beam], self.cells,
                         self.cell_length, self.window, self.code_length, self.long_lag,
                         history)

    def words(self, histories=None, cells_written=None, aborted=False):
        """Queue words of the ping.

        cells_written cuts the records after that many whole cells and ends
        the ping with an aborted trailer.
        """
        ratio = RATIOS[self.lag_ratio]
        sums = [self.sums(b, None if histories is None else histories[b]) for b in range(4)]
        out = list(self.header)
        cells = self.cells if cells_written is None else cells_written
        for c in range(cells):
            for b in range(4):
                out += cell_record(b, c, sums[b][c], ratio)
        if cells_written is None and not aborted:
            out += self.trailer
        else:
            out += [(TYPE_TRAILER << 28) | (int(aborted) << 24) | (self.number & 0xFFFF)] + \
                [0xFFFFFFFF] * 6
        return out

    def queue_words(self):
        return (2 + 4 * self.cells) * 7


def _beam_signal(rng, n, code_length, amplitude):
    """A repeated random code with noise and a slow phase drift."""
    code = rng.choice([-1, 1], size=code_length)
    phase = rng.random() * 2 * math.pi
    drift = rng.normal(0, 0.02)
    t = np.arange(n)
    level = amplitude * rng.uniform(0.05, 1.0)
    value = level * code[t % code_length] * np.cos(phase + drift * t) + \
        rng.normal(0, level * 0.3, n)
    return np.clip(np.round(value), -32768, 32767).astype(np.int64)

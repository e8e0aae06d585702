# ===========================================================================
# chain.py  Bit-exact signal chain from samples to records
# ===========================================================================

import numpy as np

from . import params as P
from . import tables as T
from .arith import rnd, sat, to_unsigned

# ---------------------------------------------------------------------------
# Demodulator and decimation FIR
# ---------------------------------------------------------------------------

FIR_ARRAY = np.array(T.FIR, dtype=np.int64)


def fir_span():
    """Card samples before 4*m that baseband sample m reads."""
    return P.FIR_TAPS - 1


def demodulate(x, n_first, m_lo, m_hi):
    """Baseband (b_i, b_q), shape (m_hi - m_lo, 128), from card samples x.

    x[k] holds card sample n_first + k and must cover 4*m_lo - 19 to
    4*(m_hi - 1).
    """
    m = np.arange(m_lo, m_hi, dtype=np.int64)
    base = 4 * m - n_first
    if base[0] - fir_span() < 0 or base[-1] >= x.shape[0]:
        raise ValueError("card samples do not cover the baseband range")
    acc_i = np.zeros((m.size, x.shape[1]), dtype=np.int64)
    acc_q = np.zeros((m.size, x.shape[1]), dtype=np.int64)
    for k in range(P.FIR_TAPS):
        term = FIR_ARRAY[k] * x[base - k]
        if k % 2 == 0:
            acc_i += term if k % 4 == 0 else -term
        else:
            acc_q += term if k % 4 == 1 else -term
    b_i = sat(rnd(acc_i, P.FIR_SHIFT), P.BB_BITS)
    b_q = sat(rnd(acc_q, P.FIR_SHIFT), P.BB_BITS)
    return b_i, b_q


def calibrate(b_i, b_q, cal):
    """Apply the complex gain; cal is an (128, 2) array of (cr, ci)."""
    cr = cal[:, 0][None, :]
    ci = cal[:, 1][None, :]
    y_i = sat(rnd(b_i * cr - b_q * ci, P.CAL_SHIFT), P.BB_BITS)
    y_q = sat(rnd(b_i * ci + b_q * cr, P.CAL_SHIFT), P.BB_BITS)
    return y_i, y_q

# ---------------------------------------------------------------------------
# Delay and weight generator
# ---------------------------------------------------------------------------


def clamp_sound(sound_speed):
    return min(max(sound_speed, P.SOUND_MIN), P.SOUND_MAX)


def generator(sound_speed, weights, rotation_sign=-1):
    """Coefficients of every beam and element.

    weights is (4, 128) of Q1.15 values. Returns arrays (4, 128) of D_int,
    f, wc and ws. rotation_sign = +1 gives the wrong rotation, used only to
    show that the mirror test catches it.
    """
    k_q = P.KNUM // clamp_sound(sound_speed)
    d_int = np.zeros((P.BEAMS, P.ELEMENTS), dtype=np.int64)
    frac = np.zeros_like(d_int)
    wc = np.zeros_like(d_int)
    ws = np.zeros_like(d_int)
    for b in range(P.BEAMS):
        for e in range(P.ELEMENTS):
            d_q = (1 << 24) + int(T.S_TABLE[b, e]) * k_q
            rounded = rnd(d_q, 18)
            frac[b, e] = rounded & 0x3F
            d_int[b, e] = rounded >> 6
            ph = rnd(d_q & 0xFFFFFF, 14) & 0x3FF
            w = int(weights[b][e])
            wc[b, e] = sat(rnd(w * T.cos_tab(ph), 15), 16)
            ws[b, e] = sat(rotation_sign * rnd(w * T.sin_tab(ph), 15), 16)
    return {"d_int": d_int, "frac": frac, "wc": wc, "ws": ws}


def coefficient_word(coef, b, e):
    return ((int(coef["d_int"][b, e]) & 0x7) << 38 | int(coef["frac"][b, e]) << 32
            | to_unsigned(coef["wc"][b, e], 16) << 16 | to_unsigned(coef["ws"][b, e], 16))

# ---------------------------------------------------------------------------
# Beam interpolation, rotation and sum
# ---------------------------------------------------------------------------


def history_reach():
    """Baseband samples before j that output j reads, at most."""
    return P.D_INT_MAX + P.INTERP_TAPS - 2


def interpolate(y_i, y_q, m_lo, j_lo, j_hi, coef, b):
    """Per-element interpolated samples u, shape (j_hi - j_lo, 128)."""
    j = np.arange(j_lo, j_hi, dtype=np.int64)
    elements = np.arange(P.ELEMENTS)
    d_int = coef["d_int"][b]
    g = T.INTERP_ARRAY[coef["frac"][b]]
    sum_i = np.zeros((j.size, P.ELEMENTS), dtype=np.int64)
    sum_q = np.zeros_like(sum_i)
    for t in range(P.INTERP_TAPS):
        index = j[:, None] - d_int[None, :] + 1 - t - m_lo
        if index.min() < 0 or index.max() >= y_i.shape[0]:
            raise ValueError("history does not cover the beam outputs")
        sum_i += g[None, :, t] * y_i[index, elements[None, :]]
        sum_q += g[None, :, t] * y_q[index, elements[None, :]]
    u_i = sat(rnd(sum_i, P.INTERP_SHIFT), P.INTERP_OUT_BITS)
    u_q = sat(rnd(sum_q, P.INTERP_SHIFT), P.INTERP_OUT_BITS)
    return u_i, u_q


def beam(y_i, y_q, m_lo, j_lo, j_hi, coef, b):
    """Beam b output (I, Q, clamp flag) for j_lo <= j < j_hi."""
    u_i, u_q = interpolate(y_i, y_q, m_lo, j_lo, j_hi, coef, b)
    wc = coef["wc"][b][None, :]
    ws = coef["ws"][b][None, :]
    acc_i = (u_i * wc - u_q * ws).sum(axis=1)
    acc_q = (u_i * ws + u_q * wc).sum(axis=1)
    r_i = rnd(acc_i, P.BEAM_SHIFT)
    r_q = rnd(acc_q, P.BEAM_SHIFT)
    out_i = sat(r_i, P.BB_BITS)
    out_q = sat(r_q, P.BB_BITS)
    clamp = (out_i != r_i) | (out_q != r_q)
    return out_i, out_q, clamp

# ---------------------------------------------------------------------------
# Autocorrelator
# ---------------------------------------------------------------------------


def _running(values, window):
    total = np.cumsum(values)
    shifted = np.concatenate([np.zeros(window, dtype=np.int64), total[:-window]]) \
        if window < values.size else np.zeros(values.size, dtype=np.int64)
    return total - shifted


def lag_products(x_i, x_q, lag):
    """p_L[i] with x taken as zero before the window."""
    n = x_i.size
    old_i = np.zeros(n, dtype=np.int64)
    old_q = np.zeros(n, dtype=np.int64)
    if lag < n:
        old_i[lag:] = x_i[:n - lag]
        old_q[lag:] = x_q[:n - lag]
    return x_i * old_i + x_q * old_q, x_q * old_i - x_i * old_q


def autocorrelate(x_i, x_q, cells, cell_length, window, short_lag, long_lag):
    """Cell sums A_s, A_l (complex pairs) and P as lists of Python ints."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    sums = {}
    for name, lag in (("short", short_lag), ("long", long_lag)):
        p_re, p_im = lag_products(x_i, x_q, lag)
        sums[name] = (_running(p_re, window), _running(p_im, window))
    sums["power"] = (_running(x_i * x_i + x_q * x_q, window),)

    cell = {}
    for name, parts in sums.items():
        cell[name] = [[int(v) for v in part.reshape(cells, cell_length).sum(axis=1)]
                      for part in parts]
    return cell

# ---------------------------------------------------------------------------
# CORDIC and unwrap
# ---------------------------------------------------------------------------


def cordic(x, y, scale_up=True):
    """Phase of (x, y) in turns * 2**16, 16-bit two's complement value.

    scale_up = False leaves out the upward shift of small sums, used only to
    show that the accuracy test catches it.
    """
    x = int(x)
    y = int(y)
    if x == 0 and y == 0:
        return 0
    shift = max(abs(x), abs(y)).bit_length() - P.CORDIC_IN_BITS
    if shift > 0:
        x >>= shift
        y >>= shift
    elif scale_up:
        x <<= -shift
        y <<= -shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i in range(P.CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + T.ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - T.ATAN[i]
    phase = rnd(z, 4) & 0xFFFF
    return phase - 0x10000 if phase & 0x8000 else phase


def unwrap(phi_s, phi_l, ratio):
    d = ratio * phi_s - phi_l
    return phi_l + 65536 * ((d + 32768) >> 16)

# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------


def word(value):
    return to_unsigned(value, 32)


def cell_records(cell_sums, clamp_cells, beam_index, ratio, scale_up=True):
    """7-word records of every cell of one beam."""
    records = []
    short_re, short_im = cell_sums["short"]
    long_re, long_im = cell_sums["long"]
    (power,) = cell_sums["power"]
    for c in range(len(power)):
        phi_s = cordic(short_re[c], short_im[c], scale_up)
        phi_l = cordic(long_re[c], long_im[c], scale_up)
        phi_u = unwrap(phi_s, phi_l, ratio)
        first = (P.TYPE_CELL << 28 | beam_index << 26 | int(clamp_cells[c]) << 25
                 | c << 16 | to_unsigned(phi_s, 16))
        records.append([
            first,
            word(rnd(short_re[c], P.RECORD_SHIFT)),
            word(rnd(short_im[c], P.RECORD_SHIFT)),
            word(rnd(long_re[c], P.RECORD_SHIFT)),
            word(rnd(long_im[c], P.RECORD_SHIFT)),
            word(rnd(power[c], P.RECORD_SHIFT)),
            word(phi_u),
        ])
    return records


def header_words(ping_number, commit_count, ms, regs):
    return [
        P.TYPE_HEADER << 28 | (regs["CELLS"] - 1) << 16 | (ping_number & 0xFFFF),
        word(commit_count),
        word(ms),
        regs["TX_LENGTH"] << 16 | regs["BLANKING"],
        (regs["CELL_LENGTH"] << 24 | regs["CODE_LENGTH"] << 16 | regs["LAG_RATIO"] << 14
         | regs["WINDOW"]),
        (regs["SOUND_SPEED"] & 0xFFFF) << 16 | (regs["GAIN"] & 0xF) << 12,
        word(regs["PERIOD"]),
    ]


def trailer_words(ping_number, drop_index, aborted=False):
    """drop_index[k] is the recorded drop index of card k, or None."""
    flags = 0
    packed = 0
    for k in range(P.CARDS):
        index = P.DROP_NONE if drop_index[k] is None else drop_index[k]
        if drop_index[k] is not None:
            flags |= 1 << k
        packed |= (index & P.DROP_NONE) << (24 * k)
    words = [P.TYPE_TRAILER << 28 | int(aborted) << 24 | flags << 16 | (ping_number & 0xFFFF)]
    words += [(packed >> (32 * i)) & 0xFFFFFFFF for i in range(6)]
    return words

# ===========================================================================
# reference.py  Floating-point chain and its error bounds
# ===========================================================================

import math

import numpy as np

from . import chain
from . import params as P
from . import tables as T
from .model import ping_span, zero_dropped

# ---------------------------------------------------------------------------
# Float chain with the same coefficients and no rounding
# ---------------------------------------------------------------------------


def float_baseband(x, n_first, m_lo, m_hi, calibration):
    m = np.arange(m_lo, m_hi)
    base = 4 * m - n_first
    mixer = np.array([1, -1j, -1, 1j])
    acc = np.zeros((m.size, x.shape[1]), dtype=complex)
    for k in range(P.FIR_TAPS):
        acc += T.FIR[k] * mixer[(-k) % 4] * x[base - k]
    gain = (calibration[:, 0] + 1j * calibration[:, 1]) / 2.0 ** P.CAL_SHIFT
    return acc / 2.0 ** P.FIR_SHIFT * gain[None, :]


def float_beam(y, m_lo, j_lo, j_hi, coef, b):
    j = np.arange(j_lo, j_hi)
    elements = np.arange(P.ELEMENTS)
    g = T.INTERP_ARRAY[coef["frac"][b]] / 2.0 ** P.INTERP_SHIFT
    u = np.zeros((j.size, P.ELEMENTS), dtype=complex)
    for t in range(P.INTERP_TAPS):
        index = j[:, None] - coef["d_int"][b][None, :] + 1 - t - m_lo
        u += g[None, :, t] * y[index, elements[None, :]]
    rotation = (coef["wc"][b] + 1j * coef["ws"][b]) / 2.0 ** P.BEAM_SHIFT
    return (u * rotation[None, :]).sum(axis=1)


def float_beams(source, ping):
    n_lo, n_hi = ping_span(ping)
    x = source.segment(n_lo, n_hi).astype(float)
    zero_dropped(x, n_lo, ping)
    m_lo = ping.mw - chain.history_reach()
    m_hi = ping.mw + ping.config.window_length
    y = float_baseband(x, n_lo, m_lo, m_hi, ping.config.calibration)
    coef = chain.generator(ping.config.registers["SOUND_SPEED"], ping.config.weights)
    return [float_beam(y, m_lo, ping.mw, m_hi, coef, b) for b in range(P.BEAMS)], coef


def _running(values, window):
    total = np.cumsum(values)
    out = total.copy()
    if window < values.size:
        out[window:] -= total[:-window]
    return out


def float_cells(x, cells, cell_length, window, short_lag, long_lag):
    """Cell sums A_s, A_l (complex) and P (real) of a float beam."""
    out = {}
    for name, lag in (("short", short_lag), ("long", long_lag)):
        old = np.zeros_like(x)
        if lag < x.size:
            old[lag:] = x[:x.size - lag]
        out[name] = _running(x * np.conj(old), window).reshape(cells, cell_length).sum(axis=1)
    out["power"] = _running(np.abs(x) ** 2, window).reshape(cells, cell_length).sum(axis=1)
    return out


def turns16(value):
    """Angle of a complex value in turns * 2**16."""
    return np.angle(value) / (2 * np.pi) * 65536.0


def float_unwrap(phi_s, phi_l, ratio):
    return phi_l + 65536.0 * np.floor((ratio * phi_s - phi_l + 32768.0) / 65536.0)

# ---------------------------------------------------------------------------
# Error bounds of the fixed-point chain
# ---------------------------------------------------------------------------


def beam_error_bound(coef, calibration):
    """Largest error of a beam sample component, per beam, in LSB.

    Each rounding adds at most half an LSB, and an earlier error is scaled
    by the sum of the magnitudes of the coefficients that follow it.
    """
    fir = 0.5
    cal = 0.5 + fir * (np.abs(calibration[:, 0]) + np.abs(calibration[:, 1])) / 2.0 ** P.CAL_SHIFT
    bounds = []
    for b in range(P.BEAMS):
        g = np.abs(T.INTERP_ARRAY[coef["frac"][b]]).sum(axis=1) / 2.0 ** P.INTERP_SHIFT
        interp = 0.5 + cal * g
        rotation = (np.abs(coef["wc"][b]) + np.abs(coef["ws"][b])) / 2.0 ** P.BEAM_SHIFT
        bounds.append(0.5 + float((interp * rotation).sum()))
    return bounds


def cordic_error_bound(x=1 << 45, y=0):
    """Largest CORDIC phase error for the input (x, y), in turns * 2**16.

    Final rounding, the rounding of the arctangent table and the residual
    angle after the last step, plus one truncation per step (and one for
    the input shift) on a vector of the size left after the input shift.
    That size is at least 2**21 for every nonzero input.
    """
    table = sum(abs(ATAN_EXACT[i] - T.ATAN[i]) for i in range(P.CORDIC_STEPS)) / 16.0
    residual = math.atan(2.0 ** -(P.CORDIC_STEPS - 1)) / (2 * math.pi) * 65536
    largest = max(abs(int(x)), abs(int(y)))
    shift = largest.bit_length() - P.CORDIC_IN_BITS
    size = largest >> shift if shift > 0 else largest << -shift
    shifts = (P.CORDIC_STEPS + 1) * math.sqrt(2) / max(size, 1) / (2 * math.pi) * 65536
    return 0.5 + table + residual + shifts


ATAN_EXACT = [math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20 for i in range(P.CORDIC_STEPS)]


def cell_error_bound(x, bound, cells, cell_length, window, lag):
    """Bound on |A_fixed - A_float| per cell, for beam samples within bound."""
    magnitude = np.abs(x)
    epsilon = math.sqrt(2) * bound
    old = np.zeros_like(magnitude)
    if lag < magnitude.size:
        old[lag:] = magnitude[:magnitude.size - lag]
    product = epsilon * (magnitude + old) + epsilon ** 2
    return _running(product, window).reshape(cells, cell_length).sum(axis=1)


def power_error_bound(x, bound, cells, cell_length, window):
    epsilon = math.sqrt(2) * bound
    product = 2 * epsilon * np.abs(x) + epsilon ** 2
    return _running(product, window).reshape(cells, cell_length).sum(axis=1)


def phase_error_bound(value, error, fixed):
    """Phase error in turns * 2**16 of a sum, or None where it is not bounded.

    value is the float sum, error the bound on its fixed-point error and
    fixed the fixed-point (re, im) lists that the CORDIC sees.
    """
    out = []
    for v, e, re, im in zip(np.abs(value), error, fixed[0], fixed[1]):
        if e >= 0.5 * v:
            out.append(None)
        else:
            out.append(math.asin(e / v) / (2 * math.pi) * 65536 + cordic_error_bound(re, im))
    return out

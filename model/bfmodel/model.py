# ===========================================================================
# model.py  Ping results from element samples
# ===========================================================================

import numpy as np

from . import chain
from . import params as P


class SampleArray:
    """Card samples n0 .. n0 + count - 1, zero outside."""

    def __init__(self, n0, samples):
        self.n0 = n0
        self.samples = np.asarray(samples, dtype=np.int64)

    def segment(self, n_lo, n_hi):
        out = np.zeros((n_hi - n_lo, P.ELEMENTS), dtype=np.int64)
        lo = max(n_lo, self.n0)
        hi = min(n_hi, self.n0 + self.samples.shape[0])
        if lo < hi:
            out[lo - n_lo:hi - n_lo] = self.samples[lo - self.n0:hi - self.n0]
        return out


def ping_span(ping):
    """Card samples [n_lo, n_hi) that the results of a ping depend on."""
    m_lo = ping.mw - chain.history_reach()
    m_hi = ping.mw + ping.config.window_length
    return 4 * m_lo - chain.fir_span(), 4 * (m_hi - 1) + 1


def zero_dropped(x, n_lo, ping):
    for card, n in enumerate(ping.drop):
        if n is not None:
            start = max(0, n - n_lo)
            x[start:, card * P.CHANNELS:(card + 1) * P.CHANNELS] = 0


def beam_samples(source, ping, rotation_sign=-1):
    """Window samples of the four beams: lists of (I, Q, clamp) arrays."""
    n_lo, n_hi = ping_span(ping)
    x = source.segment(n_lo, n_hi)
    zero_dropped(x, n_lo, ping)
    m_lo = ping.mw - chain.history_reach()
    m_hi = ping.mw + ping.config.window_length
    b_i, b_q = chain.demodulate(x, n_lo, m_lo, m_hi)
    y_i, y_q = chain.calibrate(b_i, b_q, ping.config.calibration)
    coef = chain.generator(ping.config.registers["SOUND_SPEED"], ping.config.weights,
                           rotation_sign)
    return [chain.beam(y_i, y_q, m_lo, ping.mw, m_hi, coef, b) for b in range(P.BEAMS)]


def cell_sums(beams, config):
    r = config.registers
    out = []
    for out_i, out_q, _ in beams:
        out.append(chain.autocorrelate(out_i, out_q, r["CELLS"], r["CELL_LENGTH"], r["WINDOW"],
                                       r["CODE_LENGTH"], config.long_lag))
    return out


def ping_words(source, ping, rotation_sign=-1, scale_up=True):
    """The 7-word records of one ping, header to trailer, and its beam samples."""
    config = ping.config
    r = config.registers
    beams = beam_samples(source, ping, rotation_sign)
    sums = cell_sums(beams, config)
    per_beam = []
    for b, (_, _, clamp) in enumerate(beams):
        clamp_cells = clamp.reshape(r["CELLS"], r["CELL_LENGTH"]).any(axis=1)
        per_beam.append(chain.cell_records(sums[b], clamp_cells, b, config.ratio, scale_up))

    records = [chain.header_words(ping.number, ping.commit_count, ping.ms, r)]
    for c in range(r["CELLS"]):
        for b in range(P.BEAMS):
            records.append(per_beam[b][c])
    records.append(chain.trailer_words(ping.number, ping.trailer_drops()))
    return records, beams

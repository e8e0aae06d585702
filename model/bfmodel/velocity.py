# ===========================================================================
# velocity.py  Host velocity computation from ping records
# ===========================================================================

import numpy as np

from . import params as P
from .arith import to_signed
from .scene import beam_direction

# rows are the unit vectors from the array towards each beam's footprint
BEAM_UNITS = np.array([beam_direction(b) for b in range(P.BEAMS)])

# ---------------------------------------------------------------------------
# Record decoding
# ---------------------------------------------------------------------------


def decode_ping(words):
    """Header, cell arrays per beam and trailer of one ping's words."""
    if words[0] >> 28 != P.TYPE_HEADER:
        raise ValueError("ping does not start with a header")
    cells = ((words[0] >> 16) & 0xFF) + 1
    header = {
        "ping": words[0] & 0xFFFF,
        "commit": words[1],
        "ms": words[2],
        "tx_length": words[3] >> 16,
        "blanking": words[3] & 0xFFFF,
        "cell_length": words[4] >> 24,
        "code_length": (words[4] >> 16) & 0xFF,
        "lag_ratio": (words[4] >> 14) & 0x3,
        "window": words[4] & 0x3FFF,
        "sound_speed": words[5] >> 16,
        "gain": (words[5] >> 12) & 0xF,
        "period": words[6],
        "cells": cells,
    }
    fields = ("phi_s", "short_re", "short_im", "long_re", "long_im", "power", "phi_u",
              "saturated")
    beams = [{name: np.zeros(cells, dtype=np.int64) for name in fields}
             for _ in range(P.BEAMS)]
    for k in range(P.BEAMS * cells):
        record = words[P.RECORD_WORDS * (k + 1):P.RECORD_WORDS * (k + 2)]
        if record[0] >> 28 != P.TYPE_CELL:
            raise ValueError("record %d is not a cell record" % k)
        b = (record[0] >> 26) & 3
        c = (record[0] >> 16) & 0xFF
        cell = beams[b]
        cell["phi_s"][c] = to_signed(record[0], 16)
        cell["saturated"][c] = (record[0] >> 25) & 1
        for name, value in zip(fields[1:7], record[1:7]):
            cell[name][c] = to_signed(value, 32)
    trailer_words = words[P.RECORD_WORDS * (P.BEAMS * cells + 1):]
    if len(trailer_words) != P.RECORD_WORDS or trailer_words[0] >> 28 != P.TYPE_TRAILER:
        raise ValueError("ping does not end with a trailer")
    packed = sum(w << (32 * i) for i, w in enumerate(trailer_words[1:]))
    trailer = {
        "aborted": (trailer_words[0] >> 24) & 1,
        "dropped": (trailer_words[0] >> 16) & 0xFF,
        "drop_index": [(packed >> (24 * k)) & P.DROP_NONE for k in range(P.CARDS)],
    }
    return header, beams, trailer

# ---------------------------------------------------------------------------
# Velocity
# ---------------------------------------------------------------------------


def radial_velocity(phi_u, sound_speed, long_lag):
    """Closing speed along a beam, m/s, from the unwrapped long-lag phase.

    v = phi_u_turns * c * fbb / (2 * f0 * Ll). A positive value means the
    bottom approaches the array along that beam.
    """
    return phi_u / 65536.0 * sound_speed * P.FBB / (2.0 * P.F0 * long_lag)


def bottom_cells(beams):
    """Index of the strongest cell of every beam."""
    return [int(np.argmax(beam["power"])) for beam in beams]


TAIL_FRACTION = 1e-3


def tail_cell(beam):
    """Furthest cell beyond the strongest with at least TAIL_FRACTION of its power."""
    power = beam["power"].astype(float)
    strongest = int(np.argmax(power))
    later = np.nonzero(power[strongest:] >= TAIL_FRACTION * power[strongest])[0]
    return strongest + int(later[-1])


def beam_phase(beam, method="peak"):
    """Unwrapped long-lag phase of the bottom, turns * 2**16.

    "peak" takes the strongest cell. "average" weights the cells whose power
    is at least half the strongest by their power. "tail" takes the weak end
    of the echo (tail_cell).
    """
    power = beam["power"].astype(float)
    if method == "peak":
        return float(beam["phi_u"][int(np.argmax(power))])
    if method == "average":
        chosen = power >= 0.5 * power.max()
        return float(np.sum(beam["phi_u"][chosen] * power[chosen]) / power[chosen].sum())
    if method == "tail":
        return float(beam["phi_u"][tail_cell(beam)])
    raise ValueError("unknown bottom phase method %r" % method)


def ping_velocity(words, sound_speed=None, method="peak"):
    """Closing speed of every beam and the bottom velocity vector of one ping.

    The vector is the bottom's velocity relative to the array in array
    axes (x along columns, y along rows, z up), the negative of the
    vehicle's velocity over ground.
    """
    header, beams, _ = decode_ping(words)
    if sound_speed is None:
        sound_speed = header["sound_speed"] / P.SOUND_FRACTION
    long_lag = header["code_length"] * P.LAG_RATIOS[header["lag_ratio"]]
    radial = np.array([radial_velocity(beam_phase(beam, method), sound_speed, long_lag)
                       for beam in beams])
    return radial, vector_from_radial(radial), bottom_cells(beams)


def vector_from_radial(radial):
    """Least-squares velocity vector from the closing speeds of the four beams."""
    solution, *_ = np.linalg.lstsq(BEAM_UNITS, -np.asarray(radial), rcond=None)
    return solution


def true_radial(velocity):
    """Closing speed of each beam for a bottom velocity, m/s."""
    return -(BEAM_UNITS @ np.asarray(velocity, dtype=float))


def statistics(estimates, truth):
    """Bias and standard deviation of estimates (pings x quantities)."""
    error = np.asarray(estimates) - np.asarray(truth)[None, :]
    return error.mean(axis=0), error.std(axis=0, ddof=1)

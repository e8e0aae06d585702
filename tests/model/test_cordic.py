# ===========================================================================
# test_cordic.py  CORDIC phase accuracy over every octave
# ===========================================================================

import math

import numpy as np
import pytest

from bfmodel import chain, reference
from bfmodel.case import Case
from bfmodel.model import beam_samples, cell_sums
from bfmodel.velocity_stats import SPEC, SceneSource

PHASE_LIMIT = 1.0          # LSB, turns * 2**16
FULL_SCALE_OCTAVE = 45     # |A| up to 2**45
EXHAUSTIVE_OCTAVES = 4
SAMPLES_PER_OCTAVE = 1500


def phase_difference(a, b):
    return (a - b + 32768.0) % 65536.0 - 32768.0


def exact_phase(x, y):
    return math.atan2(y, x) / (2 * math.pi) * 65536


def octave_pairs(k, rng):
    """(x, y) pairs whose larger part lies in [2**k, 2**(k+1))."""
    if k <= EXHAUSTIVE_OCTAVES:
        top = 1 << (k + 1)
        return [(x, y) for x in range(-top + 1, top) for y in range(-top + 1, top)
                if max(abs(x), abs(y)).bit_length() == k + 1]
    pairs = []
    for _ in range(SAMPLES_PER_OCTAVE):
        larger = int(rng.integers(1 << k, 1 << (k + 1)))
        other = int(rng.integers(-larger, larger + 1))
        larger *= 1 if rng.random() < 0.5 else -1
        pairs.append((larger, other) if rng.random() < 0.5 else (other, larger))
    return pairs


def worst_per_octave(scale_up=True):
    rng = np.random.default_rng(11)
    worst = {}
    for k in range(FULL_SCALE_OCTAVE + 1):
        errors = []
        for x, y in octave_pairs(k, rng):
            error = abs(phase_difference(chain.cordic(x, y, scale_up), exact_phase(x, y)))
            if scale_up:
                assert error <= reference.cordic_error_bound(x, y), (x, y, error)
            errors.append(error)
        worst[k] = max(errors)
    return worst


def test_every_octave_within_limit():
    worst = worst_per_octave()
    failing = {k: round(e, 3) for k, e in worst.items() if e >= PHASE_LIMIT}
    assert not failing, failing
    assert max(reference.cordic_error_bound(1 << k, 0) for k in range(46)) < PHASE_LIMIT


def test_unscaled_cordic_fails_below_2_21():
    worst = worst_per_octave(scale_up=False)
    failing = sorted(k for k, e in worst.items() if e >= PHASE_LIMIT)
    assert failing, "the check passes a CORDIC that does not scale small sums up"
    assert max(failing) < 21
    assert all(k in failing for k in range(14))


def test_zero_and_axes():
    assert chain.cordic(0, 0) == 0
    for value in (1, 3, 1 << 20, 1 << 45):
        assert chain.cordic(value, 0) == 0
        assert chain.cordic(0, value) == 16384
        assert chain.cordic(0, -value) == -16384
        assert chain.cordic(-value, 0) == -32768


# ---------------------------------------------------------------------------
# Cell sums of the velocity scene, strong echo to noise-only cells
# ---------------------------------------------------------------------------

@pytest.fixture(scope="module")
def scene_sums():
    case = Case(dict(SPEC, pings=1), "velocity")
    ping = case.pings[0]
    sums = cell_sums(beam_samples(SceneSource(case.scene()), ping), ping.config)
    out = []
    for beam in sums:
        for name in ("short", "long"):
            out += [(int(x), int(y)) for x, y in zip(*beam[name]) if (x, y) != (0, 0)]
    return out


def scene_worst(pairs, scale_up=True):
    return max(abs(phase_difference(chain.cordic(x, y, scale_up), exact_phase(x, y)))
               for x, y in pairs)


def test_scene_sums_reach_the_noise_floor(scene_sums):
    sizes = [max(abs(x), abs(y)).bit_length() for x, y in scene_sums]
    # the last cells hold noise alone, a few hundred LSB
    assert min(sizes) <= 10
    assert max(sizes) >= 25
    assert scene_worst(scene_sums) < PHASE_LIMIT


def test_scene_sums_fail_unscaled(scene_sums):
    assert scene_worst(scene_sums, scale_up=False) >= PHASE_LIMIT

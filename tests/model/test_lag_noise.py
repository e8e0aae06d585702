# ===========================================================================
# test_lag_noise.py  Phase noise of a cell sum against the lag
# ===========================================================================

import numpy as np

from bfmodel import lag_noise


def spread(lag, snr=2.0):
    return lag_noise.phase_std(lag, 128, 32, 32, snr, 2000, np.random.default_rng(3))


def test_noise_cancels_within_the_window():
    # a sample used by two products of one cell adds no phase error
    short, window, beyond = spread(32), spread(128), spread(256)
    assert short < 0.75 * beyond
    assert window < beyond
    assert abs(spread(192) - beyond) < 0.1 * beyond


def test_strong_signal():
    assert spread(64, snr=1e4) < 1e-3

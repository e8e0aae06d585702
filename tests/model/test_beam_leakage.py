# ===========================================================================
# test_beam_leakage.py  Echo of one footprint in the other beams
# ===========================================================================

import pytest

from bfmodel import beam_leakage
from bfmodel.velocity_stats import SPEC


def test_coded_echo_leaks_into_the_opposite_beam():
    coded, coded_float = beam_leakage.leakage(SPEC["registers"]["CODE"])
    plain, _ = beam_leakage.leakage(0)
    assert coded[0] == 0.0 and plain[0] == 0.0
    assert coded[1] == pytest.approx(coded[3], abs=0.2)
    assert list(coded) == pytest.approx(list(coded_float), abs=1.0)

    # the carrier null of the opposite beam fills in over the band of the code
    assert coded[2] > -30.0
    assert plain[2] < -45.0
    assert max(coded[1], plain[1]) < -28.0

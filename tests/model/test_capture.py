# ===========================================================================
# test_capture.py  Beam capture window words
# ===========================================================================

import numpy as np
import pytest

from bfmodel import chain
from bfmodel import params as P
from bfmodel.arith import to_signed
from bfmodel.capture import (ARM_MARGIN, WINDOW_WORDS, capture_registers, capture_words,
                             captured_ping, identity, power_on_window, store)
from bfmodel.config import CaseError
from bfmodel.model import SampleArray, beam_samples, ping_words

from helpers import build, case_spec


@pytest.fixture(scope="module")
def short_pings():
    case = build(case_spec("short_pings"))
    return case, SampleArray(case.n0, case.samples())


def synthetic_beams(length):
    beams = []
    for b in range(P.BEAMS):
        index = np.arange(length)
        beams.append((index - 300 + 1000 * b, -(index + 7 * b)))
    return beams


def unpack(words):
    return (np.array([to_signed(w >> 16, 16) for w in words]),
            np.array([to_signed(w, 16) for w in words]))


# ---- layout ----------------------------------------------------------------

def test_layout_of_a_long_ping():
    words = store(power_on_window(), synthetic_beams(600))
    assert len(words) == WINDOW_WORDS
    assert words[0] == 0xFED4_0000                  # I = -300, Q = 0
    assert words[512 * 1 + 5] == (0x02C1 << 16) | 0xFFF4
    assert words[512 * 3 + 511] == ((3000 - 300 + 511) << 16) | (-(511 + 21) & 0xFFFF)
    for b in range(P.BEAMS):
        out_i, out_q = unpack(words[512 * b:512 * (b + 1)])
        assert np.array_equal(out_i, np.arange(512) - 300 + 1000 * b)
        assert np.array_equal(out_q, -(np.arange(512) + 7 * b))


def test_short_ping_keeps_old_words():
    before = [0xA5A5_0000 + k for k in range(WINDOW_WORDS)]
    words = store(before, synthetic_beams(100))
    for b in range(P.BEAMS):
        assert words[512 * b + 99] != before[512 * b + 99]
        assert words[512 * b + 100:512 * (b + 1)] == before[512 * b + 100:512 * (b + 1)]


def test_identity_fields():
    assert identity(0x1234, 0xDEADBEEF, 600) == (0x0200_1234, 0xDEADBEEF)
    assert identity(0x11234, 5, 64) == (0x0040_1234, 5)
    assert identity(7, 1 << 32, 512) == (0x0200_0007, 0)


def test_bad_window_refused():
    with pytest.raises(ValueError):
        store([0] * 100, synthetic_beams(4))
    with pytest.raises(ValueError):
        store(power_on_window(), synthetic_beams(4)[:3])


# ---- a case ping -------------------------------------------------------------

def test_capture_registers_follow_the_header(short_pings):
    case, _ = short_pings
    for p, ping in enumerate(case.pings):
        ping_word, commit = capture_registers(case.pings, p)
        assert ping_word & 0xFFFF == ping.number
        assert ping_word >> 16 == min(ping.config.window_length, P.CAPTURE_DEPTH)
        assert commit == ping.commit_count


def test_capture_is_the_autocorrelator_input(short_pings):
    """The captured words give back the cell records of the ping."""
    case, source = short_pings
    p = 1
    ping = case.pings[p]
    regs = ping.config.registers
    length = ping.config.window_length
    words = capture_words(source, case.pings, p)
    records, beams = ping_words(source, ping)
    for b in range(P.BEAMS):
        out_i, out_q = unpack(words[512 * b:512 * b + length])
        sums = chain.autocorrelate(out_i, out_q, regs["CELLS"], regs["CELL_LENGTH"],
                                   regs["WINDOW"], regs["CODE_LENGTH"], ping.config.long_lag)
        clamp_cells = beams[b][2].reshape(regs["CELLS"], regs["CELL_LENGTH"]).any(axis=1)
        ours = chain.cell_records(sums, clamp_cells, b, ping.config.ratio)
        theirs = [records[1 + P.BEAMS * c + b] for c in range(regs["CELLS"])]
        assert ours == theirs
        assert words[512 * b + length:512 * (b + 1)] == [0] * (512 - length)


def test_chained_captures(short_pings):
    case, source = short_pings
    first = capture_words(source, case.pings, 0)
    second = capture_words(source, case.pings, 2, before=first)
    third = store(first, beam_samples(source, case.pings[2]))
    assert second == third
    assert second != first


# ---- which ping an arming takes ----------------------------------------------

def test_captured_ping_follows_the_header(short_pings):
    case, _ = short_pings
    due = [ping.header_due for ping in case.pings]
    assert captured_ping(case.pings, due[0] - 200, due[0] - 100) == 0
    assert captured_ping(case.pings, due[0] + 100, due[0] + 104) == 1
    with pytest.raises(CaseError):
        captured_ping(case.pings, due[1] - ARM_MARGIN - 4, due[1] - ARM_MARGIN)
    with pytest.raises(CaseError):
        captured_ping(case.pings, due[-1] + 100, due[-1] + 104)


def test_aborted_ping_is_skipped():
    case = build(case_spec("reset_dp"))
    aborted = [p for p, ping in enumerate(case.pings) if ping.abort]
    assert aborted
    p = aborted[0]
    due = case.pings[p].header_due
    chosen = captured_ping(case.pings, due - 200, due - 100)
    assert chosen > p
    with pytest.raises(CaseError):
        capture_words(SampleArray(case.n0, np.zeros((1, P.ELEMENTS))), case.pings, p)

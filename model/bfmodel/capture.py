# ===========================================================================
# capture.py  Beam capture window words
# ===========================================================================

from . import params as P
from .config import CaseError
from .model import beam_samples

WINDOW_WORDS = P.BEAMS * P.CAPTURE_DEPTH

# Card samples on either side of an arming in which a ping header makes the
# captured ping uncertain
ARM_MARGIN = 16


def power_on_window():
    """Window words after configuration, before any capture."""
    return [0] * WINDOW_WORDS


def store(window, beams):
    """Window words after a capture of the given beam outputs.

    beams holds one sequence per beam whose first two items are the I and
    Q outputs of the ping, as beam_samples returns them. Output i < 512 of
    beam b becomes word 512*b + i as {I[15:0], Q[15:0]}. Every other word
    keeps its value from window.
    """
    if len(window) != WINDOW_WORDS:
        raise ValueError("a capture window holds %d words" % WINDOW_WORDS)
    if len(beams) != P.BEAMS:
        raise ValueError("a capture takes %d beams" % P.BEAMS)
    out = list(window)
    for b, beam in enumerate(beams):
        out_i, out_q = beam[0], beam[1]
        for i in range(min(len(out_i), P.CAPTURE_DEPTH)):
            out[P.CAPTURE_DEPTH * b + i] = ((int(out_i[i]) & 0xFFFF) << 16) | \
                                           (int(out_q[i]) & 0xFFFF)
    return out


def identity(number, commit_count, length):
    """CAPTURE_PING and CAPTURE_COMMIT after the capture of one ping.

    number and commit_count are the ping number and commit count of the
    header, and length is N, of which min(N, 512) outputs are stored.
    """
    words = min(length, P.CAPTURE_DEPTH)
    return ((words << 16) | (number & 0xFFFF), commit_count & 0xFFFFFFFF)


def capture_registers(pings, p):
    """CAPTURE_PING and CAPTURE_COMMIT once ping p has been captured."""
    ping = pings[p]
    if ping.abort:
        raise CaseError("ping %d is aborted by a clk_dp reset and is never captured"
                        % ping.index)
    return identity(ping.number, ping.commit_count, ping.config.window_length)


def capture_words(source, pings, p, before=None):
    """The 2,048 capture window words after ping p has been captured.

    source is the SampleArray of the case, SampleArray(case.n0, samples),
    pings is case.running and p an index into it. before holds the window
    words before the capture, either the result of an earlier call for an
    earlier ping or None for the power-on window of zeros. Words at
    i >= min(N, 512) of every beam keep their values from before.

    A ping that a clk_dp reset aborts is never captured, and a clk_est
    reset during a capture is not modelled. captured_ping picks p for an
    arming.
    """
    ping = pings[p]
    if ping.abort:
        raise CaseError("ping %d is aborted by a clk_dp reset and is never captured"
                        % ping.index)
    window = power_on_window() if before is None else before
    return store(window, beam_samples(source, ping))


def captured_ping(pings, early, late):
    """Index of the ping that an arming captures.

    The CONTROL write that arms the capture acts between card samples early
    and late (schedule.timed_spans gives them for a timed command). The
    ping captured is the first one whose header reaches clk_est after the
    write and that no clk_dp reset aborts. A header within ARM_MARGIN card
    samples of the write makes the outcome uncertain, and so does an
    aborted ping that could leave words beyond the N of the captured ping.
    Both are refused with CaseError.
    """
    skipped = 0
    for p, ping in enumerate(pings):
        due = ping.header_due
        if due < early - ARM_MARGIN:
            continue
        if due <= late + ARM_MARGIN:
            raise CaseError("arming at %d to %d meets the header of ping %d"
                            % (early, late, ping.index))
        if ping.abort:
            skipped = max(skipped, min(ping.config.window_length, P.CAPTURE_DEPTH))
            continue
        if skipped > min(ping.config.window_length, P.CAPTURE_DEPTH):
            raise CaseError("an aborted capture may leave words beyond N of ping %d"
                            % ping.index)
        return p
    raise CaseError("no ping is captured after the arming at %d" % early)

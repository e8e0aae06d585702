# ===========================================================================
# test_capture_case.py  Capture commands of the case generator
# ===========================================================================

import copy

import pytest

from bfmodel import params as P
from bfmodel import stim
from bfmodel.capture import capture_words
from bfmodel.case import CAPTURE_SETTLE, Case, capture_due
from bfmodel.config import CaseError
from bfmodel.model import SampleArray

from helpers import case_spec


@pytest.fixture(scope="module")
def spec():
    return case_spec("capture")


def with_updates(spec, updates):
    changed = copy.deepcopy(spec)
    changed["updates"] = updates
    return Case(changed, "capture")


def commands_with(case, key):
    return [command for command in case.commands if key in command]


# ---- plan of the committed case ----------------------------------------------

def test_armings_waits_and_chains(spec):
    case = Case(copy.deepcopy(spec), "capture")
    assert [c["ping"] for c in commands_with(case, "arm")] == [1, 3, 4]
    waits = commands_with(case, "wait")
    assert [c["ping"] for c in waits] == [1, 3, 5]
    assert [c["until"] for c in waits] == \
        [capture_due(case.pings[p]) + CAPTURE_SETTLE for p in (1, 3, 5)]
    # ping number, 512 or 64 words, commit count
    assert [c["identity"] for c in waits] == \
        [(0x0200_0001, 2), (0x0040_0003, 3), (0x0040_0005, 3)]
    assert [c["chain"] for c in commands_with(case, "window")] == \
        [[], [1], [1], [1], [1, 3], [1, 3], [1, 3], [1, 3, 5]]
    assert [p.markers for p in case.pings] == [[], [], [], [], ["resync est"], ["resync est"]]


def test_capture_registers_read_after_every_wait(spec):
    case = Case(copy.deepcopy(spec), "capture")
    lines = case.stim_lines("capture.yaml", case.samples())
    waits = [i for i, line in enumerate(lines) if " wait " in line]
    assert len(waits) == 3
    for index, command in zip(waits, commands_with(case, "wait")):
        ping, commit = command["identity"]
        at = lines[index].split()[1]
        assert lines[index + 1] == "at %s read 0x%08X 0x%08X" % (
            at, P.REGISTERS["CAPTURE_PING"], ping)
        assert lines[index + 2] == "at %s read 0x%08X 0x%08X" % (
            at, P.REGISTERS["CAPTURE_COMMIT"], commit)


def test_window_words_come_from_the_model(spec):
    case = Case(copy.deepcopy(spec), "capture")
    samples = case.samples()
    source = SampleArray(case.n0, samples)
    first = capture_words(source, case.pings, 1)
    second = capture_words(source, case.pings, 3, before=first)
    commands = stim.parse("\n".join(case.stim_lines("capture.yaml", samples)))
    bursts = [c for c in commands if c[0] == "at" and c[2] == "burst"]
    full = [c[3][2] for c in bursts if c[3][1] == P.BEAMS * P.CAPTURE_DEPTH]
    assert full[0] == [0] * len(first)
    assert full[1] == first and full[2] == first and full[3] == second
    assert second[64:512] == first[64:512] and second[:64] != first[:64]


# ---- refusals -----------------------------------------------------------------

def test_read_while_the_capture_may_write_is_refused(spec):
    # the read after this arming runs into the header of ping 1
    with pytest.raises(CaseError, match="a capture may be writing"):
        with_updates(spec, [{"at": 5000, "arm": True, "window": "all"}])


def test_known_words_during_a_capture(spec):
    armed = with_updates(spec, [{"at": 4400, "arm": True}])
    during = armed.pings[armed.commands[0]["ping"]].header_due + 40
    case = with_updates(spec, [{"at": 4400, "arm": True}, {"at": during, "window": "known"}])
    words = commands_with(case, "window")[0]["words"]
    assert words == [512 * b + i for b in range(P.BEAMS) for i in range(64, 512)]


def test_arming_at_a_header_is_refused(spec):
    header = Case(copy.deepcopy(spec), "capture").pings[1].header_due
    with pytest.raises(CaseError, match="meets the header"):
        with_updates(spec, [{"at": header - 8, "arm": True}])


def test_wait_without_arming_is_refused(spec):
    with pytest.raises(CaseError, match="without an armed capture"):
        with_updates(spec, [{"at": 7600, "wait": "capture"}])


def test_wait_after_its_bound_is_refused(spec):
    with pytest.raises(CaseError, match="after its bound"):
        with_updates(spec, [{"at": 4400, "arm": True},
                            {"at": 8000, "wait": "capture"}])


def test_second_arming_before_the_wait_is_refused(spec):
    with pytest.raises(CaseError, match="before the wait"):
        with_updates(spec, [{"at": 4400, "arm": True}, {"at": 8560, "arm": True}])


def test_est_reset_at_the_end_of_a_capture_is_refused(spec):
    armed = with_updates(spec, [{"at": 4400, "arm": True}])
    due = capture_due(armed.pings[armed.commands[0]["ping"]])
    with_updates(spec, [{"at": 4400, "arm": True}, {"at": due - 60, "reset": "est"}])
    with pytest.raises(CaseError, match="meets the end of the capture"):
        with_updates(spec, [{"at": 4400, "arm": True}, {"at": due - 4, "reset": "est"}])


def test_window_range_outside_is_refused(spec):
    with pytest.raises(CaseError, match="outside the window"):
        with_updates(spec, [{"at": 4400, "window": [{"word": 2040, "count": 16}]}])


# ---- stim format ------------------------------------------------------------

def test_stim_burst_and_wait():
    commands = stim.parse("at 5 burst 0x20000 3\ndata 00000001 00000002\ndata 0000000A\n"
                          "at 7 wait 0x4 0x40 0x40 900\n")
    assert commands == [("at", 5, "burst", [0x20000, 3, [1, 2, 10]]),
                        ("at", 7, "wait", [4, 0x40, 0x40, 900])]


@pytest.mark.parametrize("text", [
    "at 5 burst 0x20000 2\ndata 00000001\nat 6 commit",
    "data 00000001",
    "at 5 burst 0x20000 1\ndata 1",
    "at 5 burst 0x20000 1\ndata 00000001 00000002",
    "at 5 burst 0x20000 2\ndata 00000001",
    "at 5 wait 0x4 0x40 0x40",
])
def test_stim_burst_and_wait_rejected(text):
    with pytest.raises(stim.StimError):
        stim.parse(text)

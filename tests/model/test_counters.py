# ===========================================================================
# test_counters.py  Lane faults, card counters and card status
# ===========================================================================

import pytest

from bfmodel import params as P
from bfmodel.config import CaseError
from bfmodel.stim import parse

from helpers import build, card_columns, case_spec, ping_records, trailer_drops


def model_reads(case):
    """Expected value of every modelled read, keyed by (at, address)."""
    return {(c["at"], c["read"][0]): c["read"][1] for c in case.commands if "model" in c}


def counters(check_errors, lock_losses, dropped_pings):
    return check_errors | lock_losses << 16 | dropped_pings << 24


def status(locked, dropped):
    return locked << 16 | dropped << 24


def card_register(card):
    return P.CARD_COUNTERS + 4 * card


def with_fault(*faults):
    spec = case_spec("card_lock_loss")
    spec["faults"] = list(faults)
    return build(spec)


# ---------------------------------------------------------------------------
# Lane faults
# ---------------------------------------------------------------------------

def test_lane_unlocked_by_four_bad_checks():
    # ping 1 starts at 8496 and ping 2 at 12896
    case = with_fault({"type": "check", "card": 3, "lane": 1, "n": 8300, "count": 4})
    assert [p.drop[3] for p in case.pings] == [8300, 8496, None]
    case = with_fault({"type": "check", "card": 3, "lane": 1, "n": 8300, "count": 3})
    assert [p.drop[3] for p in case.pings] == [8300, None, None]


def test_bad_checks_split_between_lanes_keep_lock():
    case = with_fault({"type": "check", "card": 3, "lane": 0, "n": 8300, "count": 2},
                      {"type": "check", "card": 3, "lane": 1, "n": 8302, "count": 2})
    assert [p.drop[3] for p in case.pings] == [8300, None, None]


@pytest.mark.parametrize("fault, message", [
    ({"type": "check", "card": 3, "n": 8300, "count": 4}, "lane 0 or 1"),
    ({"type": "check", "card": 3, "lane": 2, "n": 8300, "count": 4}, "lane 0 or 1"),
    ({"type": "crc", "card": 3, "lane": 0, "n": 8300}, "takes no lane"),
])
def test_bad_lane_refused(fault, message):
    with pytest.raises(CaseError, match=message):
        with_fault(fault)


def test_check_fault_line(generated):
    _, _, folder = generated("card_lane_unlock")
    lines = (folder / "stim.txt").read_text()
    assert "fault check 4 1 4360 4\n" in lines
    assert ("fault", "check", [4, 1, 4360, 4]) in parse(lines)


# ---------------------------------------------------------------------------
# Wrong seq under a good check
# ---------------------------------------------------------------------------

def seq_fault(**fields):
    fault = {"type": "seq", "card": 3, "lane": 1, "n": 8300, "offset": 0x35}
    fault.update(fields)
    return fault


def test_seq_fault_is_one_missing_frame():
    # ping 1 starts at 8496
    case = with_fault(seq_fault())
    assert [p.drop[3] for p in case.pings] == [8300, None, None]
    case = with_fault(seq_fault(offset=-1), {"type": "check", "card": 3, "lane": 0, "n": 8301})
    assert [p.drop[3] for p in case.pings] == [8300, None, None]


def test_seq_fault_counts_no_check_error():
    spec = case_spec("card_seq_jump")
    case = build(spec)
    reads = model_reads(case)
    final = {card: reads[(4700, card_register(card))] for card in range(P.CARDS)}
    assert final == {0: 0, 1: counters(0, 0, 1), 2: 0, 3: counters(0, 0, 1),
                     4: counters(0, 0, 1), 5: 0, 6: counters(0, 0, 1), 7: 0}
    none = P.DROP_NONE
    assert trailer_drops(ping_records(case)[0][-1]) == [none, 234, none, 304, 364, none, 324,
                                                        none]

    # the cells use every frame before the wrong seq, and no frame after it
    samples = case.samples()
    zeroed = samples.copy()
    for fault in spec["faults"]:
        zeroed[fault["n"] - case.n0:, card_columns(fault["card"])] = 0
    del spec["faults"]
    clean = build(spec)
    assert ping_records(clean, zeroed)[0][:-1] == ping_records(case)[0][:-1]


def test_seq_repeat_counts_one_dropped_ping():
    reads = model_reads(build(case_spec("card_seq_repeat")))
    for at in (4700, 5420):
        for card in (2, 5, 7):
            assert reads[(at, card_register(card))] == counters(0, 0, 1)
    assert reads[(4700, P.REGISTERS["STATUS"])] == status(0xFF, 1 << 2 | 1 << 5 | 1 << 7)


def test_seq_fault_line(generated):
    _, _, folder = generated("card_seq_repeat")
    lines = (folder / "stim.txt").read_text()
    assert "fault seq 5 1 4400 1 -1\n" in lines
    assert "latency 7 27\n" in lines
    assert ("fault", "seq", [5, 1, 4400, 1, -1]) in parse(lines)
    assert ("latency", [2, 20.5]) in parse(lines)


@pytest.mark.parametrize("faults, message", [
    ([seq_fault(lane=None)], "lane 0 or 1"),
    ([seq_fault(offset=0)], "offset of 1 to 255"),
    ([seq_fault(offset=256)], "offset of 1 to 255"),
    ([seq_fault(offset=-256)], "offset of 1 to 255"),
    ([{"type": "check", "card": 3, "lane": 1, "n": 8300, "offset": 1}], "takes no offset"),
    ([seq_fault(count=2)], "one frame at a time"),
    # the frames on either side on the same lane, or on both lanes
    ([seq_fault(), seq_fault(n=8301)], "either side must be good"),
    ([seq_fault(), {"type": "check", "card": 3, "lane": 1, "n": 8299}], "either side"),
    ([seq_fault(), {"type": "crc", "card": 3, "n": 8301}], "either side must be good"),
    ([seq_fault(), {"type": "clock", "card": 3, "n": 8302, "count": 4}], "either side"),
    ([seq_fault(n=4000)], "before the first ping start"),
    ([seq_fault(n=9000), {"type": "check", "card": 3, "lane": 0, "n": 8300, "count": 4}],
     "unlock or relock"),
])
def test_bad_seq_fault_refused(faults, message):
    for fault in faults:
        if fault.get("lane", 0) is None:
            del fault["lane"]
    with pytest.raises(CaseError, match=message):
        with_fault(*faults)


@pytest.mark.parametrize("latency, message", [
    ([[3, 0.4]], "must lie in 0.5 to 27.0"),
    ([[3, 27.5]], "must lie in 0.5 to 27.0"),
    ([[8, 4]], "out of range"),
    ([[3]], "a latency line"),
])
def test_bad_latency_refused(latency, message):
    spec = case_spec("card_lock_loss")
    spec["latency"] = latency
    with pytest.raises(CaseError, match=message):
        build(spec)


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

def test_lane_unlock_counters():
    case = build(case_spec("card_lane_unlock"))
    reads = model_reads(case)
    flagged = 1 << 2 | 1 << 4 | 1 << 6 | 1 << 7
    assert reads[(4500, P.REGISTERS["STATUS"])] == status(0x2F, flagged)
    assert reads[(4500, card_register(4))] == counters(4, 1, 0)
    assert reads[(8700, P.REGISTERS["STATUS"])] == status(0xFF, 0)

    # one lane, both lanes at once, one after the other, three bad checks
    final = {card: reads[(9010, card_register(card))] for card in range(P.CARDS)}
    assert final == {0: 0, 1: 0, 2: counters(3, 0, 1), 3: 0, 4: counters(4, 1, 1), 5: 0,
                     6: counters(8, 1, 1), 7: counters(8, 1, 1)}

    drops = [p.trailer_drops() for p in case.pings]
    assert drops[0] == [None, None, 324, None, 264, None, 284, 204]
    assert drops[1] == [None] * P.CARDS


def test_repeated_clock_loss_counts_once():
    case = build(case_spec("card_clock_repeat"))
    reads = model_reads(case)
    for at in (4480, 4700, 5000, 9810):
        assert reads[(at, card_register(3))] >> 16 & 0xFF == 1
        assert reads[(at, card_register(5))] >> 16 & 0xFF == 1
    assert reads[(9810, card_register(3))] == counters(0, 1, 1)
    assert reads[(5000, P.REGISTERS["STATUS"])] == status(0xD7, 1 << 3 | 1 << 5)


def test_drop_after_window_counts_nothing():
    spec = case_spec("card_drop_after_window")
    case = build(spec)
    reads = model_reads(case)
    assert reads[(4620, card_register(1))] == counters(2, 0, 0)
    assert reads[(4620, P.REGISTERS["STATUS"])] == status(0xFF, 1 << 1)
    assert reads[(5420, card_register(1))] == counters(2, 0, 0)
    assert reads[(5420, card_register(2))] == counters(2, 0, 1)
    assert reads[(5420, card_register(5))] == counters(2, 0, 0)
    assert [(p.ns, p.drop[1], p.drop[2]) for p in case.pings] == [(4096, 4544, None),
                                                                  (4896, None, 5343)]
    assert trailer_drops(ping_records(case)[1][-1])[2] == 447

    # ping 0 equals a run without the faults after its window
    records = ping_records(case)
    del spec["faults"]
    clean = build(spec)
    samples = case.samples()
    assert ping_records(clean, samples)[0] == records[0]
    zeroed = samples.copy()
    zeroed[5343 - case.n0:, card_columns(2)] = 0
    assert ping_records(clean, zeroed)[1][:-1] == records[1][:-1]


# ---------------------------------------------------------------------------
# Refusals
# ---------------------------------------------------------------------------

def updated(name, updates, faults=None):
    spec = case_spec(name)
    spec["updates"] = updates
    if faults is not None:
        spec["faults"] = faults
    return spec


@pytest.mark.parametrize("updates, message", [
    # the counter may or may not have moved yet
    ([{"at": 4400, "counters": [4]}], "within 64 card samples"),
    # the trailer of ping 0 is sent near 4575
    ([{"at": 4560, "counters": [0]}], "within 64 card samples"),
    # card 4 may or may not have relocked
    ([{"at": 6000, "card_status": True}], "relock of card 4"),
    # the release of the first bad frame of card 7
    ([{"at": 4320, "card_status": True}], "within 64 card samples"),
    # after the last ping the sequencer runs on
    ([{"at": 13000, "counters": [0]}], "outside the pings"),
    ([{"at": 4700, "counters": [8]}], "out of range"),
])
def test_unknown_counters_refused(updates, message):
    with pytest.raises(CaseError, match=message):
        build(updated("card_lane_unlock", updates))


def test_counters_across_a_clearing_reset_refused():
    spec = case_spec("reset_dp")
    spec["updates"] = list(spec["updates"]) + [{"at": 6500, "counters": [0]}]
    with pytest.raises(CaseError, match="not modelled across a reset"):
        build(spec)


def test_fault_in_the_relock_refused():
    faults = [{"type": "check", "card": 4, "lane": 1, "n": 4360, "count": 4},
              {"type": "crc", "card": 4, "n": 6000}]
    with pytest.raises(CaseError, match="meets the relock"):
        build(updated("card_lane_unlock", [{"at": 9100, "counters": [4]}], faults))


def test_fault_before_the_first_ping_refused():
    faults = [{"type": "check", "card": 4, "lane": 1, "n": 4000, "count": 2}]
    with pytest.raises(CaseError, match="before the first ping start"):
        build(updated("card_lane_unlock", [{"at": 4700, "counters": [4]}], faults))


def test_absent_card_counts_every_ping():
    spec = case_spec("card_absent")
    spec["updates"] = [{"at": 5000, "counters": [6, 0], "card_status": True}]
    reads = model_reads(build(spec))
    assert reads[(5000, card_register(6))] == counters(0, 0, 1)
    assert reads[(5000, card_register(0))] == 0
    assert reads[(5000, P.REGISTERS["STATUS"])] == status(0xBF, 1 << 6)

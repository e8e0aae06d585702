# ===========================================================================
# test_reset_model.py  Case generator rules for soft resets
# ===========================================================================

import copy
import sys
from pathlib import Path

import pytest
import yaml

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from bfmodel import params as P  # noqa: E402
from bfmodel.case import Case  # noqa: E402
from bfmodel.config import CaseError  # noqa: E402

CASES = ROOT / "tests" / "cases"


def spec_of(name):
    with open(CASES / f"{name}.yaml") as handle:
        return yaml.safe_load(handle)


def with_updates(name, updates, pings=None):
    spec = copy.deepcopy(spec_of(name))
    spec["updates"] = updates
    if pings:
        spec["pings"] = pings
    return Case(spec, name)


# ---------------------------------------------------------------------------
# Markers and ping numbers
# ---------------------------------------------------------------------------

def test_flush_marks_the_next_whole_ping():
    case = with_updates("reset_host", spec_of("reset_host")["updates"])
    assert [p.markers for p in case.pings] == [[], [], ["resync host"], ["resync host"]]


def test_flush_in_the_idle_gap_marks_the_next_ping():
    # ping 1 is complete at 5384 + its trailer, ping 2 has its header at 5932
    case = with_updates("reset_est", [{"at": 5600, "reset": "est"}])
    assert [p.markers for p in case.pings] == [[], [], ["resync est"], []]


def test_dl_reset_restarts_the_ping_number():
    case = with_updates("reset_dl", spec_of("reset_dl")["updates"])
    assert [p.number for p in case.pings] == [0, 1, 0, 1]
    assert [p.commit_count for p in case.pings] == [1, 1, 2, 2]


def test_dp_reset_aborts_and_drops_every_card():
    case = with_updates("reset_dp", spec_of("reset_dp")["updates"])
    aborted = case.pings[1]
    assert aborted.abort == (12, 12) and aborted.markers == ["abort 12 12"]
    assert case.pings[2].drop == [case.pings[2].ns] * P.CARDS
    assert case.pings[3].drop == [None] * P.CARDS
    assert [p.config.registers["PERIOD"] for p in case.pings] == [200, 200, 1100, 1100]


def test_aborted_trailer_in_expected_words():
    case = with_updates("reset_dp", spec_of("reset_dp")["updates"])
    records = dict((p.index, r) for p, r in case.expected(case.samples()))
    assert records[1][-1] == [0x31000001] + [0xFFFFFFFF] * 6
    assert records[2][-1][0] == 0x30FF0002 and records[2][-1][1:] == [0] * 6


def test_dp_reset_discards_a_commit_not_yet_taken():
    updates = [{"at": 5000, "registers": {"SOUND_SPEED": 22400}, "commit": True},
               {"at": 5244, "reset": "dp"}]
    case = with_updates("reset_dp", updates, pings=3)
    assert [p.commit_count for p in case.pings] == [1, 1, 1]
    assert case.pings[2].config.registers["SOUND_SPEED"] == 24000


def test_commit_after_a_dp_reset_applies():
    updates = [{"at": 5244, "reset": "dp"},
               {"at": 5244, "registers": {"SOUND_SPEED": 22400}, "commit": True}]
    case = with_updates("reset_dp", updates, pings=3)
    assert [p.commit_count for p in case.pings] == [1, 1, 2]


# ---------------------------------------------------------------------------
# Refused timings
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name, at, reason", [
    ("reset_host", 5120, "meets the header"),          # ping 1 header due at 5132
    ("reset_est", 5940, "meets the header"),           # ping 2 header due at 5932
    ("reset_dl", 5640, "meets the cut-off"),           # ping 2 cut-off 5632, start 5696
    ("reset_dp", 5700, "meets the cut-off"),           # ping 2 swap until 5824
    ("reset_dp", 5100, "before the header"),           # ping 1 header due at 5132
    ("reset_dp", 5384, "after the last cell"),         # last cell of ping 1 at 5384
    ("reset_host", 6800, "no ping after it"),         # ping 3 header due at 6732
])
def test_reset_timing_refused(name, at, reason):
    domain = spec_of(name)["updates"][0]["reset"]
    with pytest.raises(CaseError, match=reason):
        with_updates(name, [{"at": at, "reset": domain}])


def test_relock_time_deciding_a_ping_is_refused():
    # PERIOD 200 puts the start of ping 3 1,250 card samples after the
    # reset, between RELOCK_MIN and RELOCK_BOUND
    with pytest.raises(CaseError, match="relock time decides"):
        with_updates("reset_dp", [{"at": 5244, "reset": "dp"}])


@pytest.mark.parametrize("update, reason", [
    ({"at": 5240, "during": [{"read": 0x80, "status": 2}]}, "no reset"),
    ({"at": 5240, "reset": "cpu"}, "unknown reset domain"),
    ({"at": 5240, "reset": "dp", "during": [{"read": 0x80}]}, "must be"),
    ({"at": 5240, "read": [{"address": 0x80}]}, "needs address and expect"),
    ({"at": 5240, "queue": 0}, "queue read"),
])
def test_bad_reset_keys_refused(update, reason):
    with pytest.raises(CaseError, match=reason):
        with_updates("reset_host", [update])


# ---------------------------------------------------------------------------
# Restarts of the timebase and clock stops
# ---------------------------------------------------------------------------

def test_pll_loss_restarts_the_schedule():
    case = with_updates("reset_pll", spec_of("reset_pll")["updates"])
    assert [p.number for p in case.pings] == [0, 1, 0, 1, 2]
    assert [p.ms for p in case.pings] == [1024, 1224, 1024, 1224, 1424]
    assert [p.commit_count for p in case.pings] == [1, 2, 2, 2, 2]
    assert case.pings[2].markers == ["resync pll"]
    assert all(d is None for p in case.pings for d in p.drop)


def test_reconfiguration_starts_from_the_setup():
    case = with_updates("reset_ctl", spec_of("reset_ctl")["updates"])
    assert [p.number for p in case.pings] == [0, 1, 0, 1]
    assert [p.commit_count for p in case.pings] == [1, 1, 1, 1]
    assert case.pings[2].markers == ["resync ctl"]


def test_pll_loss_loses_an_unapplied_commit():
    updates = [{"at": 5000, "registers": {"SOUND_SPEED": 22400}, "commit": True},
               {"at": 5240, "reset": "pll", "outage": 4000}]
    case = with_updates("reset_pll", updates)
    assert [p.commit_count for p in case.pings] == [1, 1, 1, 1, 1]


def test_pll_loss_needs_its_outage():
    with pytest.raises(CaseError, match="outage"):
        with_updates("reset_pll", [{"at": 5240, "reset": "pll"}])


def test_writes_after_a_restart_need_the_new_timebase():
    updates = [{"at": 5240, "reset": "ctl"},
               {"at": 5240, "registers": {"SOUND_SPEED": 22400}, "commit": True}]
    with pytest.raises(CaseError, match="new timebase"):
        with_updates("reset_ctl", updates)


def test_clock_stop_loses_the_frame_before_it():
    case = with_updates("reset_card_clock", spec_of("reset_card_clock")["updates"])
    assert case.pings[0].drop[3] == 4359
    assert case.pings[0].trailer_drops()[3] == 263
    assert case.pings[1].drop[3] is None


def test_card_release_outside_a_clock_stop_is_refused():
    with pytest.raises(CaseError, match="inside a clock stop"):
        with_updates("reset_card_clock", [{"at": 4500, "release_card": 3}])

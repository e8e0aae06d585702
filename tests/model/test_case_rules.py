# ===========================================================================
# test_case_rules.py  Generator rules for absent cards, placed resets, stalls
# ===========================================================================

import pytest
import yaml

from bfmodel import params as P
from bfmodel import stim
from bfmodel.case import Case
from bfmodel.config import CaseError
from bfmodel.schedule import DESCRIPTOR_LOSS_PS

from conftest import case_path


def spec_of(name):
    with open(case_path(name)) as handle:
        return yaml.safe_load(handle)


def test_absent_card_dropped_from_every_ping():
    case = Case(spec_of("card_absent"), "card_absent")
    assert case.absent == [6]
    for ping in case.pings:
        assert ping.trailer_drops()[6] == 0
        assert all(ping.trailer_drops()[k] is None for k in range(P.CARDS) if k != 6)
    assert "absent 6" in case.stim_lines("card_absent.yaml")


def test_fault_on_absent_card_refused():
    spec = spec_of("card_absent")
    spec["faults"] = [{"type": "crc", "card": 6, "n": 5200}]
    with pytest.raises(CaseError, match="absent card"):
        Case(spec)


def test_descriptor_lost_in_placed_dp_reset():
    case = Case(spec_of("reset_dp_cutoff"), "reset_dp_cutoff")
    lost = [p for p in case.schedule if p.lost]
    assert [p.number for p in lost] == [1]
    assert [(p.number, p.ms, p.commit_count) for p in case.pings] == \
        [(0, 1024, 1), (2, 2324, 1), (3, 2524, 3)]
    assert "at 4824 reset dp +3393333" in case.stim_lines("reset_dp_cutoff.yaml")


@pytest.mark.parametrize("residual", [DESCRIPTOR_LOSS_PS[0] - 1000, DESCRIPTOR_LOSS_PS[1] + 1000])
def test_placed_dp_reset_outside_window_refused(residual):
    spec = spec_of("reset_dp_cutoff")
    update = [u for u in spec["updates"] if u.get("reset") == "dp"][0]
    update["offset_ps"] = int(8 * P.SAMPLE_PS) + residual
    with pytest.raises(CaseError, match="lose the descriptor"):
        Case(spec)


def test_run_change_with_dl_reset():
    case = Case(spec_of("reset_dl_run"), "reset_dl_run")
    assert [(p.number, p.ms) for p in case.pings] == [(0, 1024), (1, 1224), (0, 1700), (1, 1900)]
    lines = case.stim_lines("reset_dl_run.yaml")
    assert "at 5400 write 0x00000008 0x00000040" in lines
    assert lines.index("at 6000 write 0x00000010 0x000006A4") < \
        lines.index("at 6000 write 0x00000008 0x00000041")


def test_late_restart_refused():
    spec = spec_of("reset_dl_run")
    spec["updates"][1]["start_index"] = 1350
    with pytest.raises(CaseError, match="late"):
        Case(spec)


def test_stall_drops_a_whole_ping():
    case = Case(spec_of("host_stall"), "host_stall")
    assert [p.number for p in case.schedule if p.dropped] == [2]
    assert [p.number for p in case.pings] == [0, 1, 3]


def test_stall_ending_near_a_header_refused():
    spec = spec_of("host_stall")
    spec["updates"][0]["stall"] = 13240
    with pytest.raises(CaseError, match="near the start or end of a stall"):
        Case(spec)


def test_stall_of_one_ping_drops_nothing():
    spec = spec_of("host_stall")
    spec["updates"][0]["stall"] = 8000
    spec["updates"] = spec["updates"][:1]
    case = Case(spec)
    assert not any(p.dropped for p in case.schedule)


def test_repeated_answer_after_run_restart():
    case = Case(spec_of("reset_dl_repeat"), "reset_dl_repeat")
    assert [p.number for p in case.schedule if p.lost] == [1]
    assert [(p.number, p.ms, p.commit_count) for p in case.pings] == \
        [(0, 1024, 1), (0, 1254, 1), (1, 1454, 2)]
    assert "at 4824 write 0x00000008 0x00000040 +3348333" in \
        case.stim_lines("reset_dl_repeat.yaml")


def test_restart_after_apply_timer_takes_the_commit():
    spec = spec_of("reset_dl_repeat")
    spec["updates"][3]["start_index"] = 1320
    spec["updates"] = spec["updates"][:4]
    case = Case(spec)
    assert [(p.number, p.ms, p.commit_count) for p in case.pings] == \
        [(0, 1024, 1), (0, 1320, 2), (1, 1520, 2)]


def test_placed_dl_reset_outside_window_refused():
    spec = spec_of("reset_dl_repeat")
    spec["updates"][2]["offset_ps"] = 3348333 + 40000
    with pytest.raises(CaseError, match="lose the answer"):
        Case(spec)


@pytest.mark.parametrize("name, line", [
    ("card_absent", ("absent", [6])),
    ("reset_dp_cutoff", ("at", 4824, "reset", ["dp", 3393333])),
    ("reset_est_sample", ("at", 5232, "reset", ["est", 4768333])),
    ("reset_dl_repeat", ("at", 4824, "write", [0x008, 0x40, 3348333])),
    ("host_stall", ("at", 4096, "stall", [13400])),
    ("card_dropout_irq", ("at", 5776, "irq_n", [0])),
    ("downlink_reset_cut", ("at", 635, "write", [0x008, 0x40, 2125000])),
])
def test_new_commands_parse(name, line):
    case = Case(spec_of(name), name)
    assert line in stim.parse("\n".join(case.stim_lines(name + ".yaml")))


def test_dl_reset_before_the_first_ping():
    case = Case(spec_of("downlink_reset_cut"), "downlink_reset_cut")
    assert [(p.number, p.ms, p.commit_count) for p in case.pings] == [(0, 1024, 1)]
    assert "at 720 write 0x00000008 0x00000001" in case.stim_lines("downlink_reset_cut.yaml")


def test_read_before_the_first_ping_refused():
    spec = spec_of("downlink_reset_cut")
    spec["updates"].append({"at": 700, "read": [{"address": 0x014, "expect": 0, "mask": 0}]})
    with pytest.raises(CaseError, match="before the first ping start"):
        Case(spec)


def test_irq_n_level_refused():
    spec = spec_of("card_dropout_irq")
    spec["updates"][1]["irq_n"] = 0
    with pytest.raises(CaseError, match="must be low or high"):
        Case(spec)

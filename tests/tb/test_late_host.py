# ===========================================================================
# test_late_host.py  Verdict of the late-host record on bad output
# ===========================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import late_host  # noqa: E402

OUTPUT = [
    "ping  window end   last cell  trailer    IRQ_N      last word  readout    to next start",
    "      us           +us        +us        +us        +us        us         us",
    "0     30852.407    21.255     21.505     21.530     1943.960   1240.440   296.040",
    "1     62212.407    21.255     21.505     21.530     1943.955   1240.440   not reached",
    "31 passed, 0 failed",
]


def test_good_output():
    assert late_host.last_words(OUTPUT, 31, 0) == (1943.960, [])


@pytest.mark.parametrize("damage, verdict, message", [
    ("late", (31, 0), "last word 2043.960 us after the window end"),
    ("no_line", (31, 0), "no figure line for ping 1"),
    ("no_time", (31, 0), "ping 0: last word '-' is not a time"),
    ("failed", (30, 1), "testbench verdict 30 passed, 1 failed"),
    ("no_check", (0, 0), "testbench verdict 0 passed, 0 failed"),
])
def test_bad_output(damage, verdict, message):
    lines = list(OUTPUT)
    if damage == "late":
        lines[2] = lines[2].replace("1943.960", "2043.960")
    elif damage == "no_line":
        del lines[3]
    elif damage == "no_time":
        lines[2] = lines[2].replace("1943.960", "-       ")
    worst, problems = late_host.last_words(lines, *verdict)
    assert any(message in problem for problem in problems), problems

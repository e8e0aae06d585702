# ===========================================================================
# conftest.py  Reset rotation note for the top-level cases
# ===========================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))


def pytest_terminal_summary(terminalreporter):
    import test_top

    if test_top.os.environ.get("TB_CASES"):
        return
    day = test_top.reset_day()
    terminalreporter.write_line(
        "top-level reset cases of day %d: %s (TB_RESET_DAY=%d repeats them)"
        % (day, ", ".join(test_top.rotated_resets(day)), day))

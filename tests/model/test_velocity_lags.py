# ===========================================================================
# test_velocity_lags.py  Wrong-turn limits and spreads over LAG_RATIO
# ===========================================================================

import json

import numpy as np
import pytest

from bfmodel import velocity_lags


def row(ratio, speed, wrong, cells=1000):
    return {"lag_ratio": ratio, "closing_speed": speed, "wrong": wrong, "cells": cells,
            "share": wrong / cells, "long_ambiguity": 1500.0 / (2 * 64 * (ratio + 2))}


def test_speed_limit():
    rows = [row(3, 1.0, 0), row(3, -2.0, 5), row(3, 3.0, 20), row(3, 4.0, 5),
            row(0, 5.0, 0)]
    rows.sort(key=lambda r: (r["lag_ratio"], abs(r["closing_speed"])))
    limits = velocity_lags.ambiguity_limits(rows)

    # the limit stops at the first speed that reaches 1 %, even if a faster one is lower
    assert limits[3]["largest_good"] == 2.0 and limits[3]["smallest_bad"] == 3.0
    assert limits[0]["largest_good"] == 5.0 and limits[0]["smallest_bad"] is None


def test_robust_std():
    rng = np.random.default_rng(5)
    error = rng.standard_normal((4000, 4)) * 0.05
    error[:40] = 10.0
    stats = {"closing_speeds": {"average": error.tolist()}, "true_closing_speed": [0.0] * 4}
    assert velocity_lags.robust_std(stats, "average") == pytest.approx(0.05, rel=0.1)


def test_run_without_lags_refused(tmp_path):
    (tmp_path / "stats.json").write_text(json.dumps({"pings": 2}))
    assert velocity_lags.main(["precision", str(tmp_path)]) == 1

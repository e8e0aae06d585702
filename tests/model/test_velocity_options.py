# ===========================================================================
# test_velocity_options.py  Lag ratio and velocity options of velocity_stats
# ===========================================================================

import json

import pytest

from bfmodel import velocity_stats


def test_lag_ratio_run(tmp_path):
    out = tmp_path / "ratio_0"
    assert velocity_stats.main(["--pings", "2", "--lag-ratio", "0", "--out", str(out)]) == 0
    stats = json.loads((out / "stats.json").read_text())
    lags = stats["lags"]
    assert stats["registers"]["LAG_RATIO"] == 0
    assert lags["long_lag"] == 64
    assert lags["long_ambiguity"] == pytest.approx(1500.0 / 128)
    assert lags["short_ambiguity"] == pytest.approx(1500.0 / 64)
    assert lags["peak_beams"] == 8
    assert 0 <= lags["wrong_turn_peak_beams"] <= lags["peak_beams"]
    assert "--lag-ratio 0" in stats["command"]


def test_velocity_override(tmp_path):
    out = tmp_path / "fast"
    velocity = [-7.0, 1.5, 0.2]
    argv = ["--pings", "2", "--velocity"] + [str(v) for v in velocity] + ["--out", str(out)]
    assert velocity_stats.main(argv) == 0
    stats = json.loads((out / "stats.json").read_text())
    assert stats["true_velocity"] == velocity
    assert stats["scene"]["bottom"]["velocity"] == velocity
    assert velocity_stats.SPEC["scene"]["bottom"]["velocity"] == velocity_stats.VELOCITY


def test_default_has_no_lag_section(tmp_path):
    out = tmp_path / "default"
    assert velocity_stats.main(["--pings", "2", "--out", str(out)]) == 0
    stats = json.loads((out / "stats.json").read_text())
    assert "lags" not in stats
    assert stats["command"] == "python3 -m bfmodel.velocity_stats --pings 2 --out %s" % out


def test_true_phase_turn():
    # one long-lag turn of closing speed is one turn of phase
    long_lag = 128
    assert velocity_stats.true_phase(1500.0 / (2 * long_lag), long_lag) == pytest.approx(65536.0)


def test_bad_lag_ratio(tmp_path):
    with pytest.raises(SystemExit):
        velocity_stats.main(["--pings", "2", "--lag-ratio", "4", "--out", str(tmp_path)])

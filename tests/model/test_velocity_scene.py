# ===========================================================================
# test_velocity_scene.py  Scene levels and measurements of velocity_stats
# ===========================================================================

import json

import numpy as np
import pytest

from bfmodel import velocity_stats as VS


def test_scene_levels(tmp_path):
    out = tmp_path / "levels"
    argv = ["--pings", "2", "--seed", "7", "--echo", "40", "--noise", "200", "--scatterers", "16",
            "--out", str(out)]
    assert VS.main(argv) == 0
    stats = json.loads((out / "stats.json").read_text())
    scene = stats["scene"]
    assert scene["seed"] == 7 and scene["noise"] == 200.0
    assert scene["bottom"]["amplitude"] == 40.0 and scene["bottom"]["scatterers"] == 16
    assert "--seed 7 --echo 40 --noise 200 --scatterers 16 " in stats["command"]
    assert stats["registers"]["LAG_RATIO"] == 2

    # the default scene is left alone
    assert VS.SPEC["scene"]["seed"] == 2024 and VS.SPEC["scene"]["noise"] == 20.0
    assert VS.SPEC["scene"]["bottom"]["amplitude"] == 300.0


def test_bad_levels(tmp_path):
    for argv in (["--echo", "0"], ["--noise", "-1"], ["--scatterers", "0"]):
        assert VS.main(["--pings", "2", "--out", str(tmp_path)] + argv) == 1


def test_seed_changes_the_draw(tmp_path):
    speeds = []
    for seed in (2024, 2025):
        out = tmp_path / str(seed)
        assert VS.main(["--pings", "2", "--seed", str(seed), "--out", str(out)]) == 0
        speeds.append(json.loads((out / "stats.json").read_text())["closing_speeds"]["peak"])
    assert speeds[0] != speeds[1]


def test_coherent_fraction():
    registers = VS.SPEC["registers"]
    pulse = registers["TX_LENGTH"]
    values = [VS.coherent_fraction(lag, registers) for lag in (0, 32, 64, 128, 256, pulse)]
    assert values[0] == pytest.approx(1.0)
    assert values[-1] == pytest.approx(0.0)
    assert all(a > b for a, b in zip(values, values[1:]))

    # a lag short against the echo spread loses about lag / spread at the edges
    assert values[1] > 1 - 32 / 512


def test_correlation_and_turns():
    beam = {"power": np.array([10, 100, 80, 40]),
            "short_re": np.array([0, 60, 0, 0]), "short_im": np.array([0, 80, 40, 0]),
            "long_re": np.array([5, 30, -40, 0]), "long_im": np.array([0, -40, 30, 0]),
            "phi_u": np.array([0, 1000, 40000, 0])}
    short, long = VS.correlation([beam])[0]
    assert short == pytest.approx((100 + 40) / 180)
    assert long == pytest.approx((50 + 50) / 180)

    # cell 2 lies more than half a turn from a still bottom
    peak, average, used = VS.wrong_turns([beam], [0.0], 128)
    assert (peak, average, used) == ([0], [1], [2])


def test_reference_chain(tmp_path):
    out = tmp_path / "reference"
    assert VS.main(["--pings", "2", "--reference", "--out", str(out)]) == 0
    stats = json.loads((out / "stats.json").read_text())
    assert "--reference" in stats["command"]
    for method in ("peak", "average"):
        difference = np.abs(stats["reference"][method]["fixed_minus_reference_mean"])
        assert difference.max() < 0.005


def test_compact_json():
    stats = {"speeds": [[0.5, -1e-05], [2, 3]], "text": "x [ 1 ]", "empty": [], "flags": [True, 1]}
    text = VS.compact_json(stats)
    assert json.loads(text) == stats
    assert "[0.5, -1e-05]" in text and "x [ 1 ]" in text

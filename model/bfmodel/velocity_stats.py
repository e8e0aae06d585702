# ===========================================================================
# velocity_stats.py  Velocity error statistics over a moving bottom
# ===========================================================================

import argparse
import json
import os
import platform
import re
import sys
import time

import numpy as np

from . import params as P
from . import reference
from .case import Case
from .model import ping_words
from .scene import footprint_spread
from .velocity import (TAIL_FRACTION, beam_phase, decode_ping, ping_velocity, radial_velocity,
                       statistics, tail_cell, true_radial, vector_from_radial)

VELOCITY = [-1.5, 0.4, 0.1]          # bottom relative to the array, m/s
SOUND_SPEED = 1500.0
DEPTH = 6.0

SPEC = {
    "description": "Bottom 6 m below the array at the sound speed that the host commits.",
    "start_index": 1024,
    "registers": {
        "PERIOD":      8600,
        "TX_LENGTH":   1024,
        "BLANKING":    4095,
        "CELLS":       64,
        "CELL_LENGTH": 32,
        "WINDOW":      128,
        "CODE_LENGTH": 32,
        "LAG_RATIO":   2,
        "CODE":        0x4D71A3C5,
        "GAIN":        8,
        "SOUND_SPEED": int(SOUND_SPEED * P.SOUND_FRACTION),
    },
    "calibration": "unity",
    "weights": {"pattern": "taper", "pedestal": 0.3},
    "scene": {
        "seed": 2024,
        "sound_speed": SOUND_SPEED,
        "noise": 20.0,
        "bottom": {
            "velocity": VELOCITY,
            "depth": DEPTH,
            "amplitude": 300.0,
            "scatterers": 64,
        },
    },
}


class SceneSource:
    """Card samples straight from the scene, generated per request."""

    def __init__(self, scene):
        self.scene = scene
        self.last = None

    def segment(self, n_lo, n_hi):
        # the float reference asks for the same span again, and the caller
        # may zero dropped cards in place, so a copy is returned
        if self.last is None or self.last[:2] != (n_lo, n_hi):
            self.last = (n_lo, n_hi, self.scene.samples(n_lo, n_hi))
        return self.last[2].copy()


METHODS = ("peak", "average", "tail")


def tail_sizes(words):
    """Tail cell of every beam and the bit length of its long-lag sum, from the record."""
    _, beams, _ = decode_ping(words)
    out = []
    for beam in beams:
        c = tail_cell(beam)
        rounded = max(abs(int(beam["long_re"][c])), abs(int(beam["long_im"][c])))
        out.append((c, rounded.bit_length() + P.RECORD_SHIFT if rounded else 0))
    return out


def scene_spec(lag_ratio=None, velocity=None, seed=None, echo=None, noise=None, scatterers=None,
               beams=None):
    """SPEC with another LAG_RATIO, bottom velocity or scene level, the rest unchanged."""
    if all(value is None for value in (lag_ratio, velocity, seed, echo, noise, scatterers,
                                       beams)):
        return SPEC
    registers = dict(SPEC["registers"])
    scene = dict(SPEC["scene"])
    bottom = dict(scene["bottom"])
    if lag_ratio is not None:
        registers["LAG_RATIO"] = lag_ratio
    if velocity is not None:
        bottom["velocity"] = list(velocity)
    if echo is not None:
        bottom["amplitude"] = float(echo)
    if scatterers is not None:
        bottom["scatterers"] = int(scatterers)
    if beams is not None:
        bottom["beams"] = sorted(set(int(b) for b in beams))
    if seed is not None:
        scene["seed"] = int(seed)
    if noise is not None:
        scene["noise"] = float(noise)
    scene["bottom"] = bottom
    return dict(SPEC, registers=registers, scene=scene)


def true_phase(closing_speed, long_lag):
    """Long-lag phase of a closing speed, turns * 2**16, not wrapped."""
    return closing_speed * 2.0 * P.F0 * long_lag / (SOUND_SPEED * P.FBB) * 65536.0


def half_power(beam):
    power = beam["power"].astype(float)
    return power >= 0.5 * power.max()


def wrong_turns(beams, truth, long_lag):
    """Cells whose phi_u lies more than half a long-lag turn from the truth.

    Counted per beam for the strongest cell and for the half-power cells that
    the average host uses, with the number of half-power cells.
    """
    peak, average, used = [], [], []
    for beam, speed in zip(beams, truth):
        error = np.abs(beam["phi_u"].astype(float) - true_phase(speed, long_lag))
        chosen = half_power(beam)
        peak.append(int(error[int(np.argmax(beam["power"]))] > 32768))
        average.append(int((error[chosen] > 32768).sum()))
        used.append(int(chosen.sum()))
    return peak, average, used


def correlation(beams):
    """Sum of |A_s| and of |A_l| over the sum of P, half-power cells of each beam."""
    out = []
    for beam in beams:
        chosen = half_power(beam)
        power = beam["power"][chosen].astype(float).sum()
        if power == 0:
            out.append((float("nan"), float("nan")))
            continue
        short = np.hypot(beam["short_re"][chosen], beam["short_im"][chosen]).sum()
        long = np.hypot(beam["long_re"][chosen], beam["long_im"][chosen]).sum()
        out.append((short / power, long / power))
    return out


def noise_power(beams, cells=4):
    """Mean P of the last cells of each beam, which the echo no longer reaches."""
    return [float(beam["power"][-cells:].astype(float).mean()) for beam in beams]


def peak_power(beams):
    return [float(beam["power"].max()) for beam in beams]


def coherent_fraction(lag, registers, depth=DEPTH, sound_speed=SOUND_SPEED):
    """Expected |A_L| / P over the half-power cells of a still bottom without noise.

    Every scatterer's echo starts at a delay drawn evenly over the slant-range
    spread of the footprint and lasts TX_LENGTH samples. A lag product is
    coherent when both of its samples lie in the same scatterer's echo, where
    the repeated code makes them equal up to the Doppler phase.
    """
    spread = 2 * footprint_spread(depth) / sound_speed * P.FBB
    pulse = registers["TX_LENGTH"]
    window = registers["WINDOW"]
    cell = registers["CELL_LENGTH"]
    i = np.arange(-window - cell, int(np.ceil(spread)) + pulse + window + cell + 1, dtype=float)

    # share of scatterers whose echo starts in (lo, hi]
    def share(lo, hi):
        return np.clip(np.minimum(hi, spread) - np.maximum(lo, 0.0), 0.0, None) / spread

    power = share(i - pulse, i)
    coherent = share(i - pulse, i - lag)
    kernel = np.convolve(np.ones(window), np.ones(cell))
    power = np.convolve(power, kernel)
    coherent = np.convolve(coherent, kernel)
    chosen = power >= 0.5 * power.max()
    return float(coherent[chosen].sum() / power[chosen].sum())


def reference_beams(source, ping):
    """Power and unwrapped phase of every cell through the float chain."""
    config = ping.config
    r = config.registers
    beams, _ = reference.float_beams(source, ping)
    out = []
    for x in beams:
        sums = reference.float_cells(x, r["CELLS"], r["CELL_LENGTH"], r["WINDOW"],
                                     r["CODE_LENGTH"], config.long_lag)
        phi_u = reference.float_unwrap(reference.turns16(sums["short"]),
                                       reference.turns16(sums["long"]), config.ratio)
        out.append({"power": sums["power"], "phi_u": phi_u})
    return out


def host_velocity(beams, sound_speed, long_lag, method):
    radial = np.array([radial_velocity(beam_phase(beam, method), sound_speed, long_lag)
                       for beam in beams])
    return radial, vector_from_radial(radial)


def run(pings, scale_up=True, spec=SPEC, float_reference=False):
    spec = dict(spec, pings=pings)
    case = Case(spec, "velocity")
    truth = true_radial(spec["scene"]["bottom"]["velocity"])
    config = case.pings[0].config
    long_lag = config.long_lag
    sound_speed = config.registers["SOUND_SPEED"] / P.SOUND_FRACTION
    extra = {"peak": [], "average": [], "average_cells": [], "correlation": [], "noise": [],
             "strongest": [],
             "reference": {method: ([], []) for method in METHODS} if float_reference else None}
    source = SceneSource(case.scene())
    radial = {method: [] for method in METHODS}
    vectors = {method: [] for method in METHODS}
    cells, tails, saturated = [], [], 0
    for ping in case.pings:
        records, _ = ping_words(source, ping, scale_up=scale_up)
        words = [w for record in records for w in record]
        for method in METHODS:
            ping_radial, ping_vector, ping_cells = ping_velocity(words, method=method)
            radial[method].append(ping_radial)
            vectors[method].append(ping_vector)
        cells.append(ping_cells)
        tails.append(tail_sizes(words))
        saturated += sum((record[0] >> 25) & 1 for record in records[1:-1])

        # per-run measurements
        _, beams, _ = decode_ping(words)
        peak, average, used = wrong_turns(beams, truth, long_lag)
        extra["peak"].append(peak)
        extra["average"].append(average)
        extra["average_cells"].append(used)
        extra["correlation"].append(correlation(beams))
        extra["noise"].append(noise_power(beams))
        extra["strongest"].append(peak_power(beams))
        if float_reference:
            float_beams = reference_beams(source, ping)
            for method in METHODS:
                ping_radial, ping_vector = host_velocity(float_beams, sound_speed, long_lag,
                                                         method)
                extra["reference"][method][0].append(ping_radial)
                extra["reference"][method][1].append(ping_vector)
    return case, radial, vectors, np.array(cells), np.array(tails), saturated, extra


def result_table(pings, radial, vectors, velocity=VELOCITY):
    truth_radial = true_radial(velocity)
    rows = []
    out = {}
    worst = (0.0, "")
    for method in METHODS:
        radial_bias, radial_std = statistics(radial[method], truth_radial)
        vector_bias, vector_std = statistics(vectors[method], velocity)
        out[method] = {
            "closing_speed_bias": radial_bias.tolist(),
            "closing_speed_std": radial_std.tolist(),
            "vector_bias": vector_bias.tolist(),
            "vector_std": vector_std.tolist(),
        }
        names = ["Beam %d closing speed" % b for b in range(P.BEAMS)] + ["v" + a for a in "xyz"]
        truth = list(truth_radial) + list(velocity)
        bias = list(radial_bias) + list(vector_bias)
        std = list(radial_std) + list(vector_std)
        for name, t, m, d in zip(names, truth, bias, std):
            ratio = abs(m) / (d / np.sqrt(pings))
            if ratio > worst[0]:
                worst = (ratio, "%s, %s host" % (name, method))
            rows.append("| %s | %s | %.1f | %+.1f | %.1f | %.1f |"
                        % (method, name, 1000 * t, 1000 * m, 1000 * d,
                           1000 * d / np.sqrt(pings)))
    return rows, out, worst


OPTION_FLAGS = (("lag_ratio", "--lag-ratio"), ("velocity", "--velocity"), ("seed", "--seed"),
                ("echo", "--echo"), ("noise", "--noise"), ("scatterers", "--scatterers"),
                ("beams", "--beams"))


def option_text(options):
    text = ""
    for name, flag in OPTION_FLAGS:
        value = options.get(name)
        if value is None or (name == "velocity" and list(value) == VELOCITY):
            continue
        if name in ("velocity", "beams"):
            text += flag + "".join(" %g" % v for v in value) + " "
        else:
            text += "%s %g " % (flag, value)
    if options.get("reference"):
        text += "--reference "
    return text


def lag_measurements(case, spec, pings, radial, extra):
    """Wrong turns, lag-sum correlation and phase spread of an option run.

    The totals and means cover only the beams whose footprint echoes.
    """
    r = case.pings[0].config.registers
    long_lag = case.pings[0].config.long_lag
    short_lag = r["CODE_LENGTH"]
    truth = true_radial(spec["scene"]["bottom"]["velocity"])
    echoing = list(spec["scene"]["bottom"].get("beams", range(P.BEAMS)))
    peak = np.array(extra["peak"])
    average = np.array(extra["average"])
    used = np.array(extra["average_cells"])
    rho = np.array(extra["correlation"], dtype=float)
    noise = np.array(extra["noise"])
    lags = {
        "short_lag": short_lag,
        "long_lag": long_lag,
        "short_ambiguity": SOUND_SPEED / (2 * short_lag),
        "long_ambiguity": SOUND_SPEED / (2 * long_lag),
        "wrong_turn_peak_beams": int(peak[:, echoing].sum()),
        "peak_beams": int(peak[:, echoing].size),
        "wrong_turn_average_cells": int(average[:, echoing].sum()),
        "average_cells": int(used[:, echoing].sum()),
        "echoing_beams": echoing,
        "true_closing_speed": truth.tolist(),
        "wrong_turn_peak_per_beam": peak.sum(axis=0).tolist(),
        "wrong_turn_average_cells_per_beam": average.sum(axis=0).tolist(),
        "average_cells_per_beam": used.sum(axis=0).tolist(),
    }

    def per_beam(values):
        means = values.mean(axis=0)
        return [float(means[b]) if b in echoing else None for b in range(P.BEAMS)]

    correlations = {
        "short_per_beam": per_beam(rho[:, :, 0]),
        "long_per_beam": per_beam(rho[:, :, 1]),
        "short": float(rho[:, echoing, 0].mean()),
        "long": float(rho[:, echoing, 1].mean()),
        "coherent_fraction_short": coherent_fraction(short_lag, r),
        "coherent_fraction_long": coherent_fraction(long_lag, r),
        "migration_short_samples": (2 * np.abs(truth) * short_lag / SOUND_SPEED).tolist(),
        "migration_long_samples": (2 * np.abs(truth) * long_lag / SOUND_SPEED).tolist(),
        "noise_power_last_cells": float(noise[:, echoing].mean()),
        "strongest_power": float(np.array(extra["strongest"])[:, echoing].mean()),
    }
    phase = {}
    for method in METHODS:
        _, std = statistics(radial[method], truth)
        phase[method] = (std * 2 * long_lag / SOUND_SPEED).tolist()
    return lags, correlations, phase


def reference_results(pings, velocity, vectors, reference_runs):
    """Bias of the float chain and of the fixed-point chain against it."""
    out = {}
    for method in METHODS:
        radial, vector = (np.array(v) for v in reference_runs[method])
        bias, std = statistics(vector, velocity)
        difference = np.array(vectors[method]) - vector
        out[method] = {
            "vector_bias": bias.tolist(),
            "vector_std": std.tolist(),
            "fixed_minus_reference_mean": difference.mean(axis=0).tolist(),
            "fixed_minus_reference_std": difference.std(axis=0, ddof=1).tolist(),
            "closing_speeds": np.round(radial, 6).tolist(),
        }
    return out


def compact_json(stats):
    """JSON with every list of plain numbers on one line, to keep long runs small."""
    text = json.dumps(stats, indent=2)
    return re.sub(r"\[\n\s+([-+0-9.eE,\s]+?)\n\s*\]",
                  lambda match: "[" + " ".join(match.group(1).split()) + "]", text)


def write_record(outdir, pings, case, spec, options, radial, vectors, cells, tails, saturated,
                 seconds, scale_up=True, extra=None):
    r = case.pings[0].config.registers
    long_lag = case.pings[0].config.long_lag
    changed = any(options.get(name) is not None for name, _ in OPTION_FLAGS) \
        or bool(options.get("reference"))
    velocity = list(spec["scene"]["bottom"]["velocity"])
    rows, results, worst = result_table(pings, radial, vectors, velocity)
    command = "python3 -m bfmodel.velocity_stats --pings %d %s%s--out %s" % (
        pings, option_text(options), "" if scale_up else "--unscaled-cordic ", outdir)
    sizes = tails[:, :, 1]
    vanished = int((sizes == 0).sum())
    sizes = sizes[sizes > 0]

    stats = {
        "command": command,
        "pings": pings,
        "seconds": round(seconds, 1),
        "python": platform.python_version(),
        "numpy": np.__version__,
        "registers": r,
        "scene": spec["scene"],
        "true_velocity": velocity,
        "true_closing_speed": true_radial(velocity).tolist(),
        "cordic": "scaled" if scale_up else "unscaled",
        "results": results,
        "closing_speeds": {method: np.round(radial[method], 6).tolist() for method in METHODS},
        "bottom_cells": cells.tolist(),
        "tail_cells": tails[:, :, 0].tolist(),
        "tail_sum_bits": tails[:, :, 1].tolist(),
        "saturated_cells": int(saturated),
    }
    if changed:
        stats["lags"], stats["correlation"], stats["phase_std_turns"] = lag_measurements(
            case, spec, pings, radial, extra)
        if extra["reference"] is not None:
            stats["reference"] = reference_results(pings, velocity, vectors, extra["reference"])
    with open(os.path.join(outdir, "stats.json"), "w") as handle:
        handle.write(compact_json(stats) if changed else json.dumps(stats, indent=2))
        handle.write("\n")

    scene = spec["scene"]
    bottom = scene["bottom"]
    lines = [
        "Velocity statistics",
        "===================",
        "",
        "The bit-exact model was run from the acoustic scene, not from the RTL, with",
        "",
        "    PYTHONPATH=model " + command,
        "",
        "It took %.0f s on one core (Python %s, NumPy %s). Every figure is also in"
        % (seconds, stats["python"], stats["numpy"]),
        "`stats.json` beside this file.",
        "",
    ]
    if not scale_up:
        lines += [
            "This run leaves out the upward shift of small sums in the CORDIC, as the",
            "design did before it was added, and serves only as a comparison.",
            "",
        ]
    lines += [
        "Configuration",
        "-------------",
        "",
        "A flat bottom lies %.1f m below the array and moves at (%.2f, %.2f, %.2f) m/s"
        % ((DEPTH,) + tuple(velocity)),
        "relative to it. The true and the committed sound speed are both %.0f m/s."
        % SOUND_SPEED,
        "Each beam sees %d point scatterers spread over its footprint and drawn anew for"
        % bottom["scatterers"],
        "every ping, with an echo of %.0f LSB rms per element and white noise of %.0f LSB rms."
        % (bottom["amplitude"], scene["noise"]),
    ] + (["The scene seed is %d." % scene["seed"]] if changed else []) + (
        ["Only the footprint of %s %s echoes, and the others are drawn but left out."
         % ("beam" if len(bottom["beams"]) == 1 else "beams",
            " and ".join(str(b) for b in bottom["beams"])),
         "A beam without its own echo reads only leakage and noise, so its closing",
         "speed and the vector below mean nothing alone. The wrong turns and the lag",
         "sums cover the echoing beams."] if "beams" in bottom else []) + [
        "The weights have a raised-cosine taper with a pedestal of 0.3 and the",
        "calibration is unity. The registers are listed below.",
        "",
        "| Register | Value |",
        "|---|---|",
    ]
    for name in ("PERIOD", "TX_LENGTH", "BLANKING", "CELLS", "CELL_LENGTH", "WINDOW",
                 "CODE_LENGTH", "LAG_RATIO", "CODE_LO", "SOUND_SPEED"):
        lines.append("| %s | %s |" % (name, "0x%08X" % r[name] if name == "CODE_LO" else r[name]))
    lines += [
        "",
        "The long lag is %d samples, so one turn of phase is %.2f m/s of closing speed."
        % (long_lag, SOUND_SPEED / (2 * long_lag)),
    ]
    if changed:
        lags = stats["lags"]
        rho = stats["correlation"]
        lines += [
            "The short lag is %d samples, whose turn is %.2f m/s. A cell took the wrong"
            % (r["CODE_LENGTH"], SOUND_SPEED / (2 * r["CODE_LENGTH"])),
            "turn when its phi_u lay more than half a long-lag turn from the true phase.",
            "This happened in %d of the %d strongest cells and in %d of the %d half-power"
            % (lags["wrong_turn_peak_beams"], lags["peak_beams"],
               lags["wrong_turn_average_cells"], lags["average_cells"]),
            "cells. Over the half-power cells, the lag sums kept %.3f (short) and %.3f (long)"
            % (rho["short"], rho["long"]),
            "of the power P, against %.3f and %.3f that the overlap of the scatterer echoes"
            % (rho["coherent_fraction_short"], rho["coherent_fraction_long"]),
            "alone leaves.",
        ]
    lines += [
        "The host reads the unwrapped long-lag phase of each beam in one of three ways.",
        "\"peak\" takes the strongest cell. \"average\" weights every cell whose power is",
        "at least half the strongest by its power. \"tail\" takes the weak end of the",
        "echo, the furthest cell beyond the strongest whose power is at least %g of it."
        % TAIL_FRACTION,
        "The four closing speeds are solved for the vector by least squares.",
        "",
        "Results",
        "-------",
        "",
        "The errors over %d pings are listed below in mm/s, estimate minus truth. A" % pings,
        "closing speed is positive when the bottom approaches along the beam. The",
        "last column is the standard error of the bias.",
        "",
        "| Host | Quantity | True value | Bias | Standard deviation | Bias standard error |",
        "|---|---|---|---|---|---|",
    ] + rows + [
        "",
        "The strongest cell lay between cells %d and %d, and %d cell records had the"
        % (cells.min(), cells.max(), saturated),
        "saturation bit set. The largest bias is %.1f standard errors from zero" % worst[0],
        "(%s), so a systematic error of a few mm/s is not excluded." % worst[1],
        "The tail cell lay between cells %d and %d. Its long-lag sum, read from the"
        % (tails[:, :, 0].min(), tails[:, :, 0].max()),
        "record fields, had %d to %d bits (median %d), and in %d of the %d tail cells"
        % (sizes.min(), sizes.max(), int(np.median(sizes)), vanished, tails.shape[0] * P.BEAMS),
        "both fields rounded to zero (a sum below 2**14). The CORDIC scales every sum",
        "to 22 bits.",
        "",
    ]
    if changed and "reference" in stats:
        lines += [
            "The same pings were also taken through the floating-point chain of the",
            "reference model and the same host. Its bias and the mean difference of the",
            "fixed-point chain from it are listed below in mm/s.",
            "",
            "| Host | Float bias vx | vy | vz | Fixed minus float vx | vy | vz |",
            "|---|---|---|---|---|---|---|",
        ]
        for method in METHODS:
            ref = stats["reference"][method]
            lines.append("| %s | %+.2f | %+.2f | %+.2f | %+.3f | %+.3f | %+.3f |" % (
                (method,) + tuple(1000 * np.array(ref["vector_bias"]))
                + tuple(1000 * np.array(ref["fixed_minus_reference_mean"]))))
        lines.append("")
    if not changed:
        lines += [
            "The spread comes from the scene itself. The echo of a beam is the sum of many",
            "scatterers, so the lag products of one cell carry self-noise, and a coded",
            "pulse that the Doppler effect compresses no longer lines up with the lag",
            "exactly. In a separate 10-ping trial of this configuration with the other",
            "three beams' echoes removed by hand, the strongest cell of beam 0 spread by",
            "35.5 mm/s against 39.2 mm/s with all four echoes, so sidelobe leakage between",
            "the beams is not the main term.",
            "",
        ]
    lines += [
        "The host formula is first order in v/c. Against the exact two-way Doppler",
        "factor of the scene it reads a closing speed v as v c / (c - v), about",
        "v^2 / c high, which is below %.1f mm/s for every beam here."
        % max(0.4, 1000 * np.max(true_radial(velocity) ** 2) / SOUND_SPEED + 0.05),
        "",
        "Not checked",
        "-----------",
        "",
        "Only one geometry, one velocity and one noise level were run. The scene puts",
        "every scatterer of a beam on the beam axis, so beam-width Doppler spread and",
        "bottom slope are absent, and the depth does not change between pings. The RTL",
        "was not run. Its match with this model is checked by the testbench.",
        "",
    ]
    with open(os.path.join(outdir, "README.md"), "w") as handle:
        handle.write("\n".join(lines))
    return stats


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m bfmodel.velocity_stats")
    parser.add_argument("--pings", type=int, default=20)
    parser.add_argument("--out", default="runs/velocity")
    parser.add_argument("--lag-ratio", type=int, choices=range(4),
                        help="LAG_RATIO register, 2 by default")
    parser.add_argument("--velocity", type=float, nargs=3, metavar=("VX", "VY", "VZ"),
                        help="bottom velocity relative to the array, m/s")
    parser.add_argument("--seed", type=int, help="scene seed, 2024 by default")
    parser.add_argument("--echo", type=float,
                        help="bottom echo per element, LSB rms, 300 by default")
    parser.add_argument("--noise", type=float,
                        help="white noise per element, LSB rms, 20 by default")
    parser.add_argument("--scatterers", type=int, help="scatterers per beam, 64 by default")
    parser.add_argument("--beams", type=int, nargs="+", choices=range(P.BEAMS),
                        help="beams whose footprint echoes, all four by default")
    parser.add_argument("--reference", action="store_true",
                        help="also take every ping through the floating-point chain")
    parser.add_argument("--unscaled-cordic", action="store_true",
                        help="leave out the upward shift of small sums, for comparison")
    args = parser.parse_args(argv)
    if args.pings < 2:
        print("need at least 2 pings for a standard deviation", file=sys.stderr)
        return 1
    if args.echo is not None and args.echo <= 0 or args.noise is not None and args.noise < 0 \
            or args.scatterers is not None and args.scatterers < 1:
        print("echo and scatterers must be positive and noise not negative", file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    scale_up = not args.unscaled_cordic
    options = {"lag_ratio": args.lag_ratio, "velocity": args.velocity, "seed": args.seed,
               "echo": args.echo, "noise": args.noise, "scatterers": args.scatterers,
               "beams": args.beams, "reference": args.reference}
    spec = scene_spec(args.lag_ratio, args.velocity, args.seed, args.echo, args.noise,
                      args.scatterers, args.beams)
    case, radial, vectors, cells, tails, saturated, extra = run(args.pings, scale_up, spec,
                                                                args.reference)
    stats = write_record(args.out, args.pings, case, spec, options, radial, vectors, cells,
                         tails, saturated, time.time() - start, scale_up, extra)
    for method in METHODS:
        result = stats["results"][method]
        print("%-7s vector bias (mm/s):" % method, np.round(np.array(result["vector_bias"]) * 1000, 1),
              " std:", np.round(np.array(result["vector_std"]) * 1000, 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())

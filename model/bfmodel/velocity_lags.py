# ===========================================================================
# velocity_lags.py  Precision and wrong-turn tables over LAG_RATIO
# ===========================================================================

import argparse
import json
import os
import sys

import numpy as np

from .velocity_pool import load

WRONG_TURN_LIMIT = 0.01


def name(folder):
    return os.path.basename(os.path.normpath(folder))


def robust_std(stats, method):
    """Mean over the beams of 1.4826 times the median absolute deviation of the closing speed."""
    error = np.array(stats["closing_speeds"][method]) - np.array(stats["true_closing_speed"])
    deviation = np.abs(error - np.median(error, axis=0))
    return float(np.mean(1.4826 * np.median(deviation, axis=0)))


def precision_rows(folders):
    """Correlation and spread of every run, average host unless named."""
    rows = []
    for folder in folders:
        stats = load(folder)
        if "lags" not in stats:
            raise ValueError("%s has no lag measurements" % folder)
        lags = stats["lags"]
        rho = stats["correlation"]
        average = stats["results"]["average"]
        peak = stats["results"]["peak"]
        rows.append({
            "run": name(folder),
            "lag_ratio": stats["registers"]["LAG_RATIO"],
            "long_lag": lags["long_lag"],
            "pings": stats["pings"],
            "seconds": stats["seconds"],
            "echo": stats["scene"]["bottom"]["amplitude"],
            "noise": stats["scene"]["noise"],
            "coherent_fraction": rho["coherent_fraction_long"],
            "largest_migration": max(rho["migration_long_samples"]),
            "short_correlation": rho["short"],
            "long_correlation": rho["long"],
            "phase_std_turns": float(np.mean(stats["phase_std_turns"]["average"])),
            "closing_speed_std": float(np.mean(average["closing_speed_std"])),
            "vector_std": average["vector_std"],
            "peak_vector_std": peak["vector_std"],
            "robust_std": robust_std(stats, "average"),
            "peak_robust_std": robust_std(stats, "peak"),
            "wrong_turns": lags["wrong_turn_average_cells"],
            "cells": lags["average_cells"],
        })
    return rows


def precision_table(rows):
    lines = ["| Run | LAG_RATIO | Ll | Echo / noise (LSB) | Overlap | Largest migration | "
             "abs(A_s)/P | abs(A_l)/P | Phase std (mturn) | Closing std | Closing robust std | "
             "vx std | vy std | vz std | Peak closing robust std | Peak vx std | "
             "Wrong-turn cells |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for row in rows:
        lines.append("| %s | %d | %d | %.0f / %.0f | %.3f | %.3f | %.3f | %.3f | %.2f | %.1f | "
                     "%.1f | %.1f | %.1f | %.1f | %.1f | %.1f | %d of %d |" % (
                         row["run"], row["lag_ratio"], row["long_lag"], row["echo"],
                         row["noise"], row["coherent_fraction"], row["largest_migration"],
                         row["short_correlation"], row["long_correlation"],
                         1000 * row["phase_std_turns"], 1000 * row["closing_speed_std"],
                         1000 * row["robust_std"], 1000 * row["vector_std"][0],
                         1000 * row["vector_std"][1], 1000 * row["vector_std"][2],
                         1000 * row["peak_robust_std"], 1000 * row["peak_vector_std"][0],
                         row["wrong_turns"], row["cells"]))
    return lines


def ambiguity_rows(folders):
    """Wrong-turn share of the half-power cells of every beam against its closing speed."""
    rows = []
    for folder in folders:
        stats = load(folder)
        lags = stats["lags"]
        for beam, speed in enumerate(lags["true_closing_speed"]):
            cells = lags["average_cells_per_beam"][beam]
            wrong = lags["wrong_turn_average_cells_per_beam"][beam]
            rows.append({
                "run": name(folder),
                "lag_ratio": stats["registers"]["LAG_RATIO"],
                "long_lag": lags["long_lag"],
                "long_ambiguity": lags["long_ambiguity"],
                "beam": beam,
                "closing_speed": speed,
                "cells": cells,
                "wrong": wrong,
                "share": wrong / cells if cells else 1.0,
                "peak_wrong": lags["wrong_turn_peak_per_beam"][beam],
                "pings": stats["pings"],
                "correlation": stats["correlation"]["long_per_beam"][beam],
                "closing_speed_std": stats["results"]["average"]["closing_speed_std"][beam],
                "closing_speed_bias": stats["results"]["average"]["closing_speed_bias"][beam],
            })
    rows.sort(key=lambda row: (row["lag_ratio"], abs(row["closing_speed"])))
    return rows


def ambiguity_limits(rows):
    """Largest closing speed per LAG_RATIO below which every run stays under the limit."""
    limits = {}
    for ratio in sorted({row["lag_ratio"] for row in rows}):
        mine = [row for row in rows if row["lag_ratio"] == ratio]
        good = None
        for row in mine:
            if row["share"] >= WRONG_TURN_LIMIT:
                break
            good = abs(row["closing_speed"])
        failed = [abs(row["closing_speed"]) for row in mine if row["share"] >= WRONG_TURN_LIMIT]
        limits[ratio] = {"largest_good": good, "smallest_bad": min(failed) if failed else None,
                         "long_ambiguity": mine[0]["long_ambiguity"]}
    return limits


def ambiguity_table(rows, limits):
    lines = ["| LAG_RATIO | Ll | Closing speed (m/s) | Run | Beam | abs(A_l)/P | "
             "Wrong-turn cells | Share | Strongest cells wrong | Bias (mm/s) | Std (mm/s) |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    for row in rows:
        lines.append("| %d | %d | %.2f | %s | %d | %.3f | %d of %d | %.2f %% | %d of %d | "
                     "%+.1f | %.1f |" % (
                         row["lag_ratio"], row["long_lag"], row["closing_speed"], row["run"],
                         row["beam"], row["correlation"], row["wrong"], row["cells"],
                         100 * row["share"], row["peak_wrong"], row["pings"],
                         1000 * row["closing_speed_bias"], 1000 * row["closing_speed_std"]))
    lines += ["", "| LAG_RATIO | Half long-lag turn (m/s) | Largest speed under 1 %% | "
              "Smallest speed at or over 1 %% |", "|---|---|---|---|"]
    for ratio, limit in limits.items():
        lines.append("| %d | %.2f | %s | %s |" % (
            ratio, limit["long_ambiguity"] / 2,
            "%.2f" % limit["largest_good"] if limit["largest_good"] is not None else "none",
            "%.2f" % limit["smallest_bad"] if limit["smallest_bad"] is not None else "none"))
    return [line.replace("%%", "%") for line in lines]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m bfmodel.velocity_lags")
    parser.add_argument("kind", choices=("precision", "ambiguity"))
    parser.add_argument("folders", nargs="+", help="run folders of velocity_stats")
    parser.add_argument("--out", help="folder for the table")
    parser.add_argument("--name", help="file name of the table, no suffix, the kind by default")
    args = parser.parse_args(argv)
    name = args.name or args.kind
    try:
        if args.kind == "precision":
            rows = precision_rows(args.folders)
            result = {"rows": rows}
            lines = precision_table(rows)
        else:
            rows = ambiguity_rows(args.folders)
            limits = ambiguity_limits(rows)
            result = {"rows": rows, "limits": {str(k): v for k, v in limits.items()}}
            lines = ambiguity_table(rows, limits)
    except (OSError, KeyError, ValueError) as error:
        print("cannot tabulate: %s" % error, file=sys.stderr)
        return 1
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, name + ".json"), "w") as handle:
            json.dump(result, handle, indent=2)
            handle.write("\n")
        with open(os.path.join(args.out, name + ".md"), "w") as handle:
            handle.write("Generated by `python3 -m bfmodel.velocity_lags %s --out %s%s %s`.\n\n"
                         % (args.kind, args.out, " --name " + args.name if args.name else "",
                            " ".join(args.folders)))
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ===========================================================================
# velocity_pool.py  Velocity bias pooled over several runs
# ===========================================================================

import argparse
import json
import os
import sys

import numpy as np

from .velocity import BEAM_UNITS, vector_from_radial

METHODS = ("peak", "average", "tail")


def load(folder):
    with open(os.path.join(folder, "stats.json")) as handle:
        return json.load(handle)


def closing_speeds(stats, method, source="fixed"):
    if source == "fixed":
        return np.array(stats["closing_speeds"][method])
    return np.array(stats["reference"][method]["closing_speeds"])


def errors(stats, method, source="fixed"):
    """Vector error of every ping, m/s, from the stored closing speeds."""
    vectors = np.array([vector_from_radial(r) for r in closing_speeds(stats, method, source)])
    return vectors - np.array(stats["true_velocity"])[None, :]


def radial_errors(stats, method, source="fixed"):
    return closing_speeds(stats, method, source) - np.array(stats["true_closing_speed"])[None, :]


def merge(runs, folders):
    """Join runs of one seed whose echoing beams are disjoint into four-beam runs.

    A beam without its own echo reads only leakage, so its closing speeds are
    taken from the run in which it echoes.
    """
    merged, names = [], []
    groups = {}
    for folder, run in zip(folders, runs):
        beams = run["scene"]["bottom"].get("beams")
        if beams is None:
            merged.append(run)
            names.append(folder)
        else:
            groups.setdefault(run["scene"]["seed"], []).append((folder, run, beams))
    for seed, group in sorted(groups.items()):
        owners = [b for _, _, beams in group for b in beams]
        if sorted(owners) != list(range(len(BEAM_UNITS))):
            raise ValueError("runs of seed %d do not echo every beam exactly once" % seed)
        pings = {run["pings"] for _, run, _ in group}
        if len(pings) != 1:
            raise ValueError("runs of seed %d differ in their ping count" % seed)
        joined = json.loads(json.dumps(group[0][1]))
        joined["seconds"] = sum(run["seconds"] for _, run, _ in group)
        for _, run, beams in group:
            for key in ("closing_speeds",):
                for method in METHODS:
                    target = np.array(joined[key][method])
                    target[:, beams] = np.array(run[key][method])[:, beams]
                    joined[key][method] = target.tolist()
        merged.append(joined)
        names.append(" + ".join(os.path.basename(os.path.normpath(folder))
                                for folder, _, _ in group))
    return merged, names


def bias(error):
    """Mean and its standard error per component."""
    return error.mean(axis=0), error.std(axis=0, ddof=1) / np.sqrt(error.shape[0])


def pool(folders, source="fixed"):
    runs, folders = merge([load(folder) for folder in folders], folders)
    velocities = {tuple(run["true_velocity"]) for run in runs}
    registers = {json.dumps(run["registers"], sort_keys=True) for run in runs}
    if len(velocities) != 1 or len(registers) != 1:
        raise ValueError("pooled runs must share the velocity and the registers")
    out = {"runs": [], "pooled": {}}
    for folder, run in zip(folders, runs):
        entry = {"folder": folder, "seed": run["scene"]["seed"], "pings": run["pings"],
                 "seconds": run["seconds"]}
        for method in METHODS:
            mean, error = bias(errors(run, method, source))
            entry[method] = {"bias": mean.tolist(), "standard_error": error.tolist()}
        out["runs"].append(entry)
    out["true_closing_speed"] = runs[0]["true_closing_speed"]
    for method in METHODS:
        every = np.concatenate([errors(run, method, source) for run in runs])
        radial = np.concatenate([radial_errors(run, method, source) for run in runs])
        mean, error = bias(every)
        radial_mean, radial_error = bias(radial)
        out["pooled"][method] = {"pings": int(every.shape[0]), "bias": mean.tolist(),
                                 "standard_error": error.tolist(),
                                 "std": every.std(axis=0, ddof=1).tolist(),
                                 "closing_speed_bias": radial_mean.tolist(),
                                 "closing_speed_standard_error": radial_error.tolist()}
    return out


def difference(folders, minus, source="fixed"):
    """Per-ping difference of two sets of runs matched by seed."""
    runs, _ = merge([load(folder) for folder in folders], folders)
    others, _ = merge([load(folder) for folder in minus], minus)
    by_seed = {run["scene"]["seed"]: run for run in others}
    out = {"seeds": [], "pooled": {}, "true_closing_speed": runs[0]["true_closing_speed"]}
    for method in METHODS:
        radial, vector = [], []
        for run in runs:
            seed = run["scene"]["seed"]
            other = by_seed.get(seed)
            if other is None or other["pings"] != run["pings"]:
                raise ValueError("no run of seed %d with %d pings to subtract" % (seed, run["pings"]))
            if other["true_velocity"] != run["true_velocity"]:
                raise ValueError("runs of seed %d differ in their velocity" % seed)
            radial.append(closing_speeds(run, method, source) - closing_speeds(other, method, source))
            vector.append(errors(run, method, source) - errors(other, method, source))
            if method == METHODS[0]:
                out["seeds"].append(seed)
        radial = np.concatenate(radial)
        vector = np.concatenate(vector)
        mean, error = bias(vector)
        radial_mean, radial_error = bias(radial)
        out["pooled"][method] = {"pings": int(vector.shape[0]), "bias": mean.tolist(),
                                 "standard_error": error.tolist(),
                                 "closing_speed_bias": radial_mean.tolist(),
                                 "closing_speed_standard_error": radial_error.tolist()}
    return out


def difference_table(result):
    speeds = result["true_closing_speed"]
    lines = ["| Host | Pings | vx | vy | vz | " + " | ".join(
        "Beam %d (%+.0f)" % (b, 1000 * v) for b, v in enumerate(speeds)) + " |",
        "|---|---|---|---|---|" + "---|" * len(speeds)]
    for method in METHODS:
        pooled = result["pooled"][method]
        cells = ["%+.2f ± %.2f" % (1000 * m, 1000 * e) for m, e in
                 zip(pooled["bias"] + pooled["closing_speed_bias"],
                     pooled["standard_error"] + pooled["closing_speed_standard_error"])]
        lines.append("| %s | %d | %s |" % (method, pooled["pings"], " | ".join(cells)))
    return lines


def table(result):
    lines = ["| Host | Run | Seed | Pings | vx bias | vy bias | vz bias |", "|---|---|---|---|---|---|---|"]
    for method in METHODS:
        rows = [(os.path.basename(os.path.normpath(entry["folder"])), str(entry["seed"]),
                 entry["pings"], entry[method]) for entry in result["runs"]]
        pooled = result["pooled"][method]
        rows.append(("pooled", "", pooled["pings"], pooled))
        for name, seed, pings, values in rows:
            cells = ["%+.1f ± %.1f" % (1000 * m, 1000 * e)
                     for m, e in zip(values["bias"], values["standard_error"])]
            lines.append("| %s | %s | %s | %d | %s |" % (method, name, seed, pings, " | ".join(cells)))
    lines += ["", "| Host | Closing speeds | " + " | ".join(
        "Beam %d (%+.0f)" % (b, 1000 * v) for b, v in enumerate(result["true_closing_speed"])) + " |",
        "|---|---|" + "---|" * len(result["true_closing_speed"])]
    for method in METHODS:
        pooled = result["pooled"][method]
        cells = ["%+.1f ± %.1f" % (1000 * m, 1000 * e) for m, e in
                 zip(pooled["closing_speed_bias"], pooled["closing_speed_standard_error"])]
        lines.append("| %s | pooled bias | %s |" % (method, " | ".join(cells)))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m bfmodel.velocity_pool")
    parser.add_argument("folders", nargs="+", help="run folders of velocity_stats")
    parser.add_argument("--reference", action="store_true",
                        help="pool the floating-point chain of the runs instead")
    parser.add_argument("--minus", nargs="+", metavar="FOLDER",
                        help="runs of the same seeds to subtract ping by ping")
    parser.add_argument("--out", help="folder for the table")
    parser.add_argument("--name", default="pooled", help="file name of the table, no suffix")
    args = parser.parse_args(argv)
    source = "reference" if args.reference else "fixed"
    try:
        if args.minus:
            result = difference(args.folders, args.minus, source)
            lines = difference_table(result)
            caption = "Mean difference per ping and its standard error, mm/s."
        else:
            result = pool(args.folders, source)
            lines = table(result)
            caption = "Bias and its standard error, mm/s, estimate minus truth."
    except (OSError, KeyError, ValueError) as error:
        print("cannot pool: %s" % error, file=sys.stderr)
        return 1
    if args.out:
        command = "python3 -m bfmodel.velocity_pool%s --out %s --name %s %s%s" % (
            " --reference" if args.reference else "", args.out, args.name,
            " ".join(args.folders), " --minus " + " ".join(args.minus) if args.minus else "")
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, args.name + ".json"), "w") as handle:
            json.dump(dict(result, command=command), handle, indent=2)
            handle.write("\n")
        with open(os.path.join(args.out, args.name + ".md"), "w") as handle:
            handle.write("Generated by `%s`.\n\n%s\n\n" % (command, caption))
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

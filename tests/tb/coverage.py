#!/usr/bin/env python3
# ===========================================================================
# coverage.py  Line coverage of rtl/ by the top-level cases
# ===========================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_case  # noqa: E402
from test_top import CI_CASES, FULL_CASES  # noqa: E402

ROOT = run_case.ROOT
CASES = ROOT / "tests" / "cases"
TARGET = 90.0
POINT = re.compile(r"^C '(.*)' (\d+)$")


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def choose(names):
    if names == ["ci"]:
        return list(CI_CASES)
    if names == ["all"]:
        # the full-length cases take an hour each, as in TB_CASES=all
        return sorted(p.stem for p in CASES.glob("*.yaml") if p.stem not in FULL_CASES)
    missing = [n for n in names if not (CASES / f"{n}.yaml").is_file()]
    if missing:
        raise run_case.RunError(f"no case file for {', '.join(missing)}")
    return names


def run_one(name, out, seed, timeout_s):
    folder = out / "cases" / name
    data = out / "data" / f"{name}.dat"
    data.unlink(missing_ok=True)
    start = time.monotonic()
    try:
        passed, failed, _ = run_case.run_case(CASES / f"{name}.yaml", folder, timeout_s, seed,
                                              echo=False, coverage=data)
    except run_case.RunError as error:
        passed, failed = 0, 1
        print(f"{name}: {error}", flush=True)
    seconds = time.monotonic() - start
    print(f"{name}: {passed} passed, {failed} failed, {seconds:.0f} s", flush=True)
    return name, passed, failed, seconds, data


# ---------------------------------------------------------------------------
# Line figures
# ---------------------------------------------------------------------------

def lines_of(ranges):
    for part in ranges.split(","):
        low, _, high = part.partition("-")
        yield from range(int(low), int(high or low) + 1)


def line_figures(merged):
    """Return {file: (covered lines, coverable lines, uncovered line list)} for rtl/."""
    rtl = str(ROOT / "rtl") + "/"
    coverable, covered = {}, {}
    for raw in merged.read_text().splitlines():
        match = POINT.match(raw)
        if not match:
            if raw.startswith("C "):
                raise ValueError(f"unparsed coverage line: {raw[:120]}")
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
        path = fields.get("f", "")
        if not path.startswith(rtl):
            continue
        name = path[len(str(ROOT)) + 1:]
        span = list(lines_of(fields.get("S", fields.get("l", ""))))
        coverable.setdefault(name, set()).update(span)
        if int(match.group(2)) > 0:
            covered.setdefault(name, set()).update(span)
    return {name: (len(covered.get(name, set()) & lines), len(lines),
                   sorted(lines - covered.get(name, set())))
            for name, lines in coverable.items()}


def spans(numbers):
    out, start = [], None
    for i, n in enumerate(numbers):
        if start is None:
            start = n
        if i + 1 == len(numbers) or numbers[i + 1] != n + 1:
            out.append(str(start) if start == n else f"{start}-{n}")
            start = None
    return ",".join(out)


def uncovered_lines(figures, sources):
    """file:line and source text of every uncovered line, in file order."""
    rows = []
    for source in sources:
        missed = figures.get(source, (0, 0, []))[2]
        if not missed:
            continue
        text = (ROOT / source).read_text().splitlines()
        for number in missed:
            if number > len(text):
                raise ValueError(f"{source}:{number}: beyond the end of the file")
            rows.append((f"{source}:{number}", text[number - 1].strip()))
    width = max((len(place) for place, _ in rows), default=0)
    return [f"{place:{width}s}  {code}".rstrip() for place, code in rows]


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], cwd=ROOT,
                            capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def source_state():
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=all", "--", "rtl", "tb",
                  "flow/rtl_files.f")
    if changed == "unknown":
        return commit, "local changes not known"
    if changed:
        return commit, "with local changes to " + ", ".join(
            line[3:] for line in changed.splitlines())
    return commit, "RTL and testbench as committed"


def write_record(folder, head, report_lines, uncovered, verdict):
    """report.txt and uncovered.txt of one run, written together."""
    folder.mkdir(parents=True, exist_ok=True)
    rule = "# " + "=" * 75
    for name, title, body in (
            ("report.txt", "Line coverage of rtl/ per file", report_lines),
            ("uncovered.txt", "Uncovered lines of rtl/", uncovered)):
        text = [rule, f"# {name}  {title}, written by make coverage", rule, "", *head, "",
                *body, "", verdict]
        (folder / name).write_text("\n".join(text) + "\n")


def stop(record, problem):
    """A run that ends before its figures leaves a record that says so."""
    print(f"FAIL {problem}")
    if record:
        commit, state = source_state()
        write_record(record, [f"commit     {commit} ({state})"], ["no figures"], ["no list"],
                     f"FAIL {problem}\ncoverage failed")
    return 1


def report(figures, sources):
    rows = []
    for source in sources:
        hit, total, _ = figures.get(source, (0, 0, []))
        rows.append((source, hit, total))
    hit = sum(r[1] for r in rows)
    total = sum(r[2] for r in rows)
    lines = [f"{'File':40s} {'Lines':>7s} {'Covered':>8s} {'Percent':>8s}"]
    for source, h, t in sorted(rows, key=lambda r: (r[1] / r[2]) if r[2] else 0.0):
        percent = f"{100.0 * h / t:7.1f}%" if t else "    none"
        lines.append(f"{source:40s} {t:7d} {h:8d} {percent:>8s}")
    percent = 100.0 * hit / total if total else 0.0
    lines.append(f"{'Total':40s} {total:7d} {hit:8d} {percent:7.1f}%")
    return lines, hit, total


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Line coverage of rtl/ by top-level cases.")
    parser.add_argument("cases", nargs="*", default=["ci"],
                        help="case names, 'ci' (default) or 'all'")
    parser.add_argument("--out", default=str(ROOT / "build" / "coverage"), help="work folder")
    parser.add_argument("--jobs", type=int, default=2, help="cases run at once")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random initial state")
    parser.add_argument("--timeout-s", type=float, default=3000.0, help="wall-clock limit per case")
    parser.add_argument("--merge-only", action="store_true",
                        help="merge the data files already in the work folder")
    parser.add_argument("--uncovered", action="store_true", help="list uncovered lines per file")
    parser.add_argument("--record", help="folder to write report.txt and uncovered.txt into")
    args = parser.parse_args()
    record = Path(args.record).resolve() if args.record else None

    if shutil.which("verilator_coverage") is None:
        return stop(record, "verilator_coverage is not installed")
    out = Path(args.out).resolve()
    (out / "data").mkdir(parents=True, exist_ok=True)
    problems = []
    start = time.monotonic()

    # ---- cases --------------------------------------------------------------
    try:
        names = choose(args.cases)
        if not args.merge_only:
            run_case.build(coverage=True, jobs=args.jobs)
    except run_case.RunError as error:
        return stop(record, str(error))
    if args.merge_only:
        results = [(n, None, None, None, out / "data" / f"{n}.dat") for n in names]
    else:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda n: run_one(n, out, args.seed, args.timeout_s), names))
        for name, passed, failed, _, _ in results:
            if failed or not passed:
                problems.append(f"case {name} failed")
    data = [r[4] for r in results if r[4].is_file()]
    for name, *_, path in results:
        if not path.is_file():
            problems.append(f"case {name} wrote no coverage data")
    if not data:
        return stop(record, "no coverage data")

    # ---- merge --------------------------------------------------------------
    merged = out / "merged.dat"
    command = ["verilator_coverage", "--write", str(merged), *map(str, data)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not merged.is_file():
        return stop(record, f"verilator_coverage: {result.stdout}{result.stderr}")

    # ---- report -------------------------------------------------------------
    sources = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").rglob("*.sv"))
    try:
        figures = line_figures(merged)
    except ValueError as error:
        return stop(record, str(error))
    unknown = sorted(set(figures) - set(sources))
    if unknown:
        problems.append(f"coverage of files outside the source list: {', '.join(unknown)}")
    lines, hit, total = report(figures, sources)
    origin = "data already in the work folder" if args.merge_only else f"seed {args.seed}"
    print(f"cases: {', '.join(names)} ({origin})")
    print("\n".join(lines))
    if args.uncovered:
        for source in sources:
            missed = figures.get(source, (0, 0, []))[2]
            if missed:
                print(f"{source}: {spans(missed)}")
    percent = 100.0 * hit / total if total else 0.0
    if percent < TARGET:
        problems.append(f"line coverage {percent:.1f}% is below {TARGET:.0f}%")

    # ---- run record ---------------------------------------------------------
    if record:
        try:
            uncovered = uncovered_lines(figures, sources)
        except (OSError, ValueError) as error:
            problems.append(f"uncovered lines not listed: {error}")
            uncovered = []
        if len(uncovered) != total - hit and not problems:
            problems.append(f"{len(uncovered)} uncovered lines listed, {total - hit} counted")
        commit, state = source_state()
        if args.merge_only:
            run = "merged from the data already in the work folder, commit of the data not known"
        else:
            cases = [r for r in results if r[1] is not None]
            run = (f"seed {args.seed}, {args.jobs} cases at a time, "
                   f"{sum(1 for r in cases if not r[2] and r[1])} of {len(cases)} cases passed")
        head = [f"commit     {commit} ({state})",
                f"run        {run}",
                f"cases      {', '.join(names)}",
                f"total      {total} lines, {hit} covered, {total - hit} uncovered, {percent:.1f}%"]
        verdict = [f"FAIL {problem}" for problem in problems]
        verdict.append("coverage " + ("failed" if problems else "passed"))
        write_record(record, head, lines, uncovered or ["none"], "\n".join(verdict))
        print(f"wrote {record / 'report.txt'} and {record / 'uncovered.txt'}")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"wall clock {time.monotonic() - start:.0f} s")
    print("coverage " + ("failed" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# late_host.py  Full-size readout with a late host
# ===========================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_case  # noqa: E402

ROOT = run_case.ROOT
CASE = ROOT / "tests" / "cases" / "full_scale.yaml"
WORK = run_case.BUILD / "late_host"
OUTPUT = ROOT / "runs" / "tb" / "full_scale" / "late_host.txt"

PINGS = 2
IRQ_DELAY_US = 680
LIMIT_US = 2000.0
ROW = re.compile(r"^(\d+)\s+([\d.]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+)$")


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise run_case.RunError("git %s: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout.strip()


def source_state():
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=all", "--", "rtl", "tb",
                  "flow/rtl_files.f")
    if changed:
        return commit, "with local changes to " + ", ".join(
            line[3:] for line in changed.splitlines())
    return commit, "RTL and testbench as committed"


def cut_case(folder):
    """Keep the first PINGS pings of the generated case."""
    stim = folder / "stim.txt"
    lines = stim.read_text().splitlines()
    pings = [i for i, line in enumerate(lines) if line.startswith("pings ")]
    if len(pings) != 1:
        raise run_case.RunError("stim.txt: expected one 'pings' line, found %d" % len(pings))
    lines[pings[0]] = "pings %d" % PINGS
    stim.write_text("\n".join(lines) + "\n")

    expected = folder / "expected.txt"
    lines = expected.read_text().splitlines()
    cut = [i for i, line in enumerate(lines) if line.startswith("# ping %d " % PINGS)]
    if len(cut) != 1:
        raise run_case.RunError("expected.txt: no single '# ping %d' line" % PINGS)
    expected.write_text("\n".join(lines[:cut[0]]) + "\n")


def ping_rows(lines):
    rows = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            rows[int(match.group(1))] = match.groups()
    return rows


def last_words(lines, passed, failed):
    """Worst last-word time of the testbench output, and what is wrong with it."""
    problems = []
    rows = ping_rows(lines)
    worst = None
    for ping in range(PINGS):
        row = rows.get(ping)
        if row is None:
            problems.append("no figure line for ping %d" % ping)
            continue
        try:
            last_word = float(row[5])
        except ValueError:
            problems.append("ping %d: last word '%s' is not a time" % (ping, row[5]))
            continue
        worst = last_word if worst is None else max(worst, last_word)
    if worst is not None and worst > LIMIT_US:
        problems.append("last word %.3f us after the window end, limit %.0f us"
                        % (worst, LIMIT_US))
    if failed or not passed:
        problems.append("testbench verdict %d passed, %d failed" % (passed, failed))
    problems += [line for line in lines if line.startswith("FAIL")]
    return worst, problems


def main():
    parser = argparse.ArgumentParser(description="Run full_scale with a late host and record "
                                                 "the last-word figure.")
    parser.add_argument("--timeout-s", type=float, default=5400.0, help="wall-clock limit")
    parser.add_argument("--jobs", type=int, default=3, help="build jobs")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    args = parser.parse_args()

    problems = []
    lines = []
    command = ""
    wall = 0.0
    commit, state = "unknown", "unknown"
    try:
        commit, state = source_state()
        folder = run_case.generate(CASE, WORK / "case")
        cut_case(folder)
        binary = run_case.build(jobs=args.jobs)
        extra = ["--irq-delay-us", str(IRQ_DELAY_US)]
        command = "%s --case %s +verilator+seed+1 +verilator+rand+reset+2 %s" % (
            binary.relative_to(ROOT), folder.relative_to(ROOT), " ".join(extra))
        start = time.monotonic()
        passed, failed, lines = run_case.run(binary, folder, WORK / "run.log",
                                             timeout_s=args.timeout_s, extra=extra, echo=False)
        wall = time.monotonic() - start
    except (run_case.RunError, OSError, subprocess.CalledProcessError) as error:
        problems.append(str(error))
        passed, failed = 0, 1

    worst, more = last_words(lines, passed, failed)
    problems += more

    # record
    table = [line for line in lines if line.startswith(("ping  ", "      us", "IRQ_N "))
             or ROW.match(line)]
    simulated = [line for line in lines if line.startswith("simulated ")]
    verdict = "PASS" if not problems else "FAIL"
    text = [
        "# " + "=" * 75,
        "# late_host.txt  Late-host figure, written by make tb-late-host",
        "# " + "=" * 75,
        "",
        "commit     %s (%s)" % (commit, state),
        "case       full_scale, stim.txt with pings %d, expected.txt cut before ping %d"
        % (PINGS, PINGS),
        "host       answers IRQ_N %d us late" % IRQ_DELAY_US,
        "command    %s" % command,
        "wall       %.0f s" % wall,
        "",
        *table,
        *simulated,
        "testbench  %d passed, %d failed" % (passed, failed),
        "",
        "last word after the window end, worst ping  %s us (limit %.0f us)"
        % ("%.3f" % worst if worst is not None else "-", LIMIT_US),
        *("problem    " + problem for problem in problems),
        "result     " + verdict,
    ]
    args.output.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

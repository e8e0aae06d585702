#!/usr/bin/env python3
# ===========================================================================
# run_all.py  Every unit testbench, one verdict
# ===========================================================================

import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNITS = ["link", "demod", "beam", "est", "host", "seq", "capture"]


def run(unit):
    runner = ROOT / "tests" / "unit" / unit / "run.py"
    if not runner.exists():
        return unit, 1, "runner missing", "", 0.0
    start = time.time()
    try:
        result = subprocess.run([sys.executable, str(runner)], cwd=ROOT, capture_output=True,
                                text=True, timeout=1500)
    except subprocess.TimeoutExpired:
        return unit, 1, "time-out", "", time.time() - start
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    verdict = lines[-1] if lines else "(no output)"
    return unit, result.returncode, verdict, result.stdout[-3000:] + result.stderr[-3000:], \
        time.time() - start


# The runners use separate build folders, so they run side by side.
with ThreadPoolExecutor(max_workers=len(UNITS)) as pool:
    results = list(pool.map(run, UNITS))

failed = 0
for unit, code, verdict, tail, seconds in results:
    print(f"unit {unit}: exit {code} in {seconds:.0f} s: {verdict}")
    if code != 0:
        print(tail)
        failed += 1

print(f"{len(UNITS) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)

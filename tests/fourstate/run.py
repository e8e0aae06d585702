#!/usr/bin/env python3
# ===========================================================================
# run.py  Four-state Icarus run of bf_top with planted faults
# ===========================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "fourstate"
BENCH = ROOT / "tests" / "fourstate" / "tb_fourstate.sv"
VERDICT = re.compile(r"^(\d+) checks, (\d+) failures$")

# Each fault removes the reset of one output-side flop in a copy of its file.
# The text must occur exactly once, so a fault whose line has changed fails
# the run instead of passing unplanted.
FAULTS = {
    "qspi_oe_reset": ("rtl/host/qspi_front.sv",
                      "      qspi_io_oe   <= 1'b0;\n    end else begin", "    end else begin"),
    "downlink_shifter_reset": ("rtl/seq/downlink_tx.sv",
                               "      shifter <= '0;\n      dl_d0   <= '0;", "      dl_d0   <= '0;"),
}


def rtl_files():
    lines = (ROOT / "flow" / "rtl_files.f").read_text().splitlines()
    return [line.split("#")[0].strip() for line in lines if line.split("#")[0].strip()]


def model_files():
    return sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb" / "models").glob("*.sv"))


def compile_bench(folder, sources):
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "tb_fourstate.vvp"
    command = ["iverilog", "-g2012", "-s", "tb_fourstate", "-o", str(binary), str(BENCH),
               *sources, *model_files()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"iverilog failed, see {folder / 'compile.log'}")
    return binary


def simulate(binary, folder, arguments, timeout_s):
    """Run the bench; return (verdict line found, failures, lines)."""
    command = ["vvp", "-n", str(binary), *arguments]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout_s)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\nwall-clock time-out after {timeout_s:.0f} s\n"
        code = None
    seconds = time.monotonic() - start
    (folder / "run.log").write_text(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    verdicts = [m for m in map(VERDICT.match, lines) if m]
    if code is None or not verdicts:
        return False, None, lines, seconds
    return True, int(verdicts[-1].group(2)), lines, seconds


def plant(name):
    path, old, new = FAULTS[name]
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"fault {name}: the text to replace occurs {text.count(old)} "
                           f"times in {path}")
    folder = BUILD / f"fault_{name}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    copy = folder / Path(path).name
    copy.write_text(text.replace(old, new))
    sources = [str(copy) if source == path else source for source in rtl_files()]
    return folder, sources


def main():
    parser = argparse.ArgumentParser(description="Four-state run of bf_top in Icarus.")
    parser.add_argument("--run-us", type=int, default=40, help="run after the reset sequence")
    parser.add_argument("--timeout-s", type=float, default=600.0, help="wall-clock limit per run")
    parser.add_argument("--no-faults", action="store_true", help="skip the planted faults")
    parser.add_argument("extra", nargs="*", help="further plusargs for vvp, after --")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} is not installed")
            return 1

    arguments = [f"+run_us={args.run_us}", *args.extra]
    problems = []

    # ---- design as written --------------------------------------------------
    folder = BUILD / "design"
    try:
        binary = compile_bench(folder, rtl_files())
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1
    found, failures, lines, seconds = simulate(binary, folder, arguments, args.timeout_s)
    for line in lines:
        if not line.startswith("EHXPLLL"):
            print(line)
    print(f"design: {seconds:.1f} s")
    if not found:
        problems.append("the design run ended without a verdict")
    elif failures or not any(line.startswith("PASS") for line in lines):
        problems.append(f"the design run has {failures} failures")

    # ---- planted faults -----------------------------------------------------
    if not args.no_faults:
        for name in FAULTS:
            try:
                folder, sources = plant(name)
                binary = compile_bench(folder, sources)
            except RuntimeError as error:
                problems.append(str(error))
                continue
            found, failures, lines, seconds = simulate(binary, folder, arguments,
                                                       args.timeout_s)
            first = next((line for line in lines if "FAIL" in line), "no failure")
            print(f"fault {name}: {failures} failures in {seconds:.1f} s, first: {first}")
            if not found:
                problems.append(f"fault {name}: the run ended without a verdict")
            elif not failures:
                problems.append(f"fault {name} was not caught")

    for problem in problems:
        print(f"FAIL {problem}")
    print("four-state run " + ("failed" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

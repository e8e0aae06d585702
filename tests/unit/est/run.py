#!/usr/bin/env python3
# ===========================================================================
# run.py  Build and run the est_top unit tests
# ===========================================================================
"""Usage: python3 tests/unit/est/run.py [--selftest] [--mutants] [--icarus] [TEST ...]

Every test runs once with its expected words. With --selftest each test
also runs on a bad expectation and must then fail. --mutants plants one
bug at a time in a copy of rtl/ and runs the test that must catch it.
--icarus runs the tests in the four-state simulator instead of Verilator.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))

import cases  # noqa: E402

BUILD = ROOT / "build" / "est" / "tb"
RTL = ["rtl/bf_pkg.sv", "rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv",
       "rtl/common/gray_count_sync.sv", "rtl/common/async_fifo.sv",
       "rtl/common/cdc_word.sv", "rtl/est/phase_cordic.sv", "rtl/est/acorr.sv",
       "rtl/est/result_writer.sv", "rtl/est/result_queue.sv", "rtl/est/capture_buffer.sv",
       "rtl/est/est_top.sv"]
TB = "tests/unit/est/tb_est_top.sv"
CORDIC_RTL = ["rtl/est/phase_cordic.sv"]
CORDIC_TB = "tests/unit/est/tb_phase_cordic.sv"
SIM_TIMEOUT = 120

# file, original text, planted bug, test that must fail
MUTANTS = [
    ("rtl/est/acorr.sv", "assign history_x = read_zero ? '0 : history_q;",
     "assign history_x = history_q;", "start_rule"),
    ("rtl/est/acorr.sv", "issue_leave = step >= 5'd8;", "issue_leave = step >= 5'd9;",
     "configs"),
    ("rtl/est/phase_cordic.sv", "kept_x   = lost_x | norm_x[0];", "kept_x   = 1'b0;",
     "cordic"),
    ("rtl/est/phase_cordic.sv", "shift_up   <= !big_now && small_now;",
     "shift_up   <= 1'b0;", "cordic"),
    ("rtl/est/result_writer.sv", "if (queue_room >= need) admitted", "if (1'b1) admitted",
     "drop"),
    ("rtl/est/result_writer.sv", "if (queue_in_reset) discard <= 1'b1;", "",
     "queue_reset"),
    ("rtl/est/result_writer.sv", "3'b000, 1'b1, 8'h00, ping_number", "3'b000, 1'b0, 8'h00, ping_number",
     "stream_reset"),
    ("rtl/est/result_queue.sv", "(peek_restart || commit_step > peek_ahead)",
     "(commit_step > peek_ahead)", "peek_commit"),
    ("rtl/est/result_writer.sv",
     "queue_wr_last <= count == 3'd6;\n          queue_wr_data <= aborted_word;",
     "queue_wr_last <= count == 3'd5;\n          queue_wr_data <= aborted_word;", "stream_reset"),
]


def bench_sources(rtl_root, cordic):
    rtl, tb = (CORDIC_RTL, CORDIC_TB) if cordic else (RTL, TB)
    return [str(rtl_root / f) for f in rtl] + [str(ROOT / tb)], pathlib.Path(tb).stem


def build_verilator(rtl_root, out=BUILD / "verilator", cordic=False):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    sources, top = bench_sources(rtl_root, cordic)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "--timescale", "1ps/1ps", "--top-module", top,
                    "--Mdir", str(out), "-o", "sim"] + sources,
                   check=True, stdout=subprocess.DEVNULL, cwd=ROOT)
    return [str(out / "sim")]


def build_icarus(rtl_root, out=BUILD / "icarus", cordic=False):
    out.mkdir(parents=True, exist_ok=True)
    sources, top = bench_sources(rtl_root, cordic)
    image = out / (top + ".vvp")
    subprocess.run(["iverilog", "-g2012", "-s", top, "-o", str(image)] + sources,
                   check=True, cwd=ROOT)
    return ["vvp", "-n", str(image)]


def run_case(simulator, name, bad, folder=None):
    folder = folder or BUILD / "cases" / (name + ("_bad" if bad else ""))
    cases.TESTS[name](bad).write(folder)
    plusargs = [f"+case={folder}"] + (cases.BAD_PLUSARGS.get(name, []) if bad else [])
    try:
        result = subprocess.run(simulator + plusargs, capture_output=True, text=True,
                                timeout=SIM_TIMEOUT, cwd=ROOT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "TB FAIL run time-out"
    (folder / "sim.log").write_text(output)
    verdict = [line for line in output.splitlines() if line.startswith("TB ")]
    passed = len(verdict) == 1 and verdict[0].startswith("TB PASS")
    if bad:
        missing = [m for m in cases.BAD_MESSAGES[name] if m not in output]
        if missing:
            # a bad run that failed for another reason does not count
            return True, f"failed without {missing}"
    return passed, verdict[0] if verdict else "TB FAIL no verdict (crash?)"


def check_model(bad=False):
    """The golden records against the project model (model/bfmodel)."""
    sys.path.insert(0, str(ROOT / "model"))
    try:
        from bfmodel import chain
    except ImportError as error:
        return False, f"model not importable: {error}"
    import golden
    case = cases.Case(21)
    pings = [case.ping(14, 64, 256, 64, 3), case.ping(5, 64, 256, 7, 2, extreme=True),
             case.ping(8, 4, 5, 2, 3, amplitude=3)] + [case.random_ping() for _ in range(6)]
    mismatches = 0
    for ping in pings:
        for b in range(4):
            sums = chain.autocorrelate(ping.re[b], ping.im[b], ping.cells, ping.cell_length,
                                       ping.window, ping.code_length, ping.long_lag)
            clamp = [any(ping.clamp[b][c * ping.cell_length:(c + 1) * ping.cell_length])
                     for c in range(ping.cells)]
            model = chain.cell_records(sums, clamp, b, golden.RATIOS[ping.lag_ratio])
            ratio = golden.RATIOS[(ping.lag_ratio + int(bad)) % 4]
            ours = [golden.cell_record(b, c, s, ratio)
                    for c, s in enumerate(ping.sums(b))]
            mismatches += sum(m != o for m, o in zip(model, ours)) + abs(len(model) - len(ours))
    return mismatches == 0, f"{mismatches} records differ from model/bfmodel"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--mutants", action="store_true")
    parser.add_argument("--icarus", action="store_true")
    parser.add_argument("--rtl-root", default=str(ROOT),
                        help="tree that holds rtl/, for runs on a modified copy")
    parser.add_argument("tests", nargs="*")
    args = parser.parse_args()

    names = args.tests or list(cases.TESTS)
    for name in names:
        if name not in cases.TESTS:
            parser.error(f"unknown test {name}")

    rtl_root = pathlib.Path(args.rtl_root)
    build = build_icarus if args.icarus else build_verilator
    try:
        simulator = build(rtl_root)
        cordic_simulator = build(rtl_root, BUILD / ("icarus" if args.icarus else "cordic"),
                                 cordic=True)
    except (subprocess.CalledProcessError, FileNotFoundError) as error:
        print(f"FAIL  build          {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    ok, message = check_model()
    print(f"{'PASS' if ok else 'FAIL'}  {'model':14s} {message}", flush=True)
    passed += ok
    failed += not ok
    if args.selftest:
        ok, message = check_model(bad=True)
        print(f"{'PASS' if not ok else 'FAIL'}  {'model_bad':14s} {message}", flush=True)
        passed += not ok
        failed += ok

    def bench(name):
        return cordic_simulator if name in cases.CORDIC_TESTS else simulator

    for name in names:
        ok, verdict = run_case(bench(name), name, bad=False)
        print(f"{'PASS' if ok else 'FAIL'}  {name:14s} {verdict}", flush=True)
        passed += ok
        failed += not ok
        if args.selftest:
            bad_ok, verdict = run_case(bench(name), name, bad=True)
            # the bad expectation must be rejected
            print(f"{'PASS' if not bad_ok else 'FAIL'}  {name + '_bad':14s} {verdict}",
                  flush=True)
            passed += not bad_ok
            failed += bad_ok

    if args.mutants:
        for number, (path, original, bug, test) in enumerate(MUTANTS):
            copy = BUILD / "mutants" / str(number)
            if copy.exists():
                shutil.rmtree(copy)
            shutil.copytree(ROOT / "rtl", copy / "rtl")
            target = copy / path
            text = target.read_text()
            if text.count(original) != 1:
                print(f"FAIL  mutant {number}     text not found once in {path}")
                failed += 1
                continue
            target.write_text(text.replace(original, bug))
            try:
                mutant_simulator = build_verilator(copy, copy / "verilator",
                                                   cordic=test in cases.CORDIC_TESTS)
                caught, verdict = run_case(mutant_simulator, test, False, copy / "case")
                caught = not caught
            except subprocess.CalledProcessError:
                caught, verdict = False, "build failed"
            print(f"{'PASS' if caught else 'FAIL'}  mutant {number} {test:10s} {verdict}",
                  flush=True)
            passed += caught
            failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

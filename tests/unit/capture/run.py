#!/usr/bin/env python3
# ===========================================================================
# run.py  Build and run the beam capture buffer unit tests
# ===========================================================================
"""Usage: python3 tests/unit/capture/run.py [--mutants] [TEST ...]

Every test runs once with the window words that the model's capture rule
expects, and once more with the words in the wrong order (beams 0 and 1
exchanged), which must fail. --mutants plants one bug at a time in a copy
of rtl/ and runs the test that must catch it.
"""

import argparse
import pathlib
import random
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

from bfmodel import params as P  # noqa: E402
from bfmodel.capture import WINDOW_WORDS, identity, power_on_window, store  # noqa: E402

BUILD = ROOT / "build" / "capture" / "tb"
RTL = ["rtl/bf_pkg.sv", "rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv",
       "rtl/common/cdc_word.sv", "rtl/est/capture_buffer.sv"]
TB = "tests/unit/capture/tb_capture_buffer.sv"
SIM_TIMEOUT = 300

# file, original text, planted bug, test that must fail
MUTANTS = [
    ("rtl/est/capture_buffer.sv", "assign newer    = armed_valid && armed_tag != run_tag;",
     "assign newer    = 1'b0;", "rearm"),
    ("rtl/est/capture_buffer.sv", "if (waiting && !est_seen)                  send_pending <= 1'b1;",
     "", "est_reset"),
    ("rtl/est/capture_buffer.sv", "assign abort    = state == RUNNING && |tap_reset;",
     "assign abort    = 1'b0;", "stream_reset"),
    ("rtl/est/capture_buffer.sv", "assign opens[b] = opening[b] && !lagging[b];",
     "assign opens[b] = opening[b];", "late_arm"),
    ("rtl/est/capture_buffer.sv", "if (index[b] == 10'(CAPTURE_DEPTH - 1)) closed[b] <= 1'b1;", "",
     "basic"),
    ("rtl/est/capture_buffer.sv", "else if (opening[b])    pings_begun[b] <= pings_begun[b] + 1'b1;",
     "", "late_arm"),
    ("rtl/est/capture_buffer.sv", "commit_next <= 1'b1;", "commit_next <= 1'b0;", "basic"),
    ("rtl/est/capture_buffer.sv", "assign run_words = index[0];",
     "assign run_words = 10'(CAPTURE_DEPTH);", "short"),
]


# ---------------------------------------------------------------------------
# Reference of the capture rule
# ---------------------------------------------------------------------------

class Bench:
    """Stimulus lines and expected window words of one test."""

    def __init__(self, seed, bad=False):
        self.random = random.Random(seed)
        self.bad = bad
        self.stim = []
        self.expected = []
        self.window = power_on_window()
        self.unknown = set()
        self.armed = False
        self.done = False
        self.identity = (0, 0)
        self.number = 0

    def arm(self):
        self.stim.append("arm")
        self.armed = True
        self.done = False

    def ping(self, length, arm_at=-1, abort_at=-1, reset_at=-1, reads=False, skew=0,
             follow=False, hold=False):
        """One ping of random beam outputs with an optional event at a sample of beam 0.

        skew delays the stream of beam 3 by that many clk_est cycles. With
        follow the next ping streams right behind this one, and with hold
        beam 3 takes the trailer of this ping only after beam 0 has taken
        the first header word of the next.
        """
        outputs = [[self.random.randrange(-32768, 32768) for _ in range(length)]
                   for _ in range(2 * P.BEAMS)]
        clamps = [self.random.randrange(16) for _ in range(length)]
        commit = self.random.randrange(1 << 32)
        self.stim.append("ping %d %d %d %d %d %d %d %x %d %d"
                         % (self.number, length, arm_at, abort_at, reset_at, int(reads), skew,
                            commit, int(follow), int(hold)))
        number = self.number
        beams = [(outputs[2 * b], outputs[2 * b + 1]) for b in range(P.BEAMS)]
        for i in range(length):
            words = store(power_on_window(), [([b[0][i]], [b[1][i]]) for b in beams])
            self.stim.append(" ".join("%08x" % words[P.CAPTURE_DEPTH * b]
                                      for b in range(P.BEAMS)) + " %x" % clamps[i])
        self.number += 1

        captured = self.armed
        if abort_at >= 0 or reset_at >= 0:
            # A cut ping leaves any prefix of its outputs, and the capture
            # waits for the next whole ping.
            if captured:
                for b in range(P.BEAMS):
                    self.unknown.update(P.CAPTURE_DEPTH * b + i
                                        for i in range(min(length, P.CAPTURE_DEPTH)))
            return
        if arm_at >= 0 and not captured:
            # armed after the header, so this ping is not taken
            self.armed = True
            return
        if captured:
            self.window = store(self.window, beams)
            for b in range(P.BEAMS):
                self.unknown.difference_update(P.CAPTURE_DEPTH * b + i
                                               for i in range(min(length, P.CAPTURE_DEPTH)))
            if arm_at >= 0:
                # armed again during the capture, which completes unreported
                return
            self.armed = False
            self.done = True
            self.identity = identity(number, commit, length)

    def reset_est(self, arm=False):
        self.stim.append("reset_est %d" % int(arm))
        if arm:
            self.armed = True
            self.done = False

    def check_done(self):
        self.stim.append("done %d %x %x" % ((int(self.done),) + self.identity))

    def check(self, label):
        self.stim.append("check " + label)
        words = list(self.window)
        if self.bad:
            depth = P.CAPTURE_DEPTH
            words[:depth], words[depth:2 * depth] = words[depth:2 * depth], words[:depth]
        for address in range(WINDOW_WORDS):
            self.expected.append("x" if address in self.unknown else "%08x" % words[address])

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stim.txt").write_text("\n".join(self.stim) + "\n")
        (folder / "expected.txt").write_text("\n".join(self.expected) + "\n")


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

def test_basic(bench):
    bench.check("power-on")
    bench.arm()
    bench.check_done()
    bench.ping(600, reads=True)
    bench.check_done()
    bench.check("ping 0 captured")
    bench.ping(600)
    bench.check_done()
    bench.check("ping 1 not armed")


def test_short(bench):
    bench.arm()
    bench.ping(600)
    bench.check_done()
    bench.arm()
    bench.check_done()
    bench.ping(100, reads=True)
    bench.check_done()
    bench.check("N = 100 over N = 600")


def test_rearm(bench):
    bench.arm()
    bench.ping(300, arm_at=50)
    bench.check_done()
    bench.check("capture completed after the new arming")
    bench.ping(200)
    bench.check_done()
    bench.check("next ping captured")


def test_late_arm(bench):
    # beam 3 is late, so its header comes after the arming
    bench.ping(200, arm_at=5, skew=400)
    bench.check_done()
    bench.check("armed inside a ping")
    bench.ping(250)
    bench.check_done()
    bench.check("next ping captured")


def test_stream_reset(bench):
    bench.arm()
    bench.ping(400, abort_at=100)
    bench.check_done()
    bench.ping(400)
    bench.check_done()
    bench.check("ping after the stream reset")


def test_est_reset(bench):
    bench.arm()
    bench.ping(300, reset_at=80)
    bench.check_done()
    bench.ping(250)
    bench.check_done()
    bench.check("ping after the clk_est reset")


def test_reset_after_done(bench):
    bench.arm()
    bench.ping(520)
    bench.check_done()
    bench.reset_est()
    bench.check_done()
    bench.check("clk_est reset after done")
    bench.reset_est(arm=True)
    bench.check_done()
    bench.ping(64)
    bench.check_done()
    bench.check("armed during a clk_est reset")


def test_lost_trailer(bench):
    # p's trailer and q's header back to back, beam 3 still before p's trailer
    bench.ping(300, arm_at=50, follow=True, hold=True)
    bench.ping(200)
    bench.check_done()
    bench.check("ping after a lost trailer")
    bench.arm()
    bench.ping(600, follow=True, hold=True)
    bench.ping(100)
    bench.check_done()
    bench.check("armed before back-to-back pings")


TESTS = {
    "basic": test_basic,
    "short": test_short,
    "rearm": test_rearm,
    "late_arm": test_late_arm,
    "stream_reset": test_stream_reset,
    "est_reset": test_est_reset,
    "reset_after_done": test_reset_after_done,
    "lost_trailer": test_lost_trailer,
}


# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

def build(rtl_root, out):
    out.mkdir(parents=True, exist_ok=True)
    image = out / "tb_capture_buffer.vvp"
    sources = [str(rtl_root / f) for f in RTL] + [str(ROOT / TB)]
    subprocess.run(["iverilog", "-g2012", "-s", "tb_capture_buffer", "-o", str(image)] + sources,
                   check=True, cwd=ROOT)
    return ["vvp", "-n", str(image)]


def run_test(simulator, name, bad, folder):
    bench = Bench(seed=sorted(TESTS).index(name) + 1, bad=bad)
    TESTS[name](bench)
    bench.write(folder)
    try:
        result = subprocess.run(simulator + [f"+case={folder}"], capture_output=True, text=True,
                                timeout=SIM_TIMEOUT, cwd=ROOT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "TB FAIL run time-out"
    (folder / "sim.log").write_text(output)
    verdict = [line for line in output.splitlines() if line.startswith("TB ")]
    passed = len(verdict) == 1 and verdict[0].startswith("TB PASS")
    if bad and not passed and "reads" not in output:
        # a bad run that failed for another reason does not count
        return True, "failed without a word mismatch"
    return passed, verdict[0] if verdict else "TB FAIL no verdict (crash?)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", action="store_true")
    parser.add_argument("tests", nargs="*")
    args = parser.parse_args()

    names = args.tests or list(TESTS)
    for name in names:
        if name not in TESTS:
            parser.error(f"unknown test {name}")

    try:
        simulator = build(ROOT, BUILD / "icarus")
    except (subprocess.CalledProcessError, FileNotFoundError) as error:
        print(f"FAIL  build              {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for name in names:
        ok, verdict = run_test(simulator, name, False, BUILD / "cases" / name)
        print(f"{'PASS' if ok else 'FAIL'}  {name:20s} {verdict}", flush=True)
        passed += ok
        failed += not ok
        bad_ok, verdict = run_test(simulator, name, True, BUILD / "cases" / (name + "_bad"))
        print(f"{'PASS' if not bad_ok else 'FAIL'}  {name + '_bad':20s} {verdict}", flush=True)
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
                print(f"FAIL  mutant {number}          text not found once in {path}")
                failed += 1
                continue
            target.write_text(text.replace(original, bug))
            try:
                mutant_simulator = build(copy, copy / "icarus")
                caught, verdict = run_test(mutant_simulator, test, False, copy / "case")
                caught = not caught
            except subprocess.CalledProcessError:
                caught, verdict = False, "build failed"
            print(f"{'PASS' if caught else 'FAIL'}  mutant {number} {test:11s} {verdict}",
                  flush=True)
            passed += caught
            failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

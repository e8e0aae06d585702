#!/usr/bin/env python3
# ===========================================================================
# run.py  Link receiver and dropout tracker unit tests
# ===========================================================================

import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "link" / "unit"
TIMEOUT = 1200

COMMON = [ROOT / "rtl" / "bf_pkg.sv"] + sorted((ROOT / "rtl" / "common").glob("*.sv"))

LINK_RX = [ROOT / "rtl/link/link_lane.sv", ROOT / "rtl/link/link_rx.sv",
           HERE / "models/delayf.sv", HERE / "models/iddrx1f.sv", HERE / "tb_link_rx.sv"]

# The narrow build shrinks the card counters to 3 and 1 bits, so that a
# short run drives them past their maximum.
NARROW = ["-Ptb_link_rx.CHECK_ERROR_WIDTH=3", "-Ptb_link_rx.LOCK_LOSS_WIDTH=1"]

# Planted fault: the counters of link_rx.sv wrap again
WRAP_FAULTS = [
    ("if (locked && !pair_ok && lock_losses != '1)", "if (locked && !pair_ok)"),
    ("check_errors <= check_sum[CHECK_ERROR_WIDTH] ? '1 : check_sum[CHECK_ERROR_WIDTH-1:0];",
     "check_errors <= check_sum[CHECK_ERROR_WIDTH-1:0];"),
]

# Planted faults in the index rule of a locked lane in link_lane.sv: every
# good check takes its seq, and only the expected seq is taken
SEQ_RULE = "assign seq_taken = check_ok && (seq_matches || seq_continues);"
SEQ_FAULTS = {
    "tb_link_rx_seq_any": (SEQ_RULE, "assign seq_taken = check_ok;"),
    "tb_link_rx_seq_expected": (SEQ_RULE, "assign seq_taken = check_ok && seq_matches;"),
}

# The dropped-ping field of CARD_COUNTERS is counted in bf_top, so its bench
# takes the whole design with the primitive models of the top-level testbench.
DESIGN = [ROOT / line.split("#")[0].strip()
          for line in (ROOT / "flow" / "rtl_files.f").read_text().splitlines()
          if line.split("#")[0].strip()]
# The bench comes first, so its timescale also covers the design files.
DROPPED = [HERE / "tb_dropped_pings.sv"] + DESIGN + sorted((ROOT / "tb" / "models").glob("*.sv"))

# Planted fault: the dropped-ping field of bf_top.sv wraps again
DROPPED_WRAP = ("else if (trailer_valid && trailer_data[16 + k] && dropped_pings[k] != 8'hFF)",
                "else if (trailer_valid && trailer_data[16 + k])")

# bench: (top module, sources, compile options)
BENCHES = {
    "tb_link_rx": ("tb_link_rx", LINK_RX, []),
    "tb_link_rx_narrow": ("tb_link_rx", LINK_RX, NARROW),
    "tb_link_rx_wrap": ("tb_link_rx", LINK_RX, NARROW),
    "tb_link_rx_wrap_full": ("tb_link_rx", LINK_RX, []),
    "tb_link_rx_seq_any": ("tb_link_rx", LINK_RX, []),
    "tb_link_rx_seq_expected": ("tb_link_rx", LINK_RX, []),
    "tb_drop_tracker": ("tb_drop_tracker", [ROOT / "rtl/link/drop_tracker.sv", HERE / "tb_drop_tracker.sv"],
                        []),
    "tb_dropped_pings": ("tb_dropped_pings", DROPPED, []),
    "tb_dropped_pings_wrap": ("tb_dropped_pings", DROPPED, []),
}

# (bench, plusargs, must pass)
RUNS = [
    ("tb_link_rx", ["+seed=1"], True),
    ("tb_link_rx", ["+seed=2"], True),
    ("tb_link_rx", ["+seed=3", "+saturate"], True),
    ("tb_link_rx", ["+seed=1", "+mutant=1"], False),
    ("tb_link_rx", ["+seed=1", "+mutant=2"], False),
    ("tb_link_rx_narrow", ["+seed=1", "+saturate"], True),
    ("tb_link_rx_wrap", ["+seed=1", "+saturate"], False),
    ("tb_link_rx", ["+seed=1", "+saturate_full"], True),
    ("tb_link_rx_wrap_full", ["+seed=1", "+saturate_full"], False),
    ("tb_link_rx", ["+seed=1", "+skip"], True),
    ("tb_link_rx", ["+seed=2", "+skip"], True),
    ("tb_link_rx_seq_any", ["+seed=1"], False),
    ("tb_link_rx_seq_expected", ["+seed=1"], False),
    ("tb_drop_tracker", ["+seed=1"], True),
    ("tb_drop_tracker", ["+seed=2"], True),
    ("tb_drop_tracker", ["+seed=1", "+mutant=1"], False),
    ("tb_drop_tracker", ["+seed=1", "+mutant=2"], False),
    ("tb_drop_tracker", ["+seed=1", "+mutant=3"], False),
    ("tb_dropped_pings", [], True),
    ("tb_dropped_pings_wrap", [], False),
]


def wrapping_link_rx():
    """A copy of link_rx.sv with the saturation taken out, or None."""
    text = (ROOT / "rtl/link/link_rx.sv").read_text()
    for original, faulty in WRAP_FAULTS:
        if text.count(original) != 1:
            print(f"line to mutate not found: {original}")
            return None
        text = text.replace(original, faulty)
    path = BUILD / "wrap" / "link_rx.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def faulty_link_lane(bench):
    """A copy of link_lane.sv with a planted index rule, or None."""
    original, faulty = SEQ_FAULTS[bench]
    text = (ROOT / "rtl/link/link_lane.sv").read_text()
    if text.count(original) != 1:
        print(f"line to mutate not found: {original}")
        return None
    path = BUILD / bench / "link_lane.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(original, faulty))
    return path


def wrapping_bf_top():
    """A copy of bf_top.sv whose dropped-ping field wraps, or None."""
    text = (ROOT / "rtl/top/bf_top.sv").read_text()
    if text.count(DROPPED_WRAP[0]) != 1:
        print(f"line to mutate not found: {DROPPED_WRAP[0]}")
        return None
    path = BUILD / "wrap" / "bf_top.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(*DROPPED_WRAP))
    return path


def build(bench):
    BUILD.mkdir(parents=True, exist_ok=True)
    top, sources, options = BENCHES[bench]
    common = [] if top == "tb_dropped_pings" else COMMON
    if bench == "tb_dropped_pings_wrap":
        faulty = wrapping_bf_top()
        if faulty is None:
            return None
        sources = [faulty if f.name == "bf_top.sv" else f for f in sources]
    if bench in ("tb_link_rx_wrap", "tb_link_rx_wrap_full"):
        faulty = wrapping_link_rx()
        if faulty is None:
            return None
        sources = [faulty if f.name == "link_rx.sv" else f for f in sources]
    if bench in SEQ_FAULTS:
        faulty = faulty_link_lane(bench)
        if faulty is None:
            return None
        sources = [faulty if f.name == "link_lane.sv" else f for f in sources]
    out = BUILD / f"{bench}.vvp"
    cmd = ["iverilog", "-g2012", "-s", top, "-o", str(out)] + options + [str(f) for f in common + sources]
    result = subprocess.run(cmd, capture_output=True, text=True)
    errors = [l for l in result.stderr.splitlines() if "sorry: constant selects" not in l]
    if result.returncode != 0:
        print("\n".join(errors))
        return None
    return out


def run(vvp, args, folder=BUILD):
    """Outcome of one run: "pass", "fail" (a check failed) or what else went wrong."""
    try:
        result = subprocess.run(["vvp", "-n", str(vvp)] + args, capture_output=True, text=True,
                                timeout=TIMEOUT, cwd=folder)
    except subprocess.TimeoutExpired:
        return "time-out", ""
    lines = result.stdout.splitlines()
    text = "\n".join(lines[-8:])
    if result.returncode != 0:
        return "crash", text
    if any(l.startswith("FAIL") and "time-out" in l for l in lines):
        return "time-out", text
    if any(l.startswith("FAIL") for l in lines):
        return "fail", text
    if any(l.startswith("PASS ") for l in lines):
        return "pass", text
    return "no verdict", text


def main():
    only = sys.argv[1:]
    selected = [item for item in RUNS if not only or item[0] in only]
    images = {bench: build(bench) for bench in dict.fromkeys(item[0] for item in selected)}

    def outcome_of(item):
        bench, args, _ = item
        if images[bench] is None:
            return "build failed", ""
        # bf_top reads its tables by paths from the repository root
        return run(images[bench], args, ROOT if bench.startswith("tb_dropped_pings") else BUILD)

    # two runs at a time
    with ThreadPoolExecutor(max_workers=2) as pool:
        outcomes = list(pool.map(outcome_of, selected))

    passed = failed = 0
    for (bench, args, must_pass), (outcome, text) in zip(selected, outcomes):
        name = " ".join([bench] + args)
        want = "pass" if must_pass else "fail"
        good = outcome == want
        print(f"{'ok' if good else 'FAILED':6s} {name}: {outcome}, expected {want}")
        if not good or not must_pass:
            print("    " + "\n    ".join(text.splitlines()[-4:]))
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# run.py  Sequencer unit test and its planted faults
# ===========================================================================

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "host" / "seq"
TESTBENCH = "tests/unit/seq/tb_seq_top.sv"
SOURCES = [
    "rtl/bf_pkg.sv",
    "rtl/host/host_pkg.sv",
    "rtl/common/sync_bit.sv",
    "rtl/seq/sequencer.sv",
    "rtl/seq/downlink_tx.sv",
    "rtl/seq/seq_top.sv",
]
TIME_LIMIT = 1200

build_root = BUILD

# Each fault replaces one exact line fragment, which must occur once.
FAULTS = [
    ("crc_polynomial", "rtl/seq/downlink_tx.sv",
     "? CRC_POLY : 8'h00", "? 8'h31 : 8'h00"),
    ("frame_index", "rtl/seq/sequencer.sv",
     "assign frame_index     = n + 32'd2;", "assign frame_index     = n + 32'd1;"),
    ("code_wrap", "rtl/seq/sequencer.sv",
     "== cur_code_length - 7'd1)", "== cur_code_length)"),
    ("window_edge", "rtl/seq/sequencer.sv",
     "frame_offset >= frame_rx_start;", "frame_offset > frame_rx_start;"),
    ("next_start", "rtl/seq/sequencer.sv",
     "32'(ready ? next_period : cur_period);", "32'(ready ? next_period : cur_period) + 32'd1;"),
    ("old_period", "rtl/seq/sequencer.sv",
     "32'(ready ? next_period : cur_period);", "32'(cur_period);"),
    ("late_boundary", "rtl/seq/sequencer.sv",
     "assign late_now         = $signed(start_distance) <= $signed(30'(CUTOFF));",
     "assign late_now         = $signed(start_distance) < $signed(30'(CUTOFF));"),
    ("downlink_in_reset", "rtl/seq/downlink_tx.sv",
     "if (frame_load) shifter <= hold ? '0 : frame;", "if (frame_load) shifter <= frame;"),
    ("downlink_cut", "rtl/seq/downlink_tx.sv",
     "always_ff @(posedge clk_dl or posedge rst_timebase)\n    if (rst_timebase) begin\n"
     "      shifter",
     "always_ff @(posedge clk_dl or posedge rst_timebase or posedge rst_dl)\n"
     "    if (rst_timebase || rst_dl) begin\n      shifter"),
    ("unreset_output", "rtl/seq/sequencer.sv",
     "      cfg_req          <= 1'b0;\n", "\n"),
    ("cutoff_distance", "rtl/seq/sequencer.sv",
     "30'(CUTOFF), 2'b00};", "30'(CUTOFF - 1), 2'b00};"),
    ("sent_ping_skipped", "rtl/seq/sequencer.sv",
     "  always_ff @(posedge clk_dl or posedge rst_timebase)\n    if (rst_timebase) begin\n"
     "      ready ",
     "  always_ff @(posedge clk_dl or posedge rst_timebase or posedge rst_dl)\n"
     "    if (rst_timebase || rst_dl) begin\n      ready "),
    ("no_start_guard", "rtl/seq/sequencer.sv",
     "assign start_early    = start_distance[29:16] == '0 &&", "assign start_early    = 1'b0 &&"),
    ("no_restart_guard", "rtl/seq/sequencer.sv",
     "assign restart_early  = restart_ahead[29:16] == '0 &&", "assign restart_early  = 1'b0 &&"),
    ("clear_step", "rtl/seq/sequencer.sv",
     "n[1:0] == 2'b11 && clear_left != '0", "n[1:0] == 2'b00 && clear_left != '0"),
    ("descriptor_tag", "rtl/seq/sequencer.sv",
     "{answer.tag, answer.bank,", "{answer.bank, answer.tag,"),
    ("spacing_reset", "rtl/seq/sequencer.sv",
     "      if (ping_begins)\n        clear_left <= clear_left_now;\n",
     "      if (rst_dl)\n        clear_left <= '0;\n"
     "      else if (ping_begins)\n        clear_left <= clear_left_now;\n"),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def simulate(name, replace=None):
    """Compile and run one variant; returns ("pass" | "fail" | "broken", text).

    "fail" means the testbench ran to its summary line and reported an
    error. Anything else that is not a clean pass is "broken".
    """
    work = build_root / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = []
    for source in SOURCES:
        path = ROOT / source
        if replace and replace[0] == source:
            text = path.read_text()
            if text.count(replace[1]) != 1:
                return "broken", f"fault text not found once in {source}"
            path = work / pathlib.Path(source).name
            path.write_text(text.replace(replace[1], replace[2]))
        files.append(str(path))
    files.append(str(ROOT / TESTBENCH))

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return "broken", f"{tool} not found"
    binary = work / "tb.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary)] + files,
                           capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return "broken", "compile failed, see " + str(work / "build.log")
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=TIME_LIMIT, cwd=work)
    except subprocess.TimeoutExpired:
        return "broken", f"no result within {TIME_LIMIT} s"
    log = result.stdout + result.stderr
    (work / "sim.log").write_text(log)
    lines = [line.strip() for line in log.splitlines()]
    totals = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if result.returncode != 0 or len(totals) != 1:
        return "broken", "simulation ended without one summary line, see " + str(work / "sim.log")
    passed, failed = int(totals[0].group(1)), int(totals[0].group(2))
    errors = [line for line in lines if line.startswith(("ERROR", "FAIL"))]
    text = totals[0].group(0)
    if errors:
        text += "; first: " + errors[0]
    if failed == 0 and passed > 0 and not errors:
        return "pass", text
    return "fail", text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-j", "--jobs", type=int, default=2)
    parser.add_argument("--quick", action="store_true", help="skip the planted faults")
    parser.add_argument("--build", type=pathlib.Path, default=BUILD, help="work folder")
    args = parser.parse_args()

    global build_root
    build_root = args.build.resolve()

    outcome, text = simulate("reference")
    print(f"testbench on the design: {outcome}, {text}")
    results = [("testbench", outcome == "pass")]

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {name: pool.submit(simulate, "fault_" + name, (path, old, new))
                for name, path, old, new in ([] if args.quick else FAULTS)}
        for name, run in runs.items():
            outcome, text = run.result()
            caught = outcome == "fail"
            print(f"fault {name}: {'caught' if caught else 'NOT CAUGHT'} ({text})")
            results.append((name, caught))

    failed = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# run.py  Host port unit test and its planted faults
# ===========================================================================

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "host" / "host"
TESTBENCH = "tests/unit/host/tb_host_top.sv"
SOURCES = [
    "rtl/bf_pkg.sv",
    "rtl/host/host_pkg.sv",
    "rtl/common/sync_bit.sv",
    "rtl/host/qspi_front.sv",
    "rtl/host/prefetch_fifo.sv",
    "rtl/host/host_port.sv",
    "rtl/host/reg_bank.sv",
    "rtl/host/host_top.sv",
]
TIME_LIMIT = 1200

# PINGS_DROPPED is counted in the read side of the result queue
DROPPED_TESTBENCH = "tests/unit/host/tb_pings_dropped.sv"
DROPPED_SOURCES = [
    "rtl/bf_pkg.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/gray_count_sync.sv",
    "rtl/est/result_queue.sv",
]
DROPPED_FAULTS = [
    ("dropped_wraps", "rtl/est/result_queue.sv",
     "else if (dropped_total >= pings_dropped)  pings_dropped <= dropped_total;\n"
     "    else                                      pings_dropped <= '1;",
     "else                                      pings_dropped <= dropped_total;"),
]

build_root = BUILD

# Each fault replaces one exact line fragment, which must occur once.
FAULTS = [
    ("count_every_word", "rtl/host/qspi_front.sv",
     "if (word_start && word_counted) begin", "if (word_start) begin"),
    ("cs_n_with_count", "rtl/host/host_port.sv",
     "sync_bit #(.STAGES(3)) cs_sync", "sync_bit #(.STAGES(2)) cs_sync"),
    ("status_edge", "rtl/host/qspi_front.sv",
     "if (step == 5'd15) begin", "if (step == 5'd14) begin"),
    ("no_peek_restart", "rtl/host/host_port.sv",
     "restart_pending <= 1'b1;", "restart_pending <= 1'b0;"),
    ("short_restart_settle", "rtl/host/reg_bank.sv",
     "settle <= 2'(PEEK_SETTLE - 1);", "settle <= 2'(PEEK_SETTLE - 2);"),
    ("first_bank", "rtl/host/reg_bank.sv",
     "inactive_bank      <= 1'b1;", "inactive_bank      <= 1'b0;"),
    ("commit_while_busy", "rtl/host/reg_bank.sv",
     "commit_write && (commit_busy || cfg_req)", "commit_write && cfg_req"),
    ("blanking_limit", "rtl/host/reg_bank.sv",
     "snap_blanking >= 12'(BLANKING_MIN)", "snap_blanking >= 12'd0"),
    ("no_delivered_log", "rtl/host/host_port.sv",
     "assign logs_pending = logged != delivered - delivered_base;",
     "assign logs_pending = 1'b0;"),
    ("stray_not_logged", "rtl/host/host_port.sv",
     "if (stray_event) stray_pending <= 1'b1;", "if (stray_event) stray_pending <= 1'b0;"),
    ("unreset_output", "rtl/host/host_port.sv",
     "      peek_restart    <= 1'b0;\n", "\n"),
    ("log_ahead", "rtl/host/reg_bank.sv",
     "assign log_error = !bus_ahead &&", "assign log_error = 1'b1 &&"),
    ("no_cutoff_hold", "rtl/host/reg_bank.sv",
     "cutoff_held        <= (cfg_req || cutoff_held) && dp_in_reset && !dl_in_reset;",
     "cutoff_held        <= 1'b0;"),
    ("hold_over_dl_reset", "rtl/host/reg_bank.sv",
     "cutoff_held) && dp_in_reset && !dl_in_reset;", "cutoff_held) && dp_in_reset;"),
    ("repeat_applied", "rtl/host/reg_bank.sv",
     "if (!cutoff_busy) answer <= take_snapshot", "answer <= take_snapshot"),
    ("any_tag_closes", "rtl/host/reg_bank.sv",
     "(apply_done && apply_tag == answer.tag)", "apply_done"),
    ("timer_kept", "rtl/host/reg_bank.sv",
     "        apply_timer    <= '0;\n", "        if (!cutoff_busy) apply_timer <= '0;\n"),
    ("bank_reset_by_dp", "rtl/host/reg_bank.sv",
     "if (dp_in_reset) begin\n        eligible      <= 1'b0;",
     "if (dp_in_reset) begin\n        inactive_bank <= 1'b1;\n        eligible      <= 1'b0;"),
    ("weight_bank", "rtl/host/reg_bank.sv",
     "wgt_wr_bank    <= inactive_bank;", "wgt_wr_bank    <= 1'b0;"),
    ("answer_bank", "rtl/host/reg_bank.sv",
     "snapshot_cfg.bank        = inactive_bank;", "snapshot_cfg.bank        = 1'b1;"),
    ("drop_toggle_edge", "rtl/host/reg_bank.sv",
     "|(card_drop_toggle ^ drop_toggle_last);", "|(card_drop_toggle & ~drop_toggle_last);"),
    ("capture_data", "rtl/host/reg_bank.sv",
     "bus_rdata  <= access_capture ? capture_data :", "bus_rdata  <= 1'b0 ? capture_data :"),
    ("capture_arm_bit", "rtl/host/reg_bank.sv",
     "capture_arm <= bus_wdata[1];", "capture_arm <= bus_wdata[0];"),
    ("capture_ping_value", "rtl/host/reg_bank.sv",
     "reg_value     = capture_ping;", "reg_value     = capture_commit;"),
    ("accept_high_0", "rtl/host/qspi_front.sv",
     "command == CMD_READ || command == CMD_WRITE;",
     "command == CMD_READ || command[7:4] == CMD_WRITE[7:4];"),
    ("stray_write_counted", "rtl/host/qspi_front.sv",
     "if (qspi_io_in != CMD_WRITE[3:0])", "if (qspi_io_in != CMD_READ[3:0])"),
    ("accept_low_b", "rtl/host/qspi_front.sv",
     "assign command_known = command == CMD_READ",
     "assign command_known = command[3:0] == CMD_READ[3:0]"),
    ("stray_e2_uncounted", "rtl/host/qspi_front.sv",
     "if (qspi_io_in != CMD_READ[3:0])", "if (qspi_io_in == 4'hF)"),
    ("stray_0b_uncounted", "rtl/host/qspi_front.sv",
     "if (qspi_io_in != CMD_WRITE[3:0])", "if (qspi_io_in == 4'hF)"),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def simulate(name, replace=None, sources=SOURCES, testbench=TESTBENCH):
    """Compile and run one variant; returns ("pass" | "fail" | "broken", text).

    "fail" means the testbench ran to its summary line and reported an
    error. Anything else that is not a clean pass is "broken".
    """
    work = build_root / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = []
    for source in sources:
        path = ROOT / source
        if replace and replace[0] == source:
            text = path.read_text()
            if text.count(replace[1]) != 1:
                return "broken", f"fault text not found once in {source}"
            path = work / pathlib.Path(source).name
            path.write_text(text.replace(replace[1], replace[2]))
        files.append(str(path))
    files.append(str(ROOT / testbench))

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
    outcome, text = simulate("dropped", sources=DROPPED_SOURCES, testbench=DROPPED_TESTBENCH)
    print(f"PINGS_DROPPED testbench on the design: {outcome}, {text}")
    results.append(("pings dropped", outcome == "pass"))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {name: pool.submit(simulate, "fault_" + name, (path, old, new))
                for name, path, old, new in ([] if args.quick else FAULTS)}
        for name, path, old, new in ([] if args.quick else DROPPED_FAULTS):
            runs[name] = pool.submit(simulate, "fault_" + name, (path, old, new),
                                     DROPPED_SOURCES, DROPPED_TESTBENCH)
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

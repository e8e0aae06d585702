# ===========================================================================
# test_top.py  Top-level testbench cases and harness self-checks
# ===========================================================================

import hashlib
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_case  # noqa: E402

ROOT = run_case.ROOT
CASES = ROOT / "tests" / "cases"
WORK = run_case.BUILD / "pytest"

# Cases of every CI run, and the reset cases of which CI takes two per
# source content. TB_CASES=all runs every case file, or a comma list of case
# names runs those. TB_RESET_KEY=KEY repeats the reset choice of the run
# whose summary line printed KEY.
CI_CASES = ["short_pings", "card_crc_dropout", "commit_mid_ping", "capture", "card_drift",
            "card_absent", "host_stall", "irq_thresholds", "echo_full_scale", "lag_ratio_steps",
            "card_lane_unlock", "card_drop_after_window", "card_clock_repeat", "card_seq_jump",
            "card_seq_repeat", "card_idle_slot", "card_dropout_irq", "downlink_reset_cut"]
RESET_CASES = sorted(p.stem for p in CASES.glob("reset_*.yaml"))
RESETS_PER_RUN = 2
JOBS = int(os.environ.get("TB_JOBS", "3"))


def reset_key():
    """SHA-256 of the design, testbench and case files, unless TB_RESET_KEY is set.

    A rerun of the same checkout takes the same reset cases, and any change
    to the RTL, the testbench or a case file can move the choice.
    """
    override = os.environ.get("TB_RESET_KEY", "").strip()
    if override:
        return override
    files = run_case.source_files() + sorted(CASES.glob("*.yaml"))
    if ROOT / "rtl" / "top" / "bf_top.sv" not in files:
        raise RuntimeError("reset rotation: rtl/top/bf_top.sv not found under %s" % ROOT)
    digest = hashlib.sha256()
    for path in files:
        digest.update(str(path.relative_to(ROOT)).encode() + b"\0")
        digest.update(path.read_bytes())
    return digest.hexdigest()


def rotated_resets(key):
    first = int(hashlib.sha256(key.encode()).hexdigest(), 16) % len(RESET_CASES)
    return [RESET_CASES[(first + k * 3) % len(RESET_CASES)] for k in range(RESETS_PER_RUN)]

# Full-length cases run only with TB_FULL=1 (make tb-full), never with
# TB_CASES=all, because each takes about an hour.
FULL_CASES = ["full_scale"]
FULL_TIMEOUT_S = 7200


def selected_cases():
    choice = os.environ.get("TB_CASES", "")
    if choice == "all":
        return sorted(p.stem for p in CASES.glob("*.yaml") if p.stem not in FULL_CASES)
    if choice:
        return [name.strip() for name in choice.split(",") if name.strip()]
    return CI_CASES + rotated_resets(reset_key())


@pytest.fixture(scope="session")
def binary():
    try:
        return run_case.build()
    except run_case.RunError as error:
        pytest.fail(str(error))


@pytest.fixture(scope="session")
def short_case():
    return run_case.generate(CASES / "short_pings.yaml", WORK / "short_pings")


@pytest.fixture(scope="session")
def reset_case():
    """Reset case folders, generated once."""
    made = {}

    def make(name):
        if name not in made:
            made[name] = run_case.generate(CASES / f"{name}.yaml", WORK / f"{name}_base")
        return made[name]

    return make


# Checks on damaged reset cases run a simulation up to the reset each, so
# they run with TB_CASES=all only.
full_only = pytest.mark.skipif(os.environ.get("TB_CASES", "") != "all",
                               reason="runs with TB_CASES=all")


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def test_cases_exist():
    missing = [name for name in selected_cases() if not (CASES / f"{name}.yaml").is_file()]
    assert selected_cases() and not missing, f"case files missing: {missing}"


def simulated_span(folder):
    """Card samples that a generated case covers, to start long runs first."""
    values = {}
    for line in (folder / "stim.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("n0", "count"):
            values[words[0]] = int(words[1])
    return values.get("n0", 0) + values.get("count", 0)


@pytest.fixture(scope="session")
def case_results(binary):
    """Every selected case run once, up to TB_JOBS at a time, longest first."""
    folders = {}
    results = {}
    for name in selected_cases():
        path = CASES / f"{name}.yaml"
        if not path.is_file():
            continue
        try:
            folders[name] = run_case.generate(path, WORK / name)
        except run_case.RunError as error:
            results[name] = (0, 1, ["FAIL " + str(error)])

    def one(name):
        return name, run_case.run(binary, folders[name], run_case.BUILD / "logs" / f"{name}.log",
                                  echo=False)

    order = sorted(folders, key=lambda name: -simulated_span(folders[name]))
    with ThreadPoolExecutor(max_workers=max(1, JOBS)) as pool:
        for name, result in pool.map(one, order):
            results[name] = result
    return results


@pytest.mark.parametrize("name", selected_cases())
def test_case(name, case_results):
    passed, failed, lines = case_results[name]
    failures = [line for line in lines if "FAIL" in line]
    assert failed == 0 and passed > 0, "\n".join(failures + lines[-3:])


@pytest.mark.skipif(os.environ.get("TB_FULL", "") != "1", reason="runs with TB_FULL=1")
@pytest.mark.parametrize("name", FULL_CASES)
def test_full_case(name, binary):
    passed, failed, lines = run_case.run_case(CASES / f"{name}.yaml", WORK / name,
                                              timeout_s=FULL_TIMEOUT_S, extra=["--rates"],
                                              echo=False)
    # kept for the run record, since pytest shows nothing of a passing case
    (WORK / name / "output.txt").write_text("\n".join(lines) + "\n")
    failures = [line for line in lines if "FAIL" in line]
    rates = [line for line in lines if line.startswith("rates:")]
    assert len(rates) == 9, "rate report missing:\n" + "\n".join(lines[-12:])
    assert failed == 0 and passed > 0, "\n".join(failures + rates + lines[-3:])


# ---------------------------------------------------------------------------
# Harness self-checks
# ---------------------------------------------------------------------------

def crc8(bits):
    crc = 0xFF
    for bit in bits:
        feedback = (crc >> 7) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def test_frame_encoding(binary, short_case):
    """Frames of the card emulator, decoded from the frame layout alone."""
    samples = np.fromfile(short_case / "samples.bin", dtype="<i2").reshape(-1, 128)
    stim = {line.split()[0]: line.split()[1:] for line in
            (short_case / "stim.txt").read_text().splitlines() if line and line[0] != "#"}
    n0 = int(stim["n0"][0])
    first = n0 - 2
    count = 6
    decoded = 0
    for card in range(8):
        out = subprocess.run([str(binary), "--case", str(short_case), "--dump-frames", str(card),
                              str(first), str(count)], capture_output=True, text=True, check=True,
                              cwd=ROOT)
        rows = out.stdout.split("\n")[:-1]
        assert len(rows) == count
        for row in rows:
            fields = row.split()
            n = int(fields[0])
            for lane in range(2):
                bits = [int(b) for b in format(int(fields[1 + lane], 16), "0128b")]
                assert crc8(bits[:120]) == int("".join(map(str, bits[120:])), 2)
                assert int("".join(map(str, bits[112:120])), 2) == n & 0xFF
                inverted = [1 - b for b in bits]
                assert crc8(inverted[:120]) != int("".join(map(str, inverted[120:])), 2)
                for i in range(8):
                    value = int("".join(map(str, bits[14 * i:14 * i + 14])), 2)
                    value -= (value & 0x2000) << 1
                    element = 16 * card + 8 * lane + i
                    want = int(samples[n - n0, element]) if n >= n0 else 0
                    assert value == want, (card, lane, n, i)
                decoded += 1
    assert decoded == 8 * 2 * count


def test_seq_fault_frames(binary, tmp_path):
    """A seq fault changes the seq of its own lane and frame and keeps the check good."""
    folder = run_case.generate(CASES / "card_seq_jump.yaml", tmp_path / "card_seq_jump")
    out = subprocess.run([str(binary), "--case", str(folder), "--dump-frames", "3", "4399", "3"],
                         capture_output=True, text=True, check=True, cwd=ROOT)
    rows = [row.split() for row in out.stdout.splitlines()]
    assert [int(row[0]) for row in rows] == [4399, 4400, 4401]
    for row in rows:
        n = int(row[0])
        for lane in range(2):
            bits = [int(b) for b in format(int(row[1 + lane], 16), "0128b")]
            seq = int("".join(map(str, bits[112:120])), 2)
            want = (n + 0x35) & 0xFF if (n, lane) == (4400, 0) else n & 0xFF
            assert seq == want, (n, lane, seq)
            assert crc8(bits[:120]) == int("".join(map(str, bits[120:])), 2), (n, lane)


@pytest.mark.parametrize("damage, message", [
    ("bad_line", "cannot parse"),
    ("no_samples", "samples.bin"),
    ("short_samples", "samples.bin holds"),
    ("bad_word", "not 8 hex digits"),
    ("extra_ping", "trailers"),
    ("short_burst", "lacks data words"),
    ("extra_data", "bad or extra data word"),
    ("seq_offset", "seq offset must be nonzero"),
    ("late_card", "bad latency line"),
])
def test_bad_case_files(binary, short_case, tmp_path, damage, message):
    folder = tmp_path / "case"
    shutil.copytree(short_case, folder)
    stim = folder / "stim.txt"
    expected = folder / "expected.txt"
    if damage == "bad_line":
        stim.write_text(stim.read_text() + "wrte 0x40 1\n")
    elif damage == "no_samples":
        (folder / "samples.bin").unlink()
    elif damage == "short_samples":
        data = (folder / "samples.bin").read_bytes()
        (folder / "samples.bin").write_bytes(data[:-2])
    elif damage == "bad_word":
        expected.write_text(expected.read_text() + "12345\n")
    elif damage == "extra_ping":
        stim.write_text(stim.read_text().replace("pings 3", "pings 4"))
    elif damage == "short_burst":
        stim.write_text(stim.read_text() + "at 9000 burst 0x20000 2\ndata 00000000\n")
    elif damage == "extra_data":
        stim.write_text(stim.read_text() + "at 9000 burst 0x20000 1\ndata 00000000 00000001\n")
    elif damage == "seq_offset":
        stim.write_text(stim.read_text() + "fault seq 3 0 4400 1 256\n")
    elif damage == "late_card":
        stim.write_text(stim.read_text() + "latency 3 40\n")
    out = subprocess.run([str(binary), "--case", str(folder)], capture_output=True, text=True,
                         cwd=ROOT)
    assert out.returncode != 0
    assert message in out.stdout
    assert out.stdout.strip().splitlines()[-1] == "0 passed, 1 failed"


def test_wrong_word_fails(binary, short_case, tmp_path):
    """One changed expected word in the first ping must fail the run at that word."""
    folder = tmp_path / "case"
    shutil.copytree(short_case, folder)
    expected = folder / "expected.txt"
    lines = expected.read_text().splitlines()
    words = [i for i, line in enumerate(lines) if line and line[0] != "#"]
    target = words[7 * 3 + 1]
    lines[target] = format(int(lines[target], 16) ^ 0x00010000, "08x")
    expected.write_text("\n".join(lines) + "\n")
    passed, failed, output = run_case.run(binary, folder, WORK / "wrong_word.log", echo=False)
    assert failed >= 1
    assert any("FAIL word 22 " in line for line in output), output[-5:]


# ---------------------------------------------------------------------------
# Reset markers and host commands
# ---------------------------------------------------------------------------

def edit_lines(path, change):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(change(lines)) + "\n")


def replace_line(lines, old, new):
    index = lines.index(old)
    return lines[:index] + ([new] if new is not None else []) + lines[index + 1:]


@pytest.mark.parametrize("name, damage, message", [
    ("reset_host", "no_marker", "resync marker"),
    ("reset_host", "marker_domain", "resync marker"),
    ("reset_host", "marker_at_cell", "before a ping header"),
    ("reset_host", "hold_unsettled", "without a settle"),
    ("reset_host", "inside_hold", "may run inside the reset"),
    ("reset_dp", "abort_whole", "could end whole"),
    ("reset_dp", "abort_trailer", "aborted trailer"),
    ("reset_dp", "bad_marker", "bad marker"),
])
def test_bad_reset_files(binary, reset_case, tmp_path, name, damage, message):
    folder = tmp_path / "case"
    shutil.copytree(reset_case(name), folder)
    stim = folder / "stim.txt"
    expected = folder / "expected.txt"
    if damage == "no_marker":
        edit_lines(expected, lambda lines: replace_line(lines, "resync host", None))
    elif damage == "marker_domain":
        edit_lines(expected, lambda lines: replace_line(lines, "resync host", "resync est"))
    elif damage == "marker_at_cell":
        def move(lines):
            lines = replace_line(lines, "resync host", None)
            first = lines.index("# ping 2 ms 1424 commit 1") + 8
            return lines[:first] + ["resync host"] + lines[first:]
        edit_lines(expected, move)
    elif damage == "hold_unsettled":
        stim.write_text(stim.read_text() + "at 9000 reset est hold\n")
    elif damage == "inside_hold":
        edit_lines(stim, lambda lines: replace_line(lines, "at 5240 settle",
                                                    "at 5240 queue 7\nat 5240 settle"))
    elif damage == "abort_whole":
        edit_lines(expected, lambda lines: replace_line(lines, "abort 12 12", "abort 12 32"))
    elif damage == "abort_trailer":
        edit_lines(expected, lambda lines: replace_line(lines, "31000001", "30000001"))
    elif damage == "bad_marker":
        edit_lines(expected, lambda lines: replace_line(lines, "abort 12 12", "abort 12"))
    out = subprocess.run([str(binary), "--case", str(folder)], capture_output=True, text=True,
                         cwd=ROOT)
    assert out.returncode != 0
    assert message in out.stdout, out.stdout[-400:]
    assert out.stdout.strip().splitlines()[-1] == "0 passed, 1 failed"


@full_only
@pytest.mark.parametrize("name, damage, message", [
    # the header after the resync marker no longer matches the ping read
    ("reset_host", "resync_header", "which no ping after expected.txt line"),
    # the marker names the ping after the one that comes first
    ("reset_host", "resync_late", "which no ping after expected.txt line"),
    # fewer cell records allowed than the reset leaves in the queue
    ("reset_dp", "abort_early", "allows at most 8 before the aborted trailer"),
    ("reset_dp", "read_value", "gave 0x00000000, expected 0x00000001"),
    ("reset_dp", "status_code", "ERROR_COUNT is 1, expected 0"),
    # a placed reset whose write would have had to start before the command ran
    ("reset_dp_cutoff", "unplaceable", "would have to start"),
])
def test_reset_checks_fail(binary, reset_case, tmp_path, name, damage, message):
    """Each reset check must fail the run on a case that is wrong for it."""
    folder = tmp_path / "case"
    shutil.copytree(reset_case(name), folder)
    stim = folder / "stim.txt"
    expected = folder / "expected.txt"
    if damage == "resync_header":
        def renumber(lines):
            index = lines.index("resync host") + 1
            lines[index] = format(int(lines[index], 16) ^ 0x8, "08X")
            return lines
        edit_lines(expected, renumber)
    elif damage == "resync_late":
        def move(lines):
            lines = replace_line(lines, "resync host", None)
            index = lines.index("# ping 3 ms 1624 commit 1") + 1
            return lines[:index] + ["resync host"] + lines[index:]
        edit_lines(expected, move)
    elif damage == "abort_early":
        edit_lines(expected, lambda lines: replace_line(lines, "abort 12 12", "abort 8 8"))
    elif damage == "read_value":
        edit_lines(stim, lambda lines: replace_line(
            lines, "at 5244 read 0x00000080 0x00000000", "at 5244 read 0x00000080 0x00000001"))
    elif damage == "status_code":
        edit_lines(stim, lambda lines: replace_line(
            lines, "at 5244 expect_status 0x0000000C 0x02 0x00000001",
            "at 5244 expect_status 0x0000000C 0x00 0x00000001"))
    elif damage == "unplaceable":
        edit_lines(stim, lambda lines: replace_line(
            lines, "at 4824 reset dp +3393333", "at 4824 reset dp +100000"))
    passed, failed, output = run_case.run(binary, folder, WORK / f"{damage}.log", echo=False)
    assert failed >= 1
    assert any(message in line for line in output if "FAIL" in line), output[-8:]


# ---------------------------------------------------------------------------
# Beam capture
# ---------------------------------------------------------------------------

@pytest.fixture(scope="session")
def capture_case():
    return run_case.generate(CASES / "capture.yaml", WORK / "capture_base")


def flip_burst_word(lines, burst, word):
    """Invert bit 16 (I bit 0) of one expected word of a burst."""
    index = lines.index(burst) + 1 + word // 8
    fields = lines[index].split()
    fields[1 + word % 8] = format(int(fields[1 + word % 8], 16) ^ 0x00010000, "08X")
    lines[index] = " ".join(fields)
    return lines


@full_only
@pytest.mark.parametrize("damage, message", [
    # beam 2, output 300 of the window read after ping 1 is captured
    ("window_word", "words differ, the first is word 1324 at 0x000214b0"),
    # armed inside ping 1, so ping 2 is captured and CAPTURE_DONE comes late
    ("arming_late", "by TIMEBASE 7672"),
    # ping number 2 expected in CAPTURE_PING instead of 1
    ("identity", "read of 0x00000070 gave 0x02000001, expected 0x02000002"),
])
def test_capture_checks_fail(binary, capture_case, tmp_path, damage, message):
    """The capture case must fail on a wrong window word, a late arming and a wrong
    CAPTURE_PING."""
    folder = tmp_path / "case"
    shutil.copytree(capture_case, folder)
    stim = folder / "stim.txt"
    if damage == "window_word":
        edit_lines(stim, lambda lines: flip_burst_word(
            lines, "at 7600 burst 0x00020000 2048", 1324))
    elif damage == "arming_late":
        edit_lines(stim, lambda lines: replace_line(
            lines, "at 4400 write 0x00000008 0x00000003", "at 5700 write 0x00000008 0x00000003"))
    elif damage == "identity":
        edit_lines(stim, lambda lines: replace_line(
            lines, "at 7600 read 0x00000070 0x02000001", "at 7600 read 0x00000070 0x02000002"))
    passed, failed, output = run_case.run(binary, folder, WORK / f"capture_{damage}.log",
                                          echo=False)
    assert failed >= 1
    assert any(message in line for line in output if "FAIL" in line), output[-8:]


# ---------------------------------------------------------------------------
# First access after a reset, PLL lock loss, reconfiguration, clock stop
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name, damage, message", [
    ("reset_pll", "marker_domain", "resync marker of the same domain"),
    ("reset_ctl", "no_marker", "resync marker of the same domain"),
    ("reset_dl", "release_other", "release of est ends the dl reset"),
    ("reset_card_clock", "release_bad_card", "card out of range"),
])
def test_bad_release_files(binary, reset_case, tmp_path, name, damage, message):
    folder = tmp_path / "case"
    shutil.copytree(reset_case(name), folder)
    stim = folder / "stim.txt"
    expected = folder / "expected.txt"
    if damage == "marker_domain":
        edit_lines(expected, lambda lines: replace_line(lines, "resync pll", "resync ctl"))
    elif damage == "no_marker":
        edit_lines(expected, lambda lines: replace_line(lines, "resync ctl", None))
    elif damage == "release_other":
        edit_lines(stim, lambda lines: replace_line(lines, "at 5240 release dl",
                                                    "at 5240 release est"))
    elif damage == "release_bad_card":
        edit_lines(stim, lambda lines: replace_line(lines, "at 4368 release card 3",
                                                    "at 4368 release card 8"))
    out = subprocess.run([str(binary), "--case", str(folder)], capture_output=True, text=True,
                         cwd=ROOT)
    assert out.returncode != 0
    assert message in out.stdout, out.stdout[-400:]
    assert out.stdout.strip().splitlines()[-1] == "0 passed, 1 failed"


@full_only
@pytest.mark.parametrize("name, damage, extra, message", [
    # the host waits one clk_ctl cycle too long before its first access
    ("reset_dl", "late_access", ["--release-delay-ps", "25000"],
     "first access after the clk_dl reset: its first SCK edge comes"),
    # two reads inside the reset make the host miss the end of it
    ("reset_est", "busy_host", [], "the clk_est reset was not seen, or had already ended"),
    # a silent card keeps its clock, so its capture domain is never reset
    ("reset_card_clock", "no_clock_stop", [], "the card 3 capture reset was not seen"),
    # a write made inside the reset that is expected to be accepted
    ("reset_dl", "deferred_status", [], "ERROR_COUNT is 1, expected 0"),
    # a timebase that did not start again from 0 after the lock loss
    ("reset_pll", "timebase_kept", [], "gave 0x000000"),
    # a clk_ctl reset that left ERROR_COUNT as it was
    ("reset_ctl", "errors_kept", [], "gave 0x00000000, expected 0x00000001"),
])
def test_release_checks_fail(binary, reset_case, tmp_path, name, damage, extra, message):
    """Each check of the first access and of the new resets fails on a damaged run."""
    folder = tmp_path / "case"
    shutil.copytree(reset_case(name), folder)
    stim = folder / "stim.txt"
    if damage == "busy_host":
        edit_lines(stim, lambda lines: replace_line(
            lines, "at 6040 release est", "at 6040 expect_status 0x0000001C 0x02\n"
                                          "at 6040 expect_status 0x0000001C 0x00\n"
                                          "at 6040 release est"))
    elif damage == "no_clock_stop":
        edit_lines(stim, lambda lines: replace_line(lines, "fault clock 3 4360 32",
                                                    "fault silent 3 4360 32"))
    elif damage == "deferred_status":
        edit_lines(stim, lambda lines: replace_line(
            lines, "at 5240 expect_status 0x0000000C 0x02 0x00000001",
            "at 5240 expect_status 0x0000000C 0x00 0x00000001"))
    elif damage == "timebase_kept":
        edit_lines(stim, lambda lines: replace_line(
            lines, "at 5240 read 0x00000014 0x00000000 0xFFFFFF00",
            "at 5240 read 0x00000014 0x00001400 0xFFFFFF00"))
    elif damage == "errors_kept":
        edit_lines(stim, lambda lines: replace_line(
            lines, "at 5240 read 0x0000002C 0x00000000", "at 5240 read 0x0000002C 0x00000001"))
    passed, failed, output = run_case.run(binary, folder, WORK / f"{damage}.log", extra=extra,
                                          echo=False)
    assert failed >= 1
    assert any(message in line for line in output if "FAIL" in line), output[-8:]


# ---------------------------------------------------------------------------
# Downlink across a clk_dl reset
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("bits, message", [
    # the cut of an asynchronous clear 20 bits into frame 641 passes as 640
    (20, "passes its check with index 640 in slot 1 after frame 640, expected index 641"),
    # cut 12 bits in, the slot fails its check and is not all low
    (12, "neither a whole frame nor 40 low bits"),
])
def test_downlink_cut_fails(binary, reset_case, tmp_path, bits, message):
    """The slot check must fail on a frame cut inside the clk_dl reset of
    downlink_reset_cut, which stops the run about 0.3 ms in."""
    folder = tmp_path / "case"
    shutil.copytree(reset_case("downlink_reset_cut"), folder)
    passed, failed, output = run_case.run(binary, folder, WORK / f"downlink_cut_{bits}.log",
                                          extra=["--cut-downlink", "641", str(bits)], echo=False)
    assert failed >= 1
    assert any(message in line for line in output if "FAIL" in line), output[-8:]


# ---------------------------------------------------------------------------
# Card counters
# ---------------------------------------------------------------------------

@full_only
@pytest.mark.parametrize("name, old, new, message", [
    # card 6 counted once for each of its two lanes
    ("card_lane_unlock", "at 4700 read 0x00000098 0x01010008",
     "at 4700 read 0x00000098 0x01020008", "gave 0x01010008, expected 0x01020008"),
    # card 3 counted again for its second clock stop
    ("card_clock_repeat", "at 5000 read 0x0000008C 0x01010000",
     "at 5000 read 0x0000008C 0x01020000", "gave 0x01010000, expected 0x01020000"),
    # card 1 counted for a drop after the window of ping 0
    ("card_drop_after_window", "at 4620 read 0x00000084 0x00000002",
     "at 4620 read 0x00000084 0x01000002", "gave 0x00000002, expected 0x01000002"),
    # card 2 counted a lock loss for its idle slot
    ("card_idle_slot", "at 4800 read 0x00000088 0x00000002",
     "at 4800 read 0x00000088 0x00010002", "gave 0x00000002, expected 0x00010002"),
])
def test_counter_checks_fail(binary, reset_case, tmp_path, name, old, new, message):
    """Each counter case must fail on the count that specification section 3.9 rules out."""
    folder = tmp_path / "case"
    shutil.copytree(reset_case(name), folder)
    edit_lines(folder / "stim.txt", lambda lines: replace_line(lines, old, new))
    passed, failed, output = run_case.run(binary, folder, WORK / f"counters_{name}.log",
                                          echo=False)
    assert failed >= 1
    assert any(message in line for line in output if "FAIL" in line), output[-8:]


# ---------------------------------------------------------------------------
# Interrupt drain
# ---------------------------------------------------------------------------

@pytest.fixture(scope="session")
def irq_case():
    return run_case.generate(CASES / "irq_thresholds.yaml", WORK / "irq_thresholds_base")


@full_only
@pytest.mark.parametrize("damage, extra, message", [
    # the design runs a threshold one cell (four records) above the monitor's
    ("threshold", (), "IRQ_N high 2 clk_ctl cycles after QUEUE_LEVEL reached 175"),
    # a host that serves the interrupt 2.1 ms late misses the deadline
    ("late_host", ("--irq-delay-us", "2100"), "more than 2 ms"),
])
def test_drain_checks_fail(binary, irq_case, tmp_path, damage, extra, message):
    """The IRQ_N and latency checks must fail the run on a wrong threshold or a late host."""
    folder = tmp_path / "case"
    shutil.copytree(irq_case, folder)
    if damage == "threshold":
        edit_lines(folder / "stim.txt",
                   lambda lines: replace_line(lines, "commit", "write 0x00000028 0x000000CB\ncommit"))
    passed, failed, output = run_case.run(binary, folder, WORK / f"drain_{damage}.log",
                                          extra=extra, echo=False)
    assert failed >= 1
    assert any(message in line for line in output if "FAIL" in line), output[-12:]


def test_drain_line_refused(binary, irq_case, tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(irq_case, folder)
    edit_lines(folder / "stim.txt", lambda lines: lines + ["at 2000 commit"])
    out = subprocess.run([str(binary), "--case", str(folder)], capture_output=True, text=True)
    assert out.returncode != 0
    assert "timed commands are not run by the interrupt drain" in out.stdout

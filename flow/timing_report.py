#!/usr/bin/env python3
# ===========================================================================
# timing_report.py  Clock and utilization tables of a nextpnr run
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

FMAX_LINE = re.compile(r"(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
NO_PATH_LINE = re.compile(r"Info: Clock '([^']+)' has no interior paths")

# ---- hold ------------------------------------------------------------------
# nextpnr prints its hold section only when it has a violation, between the
# routed critical paths and the routed Max frequency lines, so a clean run is
# shown by those lines alone. That reading holds for the version below,
# whose behaviour the hold self-test shows.
HOLD_VERSION = "nextpnr-0.11.1"
ROUTED_LINE = re.compile(r"^Info: (?:Routing complete\.|Router2 time)")
ROUTED_REPORT_LINE = re.compile(r"^(?:Info|ERROR|Warning): (?:Max frequency for clock|No Fmax available)")
HOLD_COUNT_LINE = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH_LINE = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                            r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")
HOLD_STEP_LINE = re.compile(r"^Info:\s+(clk-to-clk|clk-skew|clk-to-q|source|routing|logic|setup|hold)"
                            r"\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:Source|Net)\s+(.*)$")
HOLD_END_LINE = re.compile(r"^Info: -?[\d.]+ ns logic, -?[\d.]+ ns routing$")
CLOCK_TO_CLOCK_LINE = re.compile(r"^Info: Clock to clock delay (.+?)\s+-> (.+?)\s*: (-?[\d.]+) ns$")
VERSION_TEXT = re.compile(r"^text\s+nextpnr-ecp5 .*\(Version ([^)]+)\)")

UTILIZATION = [
    ("LUT4",              ["TRELLIS_COMB"]),
    ("Registers",         ["TRELLIS_FF"]),
    ("Distributed RAM",   ["TRELLIS_RAMW"]),
    ("EBR (DP16KD)",      ["DP16KD"]),
    ("MULT18X18D",        ["MULT18X18D"]),
    ("ALU54B",            ["ALU54B"]),
    ("I/O pins",          ["TRELLIS_IO"]),
    ("I/O logic",         ["IOLOGIC", "SIOLOGIC"]),
    ("PLL",               ["EHXPLLL"]),
    ("DCC (global)",      ["DCCA"]),
]
PRIMARY_CLOCKS = 16
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
TIMING_DB = Path("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
# Cell types of the routed design and the timing database entries that hold
# their hold times. The largest over the modes of a cell is taken.
HOLD_CELLS = {
    "TRELLIS_FF":   ("SLOGICB",),
    "TRELLIS_COMB": ("SDPRAME",),
    "DP16KD":       ("DP16KD:",),
    "MULT18X18D":   ("MULT18X18D:",),
    "IOLOGIC":      ("IOLOGIC:",),
    "SIOLOGIC":     ("IOLOGIC:",),
}
PACKAGE = "CABGA554"


def clock_name(name):
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def read_clock_list(path):
    clocks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("logic", "forwarded"):
            raise SystemExit(f"{path}:{number}: expected 'net MHz logic|forwarded'")
        clocks.append((fields[0], float(fields[1]), fields[2]))
    return clocks


def event_clock(event):
    """Clock and edge of a nextpnr clock event such as 'posedge clk_dp'."""
    if event == "<async>":
        return None, None
    edge, _, name = event.partition(" ")
    return clock_name(name), edge


def match(expected, found):
    if expected in found:
        return expected
    tails = [f for f in found if f.split(".")[-1] == expected]
    return tails[0] if len(tails) == 1 else None


def forwarded_only(routed, net_name):
    """True when every load of the clock is an I/O DDR cell with constant data."""
    module = json.loads(Path(routed).read_text())["modules"]["top"]
    nets = module["netnames"]
    candidates = [n for n in nets if clock_name(n) == net_name or clock_name(n).split(".")[-1] == net_name]
    bits = {nets[n]["bits"][0] for n in candidates}
    if len(bits) != 1:
        return False, f"net {net_name} not found once in the routed design"
    bit = bits.pop()
    constant = set()
    for cell_name, cell in module["cells"].items():
        if cell_name in ("$PACKER_VCC", "$PACKER_GND"):
            constant.update(b for bits_ in cell["connections"].values() for b in bits_)
    loads = 0
    for cell_name, cell in module["cells"].items():
        for port, bits_ in cell["connections"].items():
            if bit not in bits_ or cell["port_directions"].get(port) != "input":
                continue
            if cell["type"] != "IOLOGIC" or port != "CLK":
                return False, f"{cell_name}.{port} ({cell['type']}) is not an I/O DDR clock"
            for other, other_bits in cell["connections"].items():
                if cell["port_directions"].get(other) == "input" and other != "CLK":
                    if any(b not in constant for b in other_bits if not isinstance(b, str)):
                        return False, f"{cell_name}.{other} is not constant"
            loads += 1
    if not loads:
        return False, "no loads"
    return True, f"{loads} I/O DDR cells with constant data"


def analyse(run_dir, clock_list):
    run = Path(run_dir)
    errors = []
    status_file = run / "nextpnr.status"
    log_file = run / "nextpnr.log"
    report_file = run / "report.json"
    for path in (log_file, report_file):
        if not path.exists():
            errors.append(f"{path}: missing")
    if errors:
        return [], {}, errors, None
    if status_file.exists() and status_file.read_text().strip() != "0":
        errors.append(f"nextpnr exited with status {status_file.read_text().strip()}")

    log_text = log_file.read_text()
    for line in log_text.splitlines():
        if line.startswith("ERROR") and not HOLD_PATH_LINE.match(line):
            errors.append(line)
    report = json.loads(report_file.read_text())
    fmax = {clock_name(k): v for k, v in report.get("fmax", {}).items()}

    # The last group of Max frequency lines in the log is the routed one.
    log_fmax = {}
    for name, achieved, verdict, target in FMAX_LINE.findall(log_text):
        log_fmax[clock_name(name)] = float(achieved)
    no_path = {clock_name(n) for n in NO_PATH_LINE.findall(log_text)}

    rows = []
    used = set()
    if clock_list is None:
        clock_list = [(name, None, "logic") for name in sorted(fmax)] + \
                     [(name, None, "logic") for name in sorted(no_path - set(fmax))]
        if not clock_list:
            errors.append("nextpnr reports no clock")
    for name, target, kind in clock_list:
        key = match(name, fmax)
        if key is None:
            if kind == "forwarded" and match(name, no_path):
                ok, why = forwarded_only(run / "routed.json", name) if (run / "routed.json").exists() \
                    else (False, "routed.json missing")
                rows.append([name, f"{target:.1f}", "-", "-", "-", "no path" if ok else "FAIL"])
                if not ok:
                    errors.append(f"{name}: has no timing path and is not a pure forwarded clock ({why})")
                continue
            rows.append([name, f"{target:.1f}" if target else "-", "-", "-", "-", "NO FIGURE"])
            errors.append(f"{name}: no frequency figure from nextpnr")
            continue
        used.add(key)
        constraint = fmax[key]["constraint"]
        achieved = fmax[key]["achieved"]
        if key not in log_fmax:
            errors.append(f"{name}: in report.json but not in the log")
        slack = 1000.0 / constraint - 1000.0 / achieved
        verdict = "PASS" if achieved >= constraint else "FAIL"
        if target is not None and abs(constraint - target) > 0.001 * target:
            verdict = "WRONG TARGET"
            errors.append(f"{name}: constrained to {constraint:.3f} MHz, expected {target} MHz")
        elif verdict == "FAIL":
            errors.append(f"{name}: {achieved:.2f} MHz misses {constraint:.2f} MHz")
        rows.append([name, f"{target:.1f}" if target else "-", f"{constraint:.2f}", f"{achieved:.2f}",
                     f"{slack:+.3f}", verdict])
        if kind == "forwarded":
            errors.append(f"{name}: listed as forwarded but nextpnr times paths on it")
    for key in sorted(set(fmax) - used):
        errors.append(f"{key}: clock not in the clock list")
        rows.append([key, "-", f"{fmax[key]['constraint']:.2f}", f"{fmax[key]['achieved']:.2f}", "-", "UNLISTED"])
    hold = analyse_hold(run, log_text, report, [(row[0], row[5]) for row in rows], errors)
    return rows, report.get("utilization", {}), errors, hold


def nextpnr_version(run, errors):
    stamp = run / "inputs.sha256"
    if not stamp.exists():
        errors.append(f"hold: {stamp} missing, so the nextpnr version of the run is unknown")
        return None
    for line in stamp.read_text().splitlines():
        found = VERSION_TEXT.match(line)
        if found:
            return found.group(1)
    errors.append(f"hold: {stamp} names no nextpnr version")
    return None


def hold_violations(lines, errors):
    """The hold section of the routed report: count, then one block per path."""
    count, paths, current = None, [], None
    for line in lines:
        found = HOLD_COUNT_LINE.match(line)
        if found:
            if count is not None:
                errors.append("hold: two hold sections after routing")
            count = int(found.group(1))
            continue
        found = HOLD_PATH_LINE.match(line)
        if found:
            if count is None:
                errors.append(f"hold: path outside a hold section: {line}")
            same, start, end = found.groups()
            current = {"from": same or start, "to": same or end, "steps": [], "endpoint": None}
            paths.append(current)
            continue
        if current is None:
            continue
        found = HOLD_STEP_LINE.match(line)
        if found:
            kind, delay, total, name = found.groups()
            current["steps"].append((kind, float(delay), float(total)))
            if kind == "hold":
                current["endpoint"] = name
            continue
        if HOLD_END_LINE.match(line):
            current = None
    shown = min(count, 10) if count is not None else 0
    if len(paths) != shown:
        errors.append(f"hold: {shown} violation(s) announced in the log, {len(paths)} parsed")
    for path in paths:
        if not path["steps"] or path["steps"][-1][0] != "hold":
            errors.append(f"hold: violation {path['from']} -> {path['to']} has no hold step")
            path["slack"] = None
        else:
            path["slack"] = path["steps"][-1][2]
    return count or 0, paths


def endpoint_classes(report):
    """Register and pin endpoints of the detailed report by launch and capture."""
    classes = {"same": {}, "shortest": {}, "edges": 0, "crossing": 0, "from_async": 0, "to_async": 0}
    for net in report.get("detailed_net_timings", []):
        for endpoint in net.get("endpoints", []):
            launch, launch_edge = event_clock(net["event"])
            capture, capture_edge = event_clock(endpoint["event"])
            if launch is None:
                classes["from_async"] += 1
            elif capture is None:
                classes["to_async"] += 1
            elif launch != capture:
                classes["crossing"] += 1
            elif launch_edge != capture_edge:
                classes["edges"] += 1
            else:
                classes["same"][capture] = classes["same"].get(capture, 0) + 1
                shortest = classes["shortest"].get(capture, endpoint["delay"][0])
                classes["shortest"][capture] = min(shortest, endpoint["delay"][0])
    return classes


def hold_times():
    database = json.loads(TIMING_DB.read_text())
    times = {}
    for cell_type, prefixes in HOLD_CELLS.items():
        for key, entries in database.items():
            if not key.startswith(prefixes):
                continue
            for entry in entries:
                if entry.get("type") != "SetupHold" or not isinstance(entry.get("pin"), str):
                    continue
                pin = entry["pin"].rstrip("0123456789")
                hold = max(entry["hold"]) / 1000.0
                times[cell_type, pin] = max(times.get((cell_type, pin), hold), hold)
    return times


def hold_margins(run, report, errors):
    """Least arrival less hold time over the register inputs of each clock."""
    routed = run / "routed.json"
    if not routed.exists() or "detailed_net_timings" not in report:
        return None
    try:
        times = hold_times()
    except (OSError, ValueError) as error:
        errors.append(f"hold: timing database {TIMING_DB} unreadable ({error})")
        return None
    cells = json.loads(routed.read_text())["modules"]["top"]["cells"]
    margins, unknown = {}, set()
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            if net["event"] != endpoint["event"] or net["event"] == "<async>":
                continue
            cell_type = cells.get(endpoint["cell"], {}).get("type")
            key = (cell_type, endpoint["port"].rstrip("0123456789"))
            if key not in times:
                unknown.add(key)
                continue
            clock = event_clock(endpoint["event"])[0]
            margin = endpoint["delay"][0] - times[key]
            if clock not in margins or margin < margins[clock][0]:
                margins[clock] = (margin, f"{endpoint['cell']}.{endpoint['port']}")
    for cell_type, port in sorted(unknown, key=str):
        errors.append(f"hold: no hold time for {cell_type} input {port} in {TIMING_DB}")
    return margins


def analyse_hold(run, log_text, report, clocks, errors):
    version = nextpnr_version(run, errors)
    if version is not None and version != HOLD_VERSION:
        errors.append(f"hold: the run used {version}, and the hold reading is known for {HOLD_VERSION} only")

    lines = log_text.splitlines()
    routed = [i for i, line in enumerate(lines) if ROUTED_LINE.match(line)]
    after = lines[routed[-1] + 1:] if routed else []
    if not routed:
        errors.append("hold: the log has no end of routing, so no routed hold analysis")
    elif not any(ROUTED_REPORT_LINE.match(line) for line in after):
        errors.append("hold: the log ends before the routed timing report, so the hold analysis is not shown")
    count, paths = hold_violations(after, errors)

    # For two clocks that it derives from one source through fabric logic,
    # nextpnr 0.11.1 adds the delay between them to the hold slack where it
    # must subtract it (the far placement of the self-test shows the same
    # path with a real delay), so such a pair cannot be signed off.
    for line in after:
        found = CLOCK_TO_CLOCK_LINE.match(line)
        if found:
            errors.append(f"hold: {found.group(1)} -> {found.group(2)} are related through fabric logic "
                          f"({found.group(3)} ns), for which the hold slack of nextpnr has the wrong sign")
    for path in paths:
        slack = f"{path['slack']:+.3f} ns" if path["slack"] is not None else "unknown slack"
        errors.append(f"hold: {path['from']} -> {path['to']} at {path['endpoint']}, {slack}")
    if count > len(paths):
        errors.append(f"hold: {count - len(paths)} further violation(s) not listed by nextpnr")

    detailed = "detailed_net_timings" in report
    classes = endpoint_classes(report)
    if classes["edges"]:
        errors.append(f"hold: {classes['edges']} endpoint(s) between opposite edges of one clock, "
                      "which nextpnr does not check for hold")
    margins = hold_margins(run, report, errors)
    rows, listed = [], set()
    for name, setup_result in clocks:
        violations = [p for p in paths if event_clock(p["to"])[0] == name]
        listed.update(id(p) for p in violations)
        slacks = [p["slack"] for p in violations if p["slack"] is not None]
        endpoints = classes["same"].get(name, 0) if detailed else "-"
        shortest = classes["shortest"].get(name)
        shortest = f"{shortest:.3f}" if shortest is not None else "-"
        margin = margins.get(name) if margins is not None else None
        if margin is not None and margin[0] <= 0 and not violations:
            errors.append(f"hold: {name} has {margin[0]:+.3f} ns at {margin[1]} without clock skew, "
                          "and nextpnr reports no violation")
        margin = f"{margin[0]:+.3f}" if margin is not None else "-"
        if violations:
            worst, result = f"{min(slacks):+.3f}" if slacks else "?", "FAIL"
        elif setup_result == "no path":
            worst, result = "-", "no path"
        elif setup_result == "NO FIGURE":
            worst, result = "-", "not timed"
        else:
            worst, result = "> 0", "PASS"
        rows.append([name, endpoints, shortest, margin, len(violations), worst, result])
    for path in paths:
        if id(path) not in listed:
            errors.append(f"hold: violation captured by {event_clock(path['to'])[0]}, which is not a listed clock")
            rows.append([event_clock(path["to"])[0] or path["to"], "-", "-", "-", 1, f"{path['slack']:+.3f}",
                         "UNLISTED"])
    return {"count": count, "paths": paths, "rows": rows, "classes": classes if detailed else None,
            "worst": min((p["slack"] for p in paths if p["slack"] is not None), default=None)}


def hold_tables(hold):
    if hold is None:
        return "Hold: not read, the run folder is incomplete."
    text = ["Hold, as nextpnr analyses it: paths launched and captured on the same edge of one clock,",
            "or of two clocks that it derives from one source, with the routed clock delays. It lists only",
            "paths at or below 0 ns, so a clock without a violation shows '> 0'. The shortest path is the",
            "least arrival at a register input of the clock, from the launching clock pin. The margin is",
            "the least arrival less the hold time of its input (Trellis speed 8), which is the hold slack",
            "of nextpnr for a clock on the primary network, timed with no insertion delay and no skew.", ""]
    text.append(table(["Clock", "Endpoints", "Shortest path ns", "Margin ns", "Violations", "Worst hold ns",
                       "Result"], hold["rows"]))
    classes = hold["classes"]
    if classes is None:
        text += ["", "The report holds no detailed net timing, so the endpoints are not counted."]
        return "\n".join(text)
    text += ["", "Endpoints that nextpnr checks for hold in part or not at all:", ""]
    text.append(table(["Path class", "Endpoints", "Covered by"], [
        ["Launched in one clock, captured in another (checked only", classes["crossing"], "crossing_check.py"],
        ["  where nextpnr derives both clocks from one source)", "", ""],
        ["Launched by an input pin or an asynchronous source", classes["from_async"], "Budgets, 5 and 6"],
        ["Captured by an output pin or an asynchronous input", classes["to_async"], "Budgets, 5"],
        ["Opposite edges of one clock", classes["edges"], "nothing, an error"],
    ]))
    return "\n".join(text)


def table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    line = lambda r: "  ".join(str(x).ljust(w) for x, w in zip(r, widths)).rstrip()
    return "\n".join([line(header), "  ".join("-" * w for w in widths)] + [line(r) for r in rows])


def utilization_rows(utilization, errors):
    rows = []
    for label, keys in UTILIZATION:
        if not all(k in utilization for k in keys):
            errors.append(f"utilization: {label} missing from report.json")
            continue
        used = sum(utilization[k]["used"] for k in keys)
        available = sum(utilization[k]["available"] for k in keys)
        if label.startswith("DCC"):
            available = PRIMARY_CLOCKS
        if label == "I/O pins":
            try:
                available = len(json.loads(IODB.read_text())["packages"][PACKAGE])
            except (OSError, KeyError, ValueError) as error:
                errors.append(f"utilization: bonded pins of {PACKAGE} unknown ({error})")
        rows.append([label, used, available, f"{100.0 * used / available:.1f} %"])
        if used > available:
            errors.append(f"utilization: {label} {used} > {available}")
    return rows


ROUTER1_LINE = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|", re.M)
ROUTER2_LINE = re.compile(r"^Info:\s+iter=(\d+) wires=\d+ overused=(\d+)", re.M)


def unrouted_cause(run_dir):
    """Why a run folder holds no routed design, from its status and log."""
    run = Path(run_dir)
    status_file = run / "nextpnr.status"
    log_file = run / "nextpnr.log"
    if not status_file.exists():
        why = "no exit status, nextpnr was stopped from outside the flow"
    else:
        status = status_file.read_text().strip()
        why = {"124": "stopped by the time limit of the flow (status 124)",
               "143": "stopped from outside the flow (SIGTERM, status 143)"}.get(
            status, f"nextpnr exited with status {status}")
    if not log_file.exists():
        return f"no routed design, {why}, no log"
    log_text = log_file.read_text()
    error = next((line for line in log_text.splitlines() if line.startswith("ERROR:")), None)
    if error:
        return f"no routed design, {why}, {error}"
    router1 = ROUTER1_LINE.findall(log_text)
    router2 = ROUTER2_LINE.findall(log_text)
    if router1:
        iterations, arcs = router1[-1]
        where = f"router1 at {int(arcs):,} unrouted arcs after {int(iterations):,} iterations"
    elif router2:
        iteration, overused = router2[-1]
        where = f"router2 at {int(overused):,} overused wires in iteration {iteration}"
    elif "Routing globals" in log_text:
        where = "before the first routing report"
    else:
        where = "in placement"
    return f"no routed design, {why}, {where}"


def seed_summary(run, clock_list):
    """Row of the seeds table for one run folder, its errors, and the cause
    of a run without a routed design."""
    rows, _, errors, hold = analyse(run, clock_list)
    cause = None
    if not (Path(run) / "report.json").exists():
        cause = unrouted_cause(run)
        errors.append(cause)
    slacks = [float(r[4]) for r in rows if r[4] not in ("-",)]
    worst = min(slacks) if slacks else None
    if hold is None:
        hold_text = "-"
    elif hold["count"]:
        hold_text = f"{hold['count']} violation(s), worst {hold['worst']:+.3f}" if hold["worst"] is not None \
            else f"{hold['count']} violation(s)"
    else:
        hold_text = "none at or below 0"
    row = [Path(run).name, f"{worst:+.3f}" if worst is not None else "-", hold_text, len(errors),
           "PASS" if not errors else "FAIL"]
    return row, errors, cause


def main():
    parser = argparse.ArgumentParser(description="Clock and utilization tables of nextpnr runs.")
    parser.add_argument("runs", nargs="+", help="run folders holding report.json and nextpnr.log")
    parser.add_argument("--clocks", help="clock list; without it every clock nextpnr reports is checked")
    parser.add_argument("--seeds", action="store_true",
                        help="summary of several seeds: the first must pass and one other must pass")
    args = parser.parse_args()
    clock_list = read_clock_list(args.clocks) if args.clocks else None

    if not args.seeds:
        rows, utilization, errors, hold = analyse(args.runs[0], clock_list)
        print(table(["Clock", "Target MHz", "Constraint MHz", "Achieved MHz", "Slack ns", "Result"], rows))
        print()
        print(hold_tables(hold))
        print()
        print(table(["Resource", "Used", "Available", "Share"], utilization_rows(utilization, errors)))
        for error in errors:
            print(f"ERROR: {error}", file=sys.stderr)
        print(f"\ntiming_report: {'FAIL' if errors else 'PASS'} ({len(errors)} error(s))")
        return 1 if errors else 0

    summary = []
    passed = []
    for run in args.runs:
        row, errors, cause = seed_summary(run, clock_list)
        summary.append(row)
        passed.append(not errors)
        if cause:
            print(f"{row[0]}: {cause}")
        for error in errors:
            if error != cause:
                print(f"{row[0]}: {error}", file=sys.stderr)
    print(table(["Run", "Worst setup slack ns", "Hold", "Errors", "Result"], summary))
    verdict = passed[0] and any(passed[1:])
    print(f"\ntiming_report: committed seed {'passes' if passed[0] else 'fails'}, "
          f"{sum(passed[1:])} of {len(passed) - 1} other seeds pass: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())

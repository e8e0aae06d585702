#!/usr/bin/env python3
# ===========================================================================
# crossing_check.py  Routed delays of the clock crossings
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CARDS = range(8)
BEAMS = range(4)

# ---- bounded rows of the crossing table -----------------------------------
# Row, launch clock, capture clock, source nets, Gray-coded, bound in ns.
# The source is the net that drives the crossing endpoint, or the cell that
# drives that net, so a pointer bit that synthesis shares with the binary
# count is found under either name, one that it names after its
# synchronizer under that name, and one whose net synthesis names after
# another load (a Gray pointer net named after a LUT of the almost-full
# count) under its flip-flop's name.
# nextpnr times the DELAYF controls of row 5 into card_clk through the
# IOLOGIC that holds the DELAYF. The cell has no clock, so the bound is one
# LOADN or MOVE pulse of 4 clk_dp cycles, which keeps every pulse whole and
# in order at the cell.
BOUNDED = [
    (1,  "card_clk[{k}]", "clk_dp",      r"card\[{k}\]\.link\.capture_fifo\.wr_(gray|bin)",   True,  6.51),
    (2,  "clk_dp",        "card_clk[{k}]", r"card\[{k}\]\.link\.capture_fifo\.rd_(gray|bin)", True,  6.51),
    (5,  "clk_dp",        "card_clk[{k}]", r"card\[{k}\]\.link\.delay_(loadn|move|direction)", False, 33.3),
    (6,  "clk_dl",        "clk_dp",      r"n_to_\w+\.src_gray",                               True,  8.33),
    (7,  "clk_dl",        "clk_ctl",     r"n_to_\w+\.src_gray",                               True,  20.8),
    (8,  "clk_ctl",       "clk_dl",      r"run_cross\.hold",                                  False, 20.8),
    (11, "clk_ctl",       "clk_dl",      r"cfg_cross\.hold",                                  False, 20.8),
    (12, "clk_dl",        "clk_dp",      r"desc_cross\.hold",                                 False, 8.33),
    (13, "clk_dp",        "clk_ctl",     r"apply_cross\.hold",                                False, 25.0),
    (16, "clk_dp",        "clk_ctl",     r"counter_cross\.hold",                              False, 25.0),
    (18, "clk_dp",        "clk_est",     r"beam\[{b}\]\.stream\.wr_(gray|bin)",               True,  8.33),
    (19, "clk_est",       "clk_dp",      r"beam\[{b}\]\.stream\.rd_(gray|bin)",               True,  8.33),
    (20, "clk_est",       "clk_ctl",     r"estimator\.queue\.records_to_ctl\.src_gray",       True,  12.5),
    (21, "clk_ctl",       "clk_est",     r"estimator\.queue\.commit_to_est\.src_gray",        True,  12.5),
    (22, "clk_est",       "clk_ctl",     r"estimator\.queue\.written_to_ctl\.src_gray",       True,  12.5),
    (22, "clk_est",       "clk_ctl",     r"estimator\.queue\.dropped_to_ctl\.src_gray",       True,  12.5),
    (24, "clk_ctl",       "clk_est",     r"estimator\.capture\.arm_cross\.hold",              False, 12.5),
    (25, "clk_est",       "clk_ctl",     r"estimator\.capture\.report_cross\.hold",           False, 25.0),
    (26, "sck",           "clk_ctl",     r"host\.port\.",                                     False, 25.0),
    (27, "sck",           "clk_ctl",     r"host\.word_data",                                  False, 25.0),
    (29, "clk_ctl",       "sck",         r"host\.prefetch\.(wr_(gray|bin)|pointer_sync\[\d+\]\.to_read\.d)", True, 20.0),
    (30, "sck",           "clk_ctl",     r"host\.prefetch\.(rd_(gray|bin)|pointer_sync\[\d+\]\.to_write\.stage)", True, 20.0),
    (31, "sck",           "clk_ctl",     r"host\.sent_gray",                                  True,  20.0),
    (32, "sck",           "clk_ctl",     r"host\.delivered_gray",                             True,  20.0),
    (34, "<async>",       "sck",         r"qspi_cs_n\$TRELLIS_IO_IN",                         False, 10.0),
]

# A source net that synthesis names after its sink is still found by the
# file of the capturing register, read from the routed design: every
# SCK-side hand-over register that host_port reads in clk_ctl belongs to
# row 26.
ENDPOINT_FILES = {
    26: r"rtl/host/host_port\.sv:",
}

# CS_N rises at least the CS_N hold time (10 ns) after the last SCK edge and
# is taken one clk_ctl period (25 ns) after the count of words sent. The
# count also carries the SCK insertion delay, which this report leaves out.
# The limit takes 10.96 ns for it, the most that the QSPI budget accepts,
# so the row bound of 20 ns is the one that binds.
SENT_COUNT_ROW = 31
SCK_INSERTION_MAX = 10.96
SENT_COUNT_LIMIT = 10.0 + 25.0 - SCK_INSERTION_MAX

# ---- unbounded rows -------------------------------------------------------
# Single-bit synchronizers and resets. Their endpoints are counted so that
# every crossing is accounted for, and nothing else may cross.
UNBOUNDED = [
    ("reset_sync and asynchronous clears", None),
    ("sync_bit toggles and levels",
     r"^([\w.]+_toggle(\[\d+\])?|card\[\d\]\.link\.activity(\[\d+\])?|(locked|dropped)(\[\d+\])?|resets\.\w+_running|estimator\.capture\.est_running|tag_sync\.d)$"),
]


def clock_of(event):
    if event == "<async>":
        return "<async>"
    name = event.partition(" ")[2]
    name = name.removeprefix("$glbnet$")
    return name.removesuffix("$TRELLIS_IO_IN")


def crossings(report):
    found = []
    for net in report["detailed_net_timings"]:
        launch = clock_of(net["event"])
        for endpoint in net.get("endpoints", []):
            capture = clock_of(endpoint["event"])
            if launch == capture:
                continue
            found.append({"net": net["net"], "driver": net.get("driver", ""), "launch": launch,
                          "capture": capture, "cell": endpoint["cell"],
                          "port": endpoint["port"], "min": endpoint["delay"][0], "max": endpoint["delay"][1]})
    return found


def instances():
    for row, launch, capture, pattern, gray, bound in BOUNDED:
        if "{k}" in pattern:
            for k in CARDS:
                yield row, f"card {k}", launch.format(k=k), capture.format(k=k), pattern.format(k=k), gray, bound
        elif "{b}" in pattern:
            for b in BEAMS:
                yield row, f"beam {b}", launch, capture, pattern.format(b=b), gray, bound
        else:
            yield row, "", launch, capture, pattern, gray, bound


def table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    line = lambda r: "  ".join(str(x).ljust(w) for x, w in zip(r, widths)).rstrip()
    return "\n".join([line(header), "  ".join("-" * w for w in widths)] + [line(r) for r in rows])


def main():
    parser = argparse.ArgumentParser(description="Routed delays of the clock crossings against their bounds.")
    parser.add_argument("report", help="JSON written by nextpnr --report with --detailed-timing-report")
    parser.add_argument("--routed", help="routed design JSON, for the source file of each capturing register")
    args = parser.parse_args()

    errors = []
    try:
        report = json.loads(Path(args.report).read_text())
    except (OSError, ValueError) as error:
        print(f"ERROR: {args.report}: {error}", file=sys.stderr)
        print("crossing_check: FAIL")
        return 1
    if "detailed_net_timings" not in report:
        print(f"ERROR: {args.report}: no detailed_net_timings section (run nextpnr with --detailed-timing-report)",
              file=sys.stderr)
        print("crossing_check: FAIL")
        return 1

    found = crossings(report)
    claimed = set()

    cell_files = {}
    if args.routed:
        try:
            design = json.loads(Path(args.routed).read_text())
        except (OSError, ValueError) as error:
            print(f"ERROR: {args.routed}: {error}", file=sys.stderr)
            print("crossing_check: FAIL")
            return 1
        for module in design.get("modules", {}).values():
            for cell, body in module.get("cells", {}).items():
                cell_files[cell] = body.get("attributes", {}).get("src", "")
        if not cell_files:
            print(f"ERROR: {args.routed}: no cells", file=sys.stderr)
            print("crossing_check: FAIL")
            return 1

    # bounded rows
    rows = []
    for row, instance, launch, capture, pattern, gray, bound in instances():
        source = re.compile(pattern)
        name = f"row {row} {instance}".rstrip()
        endpoint_file = re.compile(ENDPOINT_FILES[row]) if row in ENDPOINT_FILES and cell_files else None
        hits = [i for i, c in enumerate(found)
                if c["launch"] == launch and c["capture"] == capture and c["port"] != "LSR"
                and (source.match(c["net"]) or source.match(c["driver"])
                     or endpoint_file is not None and endpoint_file.match(cell_files.get(c["cell"], "")))]
        if row == 34:
            hits = [i for i, c in enumerate(found)
                    if c["launch"] == launch and c["capture"] == capture and source.match(c["net"])]
        claimed.update(hits)
        if not hits:
            errors.append(f"{name}: no routed net {pattern} from {launch} to {capture}")
            rows.append([row, instance, launch, capture, pattern, 0, "-", "-", f"{bound:.2f}", "MISSING"])
            continue
        longest = max(found[i]["max"] for i in hits)
        skew = longest - min(found[i]["min"] for i in hits) if gray else None
        limit = min(bound, SENT_COUNT_LIMIT) if row == SENT_COUNT_ROW else bound
        verdict = "PASS"
        if longest >= limit:
            verdict = "FAIL"
            errors.append(f"{name}: {longest:.3f} ns against {limit:.2f} ns")
        if skew is not None and skew >= bound:
            verdict = "FAIL"
            errors.append(f"{name}: skew {skew:.3f} ns against {bound:.2f} ns")
        rows.append([row, instance, launch, capture, pattern, len(hits), f"{longest:.3f}",
                     f"{skew:.3f}" if skew is not None else "-", f"{limit:.2f}", verdict])

    # unbounded rows
    clock_pairs = [c for c in found if c["launch"] != "<async>" and c["capture"] != "<async>"]
    counts = []
    for label, pattern in UNBOUNDED:
        hits = []
        for i, c in enumerate(found):
            if i in claimed or c["launch"] == "<async>" or c["capture"] == "<async>":
                continue
            if pattern is None and c["port"] == "LSR" or pattern is not None and re.match(pattern, c["net"]):
                hits.append(i)
        claimed.update(hits)
        longest = max((found[i]["max"] for i in hits), default=None)
        counts.append([label, len(hits), f"{longest:.3f}" if longest is not None else "-"])

    unlisted = [c for i, c in enumerate(found)
                if i not in claimed and c["launch"] != "<async>" and c["capture"] != "<async>"]
    for c in unlisted:
        errors.append(f"not in the crossing table: {c['net']} ({c['launch']}) -> {c['cell']}.{c['port']} "
                      f"({c['capture']}), {c['max']:.3f} ns")

    print("Bounded crossings. Max is the largest routed arrival at a capturing register, from the")
    print("launching clock pin. Skew is that less the smallest arrival over the bits of one bus.")
    print()
    print(table(["Row", "Instance", "From", "To", "Source nets", "Endpoints", "Max ns", "Skew ns", "Bound ns",
                 "Result"], rows))
    print()
    print(f"Row {SENT_COUNT_ROW} is also held to 10 + 25 - {SCK_INSERTION_MAX:.2f} = {SENT_COUNT_LIMIT:.2f} ns, so that the count of words")
    print("sent reaches clk_ctl less than one clk_ctl period after CS_N.")
    print()
    print(table(["Unbounded crossings", "Endpoints", "Max ns"], counts))
    print()
    print(f"{len(clock_pairs)} endpoints between two clocks, {len(unlisted)} not in the crossing table.")
    for error in errors:
        print(f"ERROR: {error}", file=sys.stderr)
    print(f"\ncrossing_check: {'FAIL' if errors else 'PASS'} ({len(errors)} error(s))")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# qspi_figures.py  Routed QSPI delays and the budget slacks
# ===========================================================================

import argparse
import json
import re
import sys

# Nets of the host port whose routed arrivals enter the QSPI budget, with
# the number of nets expected. An arrival is counted from the SCK pin of the
# launching register, or from the input buffer output for a pad.
PATTERNS = [
    ("data",   "IO output data, flop to pad",   r"^qspi_io_out\[\d\]$",                     4),
    ("enable", "IO output enable, flop to pad", r"^qspi_io\[\d\]\$tr_io\$invert_T\$conn\$Z$", 4),
    ("input",  "IO input, pad to first flop",   r"^qspi_io\[\d\]\$TRELLIS_IO_IN$",          4),
    ("cs_n",   "CS_N, pad to its loads",        r"^qspi_cs_n\$TRELLIS_IO_IN$",              1),
]
SCK_NET = "qspi_sck$TRELLIS_IO_IN"

# ---- board, host and slice figures (Budgets, sections 5.1 to 5.4) ----------
# Pairs are (min, max) in ns.
PERIOD          = 20.0              # SCK at 50 MHz
HALF_PERIOD     = 10.0              # falling edge to the rising edge that samples
BOARD_TRACE     = (0.3, 0.5)        # SCK, data and CS_N, assumed board
INPUT_BUFFER    = (0.921, 0.970)    # LVCMOS33, PAD to PADDI
OUTPUT_DATA     = (1.819, 2.193)    # LVCMOS33, PADDO to PAD
OUTPUT_ENABLE   = (2.113, 2.542)    # LVCMOS33, PADDT to PAD
HOST_SETUP      = 2.0               # assumed host
HOST_HOLD       = 1.5               # assumed host
HOST_DRIVE      = (0.0, 7.0)        # data valid after the falling SCK edge
SLICE_HOLD      = 0.232             # M and DI
LSR_RECOVERY    = 0.287             # LSR setup, taken for recovery
CS_N_LEAD       = 10.0              # CS_N released before the first rising edge


def report_figures(report, figures):
    """Prints the routed table and fills figures; returns the missing ones."""
    nets = report.get("detailed_net_timings", [])
    missing = []

    print(f"{'Path':32s}  {'Nets':>4s}  {'Loads':>5s}  {'Min ns':>7s}  {'Max ns':>7s}")
    for key, label, pattern, expected in PATTERNS:
        matched = [net for net in nets if re.match(pattern, net["net"])]
        endpoints = [endpoint["delay"] for net in matched for endpoint in net["endpoints"]]
        if not endpoints or len(matched) != expected:
            print(f"{label:32s}  missing from the report ({len(matched)} of {expected} nets)")
            missing.append(label)
            continue
        shortest = min(delay[0] for delay in endpoints)
        longest = max(delay[1] for delay in endpoints)
        figures[key] = (shortest, longest)
        print(f"{label:32s}  {len(matched):4d}  {len(endpoints):5d}  {shortest:7.3f}  {longest:7.3f}")

    # Worst pad to register path, through any logic. Its last step is the
    # setup or recovery time of the flip-flop it ends on.
    label = "Pad to SCK register, worst path"
    paths = [path for path in report.get("critical_paths", [])
             if path["from"] == "<async>" and path["to"] == "posedge sck"]
    if not paths or not paths[0]["path"]:
        print(f"{label:32s}  missing from the report")
        missing.append(label)
    else:
        steps = paths[0]["path"]
        figures["worst"] = sum(step["delay"] for step in steps)
        ending = f"{steps[-1]['type']} {steps[-1]['to']['port']}"
        print(f"{label:32s}  {figures['worst']:29.3f}  from {steps[0]['from']['cell']}, ending in {ending}")
    return missing


def sck_figures(path, figures):
    label = "SCK pad to DCCA"
    if path is None:
        print(f"{label:32s}  missing, no SCK route file given")
        return [label]
    try:
        route = json.load(open(path))
        if route["net"] != SCK_NET:
            raise ValueError(f"net {route['net']}, not {SCK_NET}")
        shortest, longest = float(route["min_ns"]), float(route["max_ns"])
        if not 0 < shortest <= longest:
            raise ValueError(f"route of {shortest} to {longest} ns")
        load, bel = route["load"], route["load_bel"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{label:32s}  missing from {path} ({type(error).__name__}: {error})")
        return [label]
    figures["sck"] = (shortest, longest)
    print(f"{label:32s}  {1:4d}  {1:5d}  {shortest:7.3f}  {longest:7.3f}  to {load} at {bel}")
    return []


def slacks(figures):
    """Each slack as (check, constant, sign of t_g, arithmetic)."""
    trace_min, trace_max = BOARD_TRACE
    buffer_min, buffer_max = INPUT_BUFFER
    sck_min, sck_max = figures["sck"]
    insertion_min = trace_min + buffer_min + sck_min
    insertion_max = trace_max + buffer_max + sck_max
    rows = []

    # Read data, launched on a rising edge and sampled on the next
    data = figures["data"][1] + OUTPUT_DATA[1]
    enable = figures["enable"][1] + OUTPUT_ENABLE[1]
    launch, output = ((figures["enable"][1], OUTPUT_ENABLE[1]) if enable >= data
                      else (figures["data"][1], OUTPUT_DATA[1]))
    rows.append(("Read data, host setup",
                 PERIOD - HOST_SETUP - (insertion_max + launch + output + trace_max), -1,
                 f"{PERIOD:g} - {HOST_SETUP:g} - ({insertion_max:.3f} + {launch:.3f} + {output:.3f} + {trace_max:g})"))

    data = figures["data"][0] + OUTPUT_DATA[0]
    enable = figures["enable"][0] + OUTPUT_ENABLE[0]
    launch, output = ((figures["enable"][0], OUTPUT_ENABLE[0]) if enable < data
                      else (figures["data"][0], OUTPUT_DATA[0]))
    rows.append(("Read data, host hold",
                 insertion_min + launch + output + trace_min - HOST_HOLD, +1,
                 f"{insertion_min:.3f} + {launch:.3f} + {output:.3f} + {trace_min:g} - {HOST_HOLD:g}"))

    # Command, driven after a falling edge and sampled on the next rising edge.
    # The worst path may start at CS_N, which is then taken at the latest
    # data launch, so this slack is a lower bound for that path.
    arrival = HOST_DRIVE[1] + trace_max + buffer_max + figures["worst"]
    rows.append(("Command, device setup",
                 HALF_PERIOD + insertion_min - arrival, +1,
                 f"{HALF_PERIOD:g} + {insertion_min:.3f} - ({HOST_DRIVE[1]:g} + {trace_max:g} + {buffer_max:.3f}"
                 f" + {figures['worst']:.3f})"))

    # Every path from a data pad to a register starts on the pad's net, so
    # its shortest arrival bounds the routed part of the hold path.
    arrival = PERIOD + HOST_DRIVE[0] + trace_min + buffer_min + figures["input"][0]
    rows.append(("Command, device hold",
                 arrival - (HALF_PERIOD + insertion_max) - SLICE_HOLD, -1,
                 f"{PERIOD:g} + {HOST_DRIVE[0]:g} + {trace_min:g} + {buffer_min:.3f} + {figures['input'][0]:.3f}"
                 f" - ({HALF_PERIOD:g} + {insertion_max:.3f}) - {SLICE_HOLD:.3f}"))

    # CS_N release against the first rising edge
    lead = CS_N_LEAD - trace_max - buffer_max - figures["cs_n"][1]
    rows.append(("CS_N release",
                 lead + insertion_min - LSR_RECOVERY, +1,
                 f"{CS_N_LEAD:g} - {trace_max:g} - {buffer_max:.3f} - {figures['cs_n'][1]:.3f}"
                 f" + {insertion_min:.3f} - {LSR_RECOVERY:.3f}"))
    return insertion_min, insertion_max, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--sck", help="SCK route written by flow/sck_route.py")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"qspi_figures: ERROR: {args.report}: {error}")
        return 1

    figures = {}
    missing = report_figures(report, figures)
    missing += sck_figures(args.sck, figures)
    if missing:
        print(f"qspi_figures: FAIL, slacks not computed, missing: {', '.join(missing)}")
        return 1

    insertion_min, insertion_max, rows = slacks(figures)
    print()
    print(f"SCK insertion from the host pin: {insertion_min:.3f} + t_g to {insertion_max:.3f} + t_g ns")
    print()
    print(f"{'Check':24s}  {'Slack, ns':>14s}  {'t_g allowed':16s}  Arithmetic, ns")
    lowest, highest = 0.0, None
    for check, constant, sign, arithmetic in rows:
        if sign > 0:
            slack = f"{constant:.2f} + t_g" if constant >= 0 else f"t_g - {-constant:.2f}"
            allowed = "any" if constant >= 0 else f"above {-constant:.2f} ns"
            lowest = max(lowest, -constant)
        else:
            slack = f"{constant:.2f} - t_g"
            allowed = f"below {constant:.2f} ns"
            highest = constant if highest is None else min(highest, constant)
        print(f"{check:24s}  {slack:>14s}  {allowed:16s}  {arithmetic}")

    print()
    if highest is None or lowest > highest:
        print("qspi_figures: FAIL, no primary network delay t_g of 0 or more meets all five")
        return 1
    print(f"qspi_figures: all five hold for t_g from {lowest:.2f} to {highest:.2f} ns, an SCK insertion "
          f"from the device pin of {insertion_min - BOARD_TRACE[0] + lowest:.2f} to "
          f"{insertion_max - BOARD_TRACE[1] + highest:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

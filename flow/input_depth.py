#!/usr/bin/env python3
# ===========================================================================
# input_depth.py  LUT levels from input pins to flip-flops
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Cells that pass a value through logic, with the LUT levels each adds.
# CCU2C counts one level at its LUT inputs and none along the carry.
LOGIC = {"LUT4": 1, "CCU2C": 1, "PFUMX": 1, "L6MUX21": 1}
FLOPS = {"TRELLIS_FF"}
# Cells that end a path from the pins without being a register of the clock
ENDS = {"DP16KD", "MULT18X18D", "IDDRX1F", "ODDRX1F", "DELAYF", "DCCA", "EHXPLLL", "$_TBUF_"}
# The read address of LUT RAM reaches its data output without a register
RAM_READ = {"TRELLIS_DPR16X4": ("RAD",)}


def port_bits(cell, direction):
    return {port: bits for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == direction}


def main():
    parser = argparse.ArgumentParser(description="Largest LUT depth from the named input bits to any "
                                                 "flip-flop input of the named clock.")
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--inputs", required=True, help="input port or net, for example qspi_io_in")
    parser.add_argument("--clock", required=True, help="clock port or net of the flip-flops, for example qspi_sck")
    parser.add_argument("--limit", type=int, required=True, help="largest depth allowed")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.netlist).read_text())
        module = design["modules"][args.top]
        named = {**module["netnames"], **module["ports"]}
        sources = [bit for bit in named[args.inputs]["bits"] if isinstance(bit, int)]
        clock = named[args.clock]["bits"][0]
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR: {args.netlist}: {error!r}", file=sys.stderr)
        print("input_depth: FAIL")
        return 1

    cells = module["cells"]
    unknown = sorted({c["type"] for c in cells.values()} - set(LOGIC) - FLOPS - set(RAM_READ) - ENDS)
    if unknown:
        print(f"ERROR: cell types not handled: {', '.join(unknown)}", file=sys.stderr)
        print("input_depth: FAIL")
        return 1

    # ---- net drivers and loads ----
    loads = {}
    for name, cell in cells.items():
        for port, bits in port_bits(cell, "input").items():
            for bit in bits:
                loads.setdefault(bit, []).append((name, port))

    # ---- longest path from the pins, in LUT levels ----
    depth = {bit: 0 for bit in sources}
    changed = list(sources)
    while changed:
        bit = changed.pop()
        for name, port in loads.get(bit, []):
            cell = cells[name]
            kind = cell["type"]
            if kind in LOGIC:
                step = 0 if port == "CIN" else LOGIC[kind]
            elif kind in RAM_READ and re.match("|".join(RAM_READ[kind]), port):
                step = 1
            else:
                continue
            for out in (b for bits in port_bits(cell, "output").values() for b in bits):
                if isinstance(out, int) and depth.get(out, -1) < depth[bit] + step:
                    depth[out] = depth[bit] + step
                    changed.append(out)
                    if depth[out] > len(cells):
                        print("ERROR: combinational loop from the pins", file=sys.stderr)
                        print("input_depth: FAIL")
                        return 1

    # ---- clocked inputs of the clock ----
    # Flip-flops, and the write side of LUT RAM and EBR, which are registers
    # of the same clock.
    rows = []
    for name, cell in cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in FLOPS and connections["CLK"] == [clock]:
            ports = ["DI", "CE", "LSR", "M"]
        elif kind == "TRELLIS_DPR16X4" and connections.get("WCK") == [clock]:
            ports = [p for p in connections if re.match(r"^(DI|WAD|WRE)", p)]
        elif kind == "DP16KD" and [clock] in (connections.get("CLKA"), connections.get("CLKB")):
            ports = [p for p, d in cell["port_directions"].items() if d == "input"]
        else:
            continue
        for port in ports:
            for bit in connections.get(port, []):
                if bit in depth:
                    rows.append((depth[bit], name, port))
    if not rows:
        print(f"ERROR: no flip-flop of {args.clock} depends on {args.inputs}", file=sys.stderr)
        print("input_depth: FAIL")
        return 1

    rows.sort(key=lambda r: (-r[0], r[1], r[2]))
    levels = {}
    for level, _, _ in rows:
        levels[level] = levels.get(level, 0) + 1
    print(f"{'LUT levels':>10s}  {'Flop inputs':>11s}")
    for level in sorted(levels):
        print(f"{level:10d}  {levels[level]:11d}")
    print()
    for level, name, port in rows:
        if level > 0:
            print(f"{level:3d}  {port:3s}  {name}")
    worst = rows[0][0]
    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"input_depth: {verdict}, {worst} LUT levels from {args.inputs} to {args.clock} "
          f"flip-flops, limit {args.limit}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

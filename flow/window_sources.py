#!/usr/bin/env python3
# ===========================================================================
# window_sources.py  Source lines of the cells placed in a window
# ===========================================================================

"""Lists the RTL sources of the logic that a placed design puts in a window
of tiles, for reading a router2 heat map.

usage: window_sources.py PLACED_JSON X0 X1 Y0 Y1 [--top N] [--by file|line]

Yosys names many LUTs after a register that they only reach through other
logic, so cell names do not tell which unit owns them. Flip-flops and
carry cells keep the source line of their register in the src attribute.
A LUT without one takes the sources of the flip-flops and carries that it
drives, through at most four further LUTs.
"""

import argparse
import collections
import json
import re
import sys

BEL = re.compile(r'^X(\d+)/Y(\d+)/')
DEPTH = 4


def rtl_source(cell):
    for part in cell.get('attributes', {}).get('src', '').split('|'):
        if part.startswith('rtl/'):
            return part
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('placed')
    parser.add_argument('box', type=int, nargs=4, metavar=('X0', 'X1', 'Y0', 'Y1'))
    parser.add_argument('--top', type=int, default=25)
    parser.add_argument('--by', choices=('file', 'line'), default='file')
    args = parser.parse_args()

    design = json.load(open(args.placed))
    modules = [m for m in design['modules'].values() if m.get('cells')]
    if len(modules) != 1:
        sys.exit('window_sources: expected one flattened module')
    cells = modules[0]['cells']

    # net drivers and loads
    drivers, loads = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get('port_directions', {})
        for port, bits in cell.get('connections', {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == 'output':
                    drivers.setdefault(bit, []).append(name)
                else:
                    loads[bit].append(name)

    def outputs(name):
        cell = cells[name]
        directions = cell.get('port_directions', {})
        return [b for p, bits in cell.get('connections', {}).items()
                if directions.get(p) == 'output' for b in bits if isinstance(b, int)]

    def key(source):
        if args.by == 'file':
            return source.split(':')[0]
        return re.sub(r'\.\d+(-.*)?$', '', source)

    memo = {}

    def sources(name, depth=0):
        if name in memo:
            return memo[name]
        own = rtl_source(cells[name])
        if own:
            result = collections.Counter({key(own): 1})
        elif depth >= DEPTH:
            result = collections.Counter()
        else:
            result = collections.Counter()
            for bit in outputs(name):
                for load in loads.get(bit, []):
                    result.update(sources(load, depth + 1))
        memo[name] = result
        return result

    x0, x1, y0, y1 = args.box
    totals = collections.Counter()
    unknown = placed = 0
    for name, cell in cells.items():
        match = BEL.match(cell.get('attributes', {}).get('NEXTPNR_BEL', ''))
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            continue
        if cell['type'] not in ('TRELLIS_COMB', 'TRELLIS_FF', 'LUT4', 'CCU2C', 'TRELLIS_RAMW',
                                'TRELLIS_SLICE', 'DPR16X4', 'TRELLIS_DPR16X4'):
            continue
        placed += 1
        found = sources(name)
        if not found:
            unknown += 1
            continue
        share = sum(found.values())
        for source, count in found.items():
            totals[source] += count / share

    if placed == 0:
        sys.exit('window_sources: no logic cell placed in the window')
    print(f'# {placed} logic cells in x {x0}-{x1}, y {y0}-{y1}, '
          f'{unknown} without a source within {DEPTH} LUTs')
    for source, count in totals.most_common(args.top):
        print(f'{count:8.1f}  {source}')


if __name__ == '__main__':
    main()

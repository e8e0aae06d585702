#!/usr/bin/env python3
# ===========================================================================
# unit_spread.py  Where a placed unit's logic lies against its macros
# ===========================================================================

"""Prints, for each hierarchy prefix, the column and row range and median
of its placed cells by cell type, so that the logic of a unit can be set
against its block RAMs and multipliers.

usage: unit_spread.py PLACED_JSON PREFIX [PREFIX ...]
"""

import collections
import json
import re
import statistics
import sys

BEL = re.compile(r'^X(\d+)/Y(\d+)/')
TYPES = ('DP16KD', 'MULT18X18D', 'TRELLIS_COMB', 'TRELLIS_FF')


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.split('\n\n')[1].strip())
    design = json.load(open(sys.argv[1]))
    modules = [m for m in design['modules'].values() if m.get('cells')]
    if len(modules) != 1:
        sys.exit('unit_spread: expected one flattened module')
    prefixes = sys.argv[2:]

    places = collections.defaultdict(list)
    unplaced = 0
    for name, cell in modules[0]['cells'].items():
        if cell['type'] not in TYPES:
            continue
        prefix = next((p for p in prefixes if name.startswith(p)), None)
        if prefix is None:
            continue
        match = BEL.match(cell.get('attributes', {}).get('NEXTPNR_BEL', ''))
        if not match:
            unplaced += 1
            continue
        places[prefix, cell['type']].append((int(match.group(1)), int(match.group(2))))
    if unplaced:
        sys.exit(f'unit_spread: {unplaced} cells without a placed bel')

    print(f'{"unit":32s} {"type":13s} {"cells":>6s} {"x range":>9s} {"x median":>9s} '
          f'{"y range":>9s} {"y median":>9s}')
    for prefix in prefixes:
        found = False
        for kind in TYPES:
            cells = places.get((prefix, kind))
            if not cells:
                continue
            found = True
            xs = [x for x, _ in cells]
            ys = [y for _, y in cells]
            print(f'{prefix:32s} {kind:13s} {len(cells):6d} {min(xs):4d}-{max(xs):<4d} '
                  f'{statistics.median(xs):9.1f} {min(ys):4d}-{max(ys):<4d} {statistics.median(ys):9.1f}')
        if not found:
            sys.exit(f'unit_spread: no placed cell under {prefix}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
# ===========================================================================
# region_check.py  Held cells of a placed design against their regions
# ===========================================================================

"""Runs the floorplan script against the cells of a placed or routed
design and fails if a cell that it holds in a region lies outside that
region's box, or a cell that it binds to a site lies elsewhere.

usage: region_check.py FLOORPLAN DESIGN_JSON [DESIGN_JSON ...]

nextpnr checks a held cell's region only where its placer does, so the
box is checked again here on the written design. The site table is the one
that MACRO_SITES names, as in the run.
"""

import json
import os
import re
import sys

MACRO_TYPES = ("DP16KD", "MULT18X18D")

BEL = re.compile(r'^X(\d+)/Y(\d+)/')


class Cell:
    def __init__(self, kind):
        self.type = kind
        self.attrs = {}

    def setAttr(self, name, value):
        self.attrs[name] = value


class Context:
    """The part of nextpnr's Python context that the floorplan script uses."""

    def __init__(self, cells):
        self.cells = list(cells.items())
        self.boxes = {}
        self.held = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.boxes[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        if region not in self.boxes:
            raise SystemExit(f'region_check: cell {cell} held in undefined region {region}')
        self.held[cell] = region


def run_floorplan(floorplan, cells, sites='env'):
    """Runs the floorplan script on the cells of a written design. sites is
    a site table, None for none, or 'env' for the one that MACRO_SITES names."""
    context = Context({name: Cell(cell['type']) for name, cell in cells.items()})
    saved = os.environ.get('MACRO_SITES')
    if sites != 'env':
        os.environ['MACRO_SITES'] = 'none' if sites is None else sites
    try:
        exec(compile(open(floorplan).read(), floorplan, 'exec'), {'ctx': context, 'print': lambda *a, **k: None})
    except RuntimeError as error:
        raise SystemExit(f'region_check: {floorplan}: {error}')
    finally:
        if saved is None:
            os.environ.pop('MACRO_SITES', None)
        else:
            os.environ['MACRO_SITES'] = saved
    context.bound = {name: cell.attrs['BEL'] for name, cell in context.cells if 'BEL' in cell.attrs}
    return context


def check(floorplan, path):
    design = json.load(open(path))
    modules = [m for m in design['modules'].values() if m.get('cells')]
    if len(modules) != 1:
        raise SystemExit(f'region_check: {path}: expected one flattened module')
    placed = modules[0]['cells']

    context = run_floorplan(floorplan, placed)
    if not context.held:
        raise SystemExit(f'region_check: {floorplan} holds no cell of {path}')

    moved = []
    for name, site in sorted(context.bound.items()):
        bel = placed[name].get('attributes', {}).get('NEXTPNR_BEL', '')
        if bel != site:
            moved.append((name, site, bel))

    outside = []
    for name, region in sorted(context.held.items()):
        match = BEL.match(placed[name].get('attributes', {}).get('NEXTPNR_BEL', ''))
        if not match:
            raise SystemExit(f'region_check: {path}: held cell {name} has no placed bel')
        x, y = int(match.group(1)), int(match.group(2))
        x0, y0, x1, y1 = context.boxes[region]
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append((name, region, x, y))

    for name, region, x, y in outside:
        x0, y0, x1, y1 = context.boxes[region]
        print(f'{path}: {name} at x {x}, y {y}, outside {region} ({x0}, {y0}, {x1}, {y1})')
    for name, site, bel in moved:
        print(f'{path}: {name} at {bel or "no bel"}, bound to {site}')
    verdict = 'FAIL' if outside or moved else 'PASS'
    print(f'{path}: {len(context.held)} held cells, {len(outside)} outside their region, '
          f'{len(context.bound)} bound cells, {len(moved)} off their site: {verdict}')
    return not (outside or moved)


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__.split('\n\n')[1].strip())
    results = [check(sys.argv[1], path) for path in sys.argv[2:]]
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())

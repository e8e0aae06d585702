#!/usr/bin/env python3
# ===========================================================================
# heat_summary.py  Summary of a router2 congestion heat map
# ===========================================================================

"""Reads the files that nextpnr-ecp5 writes with --router2-heatmap PREFIX
for one router2 iteration and prints the total overuse, the hottest 8 x 8
tile windows, a coarse map of the die and the overuse by hierarchy.

usage: heat_summary.py PREFIX ITERATION [--density CSV] [--nets HIER ...] [--wire-types]

The coordinate file holds one line per column x, with one value per row y.
With --density (per-tile placement counts written by flow/density.py at
--pre-route), the units that own the logic of the hottest window are listed
too. --nets lists the overused nets under a hierarchy (top for the top level) by
register name, and
--wire-types the overused wires by wire type.
"""

import argparse
import collections
import csv
import pathlib
import re
import sys


def read_map(path):
    rows = []
    for line in path.read_text().splitlines():
        line = line.strip().rstrip(',')
        if line:
            rows.append([int(value) for value in line.split(',')])
    if not rows:
        raise SystemExit(f'heat_summary: {path} is empty')
    width = len(rows[0])
    if any(len(row) != width for row in rows):
        raise SystemExit(f'heat_summary: {path} has rows of different lengths')
    return rows


def window_sum(grid, x0, y0, size_x, size_y):
    return sum(sum(row[y0:y0 + size_y]) for row in grid[x0:x0 + size_x])


def hierarchy(net):
    name = re.sub(r'(_TRELLIS|_LUT4|_CCU2|\$|_DPR16X4).*', '', net)
    name = re.sub(r'\[\d+\]$', '', name)
    parts = name.split('.')
    return '.'.join(parts[:3]) if len(parts) > 1 else '(top level)'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('prefix')
    parser.add_argument('iteration', type=int)
    parser.add_argument('--density', type=pathlib.Path)
    parser.add_argument('--nets', nargs='+', default=[])
    parser.add_argument('--wire-types', action='store_true')
    args = parser.parse_args()

    coordinate = pathlib.Path(f'{args.prefix}_congestion_by_coordinate_{args.iteration}.csv')
    by_net = pathlib.Path(f'{args.prefix}_congestion_by_net_{args.iteration}.csv')
    for path in (coordinate, by_net):
        if not path.is_file():
            raise SystemExit(f'heat_summary: {path} not found')

    grid = read_map(coordinate)
    columns, rows = len(grid), len(grid[0])
    total = sum(map(sum, grid))
    print(f'# router2 overuse at iteration {args.iteration}: {total}')

    print('# hottest 8 x 8 windows: overuse, columns x, rows y')
    windows = []
    for x in range(0, columns - 7, 4):
        for y in range(0, rows - 7, 4):
            windows.append((window_sum(grid, x, y, 8, 8), x, y))
    windows.sort(reverse=True)
    for value, x, y in windows[:8]:
        print(f'{value:7d}  x {x:3d}-{x + 7:3d}  y {y:3d}-{y + 7:3d}')

    print('# overuse per 8 columns (across) and 6 rows (down)')
    print('   y\\x ' + ' '.join(f'{x:5d}' for x in range(0, columns, 8)))
    for y in range(0, rows, 6):
        cells = [window_sum(grid, x, y, 8, 6) for x in range(0, columns, 8)]
        if any(cells):
            print(f'{y:6d} ' + ' '.join(f'{value:5d}' for value in cells))

    print('# overuse by hierarchy: overuse, nets, hierarchy')
    overuse = collections.Counter()
    nets = collections.Counter()
    lines = 0
    for line in by_net.read_text().splitlines():
        name, _, value = line.strip().rpartition(',')
        if not name:
            continue
        try:
            count = int(value)
        except ValueError:
            raise SystemExit(f'heat_summary: unparsed line in {by_net}: {line}')
        overuse[hierarchy(name)] += count
        nets[hierarchy(name)] += 1
        lines += 1
    if lines == 0:
        raise SystemExit(f'heat_summary: {by_net} lists no net')
    for name, value in overuse.most_common(20):
        print(f'{value:7d} {nets[name]:6d}  {name}')

    for prefix in args.nets:
        groups = collections.Counter()
        members = collections.Counter()
        for line in by_net.read_text().splitlines():
            name, _, value = line.strip().rpartition(',')
            if prefix == 'top' and hierarchy(name) == '(top level)':
                local = name
            elif prefix != 'top' and name.startswith(prefix):
                local = name[len(prefix):]
            else:
                continue
            register = re.sub(r'(_TRELLIS|_LUT4|_CCU2|\$|_DPR16X4|_MULT18X18D|_DP16KD).*', '', local)
            register = re.sub(r'\[\d+\]', '[]', register)
            groups[register] += int(value)
            members[register] += 1
        print(f'# overused nets under {prefix} by register: overuse, nets, register')
        if not groups:
            raise SystemExit(f'heat_summary: no overused net under {prefix}')
        for register, value in groups.most_common(12):
            print(f'{value:7d} {members[register]:6d}  {register}')

    if args.wire_types:
        path = pathlib.Path(f'{args.prefix}_congestion_by_wiretype_{args.iteration}.csv')
        if not path.is_file():
            raise SystemExit(f'heat_summary: {path} not found')
        print('# wires by type: total, overused (the overused count of the log)')
        table = list(csv.reader(path.open()))
        if not table or not table[0] or table[0][0] != 'type':
            raise SystemExit(f'heat_summary: {path} has no header')
        for row in table[1:]:
            counts = [int(value) for value in row[1:] if value.strip()]
            if len(counts) < 2:
                raise SystemExit(f'heat_summary: unparsed line in {path}: {row}')
            if sum(counts[2:]):
                print(f'{row[0]:20s} {sum(counts):8d} {sum(counts[2:]):7d}')

    if args.density:
        _, hot_x, hot_y = windows[0]
        owners = collections.Counter()
        with args.density.open() as handle:
            for row in csv.DictReader(handle):
                x, y = int(row['x']), int(row['y'])
                if hot_x - 4 <= x < hot_x + 12 and hot_y - 4 <= y < hot_y + 12:
                    for item in filter(None, row['top'].split(';')):
                        unit, _, count = item.rpartition(':')
                        owners[unit] += int(count)
        print(f'# logic cells placed in x {hot_x - 4}-{hot_x + 11}, y {hot_y - 4}-{hot_y + 11}, by unit')
        if not owners:
            raise SystemExit('heat_summary: no placed cell in the hottest window')
        for unit, count in owners.most_common(10):
            print(f'{count:7d}  {unit}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

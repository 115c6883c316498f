#!/usr/bin/env python3
"""Holds the sign-off configuration's power feed points to those that the top's power grid stage wrote.

The grid stage writes one line a rail, 'sources.NET = [...]', from the M9 straps as drawn. The
configuration must list the same points, or sign-off's drop analysis feeds the grid where it has no strap.
Exit 0 when every rail's list is equal, 1 when one differs or is missing, 2 when a file can't be read.
"""
import ast
import re
import sys

PATTERN = re.compile(r'^sources\.(\w+)\s*=\s*(\[.*\])\s*$')


def read_sources(path):
    sources = {}
    with open(path) as handle:
        for line in handle:
            match = PATTERN.match(line.strip())
            if match:
                sources[match.group(1)] = [tuple(point) for point in ast.literal_eval(match.group(2))]
    return sources


def main():
    if len(sys.argv) != 3:
        print('usage: power_sources.py GRID_POINTS CONFIG')
        return 2
    try:
        grid = read_sources(sys.argv[1])
        config = read_sources(sys.argv[2])
    except (OSError, ValueError, SyntaxError) as error:
        print(f'FAIL power sources: {error}')
        return 2
    if not grid:
        print(f'FAIL power sources: {sys.argv[1]} lists no rail')
        return 1
    failed = False
    for net in sorted(set(grid) | set(config)):
        if net not in config:
            print(f'FAIL power sources: {sys.argv[2]} has no list for {net}')
            failed = True
        elif net not in grid:
            print(f'FAIL power sources: the grid has no points for {net}, which {sys.argv[2]} lists')
            failed = True
        elif grid[net] != config[net]:
            missing = len(set(grid[net]) - set(config[net]))
            extra = len(set(config[net]) - set(grid[net]))
            print(f'FAIL power sources: {net} differs ({missing} grid points not listed, '
                  f'{extra} listed points not on the grid)')
            failed = True
        else:
            print(f'PASS power sources: {net}, {len(grid[net])} points')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

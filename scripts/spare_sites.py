#!/usr/bin/env python3
"""Target points of the spare cell groups, from the globally placed cells.

The groups stand on a diagonal lattice: rows of points PITCH apart, every other row shifted by
half a pitch, the rows PITCH / 2 apart. Every point then lies within PITCH / 2 (Manhattan) of
any spot between its neighbours. A point that falls on a macro or outside the rows is dropped,
and cells that no kept point reaches within REACH are then covered one group at a time, at the
cell spot that reaches the most of them. The placement stage puts each group on the legal spot
nearest to its point.
"""

import argparse
import math
import sys


def read_layout(path):
    core = None
    blocks = []
    rows = []
    cells = []
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            values = [float(value) for value in fields[1:]]
            if kind == "core":
                core = values
            elif kind == "block":
                blocks.append(values)
            elif kind == "row":
                rows.append(values)
            elif kind == "cell":
                cells.append(values)
            else:
                sys.exit(f"spare_sites: unknown line in {path}: {line.strip()}")
    if core is None or not rows or not cells:
        sys.exit(f"spare_sites: {path} lacks the core, the rows or the cells")
    return core, blocks, rows, cells


def on_rows(x, y, rows, blocks, margin):
    """True where a group centred at (x, y) fits on two rows clear of every block."""
    for x0, y0, x1, y1 in blocks:
        if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
            return False
    hits = 0
    for row_y, row_x0, row_x1, row_height in rows:
        if row_y - row_height <= y <= row_y + 2 * row_height and row_x0 + margin <= x <= row_x1 - margin:
            hits += 1
    return hits >= 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="core, blocks, rows and cell centres in um")
    parser.add_argument("output", help="target point of each group")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--slack", type=float, default=3.0,
                        help="part of the reach kept for legalizing a group near its point")
    parser.add_argument("--bin", type=float, default=2.0)
    args = parser.parse_args()

    core, blocks, rows, cells = read_layout(args.layout)
    core_x0, core_y0, core_x1, core_y1 = core

    # Cells, in bins
    occupied = {(int(x // args.bin), int(y // args.bin)) for x, y in cells}
    spots = [((i + 0.5) * args.bin, (j + 0.5) * args.bin) for i, j in sorted(occupied)]

    # Lattice
    points = []
    step_y = args.pitch / 2
    line = 0
    y = core_y0 + step_y / 2
    while y < core_y1:
        x = core_x0 + args.pitch / 4 + (args.pitch / 2 if line % 2 else 0)
        while x < core_x1:
            if on_rows(x, y, rows, blocks, 2.0):
                points.append((x, y, "lattice"))
            x += args.pitch
        y += step_y
        line += 1
    lattice = len(points)

    # Cells beyond reach
    reach = args.reach - args.slack

    def uncovered(groups):
        return [s for s in spots
                if min((abs(s[0] - g[0]) + abs(s[1] - g[1]) for g in groups), default=math.inf) > reach]

    left = uncovered(points)
    while left:
        stride = max(1, len(left) // 400)
        best = None
        for candidate in left[::stride]:
            reached = sum(1 for s in left if abs(s[0] - candidate[0]) + abs(s[1] - candidate[1]) <= reach)
            if best is None or reached > best[0]:
                best = (reached, candidate)
        points.append((best[1][0], best[1][1], "added"))
        left = uncovered(points)

    with open(args.output, "w") as output:
        for number, (x, y, kind) in enumerate(points):
            output.write(f"group {number:02d} {x:.3f} {y:.3f} {kind}\n")
    print(f"spare groups: {len(points)} ({lattice} on the lattice, {len(points) - lattice} added), "
          f"{len(spots)} occupied bins within {reach:.1f} um")


if __name__ == "__main__":
    main()

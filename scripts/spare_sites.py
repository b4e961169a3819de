#!/usr/bin/env python3
"""Target points of the spare cell groups: a diagonal lattice, then groups where rows lie beyond reach."""

import argparse
import math
import sys


def read_layout(path):
    core = None
    blocks = []
    rows = []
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
            else:
                sys.exit(f"spare_sites: unknown line in {path}: {line.strip()}")
    if core is None or not rows:
        sys.exit(f"spare_sites: {path} lacks the core or the rows")
    return core, blocks, rows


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
    parser.add_argument("layout", help="core, blocks and rows in um")
    parser.add_argument("output", help="target point of each group")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--slack", type=float, default=5.0,
                        help="part of the reach kept for legalizing a group near its point")
    parser.add_argument("--bin", type=float, default=2.0)
    args = parser.parse_args()

    core, blocks, rows = read_layout(args.layout)
    core_x0, core_y0, core_x1, core_y1 = core

    # Row area, in bins clear of the blocks
    spots = []
    y = core_y0 + args.bin / 2
    while y < core_y1:
        spans = [(x0, x1) for row_y, x0, x1, height in rows if row_y <= y < row_y + height]
        for x0, x1 in spans:
            x = x0 + args.bin / 2
            while x < x1:
                if not any(b0 <= x <= b2 and b1 <= y <= b3 for b0, b1, b2, b3 in blocks):
                    spots.append((x, y))
                x += args.bin
        y += args.bin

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

    # Row area beyond reach
    # A point reaches every spot between its lattice neighbours within PITCH / 2. Row area out of
    # reach (beside macros, in channels and at the core's edges) gets a group at a time, at the
    # spot that reaches the most of it.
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
          f"{len(spots)} row spots within {reach:.1f} um")


if __name__ == "__main__":
    main()

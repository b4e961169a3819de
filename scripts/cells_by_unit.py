#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, from the instance path that synthesis keeps.

Usage: cells_by_unit.py NETLIST CELL_USAGE [--macros NAME,...]

CELL_USAGE is the flat cell report of synthesis (count and area by cell), which gives the
area of each cell. Instances named without a path belong to the top.
"""
import collections
import re
import sys


def read_areas(path):
    areas = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.fullmatch(r"[0-9.]+", fields[1]):
            count, area, cell = int(fields[0]), float(fields[1]), fields[2]
            areas[cell] = area / count
    return areas


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    netlist, usage = argv[1], argv[2]
    macros = set()
    if len(argv) == 5 and argv[3] == "--macros":
        macros = set(argv[4].split(","))
    areas = read_areas(usage)
    if not areas:
        sys.exit(f"cells_by_unit.py: no cells in {usage}")

    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    cells = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    macro_count = collections.Counter()
    in_module = False
    for line in open(netlist):
        if line.startswith("module "):
            in_module = True
            continue
        match = instance.match(line) if in_module else None
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell not in areas:
            sys.exit(f"cells_by_unit.py: cell {cell} of {name} is not in {usage}")
        unit = name.split("/")[0] if "/" in name else "(top)"
        if cell in macros:
            macro_count[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += areas[cell]
        if cell.startswith(("DFF", "SDF")):
            flops[unit] += 1
    if not cells:
        sys.exit(f"cells_by_unit.py: no instances in {netlist}")

    print(f"{'unit':<24} {'cells':>8} {'flops':>8} {'area_um2':>10} {'macros':>6}")
    for unit in sorted(set(cells) | set(macro_count), key=lambda name: (-cells[name], name)):
        print(f"{unit:<24} {cells[unit]:>8} {flops[unit]:>8} {area[unit]:>10.1f} {macro_count[unit]:>6}")
    print(f"{'total':<24} {sum(cells.values()):>8} {sum(flops.values()):>8} {sum(area.values()):>10.1f} {sum(macro_count.values()):>6}")


if __name__ == "__main__":
    main(sys.argv)

#!/usr/bin/env python3
"""Figures of a metal-only ECO for its run record."""
import argparse
import re
import sys


def net_entries(path):
    """Net name -> its DEF entry text, from the NETS section."""
    nets = {}
    units = 1000.0
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if current is None and stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                nets[current] = []
            if current is not None:
                nets[current].append(stripped)
                if stripped.endswith(";"):
                    current = None
    return nets, units


def layer_lengths(entry, units):
    """Wire length per layer (um) of a net's routing statements."""
    lengths = {}
    text = " ".join(entry)
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        match = re.match(r"\s*(\S+)", statement)
        if not match:
            continue
        layer = match.group(1)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement.split(" RECT ")[0])
        previous = None
        for x, y in points:
            if previous is not None:
                x_value = previous[0] if x == "*" else int(x)
                y_value = previous[1] if y == "*" else int(y)
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x_value - previous[0]) + abs(y_value - previous[1])) / units
                previous = (x_value, y_value)
            else:
                previous = (int(x), int(y))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("placement")
    parser.add_argument("timing")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    base, units = net_entries(args.base)
    eco, _ = net_entries(args.eco)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    before = {}
    after = {}
    for name in changed + added:
        for layer, length in layer_lengths(base.get(name, []), units).items():
            before[layer] = before.get(layer, 0.0) + length
        for layer, length in layer_lengths(eco[name], units).items():
            after[layer] = after.get(layer, 0.0) + length
    lines = [f"nets rerouted: {len(changed)} of the base's {len(base)}, and {len(added)} new nets",
             f"nets removed: {len(removed)}", "",
             "layer  base (um)  ECO (um)  of the rerouted and new nets"]
    for layer in sorted(set(before) | set(after), key=lambda name: (len(name), name)):
        lines.append(f"{layer:<6} {before.get(layer, 0.0):>9.1f} {after.get(layer, 0.0):>9.1f}")
    layers = sorted({layer for layer in set(before) | set(after)
                     if abs(before.get(layer, 0.0) - after.get(layer, 0.0)) > 0.0005},
                    key=lambda name: (len(name), name))
    lines += ["", f"layers changed: {' '.join(layers) or 'none'}", ""]
    with open(args.placement) as handle:
        for line in handle:
            if line.startswith("spare, type"):
                break
            lines.append(line.rstrip("\n"))
    lines.append("")
    with open(args.timing) as handle:
        lines += [line.rstrip("\n") for line in handle]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + len(set(before) | set(after)) + 2]))
    if removed:
        sys.exit(f"figures.py: the ECO DEF lacks nets of the base, first {removed[:5]}")


if __name__ == "__main__":
    main()

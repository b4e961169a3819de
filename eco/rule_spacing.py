#!/usr/bin/env python3
"""Wires of the changed nets that come nearer to a net with a non-default rule than its spacing."""
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
BIN = 2000


def read_def(path):
    """The spacing and width of each rule by layer, and each net's rule and wire segments."""
    rules = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NONDEFAULTRULES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "NONDEFAULTRULES":
                name = text.split()[1]
                for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", text):
                    rules.setdefault(name, {})[layer] = (int(width), int(spacing or 0))
            else:
                nets[text.split()[1].replace("\\", "")] = text
    return rules, nets


def segments(text, width_of):
    """Wire rectangles on each layer, from the net's routing statements; vias and patches are left out."""
    rectangles = []
    for piece in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(piece.split(" VIA")[0].split(" RECT")[0])
        if len(points) < 2 or layer not in width_of:
            continue
        half = width_of[layer] // 2
        (x0, y0), (x1, y1) = points[0], points[1]
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        rectangles.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return rectangles


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rule_spacing.py FINAL.def CHANGED_NETS")
    rules, nets = read_def(sys.argv[1])
    with open(sys.argv[2]) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    missing = changed - set(nets)
    if missing:
        sys.exit(f"rule_spacing: {len(missing)} changed nets are not in {sys.argv[1]}, such as {sorted(missing)[0]}")
    spaced = {layer for rule in rules.values() for layer, (_, spacing) in rule.items() if spacing}
    if not spaced:
        sys.exit(f"rule_spacing: {sys.argv[1]} has no rule with a spacing")

    # Wires of the nets with a rule, in bins
    width_of = {layer: min(rule[layer][0] for rule in rules.values() if layer in rule) for layer in spaced}
    bins = collections.defaultdict(list)
    ruled = 0
    for name, text in nets.items():
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if not match or name in changed:
            continue
        ruled += 1
        rule = rules[match.group(1)]
        for layer, x0, y0, x1, y1 in segments(text, width_of):
            spacing = rule.get(layer, (0, 0))[1]
            if spacing:
                box = (layer, x0, y0, x1, y1, spacing, name)
                for i in range(x0 // BIN, x1 // BIN + 1):
                    for j in range(y0 // BIN, y1 // BIN + 1):
                        bins[(i, j)].append(box)

    # Changed nets' wires against them
    faults = []
    checked = 0
    for name in sorted(changed):
        for layer, x0, y0, x1, y1 in segments(nets[name], width_of):
            checked += 1
            near = set()
            for i in range(x0 // BIN - 1, x1 // BIN + 2):
                for j in range(y0 // BIN - 1, y1 // BIN + 2):
                    near.update(bins.get((i, j), []))
            for other_layer, a0, b0, a1, b1, spacing, other in near:
                if other_layer != layer:
                    continue
                gap_x = max(0, max(x0, a0) - min(x1, a1))
                gap_y = max(0, max(y0, b0) - min(y1, b1))
                gap = (gap_x * gap_x + gap_y * gap_y) ** 0.5
                if gap < spacing:
                    faults.append((gap, name, other, layer, x0, y0))
    print(f"rule_spacing: {checked} wires of {len(changed)} changed nets on {', '.join(sorted(spaced))} "
          f"against {ruled} nets with a rule; {len(faults)} within the rule's spacing")
    for gap, name, other, layer, x, y in sorted(faults)[:10]:
        print(f"  {name} {gap:.0f} nm from {other} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""List the block's pins by edge, in order along each edge, from its DEF.

Usage: pin_order.py DEF [-o FILE]

Edges go west and east from south to north, north and south from west to east. Each line
gives the edge, the rank along it, the layer, the pin's centre in microns, its direction and
the port. Supply pins that span the block on the top layers follow as the grid, by x. A pin
that touches no edge and spans nothing, or a PINS section that can't be read, is an error.
"""
import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER_RECT = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                        r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
USE = re.compile(r"\+\s+USE\s+(\S+)")


def transform(rect, origin, orientation):
    """The pin shape's rectangle in die coordinates."""
    x0, y0, x1, y1 = rect
    turn = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }[orientation]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = sorted(point[0] + origin[0] for point in corners)
    ys = sorted(point[1] + origin[1] for point in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_pins(path):
    """Units, die box and each pin's name, direction, use and shapes, from the PINS section."""
    units = None
    die = None
    pins = []
    in_pins = False
    text = ""
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"pin_order.py: {error}")
    with handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        sys.exit(f"pin_order.py: {path}: the die area is not a rectangle")
                    die = numbers
                elif re.match(r"^PINS\s+\d+\s*;", line):
                    in_pins = True
                    expected = int(line.split()[1])
                continue
            if line.startswith("END PINS"):
                break
            text += line
        else:
            sys.exit(f"pin_order.py: {path} has no complete PINS section")
    if units is None or die is None:
        sys.exit(f"pin_order.py: {path} has no units or die area ahead of its pins")

    for entry in re.split(r";\s*\n", text):
        if not entry.strip():
            continue
        flat = " ".join(entry.split())
        start = PIN_START.match(flat)
        if not start:
            sys.exit(f"pin_order.py: {path}: can't read the pin entry '{flat[:80]}'")
        name = start.group(1)
        direction = DIRECTION.search(flat)
        use = USE.search(flat)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", flat)[1:] or [flat]:
            placement = PLACEMENT.search(port)
            rects = LAYER_RECT.findall(port)
            if "POLYGON" in port or not placement or not rects:
                sys.exit(f"pin_order.py: {path}: pin {name} has no placed rectangle")
            origin = (int(placement.group(2)), int(placement.group(3)))
            for layer, *corners in rects:
                shapes.append((layer, transform([int(value) for value in corners], origin, placement.group(4))))
        pins.append({
            "name": name,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if len(pins) != expected:
        sys.exit(f"pin_order.py: {path}: {len(pins)} pins read, the section declares {expected}")
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = die
    edges = {"west": [], "north": [], "east": [], "south": []}
    grid = []
    faults = []
    for pin in pins:
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            centre = ((x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
            spans = (y0 <= die_y0 and y1 >= die_y1) or (x0 <= die_x0 and x1 >= die_x1)
            touches = [edge for edge, hit in (("west", x0 <= die_x0), ("east", x1 >= die_x1),
                                              ("south", y0 <= die_y0), ("north", y1 >= die_y1)) if hit]
            if pin["use"] in ("POWER", "GROUND"):
                grid.append((centre[0], centre[1], layer, pin))
            elif len(touches) == 1 and not spans:
                edge = touches[0]
                along = centre[1] if edge in ("west", "east") else centre[0]
                edges[edge].append((along, layer, centre, pin))
            else:
                faults.append(f"{pin['name']} on {layer} at ({centre[0]:.3f}, {centre[1]:.3f}) touches {touches or 'no edge'}")
    if faults:
        sys.exit(f"pin_order.py: {len(faults)} pins lie on no single edge, first: " + "; ".join(faults[:5]))
    if not any(edges.values()):
        sys.exit(f"pin_order.py: {args.def_file} has no signal pin on an edge")

    lines = ["# edge rank layer x_um y_um direction port"]
    for edge, entries in edges.items():
        entries.sort(key=lambda entry: (entry[0], entry[3]["name"]))
        for rank, (along, layer, centre, pin) in enumerate(entries, 1):
            lines.append(f"{edge} {rank} {layer} {centre[0]:.3f} {centre[1]:.3f} {pin['direction'].lower()} {pin['name']}")
    grid.sort(key=lambda entry: (entry[0], entry[1], entry[3]["name"]))
    for rank, (x, y, layer, pin) in enumerate(grid, 1):
        lines.append(f"grid {rank} {layer} {x:.3f} {y:.3f} {pin['direction'].lower()} {pin['name']}")

    output = open(args.output, "w") if args.output else sys.stdout
    output.write("\n".join(lines) + "\n")
    if args.output:
        output.close()
    counts = ", ".join(f"{edge} {len(entries)}" for edge, entries in edges.items())
    print(f"pin_order: {sum(len(entries) for entries in edges.values())} signal pins ({counts}), {len(grid)} supply shapes",
          file=sys.stderr)


if __name__ == "__main__":
    main()

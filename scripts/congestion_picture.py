#!/usr/bin/env python3
"""Draw the routing usage of the route stage's global route, gcell by gcell, from its guides."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_net_layers import read_lefs  # noqa: E402

# Usage classes, from the lower bound of each
SHADES = [(0.2, "#fee8c8"), (0.3, "#fdd49e"), (0.4, "#fdbb84"), (0.5, "#fc8d59"), (0.6, "#ef6548"),
          (0.7, "#d7301f"), (0.8, "#b30000"), (0.9, "#7f0000"), (1.0, "#3f007d")]
TEXT_COLOUR = "#202020"
SPECIAL_WIRE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)")
ORIENT = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "E": lambda x, y, w, h: (y, w - x), "W": lambda x, y, w, h: (h - y, x),
    "FE": lambda x, y, w, h: (y, x), "FW": lambda x, y, w, h: (h - y, w - x),
}


def layer_rules(path):
    """Each routing layer's direction, width and spacing, from the technology LEF."""
    rules = {}
    name = None
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ").split()
            # A layer's own block opens without a semicolon, unlike the layers inside a via.
            if fields[:1] == ["LAYER"] and len(fields) == 2 and ";" not in line:
                name = fields[1]
                rules[name] = {}
            elif name and fields[:2] == ["END", name]:
                name = None
            elif name and fields and fields[0] in ("DIRECTION", "WIDTH", "SPACING") and len(fields) > 1:
                rules[name].setdefault(fields[0], fields[1])
    return rules


def obstructions(paths):
    """Each macro's obstruction rectangles by layer, in um from its origin."""
    found = {}
    for path in paths:
        macro = None
        inside = False
        layer = None
        with open(path) as lef:
            for line in lef:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "OBS":
                    inside = True
                elif inside and fields[0] == "LAYER":
                    layer = fields[1]
                elif inside and fields[0] == "RECT":
                    found.setdefault(macro, []).append((layer, *[float(value) for value in fields[1:5]]))
                elif inside and fields[0] == "END":
                    inside = False
    return found


def read_layout(path, units_wanted=None):
    """Units, die, tracks by layer and axis, placed components and the layer blockages."""
    units = 1000.0
    die = None
    tracks = {}
    components = []
    blockages = []
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields[0] == "DIEAREA":
                    numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif fields[0] == "TRACKS":
                    start, count, step = int(fields[2]), int(fields[4]), int(fields[6])
                    key = (fields[fields.index("LAYER") + 1], fields[1])
                    tracks.setdefault(key, []).append(numpy.arange(count) * step / units + start / units)
                elif fields[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
                    section = fields[0]
                elif fields[0] == "NETS":
                    break
                continue
            if fields[0] == "END" and fields[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and fields[0] == "-":
                for index, token in enumerate(fields):
                    if token in ("PLACED", "FIXED") and fields[index + 1] == "(":
                        components.append((fields[2], int(fields[index + 2]) / units, int(fields[index + 3]) / units,
                                           fields[index + 5]))
            elif section == "BLOCKAGES" and "LAYER" in fields and "RECT" in fields:
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                blockages.append((fields[fields.index("LAYER") + 1], *numbers[:4]))
            elif section == "SPECIALNETS":
                wire = SPECIAL_WIRE.search(line)
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+|\*)[^)]*\)", line)
                if wire and int(wire.group(2)) > 0 and len(points) == 2:
                    half = int(wire.group(2)) / 2 / units
                    (xa, ya), (xb, yb) = points
                    xb = xa if xb == "*" else xb
                    yb = ya if yb == "*" else yb
                    xs = sorted((int(xa) / units, int(xb) / units))
                    ys = sorted((int(ya) / units, int(yb) / units))
                    blockages.append((wire.group(1), xs[0] - half, ys[0] - half, xs[1] + half, ys[1] + half))
    if die is None or not tracks:
        sys.exit(f"{path}: no die area or tracks")
    return units, die, tracks, components, blockages


def read_guides(path, units):
    """Every guide rectangle as (layer, x0, y0, x1, y1) in um."""
    rectangles = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                rectangles.append((fields[4], *[int(value) / units for value in fields[:4]]))
    if not rectangles:
        sys.exit(f"{path} holds no guide")
    return rectangles


def overlap(edges, low, high):
    """The length of [low, high] inside each interval between successive edges."""
    return numpy.clip(numpy.minimum(edges[1:], high) - numpy.maximum(edges[:-1], low), 0.0, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the route stage's DEF, for tracks, macros and blockages")
    parser.add_argument("guide_file")
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    arguments = parser.parse_args()

    rules = layer_rules(arguments.lefs[0])
    cells = read_lefs(arguments.lefs[1:])
    blocked_by_macro = obstructions(arguments.lefs[1:])
    units, die, tracks, components, blockages = read_layout(arguments.def_file)
    guides = read_guides(arguments.guide_file, units)
    layers = arguments.layers.split(",")

    # Gcell grid
    # The guides are whole gcells, so the narrowest guide is one gcell wide.
    size = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in guides)
    columns = int(numpy.ceil((die[2] - die[0]) / size - 1e-6))
    rows = int(numpy.ceil((die[3] - die[1]) / size - 1e-6))
    x_edges = numpy.minimum(die[0] + size * numpy.arange(columns + 1), die[2])
    y_edges = numpy.minimum(die[1] + size * numpy.arange(rows + 1), die[3])

    # Capacity
    # The tracks of each layer's own direction in each gcell. A macro obstruction, a layer
    # blockage or a supply wire takes a track where it comes within a wire width and a spacing of
    # it, for the length that it covers in each gcell. Vias of the supply grid are left out.
    capacity = numpy.zeros((len(layers), rows, columns))
    for number, name in enumerate(layers):
        rule = rules.get(name, {})
        horizontal = rule.get("DIRECTION") == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        if (name, axis) not in tracks or "WIDTH" not in rule or "SPACING" not in rule:
            sys.exit(f"no {axis} tracks, width or spacing for {name}")
        positions = numpy.sort(numpy.concatenate(tracks[(name, axis)]))
        across, along = (y_edges, x_edges) if horizontal else (x_edges, y_edges)
        blocked = numpy.zeros((len(positions), len(along) - 1))
        margin = float(rule["WIDTH"]) / 2 + float(rule["SPACING"])
        boxes = [box[1:] for box in blockages if box[0] == name]
        for master, x, y, orient in components:
            width, height = cells.get(master, {}).get("size", (0.0, 0.0))
            for layer_name, bx0, by0, bx1, by1 in blocked_by_macro.get(master, []):
                if layer_name != name:
                    continue
                corners = [ORIENT[orient](px, py, width, height) for px, py in ((bx0, by0), (bx1, by1))]
                boxes.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                              x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        for x0, y0, x1, y1 in boxes:
            low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
            first = numpy.searchsorted(positions, low - margin)
            last = numpy.searchsorted(positions, high + margin, side="right")
            blocked[first:last] += overlap(along, start, end)[None, :]
        free = 1.0 - numpy.minimum(blocked / numpy.diff(along)[None, :], 1.0)
        bands = numpy.clip(numpy.searchsorted(across, positions, side="right") - 1, 0, len(across) - 2)
        per_band = numpy.zeros((len(across) - 1, len(along) - 1))
        numpy.add.at(per_band, bands, free)
        capacity[number] = per_band if horizontal else per_band.T

    # Demand
    # A guide along its layer's direction takes one track on each gcell boundary that it
    # crosses, counted in the gcell before the boundary.
    demand = numpy.zeros((len(layers), rows + 1, columns + 1))
    index = {name: number for number, name in enumerate(layers)}
    spans = []
    for name, x0, y0, x1, y1 in guides:
        if name not in index:
            continue
        column0, column1 = int(round((x0 - die[0]) / size)), int(numpy.ceil((x1 - die[0]) / size - 1e-6))
        row0, row1 = int(round((y0 - die[1]) / size)), int(numpy.ceil((y1 - die[1]) / size - 1e-6))
        if rules.get(name, {}).get("DIRECTION") == "HORIZONTAL":
            column1 -= 1
        else:
            row1 -= 1
        if column1 > column0 and row1 > row0:
            spans.append((index[name], row0, row1, column0, column1))
    if not spans:
        sys.exit("no guide crosses a gcell boundary on the layers drawn")
    spans = numpy.array(spans)
    for sign, row, column in ((1, 1, 3), (-1, 1, 4), (-1, 2, 3), (1, 2, 4)):
        numpy.add.at(demand, (spans[:, 0], spans[:, row], spans[:, column]), sign)
    demand = demand.cumsum(axis=1).cumsum(axis=2)[:, :rows, :columns]

    totals = []
    for number, name in enumerate(layers):
        total = capacity[number].sum()
        totals.append(f"{name} {demand[number].sum():,.0f} of {total:,.0f} ({100 * demand[number].sum() / total:.1f} %)")
    usage = numpy.divide(demand.sum(axis=0), capacity.sum(axis=0), out=numpy.zeros((rows, columns)),
                         where=capacity.sum(axis=0) > 0)

    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("congestion")
    generator = db.TextGenerator.default_generator()
    styles = []

    def layer(name, fill):
        number = layout.layer(len(styles) + 1, 0, name)
        styles.append((len(styles) + 1, fill))
        return top.shapes(number)

    # Usage by gcell
    shade_layers = []
    counts = []
    for number, (low, colour) in enumerate(SHADES):
        high = SHADES[number + 1][0] if number + 1 < len(SHADES) else numpy.inf
        region = db.Region()
        selected = numpy.argwhere((usage >= low) & (usage < high))
        for row, column in selected:
            region.insert(db.DBox(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1]).to_itype(dbu))
        region.merge()
        shapes = layer(f"usage {low:.0%}", colour)
        shapes.insert(region)
        shade_layers.append(shapes)
        counts.append(len(selected))

    # Macro and die outlines
    def ring(box, line):
        return (db.Region(box.enlarged(line / 2, line / 2).to_itype(dbu))
                - db.Region(box.enlarged(-line / 2, -line / 2).to_itype(dbu)))

    macros = layer("macros", "#2b6cb0")
    for master, x, y, orient in components:
        if cells.get(master, {}).get("block"):
            width, height = cells[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.insert(ring(db.DBox(x, y, x + width, y + height), 0.5))
    box = db.DBox(*die)
    layer("outline", "#404040").insert(ring(box, 0.6))

    # Legend below the die
    labels = db.Region()
    letter = 3.0
    legend_y = box.bottom - 9.0
    x = box.left
    entries = [(None, "usage of M2 to M7 tracks")]
    entries += [(shades, f"{low:.0%}".replace("%", " %") + ("+" if low >= 1.0 else ""))
                for shades, (low, _) in zip(shade_layers, SHADES)]
    entries += [(macros, "macro outlines")]
    for shapes, label in entries:
        if shapes is not None:
            shapes.insert(db.DBox(x, legend_y, x + 4.0, legend_y + letter))
            x += 5.5
        text = generator.text(label, dbu, letter / generator.dheight())
        labels += text.moved(int(round(x / dbu)), int(round(legend_y / dbu)))
        x += text.bbox().width() * dbu + 5.0
    if x > box.right:
        sys.exit(f"legend {x - box.left:.0f} um wide, wider than the picture")
    layer("labels", TEXT_COLOUR).insert(labels)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for number, fill in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(fill[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 3.0
    target = db.DBox(box.left - margin, legend_y - margin, box.right + margin, box.top + margin)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.output, arguments.width, height, 1, 3, 0, target, False)
    if not os.path.isfile(arguments.output):
        sys.exit(f"{arguments.output} was not written")
    peak = numpy.unravel_index(numpy.argmax(usage), usage.shape)
    print(f"{arguments.output}: {arguments.width} x {height} px, {columns} x {rows} gcells of {size:.3f} um, "
          f"{len(guides)} guides")
    print("tracks used by layer: " + ", ".join(totals)
          + f"; all {100 * demand.sum() / capacity.sum():.1f} %")
    print("gcells by usage: " + ", ".join(f"{low:.0%} {count}" for (low, _), count in zip(SHADES, counts))
          + f"; highest {usage.max():.0%} at ({(x_edges[peak[1]] + x_edges[peak[1] + 1]) / 2:.1f}, "
          f"{(y_edges[peak[0]] + y_edges[peak[0] + 1]) / 2:.1f}) um")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draw a small floorplan picture of the routed block from its DEF.

Usage: floorplan_picture.py DEF LEF... -o PNG [--width PIXELS] [--clock-port clk]
"""
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_net_layers import clock_nets, read_def, read_lefs  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Interfaces by port name, first match wins
INTERFACES = [
    ("AXI4", "#1f77b4", re.compile(r"^m_axi_")),
    ("AXI4-Lite", "#17becf", re.compile(r"^(s_axil_|lite_phase)")),
    ("lookup", "#2ca02c", re.compile(r"^lk_")),
    ("IOTLB slices", "#bcbd22", re.compile(r"^iotlb_")),
    ("root ports", "#9467bd", re.compile(r"^rp_")),
    ("clock, resets, scan", "#d62728", re.compile(r".")),
]

# Macro fill by unit
UNIT_COLOURS = {
    "ctx_cache": "#4a7ebb",
    "pasid_cache": "#4f9a6a",
    "ats_issue": "#6a5acd",
    "fault": "#b5835a",
    "fetch": "#c06c84",
    "prq": "#c9a227",
}
UNIT_NAMES = {"ctx_cache": "ctx", "pasid_cache": "PASID", "ats_issue": "payload", "fetch": "prefetch",
              "prq": "page requests"}
LEFT_OUT_WORDS = {"macro", "record", "payload", "prefetch"}
OTHER_MACRO = "#7f7f7f"

DENSITY_SHADES = ["#f4f4f4", "#e6e6e6", "#d8d8d8", "#cacaca"]
CLOCK_COLOURS = {"M6": "#e8590c", "M7": "#c2185b"}
SPARE_COLOUR = "#111111"
SPARE_GROUP = re.compile(r"^spare_g(\d+)_")
TEXT_COLOUR = "#202020"


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "SITE" and fields[-1] != ";":
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"]:
                    sites[name] = (float(fields[1]), float(fields[3]))
                elif name and fields[:2] == ["END", name]:
                    name = None
    return sites


def read_outline(path, sites):
    """Die box and row boxes in um, from the DEF's header."""
    units = 1000.0
    die = None
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "COMPONENTS":
                break
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif fields[0] == "ROW":
                x, y = int(fields[3]) / units, int(fields[4]) / units
                count_x, count_y = int(fields[7]), int(fields[9])
                step_x = int(fields[11]) / units
                width, height = sites[fields[2]]
                rows.append(db.DBox(x, y, x + max(count_x, 1) * max(step_x, width), y + count_y * height))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, rows


def placed_box(master, location, orient, cells):
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(location[0], location[1], location[0] + width, location[1] + height)


def macro_label(instance):
    parts = [part[2:] if part.startswith("u_") else part for part in instance.replace("\\", "").split("/")]
    unit = parts[0]
    words = [UNIT_NAMES.get(unit, unit)]
    for part in parts[1:]:
        words.extend(word for word in re.sub(r"(\D)(\d+)$", r"\1 \2", part).split("_") if word not in LEFT_OUT_WORDS)
    return unit, " ".join(words)


def text_region(text, size, generator, dbu):
    """Text as polygons, its letters size um high."""
    return generator.text(text, dbu, size / generator.dheight())


def fitted_label(text, box, generator, dbu, largest):
    """The label placed in the middle of the box at the largest size that fits, on one or two
    lines, across or along the box."""
    lines_options = [[text]]
    if " " in text:
        head, tail = text.rsplit(" ", 1)
        lines_options.append([head, tail])
    best = None
    for lines in lines_options:
        longest = max(len(line) for line in lines)
        for rotated in (False, True):
            along = box.height() if rotated else box.width()
            across = box.width() if rotated else box.height()
            size = min(largest, 0.85 * along / (longest * generator.dwidth() / generator.dheight()),
                       0.7 * across / (len(lines) * 1.4))
            if best is None or size > best[0]:
                best = (size, lines, rotated)
    size, lines, rotated = best
    region = db.Region()
    pitch = size * 1.4
    for number, line in enumerate(lines):
        piece = text_region(line, size, generator, dbu)
        width = piece.bbox().width()
        offset = int(round(((len(lines) - 1) / 2.0 - number) * pitch / dbu))
        region += piece.moved(-width // 2, offset - piece.bbox().height() // 2)
    if rotated:
        region.transform(db.Trans(db.Trans.R90))
    centre = box.center()
    return region.moved(int(round(centre.x / dbu)), int(round(centre.y / dbu)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--bin", type=float, default=3.0, help="density bin in um")
    arguments = parser.parse_args()

    cells = read_lefs(arguments.lefs)
    sites = read_sites(arguments.lefs)
    die, rows = read_outline(arguments.def_file, sites)
    components, nets = read_def(arguments.def_file)
    if not rows:
        sys.exit(f"{arguments.def_file}: no rows")

    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("floorplan")
    generator = db.TextGenerator.default_generator()
    styles = []

    # Layers are drawn in the order they are made, each over the ones before.
    def layer(name, fill, frame=None):
        index = layout.layer(len(styles) + 1, 0, name)
        styles.append((len(styles) + 1, fill, frame or fill))
        return top.shapes(index)

    # Standard-cell area
    row_area = db.Region()
    for box in rows:
        row_area.insert(box.to_itype(dbu))
    row_area.merge()
    core = row_area.bbox().to_dtype(dbu)
    bins = collections.Counter()
    missing = set()
    for name, (master, location, orient) in components.items():
        if isinstance(name, tuple) or location is None or PHYSICAL.match(master):
            continue
        if master not in cells:
            missing.add(master)
            continue
        if cells[master]["block"]:
            continue
        box = placed_box(master, location, orient, cells)
        centre = box.center()
        bins[(int(centre.x // arguments.bin), int(centre.y // arguments.bin))] += box.area()
    if missing:
        sys.exit(f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
    shade_layers = [layer(f"density {level}", shade) for level, shade in enumerate(DENSITY_SHADES)]
    shade_layers[0].insert(row_area)
    bin_area = arguments.bin * arguments.bin
    for (column, row), area in bins.items():
        level = min(len(DENSITY_SHADES) - 1, int(4 * area / bin_area))
        if level == 0:
            continue
        box = db.DBox(column * arguments.bin, row * arguments.bin,
                      (column + 1) * arguments.bin, (row + 1) * arguments.bin)
        shade_layers[level].insert(db.Region(box.to_itype(dbu)) & row_area)

    # Die and core outlines
    outlines = db.Region()
    for box, line in ((die, 0.8), (core, 0.4)):
        outlines += db.Region(box.enlarged(line / 2, line / 2).to_itype(dbu)) - db.Region(
            box.enlarged(-line / 2, -line / 2).to_itype(dbu))
    layer("outlines", "#404040").insert(outlines)

    # Macros
    macro_layers = {}
    labels = db.Region()
    macros = sorted(name for name, (master, _, _) in components.items()
                    if not isinstance(name, tuple) and cells.get(master, {}).get("block"))
    for name in macros:
        master, location, orient = components[name]
        unit, label = macro_label(name)
        if unit not in macro_layers:
            macro_layers[unit] = layer(f"macro {unit}", UNIT_COLOURS.get(unit, OTHER_MACRO), frame="#303030")
        box = placed_box(master, location, orient, cells)
        macro_layers[unit].insert(box)
        labels += fitted_label(label, box, generator, dbu, 4.0)

    # Clock nets above the leaves
    kinds = clock_nets(nets, components, cells, arguments.clock_port)
    trunks = [name for name, kind in kinds.items() if kind == "trunk"]
    if not trunks:
        sys.exit(f"no clock net above the leaves from port {arguments.clock_port}")
    clock_layers = {name: layer(f"clock {name}", colour) for name, colour in CLOCK_COLOURS.items()}
    half_width = 0.12
    wires = 0
    for name in trunks:
        for shape_layer, x0, y0, x1, y1 in nets[name]["shapes"]:
            if shape_layer in clock_layers and (x1 > x0 or y1 > y0):
                clock_layers[shape_layer].insert(db.DBox(x0, y0, x1, y1).enlarged(half_width, half_width))
                wires += 1

    # Spare cell groups, drawn larger than they stand so that they show
    groups = {}
    for name, (master, location, orient) in components.items():
        match = SPARE_GROUP.match(name) if not isinstance(name, tuple) else None
        if match and location is not None and master in cells:
            box = placed_box(master, location, orient, cells)
            groups[match.group(1)] = groups.get(match.group(1), box) + box
    spare_layer = layer("spare groups", SPARE_COLOUR)
    for box in groups.values():
        spare_layer.insert(box.enlarged(1.0, 1.0))

    # Pins, as ticks outside the die by interface
    tick = 2.5
    pin_layers = [layer(f"pins {label}", colour) for label, colour, _ in INTERFACES]
    counts = collections.Counter()
    signal_pins = {pin for net in nets.values() for instance, pin in net["connections"] if instance == "PIN"}
    for name, (_, location, _) in components.items():
        if not isinstance(name, tuple) or location is None or name[1] not in signal_pins:
            continue
        port = name[1].replace("\\", "")
        group = next(index for index, (_, _, pattern) in enumerate(INTERFACES) if pattern.match(port))
        x, y = location
        distances = {"W": x - die.left, "E": die.right - x, "S": y - die.bottom, "N": die.top - y}
        edge = min(distances, key=distances.get)
        half = 0.5
        if edge == "W":
            box = db.DBox(die.left - tick, y - half, die.left, y + half)
        elif edge == "E":
            box = db.DBox(die.right, y - half, die.right + tick, y + half)
        elif edge == "S":
            box = db.DBox(x - half, die.bottom - tick, x + half, die.bottom)
        else:
            box = db.DBox(x - half, die.top, x + half, die.top + tick)
        pin_layers[group].insert(box)
        counts[group] += 1

    # Legend below the die
    legend_y = die.bottom - tick - 9.0
    letter = 3.0
    x = die.left
    entries = [(None, "pins")]
    entries += [(pin_layers[index], label) for index, (label, _, _) in enumerate(INTERFACES) if counts[index]]
    entries += [(None, "clock trunk"), (clock_layers["M6"], "M6"), (clock_layers["M7"], "M7")]
    entries += [(shade_layers[2], "cells")]
    if groups:
        entries += [(spare_layer, "spare groups")]
    for shapes, label in entries:
        if shapes is not None:
            shapes.insert(db.DBox(x, legend_y, x + 4.0, legend_y + letter))
            x += 5.5
        text = text_region(label, letter, generator, dbu)
        labels += text.moved(int(round(x / dbu)), int(round(legend_y / dbu)))
        x += text.bbox().width() * dbu + (3.0 if shapes is None else 6.0)
    if x > die.right + tick:
        sys.exit(f"legend {x - die.left:.0f} um wide, wider than the picture")
    layer("labels", TEXT_COLOUR).insert(labels)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for number, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 3.0
    target = db.DBox(die.left - tick - margin, legend_y - margin, die.right + tick + margin, die.top + tick + margin)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.output, arguments.width, height, 1, 3, 0, target, False)
    if not os.path.isfile(arguments.output):
        sys.exit(f"{arguments.output} was not written")
    print(f"{arguments.output}: {arguments.width} x {height} px, {len(macros)} macros, "
          f"{sum(counts.values())} pins, {len(groups)} spare groups, {len(trunks)} clock nets above the leaves with {wires} wires on "
          f"{' and '.join(CLOCK_COLOURS)}")


if __name__ == "__main__":
    main()

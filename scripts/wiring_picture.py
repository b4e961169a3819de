#!/usr/bin/env python3
"""Draw the routed signal wiring of a small window of the block, layer by layer, from its DEF."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_net_layers import read_def, read_lefs  # noqa: E402
from congestion_picture import layer_rules  # noqa: E402

LAYER_COLOURS = {"M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd",
                 "M6": "#d62728", "M7": "#8c564b"}
CELL_COLOUR = "#9e9e9e"
VIA_COLOUR = "#000000"
TEXT_COLOUR = "#202020"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--area", default="255 60 261 63", help="window in um: x0 y0 x1 y1")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    arguments = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in arguments.area.split())
    window = db.DBox(x0, y0, x1, y1)
    rules = layer_rules(arguments.lefs[0])
    cells = read_lefs(arguments.lefs[1:])
    components, nets = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("wiring")
    generator = db.TextGenerator.default_generator()
    styles = []

    # Layers are drawn in the order they are made, each over the ones before.
    def layer(name, fill):
        index = layout.layer(len(styles) + 1, 0, name)
        styles.append((len(styles) + 1, fill))
        return top.shapes(index)

    # Cell outlines
    outlines = layer("cells", CELL_COLOUR)
    cell_count = 0
    for name, (master, location, orient) in components.items():
        if isinstance(name, tuple) or location is None or master not in cells:
            continue
        width, height = cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(location[0], location[1], location[0] + width, location[1] + height)
        if box.overlaps(window):
            ring = db.Region(box.to_itype(dbu)) - db.Region(box.enlarged(-0.006, -0.006).to_itype(dbu))
            outlines.insert(ring & db.Region(window.to_itype(dbu)))
            cell_count += 1

    # Wires by layer, and the vias
    # Wires keep their drawn width and reach half of it past their ends, as DEF routes do.
    wires = {name: layer(name, colour) for name, colour in LAYER_COLOURS.items()}
    vias = layer("vias", VIA_COLOUR)
    counts = {name: 0 for name in LAYER_COLOURS}
    net_count = 0
    for net_name, net in nets.items():
        touched = False
        for shape_layer, sx0, sy0, sx1, sy1 in net["shapes"]:
            if shape_layer not in wires:
                continue
            half = float(rules.get(shape_layer, {}).get("WIDTH", 0.02)) / 2
            box = db.DBox(sx0, sy0, sx1, sy1).enlarged(half, half)
            if not box.overlaps(window):
                continue
            touched = True
            if sx1 == sx0 and sy1 == sy0:
                vias.insert(db.DBox(sx0, sy0, sx0, sy0).enlarged(0.009, 0.009))
            else:
                wires[shape_layer].insert(box & window)
                counts[shape_layer] += 1
        net_count += touched
    if not any(counts.values()):
        sys.exit(f"no routed wire in the window {arguments.area}")

    # Legend below the window
    labels = db.Region()
    letter = window.height() / 26
    legend_y = window.bottom - 2.2 * letter
    x = window.left
    entries = [(wires[name], name) for name in LAYER_COLOURS] + [(vias, "vias"), (outlines, "cells")]
    for shapes, label in entries:
        shapes.insert(db.DBox(x, legend_y, x + 1.3 * letter, legend_y + letter))
        x += 1.8 * letter
        text = generator.text(label, dbu, letter / generator.dheight())
        labels += text.moved(int(round(x / dbu)), int(round(legend_y / dbu)))
        x += text.bbox().width() * dbu + 1.5 * letter
    if x > window.right:
        sys.exit(f"legend {x - window.left:.1f} um wide, wider than the window")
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
    margin = letter
    target = db.DBox(window.left - margin, legend_y - margin, window.right + margin, window.top + margin)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.output, arguments.width, height, 1, 3, 0, target, False)
    if not os.path.isfile(arguments.output):
        sys.exit(f"{arguments.output} was not written")
    print(f"{arguments.output}: {arguments.width} x {height} px, window {arguments.area} um, {cell_count} cells, "
          f"{net_count} nets; wires " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()

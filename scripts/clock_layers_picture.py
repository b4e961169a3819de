#!/usr/bin/env python3
"""Draw the routed block's M6 and M7 wiring with the clock nets above the leaves picked out."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_net_layers import clock_nets, read_def, read_lefs  # noqa: E402

LAYERS = ("M6", "M7")
SIGNAL_COLOURS = {"M6": "#9ecae1", "M7": "#a1d99b"}
CLOCK_COLOURS = {"M6": "#e8590c", "M7": "#c2185b"}
MACRO_COLOUR = "#e4e4e4"
STRIPE_COLOUR = "#f3ecd8"
TEXT_COLOUR = "#202020"


def read_header(path):
    """Units, die box and the M7 blockages, from the DEF's header and BLOCKAGES section."""
    units = 1000.0
    die = None
    blockages = []
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif fields[0] == "BLOCKAGES":
                section = "BLOCKAGES"
            elif section == "BLOCKAGES" and fields[:2] == ["END", "BLOCKAGES"]:
                break
            elif section == "BLOCKAGES" and "LAYER" in fields and "RECT" in fields:
                layer = fields[fields.index("LAYER") + 1]
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                if layer == "M7" and len(numbers) == 4:
                    blockages.append(db.DBox(*numbers))
            elif fields[0] == "NETS":
                break
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--clock-port", default="clk")
    arguments = parser.parse_args()

    cells = read_lefs(arguments.lefs)
    die, stripes = read_header(arguments.def_file)
    components, nets = read_def(arguments.def_file)
    kinds = clock_nets(nets, components, cells, arguments.clock_port)
    trunks = {name for name, kind in kinds.items() if kind == "trunk"}
    if not trunks:
        sys.exit(f"no clock net above the leaves from port {arguments.clock_port}")

    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("m6_m7")
    generator = db.TextGenerator.default_generator()
    styles = []

    # Layers are drawn in the order they are made, each over the ones before.
    def layer(name, fill, frame=None):
        index = layout.layer(len(styles) + 1, 0, name)
        styles.append((len(styles) + 1, fill, frame or fill))
        return top.shapes(index)

    # Reserved M7 stripes and macros, for bearings
    stripe_shapes = layer("reserved M7", STRIPE_COLOUR)
    for box in stripes:
        stripe_shapes.insert(box & die)
    macros = layer("macros", MACRO_COLOUR, "#a0a0a0")
    for name, (master, location, orient) in components.items():
        if isinstance(name, tuple) or location is None or not cells.get(master, {}).get("block"):
            continue
        width, height = cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.insert(db.DBox(location[0], location[1], location[0] + width, location[1] + height))

    # Wires
    # Signal wires keep their drawn width. Clock wires are widened to 0.3 um so that they stay
    # visible at a fifth of a micron a pixel.
    signal = {name: layer(f"signal {name}", colour) for name, colour in SIGNAL_COLOURS.items()}
    clock = {name: layer(f"clock {name}", colour) for name, colour in CLOCK_COLOURS.items()}
    counts = {(kind, name): 0 for kind in ("signal", "clock") for name in LAYERS}
    for net_name, net in nets.items():
        is_clock = net_name in trunks
        for shape_layer, x0, y0, x1, y1 in net["shapes"]:
            if shape_layer not in LAYERS or (x1 == x0 and y1 == y0):
                continue
            half = 0.15 if is_clock else 0.016
            (clock if is_clock else signal)[shape_layer].insert(db.DBox(x0, y0, x1, y1).enlarged(half, half))
            counts[("clock" if is_clock else "signal", shape_layer)] += 1
    if not counts[("clock", "M6")] and not counts[("clock", "M7")]:
        sys.exit("the clock nets above the leaves have no wire on M6 or M7")

    # Die outline
    line = 0.6
    outline = db.Region(die.enlarged(line / 2, line / 2).to_itype(dbu)) - db.Region(
        die.enlarged(-line / 2, -line / 2).to_itype(dbu))
    layer("outline", "#404040").insert(outline)

    # Legend below the die
    labels = db.Region()
    letter = 3.0
    legend_y = die.bottom - 9.0
    x = die.left
    entries = [(signal["M6"], "signal M6"), (signal["M7"], "signal M7"), (clock["M6"], "clock trunk M6"),
               (clock["M7"], "clock trunk M7"), (stripe_shapes, "reserved M7"), (macros, "macros")]
    for shapes, label in entries:
        shapes.insert(db.DBox(x, legend_y, x + 4.0, legend_y + letter))
        x += 5.5
        text = generator.text(label, dbu, letter / generator.dheight())
        labels += text.moved(int(round(x / dbu)), int(round(legend_y / dbu)))
        x += text.bbox().width() * dbu + 6.0
    if x > die.right:
        sys.exit(f"legend {x - die.left:.0f} um wide, wider than the picture")
    layer("labels", TEXT_COLOUR).insert(labels)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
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
    target = db.DBox(die.left - margin, legend_y - margin, die.right + margin, die.top + margin)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.output, arguments.width, height, 1, 3, 0, target, False)
    if not os.path.isfile(arguments.output):
        sys.exit(f"{arguments.output} was not written")
    print(f"{arguments.output}: {arguments.width} x {height} px, {len(trunks)} clock nets above the leaves; "
          + ", ".join(f"{counts[(kind, name)]} {kind} wires on {name}" for kind in ("signal", "clock") for name in LAYERS))


if __name__ == "__main__":
    main()

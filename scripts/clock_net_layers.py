#!/usr/bin/env python3
"""List each clock net above the leaf level with its layers, and flag wiring below the
clock layers that is more than pin access.

Usage: clock_net_layers.py DEF LEF... [--guide GUIDE] [--clock-port clk] [--report FILE]

A net is above the leaf level when it feeds buffers of the tree and reaches no register or
macro clock pin. A net that feeds only clock gates is the gates' leaf net. The wiring of each
net is read from the DEF's routes, or from the global router's guides where the block is not
yet routed. A wire, via or guide below the lowest clock layer counts as pin access only where
it lies inside the outline of a cell or port on the net, widened by the access margin. Exit
status 1 means a flagged net, a net without wiring, or no clock net at all.
"""
import argparse
import collections
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|CKINV)")


def read_lefs(paths):
    """Cell sizes in microns, pin directions and whether a cell is a block."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif name is None:
                    continue
                elif fields[0] == "CLASS" and fields[1] == "BLOCK":
                    cells[name]["block"] = True
                elif fields[0] == "SIZE":
                    cells[name]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
                    pin = None
    return cells


def def_statements(lines, section):
    """Statements of one DEF section, each as a list of tokens."""
    inside = False
    statement = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if not inside:
            inside = fields[0] == section
            continue
        if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
            break
        statement.extend(fields)
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    units = 1000.0
    for line in lines[:50]:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
    components = {}
    for tokens in def_statements(lines, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        location = None
        orient = "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                location = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
                orient = tokens[index + 5]
        components[name] = (master, location, orient)
    for tokens in def_statements(lines, "PINS"):
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                location = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
                components[("PIN", tokens[1])] = ("", location, "N")
    nets = {}
    for tokens in def_statements(lines, "NETS"):
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        nets[name] = {"connections": connections, "shapes": route_shapes(tokens[index:], units)}
    return components, nets


def route_shapes(tokens, units):
    """Wire segments and vias of a net's ROUTED statement, as (layer, x0, y0, x1, y1) in um."""
    shapes = []
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            if token != "NEW" and index + 1 < len(tokens) and tokens[index + 1] not in LAYERS:
                index += 1
                continue
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None:
                shapes.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            last = (x, y)
            index = end + 1
            continue
        if token == "RECT" and last is not None:
            values = [int(value) / units for value in tokens[index + 2:index + 6]]
            shapes.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            index += 7
            continue
        if re.match(r"^[A-Za-z]", token) and last is not None and token not in ("TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK", "VIRTUAL"):
            for via_layer in via_layers(token):
                shapes.append((via_layer, last[0], last[1], last[0], last[1]))
        index += 1
    return shapes


def via_layers(name):
    """The metal layers that a via joins, from names such as VIA34 or M5M6_PR."""
    found = re.findall(r"M(\d)", name)
    if len(found) >= 2:
        return [f"M{found[0]}", f"M{found[1]}"]
    digits = re.match(r"^VIA(\d)(\d)", name, re.IGNORECASE)
    if digits:
        return [f"M{digits.group(1)}", f"M{digits.group(2)}"]
    return []


def read_guides(path):
    guides = collections.defaultdict(list)
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "(":
                continue
            if fields[0] == ")":
                name = None
            elif len(fields) == 1:
                name = fields[0]
            elif name is not None and len(fields) >= 5:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                guides[name].append((fields[4], x0, y0, x1, y1))
    return guides


def is_sink(master, cells):
    return cells.get(master, {}).get("block", False) or bool(SEQUENTIAL.match(master))


def clock_nets(nets, components, cells, port):
    """Each net of the clock network from the port, with its kind: leaf where it reaches a
    register or macro clock pin, trunk where it feeds buffers of the tree, gate where it feeds
    only clock gates."""
    driven_by = {}
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            master = components.get(instance, ("",))[0]
            if cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                driven_by[(instance, pin)] = name
    start = [name for name, net in nets.items() if ("PIN", port) in net["connections"]]
    kinds = {}
    queue = collections.deque(start)
    while queue:
        name = queue.popleft()
        if name in kinds:
            continue
        kind = "gate"
        for instance, pin in nets[name]["connections"]:
            if instance == "PIN":
                continue
            master = components[instance][0]
            if cells.get(master, {}).get("pins", {}).get(pin) != "INPUT":
                continue
            if is_sink(master, cells):
                kind = "leaf"
                continue
            if kind == "gate" and REPEATER.match(master):
                kind = "trunk"
            for output, direction in cells.get(master, {}).get("pins", {}).items():
                if direction == "OUTPUT" and (instance, output) in driven_by:
                    queue.append(driven_by[(instance, output)])
        kinds[name] = kind
    return kinds


def outline(instance, pin, components, cells, margin):
    if instance == "PIN":
        x, y = components[("PIN", pin)][1]
        return (x - margin, y - margin, x + margin, y + margin)
    master, location, orient = components[instance]
    width, height = cells.get(master, {}).get("size", (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = location
    return (x - margin, y - margin, x + width + margin, y + height + margin)


def inside(box, shape):
    return box[0] <= shape[1] and shape[3] <= box[2] and box[1] <= shape[2] and shape[4] <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--guide")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--lowest-layer", default="M6")
    parser.add_argument("--access-margin", type=float, default=1.0, help="um around a cell on the net")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    cells = read_lefs(arguments.lefs)
    components, nets = read_def(arguments.def_file)
    guides = read_guides(arguments.guide) if arguments.guide else None
    units = 1000.0
    lowest = LAYERS.index(arguments.lowest_layer)

    kinds = clock_nets(nets, components, cells, arguments.clock_port)
    trunks = sorted(name for name, kind in kinds.items() if kind == "trunk")
    lines = [f"clock nets from port {arguments.clock_port}: {len(kinds)}, above the leaf level: {len(trunks)}",
             f"wiring from {'global route guides' if guides is not None else 'detailed routes'}, "
             f"lowest clock layer {arguments.lowest_layer}, pin access within {arguments.access_margin} um of a cell on the net",
             "",
             f"{'net':48} {'layers':24} {'low_um':>8} status"]
    flagged = 0
    unwired = 0
    for name in trunks:
        if guides is not None:
            shapes = [(layer, x0 / units, y0 / units, x1 / units, y1 / units)
                      for layer, x0, y0, x1, y1 in guides.get(name, [])]
        else:
            shapes = nets[name]["shapes"]
        boxes = [outline(instance, pin, components, cells, arguments.access_margin)
                 for instance, pin in nets[name]["connections"]]
        layers = sorted({shape[0] for shape in shapes if shape[0] in LAYERS}, key=LAYERS.index)
        beyond = [shape for shape in shapes
                  if shape[0] in LAYERS and LAYERS.index(shape[0]) < lowest
                  and not any(inside(box, shape) for box in boxes)]
        low_length = sum(shape[3] - shape[1] + shape[4] - shape[2] for shape in beyond)
        if not shapes:
            status = "NO WIRING"
            unwired += 1
        elif beyond:
            status = "BELOW " + arguments.lowest_layer
            flagged += 1
        else:
            status = "ok"
        lines.append(f"{name:48} {','.join(layers):24} {low_length:8.2f} {status}")
    lines.append("")
    lines.append(f"flagged {flagged}, without wiring {unwired}, of {len(trunks)}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    sys.stdout.write(text if flagged or unwired else "\n".join(lines[:2] + lines[-1:]) + "\n")
    if not trunks or flagged or unwired:
        sys.exit(1)


if __name__ == "__main__":
    main()

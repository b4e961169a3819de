#!/usr/bin/env python3
"""Final layout held against the plan's utilization, Vt, scan and layer targets."""
import argparse
import collections
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}


def read_lefs(paths):
    """Layers in order with their widths, vias, sites and cells, from the technology and cell LEFs."""
    layers = []
    widths = {}
    vias = {}
    sites = {}
    cells = {}
    for path in paths:
        scope = None
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                fields = line.replace(";", " ; ").split()
                if not fields:
                    continue
                word = fields[0]
                if scope is None:
                    if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                        scope = "OTHER"
                        name = word
                    elif word in ("VIARULE", "NONDEFAULTRULE"):
                        scope = "OTHER"
                        name = fields[1]
                    elif word in ("LAYER", "VIA", "SITE", "MACRO") and len(fields) > 1:
                        scope = word
                        name = fields[1]
                        if word == "LAYER":
                            layers.append(name)
                        elif word == "VIA":
                            vias[name] = []
                        elif word == "MACRO":
                            cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    continue
                if word == "END" and len(fields) > 1 and fields[1] == name:
                    scope = None
                    pin = None
                    continue
                if scope == "LAYER" and word == "WIDTH":
                    widths[name] = float(fields[1])
                elif scope == "VIA" and word == "LAYER":
                    layer = fields[1]
                elif scope == "VIA" and word == "RECT":
                    vias[name].append((layer, *[float(value) for value in fields[1:5]]))
                elif scope == "SITE" and word == "SIZE":
                    sites[name] = (float(fields[1]), float(fields[3]))
                elif scope == "MACRO" and word == "CLASS":
                    cells[name]["class"] = " ".join(fields[1:fields.index(";")])
                elif scope == "MACRO" and word == "SIZE":
                    cells[name]["size"] = (float(fields[1]), float(fields[3]))
                elif scope == "MACRO" and word == "PIN":
                    pin = fields[1]
                elif scope == "MACRO" and word == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = fields[1]
                elif scope == "MACRO" and word == "USE" and pin is not None and fields[1] in ("POWER", "GROUND"):
                    cells[name]["pins"].pop(pin, None)
    return layers, widths, vias, sites, cells


def def_statements(path):
    """Every statement of a DEF as its section and tokens."""
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if not statement:
                if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                    section = None
                    continue
                if fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                                 "NONDEFAULTRULES", "REGIONS", "GROUPS") and fields[-1] == ";":
                    section = fields[0]
                    continue
            statement.extend(fields)
            if fields[-1] == ";":
                yield section, statement
                statement = []


def unescape(name):
    return name.replace("\\", "")


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def rect_at(x0, y0, x1, y1, origin, orient):
    corners = [orient_point(x, y, orient) for x, y in ((x0, y0), (x1, y1))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path, lef_vias, keep_routes):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {name: [(layer, *[value * 1000.0 for value in box]) for layer, *box in shapes]
                     for name, shapes in lef_vias.items()}
        self.rule_widths = {}
        self.connections = collections.defaultdict(dict)
        self.net_pins = {}
        self.net_shapes = {}
        self.nets = 0
        for section, tokens in def_statements(path):
            if section is None:
                self.header(tokens)
            elif section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.pin(tokens)
            elif section == "BLOCKAGES":
                self.blockage(tokens)
            elif section == "VIAS":
                self.via(tokens)
            elif section == "NONDEFAULTRULES":
                self.rule(tokens)
            elif section == "NETS":
                self.net(tokens, keep_routes)

    def header(self, tokens):
        if tokens[0] == "UNITS":
            self.dbu = float(tokens[3])
        elif tokens[0] == "DIEAREA":
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif tokens[0] == "ROW":
            site, x, y = tokens[2], int(tokens[3]), int(tokens[4])
            count = int(tokens[tokens.index("DO") + 1]) * int(tokens[tokens.index("DO") + 3])
            self.rows.append((site, x, y, count))

    def component(self, tokens):
        name, master = unescape(tokens[1]), tokens[2]
        entry = {"master": master, "status": None, "origin": None, "orient": None}
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                index = tokens.index(status)
                entry["status"] = status
                entry["origin"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                entry["orient"] = tokens[index + 5]
        self.components[name] = entry

    def pin(self, tokens):
        name = unescape(tokens[1])
        special = "SPECIAL" in tokens
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        ports = []
        shapes = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                numbers = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                shapes.append((tokens[index + 1], *numbers))
                index += 10
                continue
            if token in ("PLACED", "FIXED", "COVER"):
                origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                ports.append((tuple(shapes), origin, tokens[index + 5]))
                shapes = []
                index += 6
                continue
            index += 1
        self.pins[name] = {"use": use, "special": special, "ports": ports}

    def blockage(self, tokens):
        if tokens[1] == "LAYER" and "RECT" in tokens:
            index = tokens.index("RECT")
            numbers = [int(tokens[index + offset]) for offset in (2, 3, 6, 7)]
            self.blockages.append((tokens[2], *numbers))

    def via(self, tokens):
        name = tokens[1]
        shapes = []
        if "VIARULE" in tokens:
            value = lambda key, count: [int(token) for token in tokens[tokens.index(key) + 1:tokens.index(key) + 1 + count]]
            bottom, _, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
            cut_x, cut_y = value("CUTSIZE", 2)
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in tokens else (1, 1)
            origin_x, origin_y = value("ORIGIN", 2) if "ORIGIN" in tokens else (0, 0)
            offsets = value("OFFSET", 4) if "OFFSET" in tokens else (0, 0, 0, 0)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
            for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                centre_x = origin_x + offset_x
                centre_y = origin_y + offset_y
                shapes.append((layer, centre_x - half_x - enclosure_x, centre_y - half_y - enclosure_y,
                               centre_x + half_x + enclosure_x, centre_y + half_y + enclosure_y))
        else:
            index = 0
            while index < len(tokens):
                if tokens[index] == "RECT":
                    numbers = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                    shapes.append((tokens[index + 1], *numbers))
                    index += 10
                    continue
                index += 1
        self.vias[name] = shapes

    def rule(self, tokens):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        self.rule_widths[tokens[1]] = widths

    def net(self, tokens, keep_routes):
        self.nets += 1
        name = unescape(tokens[1])
        index = 2
        pins = []
        while index < len(tokens) and tokens[index] == "(":
            instance, pin = unescape(tokens[index + 1]), tokens[index + 2]
            if instance == "PIN":
                pins.append(("PIN", pin))
            else:
                pins.append((instance, pin))
                self.connections[instance][pin] = name
            index += 4
        self.net_pins[name] = pins
        if keep_routes:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
            self.net_shapes[name] = (rule, route_elements(tokens[index:]))


def route_elements(tokens):
    """Wires, vias and patches of a net's routes, each with its layer."""
    elements = []
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            if index + 1 < len(tokens) and tokens[index + 1] not in ("+", ";"):
                layer = tokens[index + 1]
                index += 2
                last = None
                continue
        elif token == "+":
            layer = None
        elif token == "(" and layer is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if last is not None:
                elements.append(("wire", layer, last, (x, y), extension))
            last = (x, y)
            index = end + 1
            continue
        elif token == "RECT" and layer is not None and last is not None:
            numbers = [int(value) for value in tokens[index + 2:index + 6]]
            elements.append(("rect", layer, last, numbers))
            index += 7
            continue
        elif layer is not None and last is not None and token not in ("MASK", "TAPER", "STYLE", "TAPERRULE", "VIRTUAL") \
                and not re.fullmatch(r"-?\d+", token) and token not in (")", ";", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            elements.append(("via", token, last))
        index += 1
    return elements


def settings_value(text, name):
    found = re.search(r"^set %s (\S+)" % name, text, re.M)
    return found.group(1) if found else None


class Checks:
    def __init__(self, report):
        self.passed = 0
        self.failed = 0
        self.report = report

    def check(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        line = "%s %-44s %s" % ("PASS" if ok else "FAIL", name, detail)
        print(line)
        self.report.append(line)

    def finish(self):
        line = "%d passed, %d failed" % (self.passed, self.failed)
        print(line)
        self.report.append(line)
        return 1 if self.failed else 0


def clock_root(layout, cells, instance, pin):
    """The port or cell output that a clock pin reaches back through repeaters and clock gates."""
    seen = set()
    while True:
        net = layout.connections.get(instance, {}).get(pin)
        if net is None or net in seen:
            return None
        seen.add(net)
        driver = None
        for other, other_pin in layout.net_pins[net]:
            if other == "PIN":
                if layout.pins.get(other_pin, {}).get("use") != "POWER":
                    driver = ("PIN", other_pin)
            else:
                master = layout.components[other]["master"]
                if cells.get(master, {}).get("pins", {}).get(other_pin) == "OUTPUT":
                    driver = (other, other_pin)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return "port " + driver[1]
        master = layout.components[driver[0]]["master"]
        inputs = [name for name, direction in cells[master]["pins"].items() if direction == "INPUT"]
        if master.startswith("ICG"):
            instance, pin = driver[0], "CLK"
        elif len(inputs) == 1:
            instance, pin = driver[0], inputs[0]
        else:
            return "%s %s" % driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--placed", required=True, help="placed DEF whose macros and pins the final one keeps")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--chain-tolerance", type=float, default=10.0, help="percent of the domain's mean length")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of standard cells")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--report")
    args = parser.parse_args()

    report = []
    checks = Checks(report)
    missing = [path for path in [args.def_file, args.placed, args.chains, args.settings] + args.lefs
               if not os.path.isfile(path)]
    if missing:
        checks.check("inputs readable", False, " ".join(missing))
        return checks.finish()

    layers, widths, lef_vias, sites, cells = read_lefs(args.lefs)
    layout = Layout(args.def_file, lef_vias, keep_routes=True)
    placed = Layout(args.placed, lef_vias, keep_routes=False)
    with open(args.settings) as stream:
        settings = stream.read()
    dbu = layout.dbu
    unknown = sorted({entry["master"] for entry in layout.components.values() if entry["master"] not in cells})
    checks.check("every master in the LEFs", not unknown and layout.components,
                 "%d components, %d unknown masters %s" % (len(layout.components), len(unknown), " ".join(unknown[:5])))

    # Utilization
    # Logic cells and macros over the core, the rows' extent; taps, fillers and decaps left out.
    core = None
    for site, x, y, count in layout.rows:
        width, height = sites[site]
        box = (x, y, x + count * width * dbu, y + height * dbu)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2 if core else 0.0
    area = collections.Counter()
    count = collections.Counter()
    for name, entry in layout.components.items():
        cell = cells.get(entry["master"])
        if cell is None:
            continue
        kind = "physical" if cell["class"] in PHYSICAL_CLASSES else "block" if cell["class"].startswith("BLOCK") else "logic"
        if kind == "logic" and name.startswith("spare_"):
            kind = "spare"
        area[kind] += cell["size"][0] * cell["size"][1]
        count[kind] += 1
    start = 100.0 * float(settings_value(settings, "target_utilization") or 0)
    utilization = 100.0 * (area["logic"] + area["block"]) / core_area if core_area else 0.0
    checks.check("final utilization, no lower than the start", core_area > 0 and start - 1.0 <= utilization <= 100.0,
                 "%.1f %% of %.0f um2 core (start %.0f %%): %d logic cells %.0f um2, %d macros %.0f um2; "
                 "%d spare cells %.1f um2 (%.2f %% with them); taps, fillers and decaps %.1f %%"
                 % (utilization, core_area, start, count["logic"], area["logic"], count["block"], area["block"],
                    count["spare"], area["spare"],
                    100.0 * (area["logic"] + area["spare"] + area["block"]) / core_area if core_area else 0.0,
                    100.0 * area["physical"] / core_area if core_area else 0.0))

    # Vt mix
    flavours = collections.Counter()
    for name, entry in layout.components.items():
        cell = cells.get(entry["master"])
        if cell is None or cell["class"] in PHYSICAL_CLASSES or cell["class"].startswith("BLOCK"):
            continue
        if name.startswith("spare_"):
            continue
        flavours[entry["master"].rsplit("_", 1)[-1]] += 1
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total if total else 100.0
    checks.check("SLVT at most %.0f %% of standard cells" % args.slvt_limit, total > 0 and share <= args.slvt_limit,
                 "%.1f %% (%d of %d; %s)" % (share, flavours["SL"], total,
                                             ", ".join("%s %d" % item for item in sorted(flavours.items()))))

    # Scan chains
    chains = []
    with open(args.chains) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chains.append({"index": int(fields[1]), "domain": fields[2], "declared": int(fields[3]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(fields[0])
    checks.check("%d scan chains" % args.chain_count, len(chains) == args.chain_count,
                 "%d chains in %s" % (len(chains), os.path.basename(args.chains)))

    listed = collections.Counter(flop for chain in chains for flop in chain["flops"])
    absent = [flop for flop in listed if flop not in layout.components]
    twice = [flop for flop, times in listed.items() if times > 1]
    miscounted = [chain["index"] for chain in chains if chain["declared"] != len(chain["flops"])]
    checks.check("every chain flop in the DEF, once", listed and not absent and not twice and not miscounted,
                 "%d flops; %d absent %s; %d listed twice; chains whose count differs: %s"
                 % (len(listed), len(absent), " ".join(absent[:3]), len(twice), miscounted))

    roots_of_domain = collections.defaultdict(set)
    mixed = []
    for chain in chains:
        roots = collections.Counter(clock_root(layout, cells, flop, "CLK") for flop in chain["flops"]
                                    if flop in layout.components)
        chain["roots"] = roots
        if len(roots) != 1 or None in roots:
            mixed.append("chain %d: %s" % (chain["index"], dict(roots.most_common(3))))
        roots_of_domain[chain["domain"]].update(roots)
    shared = [domain for domain, roots in roots_of_domain.items()
              if any(roots & other for name, other in roots_of_domain.items() if name != domain)]
    wrong_port = [domain for domain, roots in roots_of_domain.items()
                  if domain in layout.pins and roots != {"port " + domain}]
    checks.check("each chain in one clock domain", chains and not mixed and not shared and not wrong_port,
                 "; ".join("%s from %s" % (domain, " ".join(sorted(str(root) for root in roots)))
                           for domain, roots in sorted(roots_of_domain.items()))
                 + ("; mixed: %s" % mixed[:3] if mixed else "") + ("; shared: %s" % shared if shared else "")
                 + ("; not from their port: %s" % wrong_port if wrong_port else ""))

    lengths = collections.defaultdict(list)
    for chain in chains:
        lengths[chain["domain"]].append(len(chain["flops"]))
    uneven = []
    summary = []
    for domain, values in sorted(lengths.items()):
        mean = sum(values) / len(values)
        summary.append("%s %d chains %d to %d, mean %.1f" % (domain, len(values), min(values), max(values), mean))
        for chain in chains:
            if chain["domain"] == domain and abs(len(chain["flops"]) - mean) > args.chain_tolerance / 100.0 * mean:
                uneven.append("chain %d %d" % (chain["index"], len(chain["flops"])))
    checks.check("chain lengths within %.0f %% of their domain's mean" % args.chain_tolerance, chains and not uneven,
                 "; ".join(summary) + ("; off: %s" % " ".join(uneven[:4]) if uneven else ""))

    # Signal layers
    top = layers.index(args.top_layer)
    rank = {name: position for position, name in enumerate(layers)}
    too_high = collections.Counter()
    wire_length = collections.Counter()
    for net, (rule, elements) in layout.net_shapes.items():
        for element in elements:
            if element[0] == "via":
                shapes = layout.vias.get(element[1])
                names = [shape[0] for shape in shapes] if shapes else [element[1]]
            else:
                names = [element[1]]
                if element[0] == "wire":
                    wire_length[element[1]] += abs(element[3][0] - element[2][0]) + abs(element[3][1] - element[2][1])
            for name in names:
                if rank.get(name, len(layers)) > top:
                    too_high[name] += 1
    for name, pin in layout.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        for shapes, origin, orient in pin["ports"]:
            for shape in shapes:
                if rank.get(shape[0], len(layers)) > top:
                    too_high["pin " + shape[0]] += 1
    checks.check("signal nets and pins no higher than %s" % args.top_layer, sum(wire_length.values()) > 0 and not too_high,
                 "%d nets; wire um by layer %s; above: %s" % (
                     len(layout.net_shapes),
                     " ".join("%s %.0f" % (name, wire_length[name] / dbu) for name in layers if wire_length[name]),
                     dict(too_high) or "none"))

    # M7 reservation
    # Stripes from the layout settings: in every period of tracks from the die's M7 track origin,
    # the last ones are reserved for the top level's mesh.
    offset = float(settings_value(settings, "m7_offset") or 0)
    pitch = float(settings_value(settings, "m7_pitch") or 0)
    period = int(settings_value(settings, "m7_period_tracks") or 0)
    reserved = int(settings_value(settings, "m7_reserved_tracks") or 0)
    stripes = []
    if pitch and period and reserved and layout.die:
        origin = layout.die[0] + round(offset * dbu)
        step = round(pitch * dbu)
        half_width = round(widths["M7"] * dbu) // 2
        tracks = (layout.die[2] - origin) // step + 1
        for first in range(period - reserved, tracks, period):
            last = min(first + reserved, tracks) - 1
            stripes.append((origin + first * step - half_width, origin + last * step + half_width))
    blocked = {(x0, x1) for layer, x0, y0, x1, y1 in layout.blockages
               if layer == "M7" and y0 <= layout.die[1] and y1 >= layout.die[3]}
    unblocked = [stripe for stripe in stripes if stripe not in blocked]
    checks.check("reserved M7 stripes kept as blockages", stripes and not unblocked,
                 "%d stripes of %d tracks in %d from %.3f um; %d not blocked %s"
                 % (len(stripes), reserved, period, offset, len(unblocked),
                    " ".join("%.3f" % (x0 / dbu) for x0, _ in unblocked[:4])))

    def on_stripe(x0, x1):
        for stripe_x0, stripe_x1 in stripes:
            if x1 > stripe_x0 and x0 < stripe_x1:
                return True
        return False

    on_stripes = collections.Counter()
    for net, (rule, elements) in layout.net_shapes.items():
        width = layout.rule_widths.get(rule, {}).get("M7", widths.get("M7", 0) * dbu)
        for element in elements:
            if element[0] == "wire" and element[1] == "M7":
                extension = max(width / 2, element[4] or 0)
                x0 = min(element[2][0], element[3][0]) - extension
                x1 = max(element[2][0], element[3][0]) + extension
                if on_stripe(x0, x1):
                    on_stripes[net] += 1
            elif element[0] == "rect" and element[1] == "M7":
                x, y = element[2]
                if on_stripe(x + element[3][0], x + element[3][2]):
                    on_stripes[net] += 1
            elif element[0] == "via":
                x, y = element[2]
                for layer, left, bottom, right, top_y in layout.vias.get(element[1], []):
                    if layer == "M7" and on_stripe(x + left, x + right):
                        on_stripes[net] += 1
    for name, pin in layout.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        for shapes, origin, orient in pin["ports"]:
            for shape in shapes:
                if shape[0] == "M7":
                    x0, _, x1, _ = rect_at(*shape[1:], origin, orient)
                    if on_stripe(x0, x1):
                        on_stripes["pin " + name] += 1
    checks.check("no signal wire or pin on a reserved M7 stripe", stripes and not on_stripes,
                 "%d shapes of %d nets on the stripes %s" % (sum(on_stripes.values()), len(on_stripes),
                                                            " ".join(list(on_stripes)[:4])))

    # Macros and pins against the placed block
    macros = {name: entry for name, entry in placed.components.items()
              if cells.get(entry["master"], {}).get("class", "").startswith("BLOCK")}
    moved = [name for name, entry in macros.items() if layout.components.get(name) != entry]
    added = [name for name, entry in layout.components.items()
             if cells.get(entry["master"], {}).get("class", "").startswith("BLOCK") and name not in macros]
    orients = collections.Counter(entry["orient"] for entry in macros.values())
    checks.check("macros where and as placed", macros and not moved and not added,
                 "%d macros (%s); %d moved, turned or changed %s; %d added"
                 % (len(macros), " ".join("%s %d" % item for item in sorted(orients.items())), len(moved),
                    " ".join(moved[:3]), len(added)))

    def side(pin):
        shapes, origin, orient = pin["ports"][0]
        boxes = [rect_at(*shape[1:], origin, orient) for shape in shapes]
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        layer = shapes[0][0]
        for name, touches in (("west", x0 <= layout.die[0]), ("east", x1 >= layout.die[2]),
                              ("south", y0 <= layout.die[1]), ("north", y1 >= layout.die[3])):
            if touches:
                return name, layer
        return "inside", layer

    changed = []
    sides = collections.Counter()
    signal_pins = {name: pin for name, pin in placed.pins.items() if not pin["special"]}
    for name, pin in signal_pins.items():
        final = layout.pins.get(name)
        if final is None or final["ports"] != pin["ports"]:
            was = side(pin) if pin["ports"] else ("none", "")
            now = side(final) if final and final["ports"] else ("none", "")
            changed.append("%s %s %s to %s %s" % (name, *was, *now))
        elif pin["ports"]:
            sides[side(pin)[0]] += 1
    extra = [name for name, pin in layout.pins.items() if not pin["special"] and name not in signal_pins]
    checks.check("pins on their placed sides and layers", signal_pins and not changed and not extra,
                 "%d pins (%s); %d changed %s; %d added"
                 % (len(signal_pins), " ".join("%s %d" % item for item in sorted(sides.items())), len(changed),
                    "; ".join(changed[:3]), len(extra)))

    status = checks.finish()
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("final layout checks of %s\n" % os.path.basename(args.def_file))
            stream.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL check_layout could not run: %s" % error)
        sys.exit(1)

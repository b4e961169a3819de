#!/usr/bin/env python3
"""Repair and slew buffers of a layout by cause and by the stage that added them, with the load
and slew that each repaired net would have without its buffers."""
import argparse
import collections
import gzip
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import (classify, connectivity, is_input_port, read_components,  # noqa: E402
                          read_lefs, read_netlist)

REPAIR_KEYS = ("repair", "electrical")
NAMED_CAUSES = {
    "rebuffer": "setup (rebuffer)",
    "split": "setup (split)",
    "clone": "setup (clone)",
    "load_slew": "slew (load_slew)",
    "wire": "wire length (wire)",
    "max_cap": "capacitance (max_cap)",
    "max_length": "wire length (max_length)",
    "fanout": "fanout (fanout)",
}
TEST_PORTS = ("scan_en", "test_mode")
INVERTERS = ("INV", "CKINV")
NUMBERED = re.compile(r"([A-Za-z_]*[A-Za-z])(\d+)")
# Prim's tree is quadratic in the pins, so larger nets take the half perimeter, which can only
# understate their load.
SPANNING_TREE_LIMIT = 3000
SLEW_FROM_ELMORE = math.log(9.0)
# Timed without their buffers, nets estimated at 60 to 80 ps broke the 80 ps limit as well, and
# none below, so a quarter under the limit counts as near it.
NEAR_LIMIT = 0.75


def fail(message):
    sys.exit(f"repair_causes.py: {message}")


# Liberty
def liberty_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        stream = opener(path, "rt")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pending = ""
    with stream:
        for line in stream:
            line = line.strip()
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            yield pending + line
            pending = ""


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_liberty(paths):
    """Per cell and pin: direction, input capacitance and maximum capacitance in fF, and the
    output transition tables in ps over input transition in ps and load in fF."""
    cells = {}
    group_open = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
    simple = re.compile(r"^(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;?$")
    complex_attribute = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
    for path in paths:
        time_scale = 1.0
        cap_scale = 1.0
        templates = {}
        stack = []
        cell = pin = table = None
        for line in liberty_lines(path):
            if not line or line.startswith(("/*", "*")):
                continue
            opened = group_open.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = cell.setdefault(name, {"direction": "", "capacitance": 0.0, "max_capacitance": None,
                                                 "transitions": []})
                elif kind == "lu_table_template":
                    table = {"template": name, "variables": {}, "index": {}}
                    templates[name] = table
                elif kind in ("rise_transition", "fall_transition") and pin is not None:
                    table = {"template": name, "variables": {}, "index": {}, "values": []}
                    pin["transitions"].append((table, time_scale, cap_scale, templates))
            for _ in range(re.sub(r'"[^"]*"', "", line).count("}")):
                kind = stack.pop() if stack else None
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif kind in ("lu_table_template", "rise_transition", "fall_transition"):
                    table = None
            if opened or line.startswith("}"):
                continue
            found = simple.match(line)
            if found:
                word, value = found.group(1), found.group(2).strip()
                if word == "time_unit":
                    time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(value)
                    if time_scale is None:
                        fail(f"{path}: time unit {value} is not known")
                elif table is not None and word.startswith("variable_"):
                    table["variables"][word[-1]] = value
                elif pin is not None and table is None:
                    if word == "direction":
                        pin["direction"] = value
                    elif word == "capacitance":
                        pin["capacitance"] = float(value) * cap_scale
                    elif word == "max_capacitance":
                        pin["max_capacitance"] = float(value) * cap_scale
                continue
            found = complex_attribute.match(line)
            if found:
                word, value = found.group(1), found.group(2)
                if word == "capacitive_load_unit":
                    amount, unit = value.split(",")
                    cap_scale = float(amount) * {"ff": 1.0, "pf": 1000.0}[unit.strip().lower()]
                elif table is not None and word.startswith("index_"):
                    table["index"][word[-1]] = numbers(value)
                elif table is not None and word == "values":
                    table["values"] = [numbers(row) for row in re.findall(r'"([^"]*)"', value)]
        if stack:
            fail(f"{path}: groups left open at the end")
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def interpolate(axis, values, point):
    """Linear in one axis, extended beyond both ends by the nearest two points."""
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and axis[index] < point:
        index += 1
    low, high = axis[index - 1], axis[index]
    weight = (point - low) / (high - low)
    return values[index - 1] + weight * (values[index] - values[index - 1])


def transition(pin, input_slew, load):
    """Worst output transition of a pin's arcs, in ps, at an input transition and load."""
    worst = None
    for table, time_scale, cap_scale, templates in pin["transitions"]:
        template = templates.get(table["template"], {"variables": {}, "index": {}})
        variables = dict(template["variables"], **table["variables"])
        index = dict(template["index"], **table["index"])
        rows = table["values"]
        axes = {}
        for key in ("1", "2"):
            if key in variables:
                scale = cap_scale if "capacitance" in variables[key] else time_scale
                axes[variables[key]] = [value * scale for value in index[key]]
        loads = axes.get("total_output_net_capacitance")
        slews = axes.get("input_net_transition")
        if loads is None:
            continue
        if slews is None:
            value = interpolate(loads, rows[0], load)
        else:
            by_load = [interpolate(loads, row, load) for row in rows] if variables.get("1") == "input_net_transition" \
                else [interpolate(loads, [row[i] for row in rows], load) for i in range(len(slews))]
            value = interpolate(slews, by_load, input_slew)
        value *= time_scale
        worst = value if worst is None else max(worst, value)
    return worst


def liberty_pin(liberty, master, pin):
    cell = liberty.get(master)
    if cell is None:
        fail(f"master {master} is in none of the Liberty files")
    entry = cell.get(pin) or cell.get(re.sub(r"\[\d+\]$", "", pin))
    if entry is None:
        fail(f"pin {pin} of {master} is not in its Liberty cell")
    return entry


# Limits
def read_limits(paths, liberty_paths):
    """The data transition limit, and any fanout limit of the constraints or the libraries."""
    max_transition = None
    max_fanout = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for value in re.findall(r"^\s*set_max_transition\s+([\d.]+)\s+\[current_design\]", text, re.M):
            max_transition = float(value)
        for value in re.findall(r"^\s*set_max_fanout\s+([\d.]+)", text, re.M):
            max_fanout = float(value) if max_fanout is None else min(max_fanout, float(value))
    for path in liberty_paths:
        for line in liberty_lines(path):
            found = re.match(r"default_max_fanout\s*:\s*([\d.]+)", line)
            if found:
                max_fanout = float(found.group(1)) if max_fanout is None else min(max_fanout, float(found.group(1)))
            if line.startswith("cell"):
                break
    if max_transition is None:
        fail(f"no set_max_transition on the design in {' '.join(paths)}")
    return max_transition, max_fanout


def read_port_models(paths):
    """The driving cell and pin of the inputs and the load of the outputs, in fF."""
    driving = None
    output_load = None
    for path in paths:
        text = open(path).read()
        found = re.search(r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", text, re.M)
        if found:
            driving = (found.group(1), found.group(2))
        found = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
        if found:
            output_load = float(found.group(1))
    return driving, output_load


def read_wire_rc(path, layers):
    """Mean resistance (kohm/um) and capacitance (fF/um) of the layers that estimates use."""
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        values[layer] = (float(resistance), float(capacitance))
    missing = [layer for layer in layers if layer not in values]
    if missing:
        fail(f"{path} gives no resistance and capacitance for {' '.join(missing)}")
    return (statistics.mean(values[layer][0] for layer in layers),
            statistics.mean(values[layer][1] for layer in layers))


# Placement
def read_placement(path, cells):
    """Centre of every component and position of every pin of a DEF, in um."""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = None
    centres = {}
    pins = {}
    section = None
    statement = []
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] in ("NETS", "SPECIALNETS"):
                break
            elif fields[0] in ("COMPONENTS", "PINS"):
                section = fields[0]
            elif fields[0] == "END":
                section = None
            elif section is not None:
                statement.extend(fields)
                if statement[-1] != ";":
                    continue
                location = None
                for index, token in enumerate(statement):
                    if token in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        location = (int(statement[index + 2]), int(statement[index + 3]))
                name = statement[1].replace("\\", "")
                if section == "COMPONENTS":
                    if location is None:
                        fail(f"{path}: {name} is not placed")
                    width, height = cells[statement[2]]["size"]
                    centres[name] = (location[0] / units + width / 2, location[1] / units + height / 2)
                elif location is not None:
                    pins[name] = (location[0] / units, location[1] / units)
                statement = []
    if units is None or not centres:
        fail(f"{path} has no units or no placed components")
    return centres, pins


# Net shapes
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_length(points):
    """Rectilinear minimum spanning tree length, which is at most 1.5 times the Steiner tree."""
    if len(points) > SPANNING_TREE_LIMIT:
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)
    best = [distance(points[0], point) for point in points]
    done = [False] * len(points)
    done[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        nearest = min((value, index) for index, value in enumerate(best) if not done[index])
        total += nearest[0]
        done[nearest[1]] = True
        origin = points[nearest[1]]
        for index, point in enumerate(points):
            if not done[index]:
                step = distance(origin, point)
                if step < best[index]:
                    best[index] = step
    return total


# Repair trees
# A tree is every repair and slew buffer behind one driver that is not one of them; its loads
# are the pins where the tree ends. Without the tree the driver would drive all of them alone.
def repair_trees(repairs, instances, drivers, loads):
    roots = {}
    for name in repairs:
        net = instances[name][1]["A"]
        while True:
            driver = drivers.get(net)
            if driver is None or driver[0] not in repairs:
                break
            net = instances[driver[0]][1]["A"]
        roots.setdefault(net, []).append(name)
    trees = {}
    for net in roots:
        members = []
        ends = []
        inverted = False
        stack = [(net, False)]
        while stack:
            current, odd = stack.pop()
            for load, pin in loads.get(current, []):
                if load in repairs and pin == "A":
                    members.append(load)
                    stack.append((instances[load][1]["Y"], odd != instances[load][0].startswith(INVERTERS)))
                else:
                    ends.append((load, pin))
                    inverted = inverted or odd
        trees[net] = {"members": members, "ends": ends, "inverted": inverted}
    return trees


def test_source(net, instances, drivers):
    """The test port that a net comes from through buffers and inverters, if any."""
    while True:
        driver = drivers.get(net)
        if driver is None:
            return net if net in TEST_PORTS else None
        master, pins = instances[driver[0]]
        if not master.startswith(("BUF",) + INVERTERS) or "A" not in pins:
            return None
        net = pins["A"]


def tree_figures(net, tree, instances, drivers, ports, centres, pin_places, liberty, wire, input_slew, port_models):
    resistance, capacitance = wire
    driving, output_load = port_models
    driver = drivers.get(net)
    if driver is None:
        if not is_input_port(net, ports):
            fail(f"net {net} before {tree['members'][0]} has no driver")
        if driving is None:
            fail(f"input {net} drives {tree['members'][0]} and the constraints set no driving cell")
        source = pin_places.get(net)
        if source is None:
            fail(f"input port {net} is not placed")
        drive = liberty_pin(liberty, *driving)
    else:
        source = centres[driver[0]]
        drive = liberty_pin(liberty, instances[driver[0]][0], driver[1])
    points = [source]
    pin_load = 0.0
    far = (0.0, 0.0)
    for load, pin in tree["ends"]:
        if load == "(port)":
            place = pin_places.get(pin)
            if place is None:
                fail(f"output port {pin} is not placed")
            if output_load is None:
                fail(f"output {pin} ends a repair tree and the constraints set no load")
            load_cap = output_load
        else:
            place = centres[load]
            load_cap = liberty_pin(liberty, instances[load][0], pin)["capacitance"]
        points.append(place)
        pin_load += load_cap
        far = max(far, (distance(source, place), load_cap))
    length = spanning_length(points)
    star = sum(distance(source, point) for point in points[1:])
    load = length * capacitance + pin_load
    driver_slew = transition(drive, input_slew, load)
    if driver_slew is None:
        fail(f"no transition table with a load axis for the driver of {net}")
    # The far load's wire adds the slew of its Elmore delay. That wire is taken as a lone branch,
    # which errs low behind shared wire, and the two parts are added, which errs high.
    wire_slew = SLEW_FROM_ELMORE * resistance * far[0] * (capacitance * far[0] / 2 + far[1])
    return {"fanout": len(tree["ends"]), "length": length, "load": load, "star_load": star * capacitance + pin_load,
            "slew": driver_slew + wire_slew, "max_cap": drive["max_capacitance"]}


def verdict(figures, max_transition, max_fanout):
    if max_fanout is not None and figures["fanout"] > max_fanout:
        return "over fanout"
    if figures["slew"] > max_transition or (figures["max_cap"] and figures["load"] > figures["max_cap"]):
        return "over limit"
    if figures["slew"] > NEAR_LIMIT * max_transition:
        return "near limit"
    return "within"


def median(values):
    return statistics.median(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of each stage up to the layout, in flow order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="slow corner libraries")
    parser.add_argument("--constraints", nargs="+", required=True)
    parser.add_argument("--wire-rc", required=True, help="the kit's layer resistance and capacitance")
    parser.add_argument("--wire-layers", nargs="+", default=["M3", "M4"])
    parser.add_argument("--lists", help="folder for the lists of removable buffers of each group")
    parser.add_argument("--report")
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    synthesized = set(read_netlist(args.synth)[0])
    stages = {}
    for item in args.stage:
        stage, _, path = item.partition("=")
        if not path:
            fail(f"--stage {item} is not NAME=DEF")
        stages[stage] = read_components(path)
    if not stages:
        fail("no stage DEFs")
    layout = read_components(args.layout)
    centres, pin_places = read_placement(args.layout, cells)
    instances, ports = read_netlist(args.netlist)
    for name, (master, _) in instances.items():
        if layout.get(name) != master:
            fail(f"{name} is {master} in the netlist and {layout.get(name)} in the DEF")
    liberty = read_liberty(args.liberty)
    max_transition, max_fanout = read_limits(args.constraints, args.liberty)
    port_models = read_port_models(args.constraints)
    wire = read_wire_rc(args.wire_rc, args.wire_layers)
    input_slew = max_transition

    keys = {name: classify(name, master, cells, synthesized) for name, (master, _) in instances.items()}
    unknown = sorted(name for name, key in keys.items() if key == "unclassified")
    if unknown:
        fail(f"{len(unknown)} cells fall in no class, such as {' '.join(unknown[:5])}")
    repairs = {name for name, key in keys.items() if key in REPAIR_KEYS}
    if not repairs:
        fail(f"no repair or slew buffers in {args.netlist}")

    # Stage and step of each cell
    # The global placement's timing-driven repair names its buffers rebuffer, as the setup
    # repair does, but it runs before the port buffers, and one counter numbers both.
    first_stage = {}
    for stage, components in stages.items():
        for name in components:
            first_stage.setdefault(name, stage)
    missing = sorted(name for name in repairs if name not in first_stage)
    if missing:
        fail(f"{len(missing)} repair cells are in none of the stage DEFs, such as {' '.join(missing[:5])}")
    opening = next(iter(stages))
    port_numbers = [int(NUMBERED.fullmatch(name).group(2)) for name in stages[opening]
                    if re.fullmatch(r"(input|output)\d+", name)]
    if not port_numbers:
        fail(f"no port buffers in the {opening} DEF")
    first_port = min(port_numbers)
    step = {}
    for name in repairs:
        prefix, number = NUMBERED.fullmatch(name).groups()
        if prefix == "rebuffer" and first_stage[name] == opening and int(number) < first_port:
            step[name] = "placement repair (rebuffer)"
        else:
            step[name] = NAMED_CAUSES[prefix]

    drivers, loads = connectivity(instances, cells, ports)
    trees = repair_trees(repairs, instances, drivers, loads)
    tree_of = {}
    groups = collections.defaultdict(list)
    tree_rows = []
    for net, tree in trees.items():
        figures = tree_figures(net, tree, instances, drivers, ports, centres, pin_places, liberty, wire, input_slew,
                               port_models)
        tree["figures"] = figures
        tree["verdict"] = verdict(figures, max_transition, max_fanout)
        tree["test"] = test_source(net, instances, drivers) is not None
        for name in tree["members"]:
            tree_of[name] = net
            groups[(step[name], first_stage[name], tree["verdict"])].append(name)
        tree_rows.append((net, tree))

    lines = []
    out = lines.append
    out(f"Repair and slew buffers of {args.layout}")
    out("")
    out(f"data transition limit {max_transition:g} ps, driver input transition taken at the limit, "
        f"fanout limit {'none' if max_fanout is None else f'{max_fanout:g}'}")
    out(f"wire {wire[0] * 1000:.1f} ohm/um and {wire[1]:.4f} fF/um (mean of {' '.join(args.wire_layers)})")
    out(f"repair trees {len(trees)}, buffers and inverters in them {len(repairs)}")
    out("")

    # By cause, stage and load
    stage_names = list(stages)
    out("By cause, stage that added them, and the net without them")
    out("")
    out(f"{'cause':<28} {'stage':<9} {'net without them':<16} {'cells':>7} {'inverters':>9} {'test':>5} "
        f"{'area_um2':>9} {'trees':>6} {'inverting':>9} {'fanout':>7} {'length_um':>9} {'slew_ps':>8}")
    order = [NAMED_CAUSES[prefix] for prefix in NAMED_CAUSES]
    for cause in ["placement repair (rebuffer)"] + order:
        for stage in stage_names:
            for state in ("over fanout", "over limit", "near limit", "within"):
                members = groups.get((cause, stage, state))
                if not members:
                    continue
                inverters = sum(1 for name in members if instances[name][0].startswith(INVERTERS))
                area = sum(cells[instances[name][0]]["area"] for name in members)
                nets = {tree_of[name] for name in members}
                figures = [trees[net]["figures"] for net in nets]
                slews = [value["slew"] for value in figures]
                test = sum(1 for name in members if trees[tree_of[name]]["test"])
                out(f"{cause:<28} {stage:<9} {state:<16} {len(members):>7} {inverters:>9} {test:>5} {area:>9.1f} "
                    f"{len(nets):>6} {sum(1 for net in nets if trees[net]['inverted']):>9} "
                    f"{median([value['fanout'] for value in figures]):>7.0f} "
                    f"{median([value['length'] for value in figures]):>9.1f} {median(slews):>8.1f}")
    out("")
    out("Test: cells on the scan_en and test_mode nets. Medians are over the trees of each row. A")
    out("tree whose buffers came from several causes or stages is counted in each of their rows.")
    out("")

    # Totals
    states = ("over fanout", "over limit", "near limit", "within")
    out("Totals by cause and by the net without them")
    out("")
    out(f"{'cause':<28} {'cells':>7} {'area_um2':>9} " + " ".join(f"{state:>11}" for state in states)
        + f" {'could go':>9} {'test nets':>9}")
    for cause in ["placement repair (rebuffer)"] + order:
        members = [name for name in repairs if step[name] == cause]
        if not members:
            continue
        counts = collections.Counter(trees[tree_of[name]]["verdict"] for name in members)
        inverting = {tree_of[name] for name in members
                     if trees[tree_of[name]]["verdict"] == "within" and trees[tree_of[name]]["inverted"]}
        out(f"{cause:<28} {len(members):>7} {sum(cells[instances[name][0]]['area'] for name in members):>9.1f} "
            + " ".join(f"{counts[state]:>11}" for state in states) + f" {counts['within'] - len(inverting):>9}"
            + f" {sum(1 for name in members if trees[tree_of[name]]['test']):>9}")
    out("")

    # Trees within the limits
    # Star wiring, every load wired alone to the driver, is the most wire that a net could take.
    # A tree that inverts the signal to some load keeps one inverter at least.
    within = [tree for tree in trees.values() if tree["verdict"] == "within"]
    star_over = sum(1 for tree in within
                    if tree["figures"]["max_cap"] is not None and tree["figures"]["star_load"] > tree["figures"]["max_cap"])
    out(f"Near the limit: an estimated slew without the buffers of {NEAR_LIMIT * max_transition:g} to "
        f"{max_transition:g} ps. Could go: the cells within the limits, less one inverter in each")
    out("tree that inverts the signal to some load.")
    out(f"Trees within the limits: {len(within)} with {sum(len(tree['members']) for tree in within)} cells, "
        f"{sum(1 for tree in within if tree['inverted'])} of them inverting to some load")
    out(f"largest fanout {max([tree['figures']['fanout'] for tree in within] or [0])}, largest load "
        f"{max([tree['figures']['load'] for tree in within] or [0]):.1f} fF, over the driver's load limit "
        f"with star wiring {star_over}")
    out("")

    # Largest trees
    out("Largest trees by cells")
    out("")
    out(f"{'driver net':<48} {'cells':>6} {'fanout':>7} {'length_um':>9} {'load_fF':>8} {'slew_ps':>8}  net without them")
    for net, tree in sorted(tree_rows, key=lambda row: -len(row[1]["members"]))[:12]:
        figures = tree["figures"]
        out(f"{net[:48]:<48} {len(tree['members']):>6} {figures['fanout']:>7} {figures['length']:>9.1f} "
            f"{figures['load']:>8.1f} {figures['slew']:>8.1f}  {tree['verdict']}{', test net' if tree['test'] else ''}")

    # Lists for the timer
    # The timer's removal takes no inverter, and a tree that keeps some of its cells is no longer
    # the net that the estimate describes, so only whole trees of buffers from one command are
    # listed.
    if args.lists:
        os.makedirs(args.lists, exist_ok=True)
        by_list = collections.defaultdict(list)
        group_cells = collections.Counter()

        def command(name):
            return "placement" if step[name].startswith("placement") else \
                "setup" if step[name].startswith("setup") else "electrical"
        for name in repairs:
            members = trees[tree_of[name]]["members"]
            group = f"{command(name)}_{trees[tree_of[name]]['verdict'].replace(' ', '_')}"
            group_cells[group] += 1
            if all(instances[member][0].startswith("BUF") and command(member) == command(name) for member in members):
                by_list[group].append(name)
            # Every cell of a command, inverters too, for the slack alone
            group_cells[f"{command(name)}_all"] += 1
            by_list[f"{command(name)}_all"].append(name)
        out("")
        out("Lists for the timer: whole trees of buffers from one command, and every cell of each")
        out("command (all) for the slack alone")
        out("")
        out(f"{'group':<28} {'cells':>7} {'listed':>7}  list")
        for list_name in sorted(group_cells):
            path = os.path.join(args.lists, f"{list_name}.txt")
            if by_list[list_name]:
                with open(path, "w") as handle:
                    handle.write("\n".join(sorted(by_list[list_name])) + "\n")
            elif os.path.exists(path):
                os.remove(path)
            out(f"{list_name:<28} {group_cells[list_name]:>7} {len(by_list[list_name]):>7}  "
                f"{path if by_list[list_name] else '-'}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cells of the final layout by the step of the flow that put them there, with their area and
the stage at which each class first appears."""
import argparse
import collections
import re
import sys

OUTPUT_DIRECTIONS = {"OUTPUT", "INOUT"}

# Classes in report order
# Cells that synthesis wrote keep their names through the flow, so a name found in the
# synthesized netlist decides first. Every other cell is matched by the name that its command
# gives it, and a name that no rule knows is reported as unclassified.
CLASSES = [
    ("synthesis", "synthesized logic"),
    ("tie", "tie cells"),
    ("scan_enable", "scan-enable tree"),
    ("scan_out", "scan output buffers"),
    ("port", "port buffers"),
    ("repair", "repair buffers and inverters (rebuffer)"),
    ("electrical", "slew and load buffers (load_slew, wire)"),
    ("clock_tree", "clock tree buffers (builder)"),
    ("clock_flow", "clock buffers of SRAMs and gates"),
    ("clock_balance", "clock balance buffers"),
    ("channel", "channel repeaters"),
    ("hold", "hold buffers"),
    ("spare", "spare cells and their ties"),
    ("tap", "taps and end caps"),
    ("fill", "fillers and decaps"),
    ("unclassified", "unclassified"),
]
NAME_RULES = [
    ("scan_enable", r"scan_enable_buffer_\d+"),
    ("scan_out", r"scan_out_buffer_\d+"),
    ("port", r"(input|output)\d+"),
    ("repair", r"(rebuffer|split|clone)\d+"),
    ("electrical", r"(load_slew|wire|max_cap|max_length|fanout)\d+"),
    ("clock_flow", r"clkbuf_(sram|sram_feed|gates)_\d+"),
    ("clock_tree", r"(clkbuf|clkload|clkinv)_.*"),
    ("clock_balance", r"clock_balance\d+"),
    ("channel", r"channel_repeater\d+"),
    ("hold", r"hold\d+"),
    ("tap", r"(TAP_|PHY_EDGE_ROW_).*"),
    ("fill", r"FILLER_.*"),
]
NAME_RULES = [(key, re.compile(pattern)) for key, pattern in NAME_RULES]
NUMBERED = re.compile(r"([A-Za-z_]*[A-Za-z])(\d+)")


def fail(message):
    sys.exit(f"cell_classes.py: {message}")


def read_lefs(paths):
    """Class, area and pin directions of every macro of the LEFs."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        try:
            lef = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with lef:
            for line in lef:
                fields = line.replace(";", " ; ").split()
                if not fields:
                    continue
                word = fields[0]
                if word == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    cells[name] = {"class": "", "area": 0.0, "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif word == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
                    pin = None
                elif word == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif word == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(fields[1:fields.index(";")])
                elif word == "SIZE":
                    cells[name]["size"] = (float(fields[1]), float(fields[3]))
                    cells[name]["area"] = float(fields[1]) * float(fields[3])
                elif word == "PIN":
                    pin = fields[1]
                elif word == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = fields[1]
    if not cells:
        fail("no cells in the LEFs")
    return cells


def read_components(path):
    """Instance name and master of every component of a DEF."""
    components = {}
    declared = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            fail(f"{path} has no COMPONENTS section")
        closed = False
        for line in stream:
            if line.startswith("END COMPONENTS"):
                closed = True
                break
            fields = line.split()
            if fields and fields[0] == "-":
                components[fields[1].replace("\\", "")] = fields[2]
    if not closed or len(components) != declared:
        fail(f"{path} declares {declared} components and holds {len(components)}")
    return components


def read_netlist(path):
    """Instances of a flat Verilog netlist with their pin connections, and the port names."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = re.search(r"\bmodule\s+\S+\s*\(", text)
    if not header:
        fail(f"{path} holds no module")
    body = text[text.index(";", header.end()) + 1:]
    ports = dict((name, direction) for direction, name in
                 re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
    instances = {}
    for match in statement.finditer(body):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first.
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit and "'" not in bit:
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances, ports


def family(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    match = re.fullmatch(r"(.+?)x(p?\d+)f?", base)
    return match.group(1) if match else base


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return match.group(1) if match else ""


def classify(name, master, cells, synthesized):
    kind = cells[master]["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind == "CORE SPACER":
        return "fill"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("TIE"):
        return "tie"
    if name in synthesized:
        return "synthesis"
    for key, pattern in NAME_RULES:
        if pattern.fullmatch(name):
            return key
    return "unclassified"


def stage_tables(stages, cells, synthesized):
    """Count and area of each class at each stage."""
    counts = {}
    areas = {}
    for stage, components in stages.items():
        counts[stage] = collections.Counter()
        areas[stage] = collections.Counter()
        for name, master in components.items():
            if master not in cells:
                fail(f"{stage}: master {master} of {name} is in none of the LEFs")
            key = classify(name, master, cells, synthesized)
            counts[stage][key] += 1
            areas[stage][key] += cells[master]["area"]
    return counts, areas


def connectivity(instances, cells, ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        directions = cells[master]["pins"]
        for pin, net in pins.items():
            direction = directions.get(pin)
            if direction is None:
                fail(f"pin {pin} of {name} is not a pin of {master}")
            if direction in OUTPUT_DIRECTIONS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for net in set(drivers) | set(loads):
        if ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
            loads[net].append(("(port)", net))
    return drivers, loads


def is_input_port(net, ports):
    return ports.get(re.sub(r"\[\d+\]$", "", net)) == "input"


def is_repeater(master):
    return master.startswith(("BUF", "INV", "HB"))


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def path_source(net, instances, drivers, repeaters_seen=None):
    while True:
        driver = drivers.get(net)
        if driver is None:
            return None, net
        name, pin = driver
        master = instances[name][0]
        if not is_repeater(master):
            return name, net
        if repeaters_seen is not None:
            repeaters_seen.append(name)
        net = instances[name][1]["A"]


def path_ends(name, instances, loads):
    ends = []
    stack = [name]
    while stack:
        current = stack.pop()
        output = instances[current][1].get("Y")
        for load, pin in loads.get(output, []):
            if load == "(port)":
                ends.append((load, pin))
            elif is_repeater(instances[load][0]) and pin == "A":
                stack.append(load)
            else:
                ends.append((load, pin))
    return ends


# Hold buffer positions
# A hold buffer is followed back through buffers and inverters to the cell that drives its
# path, and forward to the pins that its path ends at.
def hold_position(name, instances, drivers, loads, ports):
    source, source_net = path_source(instances[name][1]["A"], instances, drivers)
    ends = path_ends(name, instances, loads)
    end_kinds = set()
    for load, pin in ends:
        if load == "(port)":
            end_kinds.add("port")
            continue
        master = instances[load][0]
        if master.startswith("SDF") and pin == "SI":
            end_kinds.add("scan input")
        elif is_flop(master):
            end_kinds.add("flop")
        elif master.startswith("fakeram"):
            end_kinds.add("sram")
        else:
            end_kinds.add("logic")
    from_flop = source is not None and is_flop(instances[source][0])
    if end_kinds == {"scan input"} and from_flop:
        return "scan hop"
    if "scan input" in end_kinds and from_flop:
        return "scan hop, shared with logic"
    if "sram" in end_kinds:
        return "SRAM input"
    if "port" in end_kinds:
        return "output port"
    if source is None and is_input_port(source_net, ports):
        return "input port"
    if end_kinds == {"flop"}:
        return "flop data input"
    if not end_kinds:
        return "no load"
    return "other logic"


def scan_hops(instances, drivers):
    """Every link of the chains: whether both flops hang on one clock leaf net, and the hold
    buffers on the link."""
    hops = collections.defaultdict(lambda: [0, 0, 0])
    leaves = set()
    for name, (master, pins) in instances.items():
        if not master.startswith("SDF") or "SI" not in pins:
            continue
        leaves.add(pins.get("CLK"))
        repeaters = []
        source, _ = path_source(pins["SI"], instances, drivers, repeaters)
        holds = sum(1 for repeater in repeaters if re.fullmatch(r"hold\d+", repeater))
        if source is None:
            key = "from a scan input port"
        elif not instances[source][0].startswith("SDF"):
            key = "from other logic"
        elif instances[source][1].get("CLK") == pins.get("CLK"):
            key = "within one clock leaf"
        else:
            key = "between clock leaves"
        hops[key][0] += 1
        hops[key][1] += 1 if holds else 0
        hops[key][2] += holds
    return hops, len(leaves)


def read_hold_slack(path):
    """Per hold buffer: slack, delay and the slack of its string without hold buffers, in ps, and
    whether it could go at no margin and at the repair's margin, from the timer script's table."""
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().split()
        expected = ["instance", "slack_ps", "delay_ps", "intrinsic_ps", "removable_at_zero", "removable_at_margin"]
        if header != expected:
            fail(f"{path} does not start with the columns {' '.join(expected)}")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != 6 or fields[4] not in ("0", "1") or fields[5] not in ("0", "1"):
                fail(f"{path}:{number}: not a row of the table")
            rows[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]), fields[4] == "1", fields[5] == "1")
    if not rows:
        fail(f"no hold buffers in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="netlist of the final layout")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of an earlier stage, in flow order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-slack", help="table of the hold buffer timer script")
    parser.add_argument("--report")
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    synthesized = {name: master for name, (master, _) in read_netlist(args.synth)[0].items()}
    stages = {}
    for item in args.stage:
        stage, _, path = item.partition("=")
        if not path:
            fail(f"--stage {item} is not NAME=DEF")
        stages[stage] = read_components(path)
    stages["final"] = read_components(args.final)
    final = stages["final"]
    counts, areas = stage_tables(stages, cells, synthesized)

    # Netlist against the layout
    instances, ports = read_netlist(args.netlist)
    physical = {name for name, master in final.items() if classify(name, master, cells, synthesized) in ("tap", "fill")}
    logical = set(final) - physical
    if logical != set(instances):
        missing = sorted(logical - set(instances))[:5]
        extra = sorted(set(instances) - logical)[:5]
        fail(f"netlist and final DEF differ: {len(logical - set(instances))} cells only in the DEF {missing}, "
             f"{len(set(instances) - logical)} only in the netlist {extra}")
    for name, (master, _) in instances.items():
        if final[name] != master:
            fail(f"{name} is {final[name]} in the DEF and {master} in the netlist")

    lines = []
    out = lines.append
    stage_names = list(stages)

    # Classes
    out("Cells of the final layout by class")
    out("")
    out(f"{'class':<42} {'count':>8} {'area_um2':>10} {'first':>8} " + " ".join(f"{stage:>8}" for stage in stage_names))
    total_count = 0
    total_area = 0.0
    for key, title in CLASSES + [("macro", "macros")]:
        first = next((stage for stage in stage_names if counts[stage][key]), "-")
        count = counts["final"][key]
        area = areas["final"][key]
        out(f"{title:<42} {count:>8} {area:>10.1f} {first:>8} " + " ".join(f"{counts[stage][key]:>8}" for stage in stage_names))
        if key != "macro":
            total_count += count
            total_area += area
    out(f"{'standard cells':<42} {total_count:>8} {total_area:>10.1f}")
    cell_keys = [key for key, _ in CLASSES if key not in ("tap", "fill")]
    out(f"{'standard cells without taps and fill':<42} {sum(counts['final'][key] for key in cell_keys):>8} "
        f"{sum(areas['final'][key] for key in cell_keys):>10.1f}")
    out("")

    # Synthesized cells
    synth_families = collections.Counter()
    kept_families = collections.Counter()
    family_area = collections.Counter()
    synth_area = collections.Counter()
    changes = collections.Counter()
    change_area = collections.Counter()
    removed = collections.Counter()
    for name, master in synthesized.items():
        if cells.get(master, {}).get("class", "").startswith("BLOCK") or master.startswith("TIE"):
            continue
        group = family(master)
        synth_families[group] += 1
        synth_area[group] += cells[master]["area"]
        if name not in final:
            removed[group] += 1
            continue
        now = final[name]
        kept_families[group] += 1
        family_area[group] += cells[now]["area"]
        if now == master:
            change = "unchanged"
        elif group == "DFFHQN" and family(now) == "SDFH":
            change = "scan swap (DFFHQN to SDFH)"
        elif family(now) != group:
            change = f"{group} to {family(now)}"
        elif now.replace(flavour(now), "") == master.replace(flavour(master), ""):
            change = "threshold voltage only"
        else:
            change = "drive strength" + (" and threshold voltage" if flavour(now) != flavour(master) else "")
        changes[change] += 1
        change_area[change] += cells[now]["area"] - cells[master]["area"]
    out("Synthesized logic by family")
    out("")
    out(f"{'family':<14} {'synthesis':>9} {'final':>8} {'removed':>8} {'synth_um2':>10} {'final_um2':>10}")
    for group in sorted(synth_families, key=lambda group: (-family_area[group], group)):
        out(f"{group:<14} {synth_families[group]:>9} {kept_families[group]:>8} {removed[group]:>8} "
            f"{synth_area[group]:>10.1f} {family_area[group]:>10.1f}")
    out(f"{'total':<14} {sum(synth_families.values()):>9} {sum(kept_families.values()):>8} "
        f"{sum(removed.values()):>8} {sum(synth_area.values()):>10.1f} {sum(family_area.values()):>10.1f}")
    out("")
    out("Synthesized cells by change of master")
    out("")
    out(f"{'change':<42} {'count':>8} {'added_um2':>10}")
    for change, count in changes.most_common():
        out(f"{change:<42} {count:>8} {change_area[change]:>10.1f}")
    out("")

    # Tie cells by origin
    ties = [name for name, master in final.items() if master.startswith("TIE")]
    synthesized_ties = sum(1 for name in ties if name in synthesized)
    out(f"Tie cells: {synthesized_ties} from synthesis, {len(ties) - synthesized_ties} added by the repairs")
    out("")

    # Numbered names in creation order
    # The commands of one session draw their numbers from one counter, so runs of one name
    # within a stage show the order in which its commands made the cells that remain.
    out("Numbered names by the stage that first holds them, in creation order")
    out("")
    first_stage = {}
    for stage in stage_names:
        for name in stages[stage]:
            first_stage.setdefault(name, stage)
    numbered = []
    for name in final:
        match = NUMBERED.fullmatch(name)
        if match and name not in synthesized:
            numbered.append((stage_names.index(first_stage[name]), int(match.group(2)), match.group(1)))
    runs = []
    for stage_index, number, prefix in sorted(numbered):
        if runs and runs[-1][0] == stage_index and runs[-1][1] == prefix:
            runs[-1][3] = number
            runs[-1][4] += 1
        else:
            runs.append([stage_index, prefix, number, number, 1])
    out(f"{'stage':<10} {'name':<20} {'count':>8} {'from':>8} {'to':>8}")
    for stage_index, prefix, low, high, count in runs:
        out(f"{stage_names[stage_index]:<10} {prefix:<20} {count:>8} {low:>8} {high:>8}")
    out("")

    drivers, loads = connectivity(instances, cells, ports)

    # Repair buffers by the net that they serve
    # The repairs buffer the scan-enable tree too, once its nets are timed with the case
    # analysis lifted, so those cells belong to that tree's cost.
    out("Repair buffers by the net that they serve")
    out("")
    out(f"{'class':<42} {'test nets':>10} {'other':>8}")
    for key in ("repair", "electrical"):
        members = [name for name, master in final.items() if classify(name, master, cells, synthesized) == key]
        on_test = 0
        for name in members:
            source, net = path_source(instances[name][1]["A"], instances, drivers)
            if source is None and net in ("scan_en", "test_mode"):
                on_test += 1
        out(f"{dict(CLASSES)[key]:<42} {on_test:>10} {len(members) - on_test:>8}")
    out("")

    # Hold buffers
    holds = [name for name, master in final.items() if classify(name, master, cells, synthesized) == "hold"]
    positions = {name: hold_position(name, instances, drivers, loads, ports) for name in holds}
    slack = read_hold_slack(args.hold_slack) if args.hold_slack else None
    if slack is not None and set(slack) != set(holds):
        fail(f"{args.hold_slack} lists {len(slack)} hold buffers and the layout holds {len(holds)}")
    out("Hold buffers by the path that they delay")
    out("")
    heading = f"{'path':<32} {'count':>8} {'area_um2':>10}"
    if slack is not None:
        heading += f" {'gone_at_0':>10} {'gone_at_margin':>14}"
    out(heading)
    for position, _ in collections.Counter(positions.values()).most_common():
        members = [name for name in holds if positions[name] == position]
        row = f"{position:<32} {len(members):>8} {sum(cells[final[name]]['area'] for name in members):>10.1f}"
        if slack is not None:
            row += f" {sum(slack[name][3] for name in members):>10} {sum(slack[name][4] for name in members):>14}"
        out(row)
    out("")
    out("Hold buffers by the stage that added them")
    out("")
    out(heading.replace("path", "stage", 1))
    for stage in stage_names:
        members = [name for name in holds if first_stage[name] == stage]
        if not members:
            continue
        row = f"{stage:<32} {len(members):>8} {sum(cells[final[name]]['area'] for name in members):>10.1f}"
        if slack is not None:
            row += f" {sum(slack[name][3] for name in members):>10} {sum(slack[name][4] for name in members):>14}"
        out(row)
    out("")
    hops, leaf_count = scan_hops(instances, drivers)
    out(f"Scan links by clock leaf ({leaf_count} leaf nets clock the scan flops)")
    out("")
    out(f"{'link':<32} {'links':>8} {'with_hold':>10} {'hold_buffers':>12}")
    for key in ("within one clock leaf", "between clock leaves", "from other logic", "from a scan input port"):
        if key in hops:
            links, with_hold, buffers = hops[key]
            out(f"{key:<32} {links:>8} {with_hold:>10} {buffers:>12}")
    out("")

    # Unclassified
    unclassified = sorted(name for name, master in final.items()
                          if classify(name, master, cells, synthesized) == "unclassified")
    out(f"Unclassified cells: {len(unclassified)}")
    for name in unclassified:
        out(f"  {name} {final[name]}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if unclassified else 0


if __name__ == "__main__":
    sys.exit(main())

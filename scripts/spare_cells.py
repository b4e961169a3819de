#!/usr/bin/env python3
"""Spare cell list of the block, written from its DEF or read back against it."""

import argparse
import re
import sys

SPARE = re.compile(r"spare_g(\d+)_")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
HEADER = "# name cell x_um y_um orient tied_inputs"
REACH_UM = 25.0
AREA_PCT = (0.5, 2.0)


def fail(message):
    sys.exit(f"spare_cells.py: {message}")


def read_lefs(paths):
    """Size, class and input pins of every macro."""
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
                if fields[0] == "MACRO":
                    name = fields[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "inputs": set(), "outputs": set()}
                elif name is None:
                    continue
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
                elif fields[0] == "CLASS" and pin is None:
                    cells[name]["class"] = fields[1]
                elif fields[0] == "SIZE":
                    cells[name]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif fields[0] == "DIRECTION" and pin is not None and fields[1] == "INPUT":
                    cells[name]["inputs"].add(pin)
                elif fields[0] == "DIRECTION" and pin is not None and fields[1] == "OUTPUT":
                    cells[name]["outputs"].add(pin)
    if not cells:
        fail("no cells in the LEFs")
    return cells


def read_def(path):
    """Components with cell and place, and the pins on each net, from a DEF."""
    components = {}
    nets = {}
    units = None
    section = None
    declared = {}
    statement = ""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    declared[section] = int(line.split()[1])
                elif line.startswith("NETS "):
                    section = "NETS"
                    declared[section] = int(line.split()[1])
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if not fields or fields[0] != "-":
                continue
            name = fields[1].replace("\\", "")
            if section == "COMPONENTS":
                place = PLACED.search(" ".join(fields))
                components[name] = (fields[2], place.groups() if place else None)
            else:
                # Pins come before the first property, routing points after it
                text = " ".join(fields).split(" + ")[0]
                nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
    if units is None:
        fail(f"{path} has no UNITS line")
    for section, count in declared.items():
        held = len(components) if section == "COMPONENTS" else len(nets)
        if held != count:
            fail(f"{path} declares {count} {section.lower()} and holds {held}")
    if not declared.get("COMPONENTS") or "NETS" not in declared:
        fail(f"{path} lacks its COMPONENTS or NETS section")
    return components, nets, units


def spare_entries(components, nets, units, cells):
    """Entry of every spare cell, and the tie level of each tie net."""
    levels = {}
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst in components and components[inst][0].startswith("TIEHI"):
                levels[net] = "1"
            elif inst in components and components[inst][0].startswith("TIELO"):
                levels[net] = "0"
    entries = {}
    for name, (cell, place) in components.items():
        if not name.startswith("spare_"):
            continue
        if not SPARE.match(name):
            fail(f"spare cell {name} carries no group number")
        if place is None:
            fail(f"spare cell {name} is not placed")
        if cell not in cells:
            fail(f"spare cell {name}: {cell} is in no LEF")
        x, y, orient = place
        tied = []
        for pin in sorted(cells[cell]["inputs"]):
            net = pin_net.get((name, pin))
            tied.append(f"{pin}={levels[net]}" if net in levels else f"{pin}=-")
        entries[name] = [cell, f"{int(x) / units:.3f}", f"{int(y) / units:.3f}", orient, ",".join(tied) or "-"]
    if not entries:
        fail("the DEF holds no spare cells")
    return entries


def open_faults(components, nets, cells, entries):
    """Spare outputs that drive a net, and tie nets that reach anything but their own group."""
    faults = []
    for net, pins in nets.items():
        spares = [(inst, pin) for inst, pin in pins if inst in entries]
        if not spares:
            continue
        ties = [inst for inst, pin in spares if components[inst][0].startswith("TIE")]
        drivers = [(inst, pin) for inst, pin in spares
                   if pin in cells[components[inst][0]]["outputs"] and not components[inst][0].startswith("TIE")]
        if drivers and len(pins) > 1:
            inst, pin = drivers[0]
            faults.append(f"{inst}/{pin} drives net {net}")
        if ties:
            group = SPARE.match(ties[0]).group(1)
            strangers = [f"{inst}/{pin}" for inst, pin in pins
                         if inst == "PIN" or inst not in entries or SPARE.match(inst).group(1) != group]
            if len(ties) > 1 or strangers:
                faults.append(f"tie net {net} reaches {(strangers or ties)[0]}")
    return faults


def pattern(components, units, cells, entries):
    """Groups, spare area against the standard cells and the farthest reach to a group."""
    boxes = {}
    for name, entry in entries.items():
        group = SPARE.match(name).group(1)
        width, height = cells[entry[0]]["size"]
        x, y = float(entry[1]), float(entry[2])
        box = boxes.setdefault(group, [x, y, x + width, y + height])
        boxes[group] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]
    spare_area = sum(cells[entry[0]]["size"][0] * cells[entry[0]]["size"][1] for entry in entries.values())
    cell_area = 0.0
    farthest = (0.0, "")
    bins = {}
    for name, (cell, place) in components.items():
        if name in entries or cell not in cells or cells[cell]["class"] != "CORE" or place is None:
            continue
        if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = cells[cell]["size"]
        cell_area += width * height
        x = int(place[0]) / units + width / 2
        y = int(place[1]) / units + height / 2
        bins.setdefault((round(x, 1), round(y, 1)), name)
    for (x, y), name in bins.items():
        reach = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if reach > farthest[0]:
            farthest = (reach, name)
    return len(boxes), spare_area, cell_area, farthest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("def_file")
    parser.add_argument("list_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--base", action="store_true",
                        help="every spare input tied and every output open, as before any change")
    parser.add_argument("--entries", action="store_true",
                        help="check only the entries and the spare figures, as against another stage's DEF")
    args = parser.parse_args()

    cells = read_lefs(args.lefs)
    components, nets, units = read_def(args.def_file)
    entries = spare_entries(components, nets, units, cells)
    groups, spare_area, cell_area, farthest = pattern(components, units, cells, entries)
    share = 100 * spare_area / cell_area
    figures = [f"groups {groups}", f"spare_cells {len(entries)}", f"spare_area_um2 {spare_area:.1f}",
               f"cell_area_um2 {cell_area:.1f}", f"spare_area_pct {share:.2f}",
               f"farthest_cell_um {farthest[0]:.1f} ({farthest[1]})"]
    counts = {}
    for entry in entries.values():
        counts[entry[0]] = counts.get(entry[0], 0) + 1

    if args.mode == "write":
        with open(args.list_file, "w") as output:
            output.write("# Spare cells, written from the final DEF by scripts/spare_cells.py\n")
            for line in figures:
                output.write(f"# {line}\n")
            for cell in sorted(counts):
                output.write(f"# cells {cell} {counts[cell]}\n")
            output.write(HEADER + "\n")
            for name in sorted(entries):
                output.write(" ".join([name] + entries[name]) + "\n")
    else:
        listed = {}
        header = []
        try:
            stream = open(args.list_file)
        except OSError as error:
            fail(f"cannot read {args.list_file}: {error.strerror}")
        with stream:
            for number, line in enumerate(stream, 1):
                if line.startswith("#"):
                    header.append(line[1:].strip())
                    continue
                fields = line.split()
                if len(fields) != 6:
                    fail(f"{args.list_file} line {number} has {len(fields)} fields, not 6")
                if fields[0] in listed:
                    fail(f"{args.list_file} lists {fields[0]} twice")
                listed[fields[0]] = fields[1:]
        differ = [name for name in sorted(set(listed) | set(entries)) if listed.get(name) != entries.get(name)]
        for name in differ[:20]:
            print(f"differs: {name}: list {listed.get(name)}, layout {entries.get(name)}")
        if differ:
            fail(f"{len(differ)} of {len(entries)} spare cells differ between {args.list_file} and {args.def_file}")
        whole_layout = ("cell_area_um2 ", "spare_area_pct ", "farthest_cell_um ")
        expected = figures + [f"cells {cell} {counts[cell]}" for cell in sorted(counts)]
        listed_figures = [line for line in header if line.split(" ")[0] in {item.split(" ")[0] for item in expected}]
        if args.entries:
            expected = [line for line in expected if not line.startswith(whole_layout)]
            listed_figures = [line for line in listed_figures if not line.startswith(whole_layout)]
        if sorted(listed_figures) != sorted(expected):
            for line in sorted(set(listed_figures) ^ set(expected))[:10]:
                print(f"differs: {line} ({'list' if line in listed_figures else 'layout'})")
            fail(f"the figures of {args.list_file} differ from those of {args.def_file}")

    for line in figures:
        print(line)
    problems = []
    if farthest[0] > REACH_UM:
        problems.append(f"a standard cell stands {farthest[0]:.1f} um from the nearest group (limit {REACH_UM})")
    if not AREA_PCT[0] <= share <= AREA_PCT[1]:
        problems.append(f"spare area is {share:.2f}% of the standard cells (limits {AREA_PCT[0]} to {AREA_PCT[1]})")
    untied = [name for name, entry in entries.items() if "=-" in entry[4]]
    if args.base and untied:
        problems.append(f"{len(untied)} spare cells have an input that no tie cell holds, first {sorted(untied)[0]}")
    connected = open_faults(components, nets, cells, entries)
    if args.base and connected:
        problems.append(f"{len(connected)} spare connections reach beyond the group, first {connected[0]}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS spare cells {'written' if args.mode == 'write' else 'read back'}: {len(entries)}")


if __name__ == "__main__":
    main()

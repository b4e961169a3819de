#!/usr/bin/env python3
"""Stream the routed block's DEF to GDS, with the layouts of the kit's cells in place of their LEF views.

Usage: merge_gds.py --def DEF --tech LYT --lef LEF... --gds GDS... --top NAME [--abstract PATTERN]... -o GDS
"""
import argparse
import collections
import os
import re
import sys

import klayout.db as db


def names_in(path, pattern):
    with open(path) as handle:
        return set(re.findall(pattern, handle.read(), re.MULTILINE))


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.MULTILINE | re.DOTALL)
    return match.group(1) if match else ""


def read_def_text(path):
    """The DEF's components' masters, the vias that it defines, and how many times each via is placed."""
    with open(path) as handle:
        text = handle.read()
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section(text, "COMPONENTS"), re.MULTILINE))
    defined = set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS"), re.MULTILINE))

    # A via follows a point of a route, optionally as an array. Any other word there is one of
    # the route keywords.
    vias = collections.Counter()
    via_place = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([^\s()+;]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    for name in ("SPECIALNETS", "NETS"):
        for via, columns, rows in via_place.findall(section(text, name)):
            if via not in ("NEW", "RECT", "VIRTUAL"):
                vias[via] += int(columns or 1) * int(rows or 1)
    return masters, defined, vias


def has_shapes(cell):
    layout = cell.layout()
    return any(not cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--abstract", action="append", default=[],
                        help="cells that the kit ships without a layout, left empty (a regular expression)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(argv)
    faults = []

    # LEF views
    lef_files = [os.path.abspath(path) for path in args.lef]
    for path in lef_files + [args.def_file, args.tech] + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds.py: {path} is missing")
    macros = set().union(*(names_in(path, r"^\s*MACRO\s+(\S+)") for path in lef_files))
    lef_vias = set().union(*(names_in(path, r"^\s*VIA\s+(\S+)") for path in lef_files))

    def_masters, def_defined_vias, def_vias = read_def_text(args.def_file)
    for master in sorted(set(def_masters) - macros):
        faults.append(f"the DEF places {def_masters[master]} of {master}, which no LEF defines")
    for via in sorted(set(def_vias) - lef_vias - def_defined_vias):
        faults.append(f"the DEF's routes place {def_vias[via]} of via {via}, which neither the DEF nor a LEF defines")

    # DEF
    # The LEF files are given with absolute paths and none is looked for beside the DEF, so the
    # vias that the technology LEF defines can't be lost to a path that counts from elsewhere.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    via_prefix = options.lefdef_config.via_cellname_prefix

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds.py: the DEF gives {len(tops)} top cells")
    top = tops[0]
    if top.name != args.top:
        print(f"renaming the top cell {top.name} to {args.top}")
        top.name = args.top

    # Cell and via placements against the DEF's own text
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    for master, count in sorted(def_masters.items()):
        if master in macros and placed[master] != count:
            faults.append(f"{master}: {count} in the DEF's components, {placed[master]} placed in the layout")
    for via, count in sorted(def_vias.items()):
        if placed[via_prefix + via] != count:
            faults.append(f"via {via}: {count} in the DEF's routes, {placed[via_prefix + via]} in the layout")
    unknown = sorted(name for name in placed if name not in def_masters and name[len(via_prefix):] not in def_vias)
    if unknown:
        faults.append(f"cells in the layout that the DEF neither places nor routes: {', '.join(unknown[:10])}")

    # Cell layouts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append((path, library))
    abstract = [re.compile(pattern) for pattern in args.abstract]
    left_empty = []
    missing = set(def_masters) - macros
    layout.start_changes()
    for master in sorted(set(def_masters) & macros):
        cell = layout.cell(master)
        if cell is None:
            faults.append(f"{master}: no cell in the layout read from the DEF")
            missing.add(master)
            continue
        sources = [(path, library.cell(master)) for path, library in libraries if library.has_cell(master)]
        if len(sources) > 1:
            faults.append(f"{master}: in more than one GDS file ({', '.join(path for path, _ in sources)})")
            missing.add(master)
            continue
        cell.clear()
        if sources:
            path, source = sources[0]
            if not has_shapes(source):
                faults.append(f"{master}: empty in {path}")
                missing.add(master)
                continue
            cell.copy_tree(source)
        elif any(pattern.fullmatch(master) for pattern in abstract):
            left_empty.append(master)
        else:
            faults.append(f"{master}: in no GDS file")
            missing.add(master)
    layout.end_changes()

    # Every cell below the top holds shapes, but the abstract ones
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in left_empty and cell.name not in missing and not has_shapes(cell):
            faults.append(f"{cell.name}: empty after the merge")

    if faults:
        for fault in faults:
            print(f"merge_gds.py: {fault}", file=sys.stderr)
        print("merge_gds.py: no GDS written", file=sys.stderr)
        return 1

    # Output
    # Only the top and the cells below it are written, under a temporary name until complete.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    partial = args.output + ".part"
    layout.write(partial, save)
    os.replace(partial, args.output)

    print(f"{args.top}: {sum(def_masters.values())} cells of {len(def_masters)} masters, "
          f"{sum(def_vias.values())} vias of {len(def_vias)} kinds")
    if left_empty:
        print(f"left empty, as the kit has no layout for them: {', '.join(left_empty)}")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

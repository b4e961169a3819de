#!/usr/bin/env python3
"""Put the wiring of the rerouted nets into the patched DEF."""
import re
import sys


def sections(lines):
    """Start and end line of each section (VIAS, NETS, ...), by its keyword."""
    found = {}
    start = None
    name = None
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|NONDEFAULTRULES)\s+\d+\s*;", line)
        if match:
            name, start = match.group(1), index
        elif name and line.startswith("END " + name):
            found[name] = (start, index)
            name = None
    return found


def entries(lines, start, end):
    """Name -> text of each '- name ... ;' entry between two lines."""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped.startswith("- "):
                continue
            current = stripped.split()[1].replace("\\", "")
            order.append(current)
            result[current] = []
        result[current].append(line)
        if stripped.endswith(";"):
            current = None
    return result, order


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: splice_def.py PATCHED.def ROUTED.def CHANGED_NETS OUT.def")
    patched = open(argv[1]).read().splitlines(keepends=True)
    routed = open(argv[2]).read().splitlines(keepends=True)
    changed = {name.strip().replace("\\", "") for name in open(argv[3]) if name.strip()}

    patched_sections = sections(patched)
    routed_sections = sections(routed)
    patched_nets, net_order = entries(patched, *patched_sections["NETS"])
    routed_nets, _ = entries(routed, *routed_sections["NETS"])
    missing = sorted(changed - set(routed_nets))
    if missing:
        sys.exit(f"splice_def.py: the routed DEF lacks changed nets, first {missing[:5]}")
    unknown = sorted(changed - set(patched_nets))
    if unknown:
        sys.exit(f"splice_def.py: the patched DEF lacks changed nets, first {unknown[:5]}")
    for name in changed:
        patched_nets[name] = routed_nets[name]

    patched_vias, via_order = entries(patched, *patched_sections["VIAS"]) if "VIAS" in patched_sections else ({}, [])
    routed_vias, routed_via_order = entries(routed, *routed_sections["VIAS"]) if "VIAS" in routed_sections else ({}, [])
    added_vias = []
    for name in routed_via_order:
        if name not in patched_vias:
            patched_vias[name] = routed_vias[name]
            via_order.append(name)
            added_vias.append(name)
        elif patched_vias[name] != routed_vias[name]:
            sys.exit(f"splice_def.py: via {name} differs between the two DEFs")

    out = []
    index = 0
    for key, (start, end) in sorted(((key, span) for key, span in patched_sections.items() if key in ("VIAS", "NETS")),
                                    key=lambda item: item[1][0]):
        out += patched[index:start]
        if key == "VIAS":
            out.append(f"VIAS {len(via_order)} ;\n")
            for name in via_order:
                out += patched_vias[name]
        else:
            out.append(f"NETS {len(net_order)} ;\n")
            for name in net_order:
                out += patched_nets[name]
        out.append(patched[end])
        index = end + 1
    out += patched[index:]
    if "VIAS" not in patched_sections and added_vias:
        sys.exit("splice_def.py: the patched DEF has no VIAS section for the router's vias")
    with open(argv[4], "w") as handle:
        handle.writelines(out)
    print(f"spliced {len(changed)} nets, {len(added_vias)} vias added")


if __name__ == "__main__":
    main(sys.argv)

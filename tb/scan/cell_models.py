#!/usr/bin/env python3
"""Write the kit's cell models for a netlist's cells, for a zero-delay shift simulation.

The kit ships behavioural models for the RVT flavour only, so each cell that the netlist uses
is written under its own name from the RVT model of the same function. The timing part goes,
the checks' delayed copies of the inputs become the inputs themselves, and sequential outputs
get a delay of 50 ps. A flop behind a clock gate then never takes the value that its
neighbour on the ungated clock launched on the same edge.
"""

import argparse
import glob
import os
import re
import sys

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)\b")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((Q|QN), ", re.M)


def blocks(text, keyword):
    found = {}
    for match in re.finditer(rf"^{keyword}\s+(\w+).*?^end{keyword}\b", text, re.M | re.S):
        found.setdefault(match.group(1), match.group(0))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        sys.exit("FLOW_HOME is not set")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")

    modules = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for name, body in blocks(text, "module").items():
            modules.setdefault(name, body)
        for name, body in blocks(text, "primitive").items():
            primitives.setdefault(name, body)

    with open(arguments.netlist) as handle:
        netlist = handle.read()
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist, re.M)))

    if not modules:
        sys.exit(f"no cell models in {kit}")

    missing = []
    lines = ["`timescale 1ns/1ps", ""]
    lines += [body + "\n" for body in primitives.values()]
    for cell in used:
        kit_name = SUFFIX.sub("_ASAP7_75t_R", cell)
        body = modules.get(kit_name)
        if body is None and PHYSICAL.match(cell):
            lines.append(f"module {cell} ();\nendmodule\n")
            continue
        if body is None:
            missing.append(cell)
            continue
        body = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", body, flags=re.M | re.S)
        body = re.sub(r"^\s*wire delayed_\w+(,\s*delayed_\w+)*;\n", "", body, flags=re.M)
        body = body.replace("delayed_", "")
        body = SEQUENTIAL_OUTPUT.sub(r"\1buf #0.05 (\2, ", body)
        lines.append(body.replace(kit_name, cell, 1) + "\n")
    if missing:
        sys.exit("no kit model for " + " ".join(missing))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(used)} cell models")


if __name__ == "__main__":
    main()

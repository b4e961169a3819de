#!/usr/bin/env python3
"""Write the scan chains of an order file as a scan DEF of the block."""
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
HEADER_WORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")


def fail(message):
    sys.exit(f"scan_def.py: {message}")


def read_order(path):
    """Chains in the order file's order, each with its index, domain and flops in shift order."""
    chains = []
    try:
        handle = open(path)
    except OSError as error:
        fail(error)
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                    fail(f"{path}:{number}: can't read the chain line '{line.strip()}'")
                chains.append({"index": int(fields[1]), "domain": fields[2], "declared": int(fields[3]), "flops": []})
            elif len(fields) == 1 and chains:
                chains[-1]["flops"].append(fields[0])
            else:
                fail(f"{path}:{number}: can't read '{line.strip()}'")
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if chain["declared"] != len(chain["flops"]):
            fail(f"{path}: chain {chain['index']} declares {chain['declared']} flops and lists {len(chain['flops'])}")
    return chains


def read_block(path):
    """Header statements, each component's DEF name and master by its plain name, and the pins."""
    header = []
    components = {}
    pins = set()
    section = None
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(error)
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in HEADER_WORDS:
                    if fields[0] in (statement.split()[0] for statement in header):
                        fail(f"{path}: {fields[0]} stands twice in the header")
                    header.append(" ".join(fields))
                elif fields[0] in ("COMPONENTS", "PINS") and fields[-1] == ";":
                    section = fields[0]
                elif fields[0] == "NETS" and fields[-1] == ";":
                    break
                continue
            if fields[0] == "END" and fields[1:2] == [section]:
                seen.add(section)
                section = None
            elif fields[0] == "-" and section == "COMPONENTS":
                components[fields[1].replace("\\", "")] = (fields[1], fields[2])
            elif fields[0] == "-" and section == "PINS":
                pins.add(fields[1].replace("\\", ""))
    missing = [name for name in ("COMPONENTS", "PINS") if name not in seen]
    if missing:
        fail(f"{path} has no complete {' or '.join(missing)} section")
    words = [statement.split()[0] for statement in header]
    if sorted(set(words)) != sorted(HEADER_WORDS):
        fail(f"{path}: the header lacks {' '.join(sorted(set(HEADER_WORDS) - set(words)))}")
    return header, components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("order_file", help="chain lines, then one flop a line in shift order from scan_in[K]")
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--input-pin", default="SI")
    parser.add_argument("--output-pin", default="QN")
    args = parser.parse_args()

    chains = read_order(args.order_file)
    header, components, pins = read_block(args.def_file)

    # Names and ports against the block
    faults = []
    listed = set()
    for chain in chains:
        for port in (f"{args.scan_in}[{chain['index']}]", f"{args.scan_out}[{chain['index']}]"):
            if port not in pins:
                faults.append(f"chain {chain['index']}: no pin {port}")
        for flop in chain["flops"]:
            if flop in listed:
                faults.append(f"chain {chain['index']}: {flop} listed twice")
            listed.add(flop)
            if flop not in components:
                faults.append(f"chain {chain['index']}: {flop} is not a component")
            elif not SCAN_FLOP.match(components[flop][1]):
                faults.append(f"chain {chain['index']}: {flop} is a {components[flop][1]}")
    indices = [chain["index"] for chain in chains]
    if sorted(indices) != list(range(len(chains))):
        faults.append(f"chain numbers {indices} are not 0 to {len(chains) - 1}")
    if faults:
        fail(f"{len(faults)} faults, first: " + "; ".join(faults[:5]))

    # A chain of one flop can't be ORDERED, which takes two at least, so it stands as FLOATING.
    lines = [f"# Generated by scripts/scan_def.py from {os.path.basename(args.order_file)} and "
             f"{os.path.basename(args.def_file)}"]
    lines += header
    lines.append("")
    lines.append(f"SCANCHAINS {len(chains)} ;")
    for chain in chains:
        index = chain["index"]
        lines.append(f"  - chain_{index}")
        lines.append(f"    + PARTITION {chain['domain']}")
        lines.append(f"    + START PIN {args.scan_in}[{index}]")
        lines.append("    + ORDERED" if len(chain["flops"]) > 1 else "    + FLOATING")
        for flop in chain["flops"]:
            lines.append(f"      {components[flop][0]} ( IN {args.input_pin} ) ( OUT {args.output_pin} )")
        lines.append(f"    + STOP PIN {args.scan_out}[{index}] ;")
    lines.append("END SCANCHAINS")
    lines.append("")
    lines.append("END DESIGN")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"scan_def: {len(chains)} chains, {len(listed)} flops, written to {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a netlist, giving each spare flop that the patch uses the name of the register it stands for."""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: name_registers.py PLACEMENT.rpt SYNTH.v NETLIST.v OUT.v")
    placement, synth, source, target = argv[1:]

    standing = {}
    for line in open(placement):
        fields = line.split()
        if len(fields) == 5 and fields[3].startswith("register:"):
            standing[fields[0]] = fields[3][len("register:"):]

    names = {}
    for name in netlist.Netlist(synth).instances:
        names.setdefault(netlist.register_key(name), name)
    missing = sorted(key for key in standing.values() if key not in names)
    if missing:
        sys.exit(f"name_registers.py: no register of {synth} for {missing}")

    text = open(source).read()
    for spare, key in sorted(standing.items()):
        text, count = re.subn(rf"(\s){re.escape(spare)}(\s*\()", rf"\g<1>\\{names[key]} \g<2>", text)
        if count != 1:
            sys.exit(f"name_registers.py: {spare} stands {count} times in {source}")
    open(target, "w").write(text)
    print(f"named {len(standing)} spare flops")


if __name__ == "__main__":
    main(sys.argv)

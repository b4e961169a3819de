#!/usr/bin/env python3
"""Print the cells of Liberty files that are no spare cell type, one a line."""
import gzip
import re
import sys


def main(argv):
    if len(argv) < 3:
        sys.exit("usage: spare_types.py TYPE,TYPE,... LIBERTY...")
    types = set(argv[1].split(","))
    names = set()
    for path in argv[2:]:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.MULTILINE))
    missing = sorted(types - names)
    if missing:
        sys.exit(f"spare_types.py: no Liberty cell for the spare types {missing}")
    print("\n".join(sorted(names - types)))


if __name__ == "__main__":
    main(sys.argv)

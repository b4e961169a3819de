#!/usr/bin/env python3
"""Hold the placed block's figures to zero unless signoff/pending lists the miss.

Usage: check_pending.py PLACE_REPORT PENDING
"""
import pathlib
import sys

# figure in the placement report, pending key, and the test of a pass
RULES = [
    ("worst_slack_ps", "place_setup_slack", lambda value: value >= 0.0),
    ("grt_worst_slack_ps", "grt_setup_slack", lambda value: value >= 0.0),
    ("route_overflow", "place_route_overflow", lambda value: value == 0),
    ("max_slew_violations", "place_max_slew", lambda value: value == 0),
    ("grt_max_slew_violations", "grt_max_slew", lambda value: value == 0),
]


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"{path}:{number}: '{fields[1]}' is not a number")
    return figures


def read_pending(path):
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    figures = read_report(pathlib.Path(argv[1]))
    pending = read_pending(pathlib.Path(argv[2]))
    passed = 0
    failed = 0
    for figure, key, meets in RULES:
        if figure not in figures:
            print(f"FAIL {figure}: missing from the report")
            failed += 1
            continue
        value = figures[figure]
        if meets(value):
            if key in pending:
                print(f"FAIL {figure} {value:g}: met, but {key} is still listed as pending")
                failed += 1
            else:
                print(f"PASS {figure} {value:g}")
                passed += 1
        elif key in pending:
            print(f"PASS {figure} {value:g}: missed, listed as {key}")
            passed += 1
        else:
            print(f"FAIL {figure} {value:g}: missed and not listed in pending")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

#!/usr/bin/env python3
"""Hold the layout's figures to zero unless the list of open items names the miss.

Usage: check_pending.py [--clock-layers] PENDING REPORT...

Each figure that a rule names must stand in one of the reports. With --clock-layers the
report is that of scripts/clock_net_layers.py, whose summary line gives the figures.
"""
import re
import pathlib
import sys

# figure in a stage report, pending key, and the test of a pass
RULES = [
    ("route_overflow", "route_overflow", lambda value: value == 0),
    ("eco_func_worst_slack_ps", "func_setup_slack", lambda value: value >= 0.0),
    ("eco_func_worst_hold_slack_ps", "func_hold_slack", lambda value: value >= 0.0),
    ("eco_shift_worst_slack_ps", "shift_setup_slack", lambda value: value >= 0.0),
    ("eco_shift_worst_hold_slack_ps", "shift_hold_slack", lambda value: value >= 0.0),
    ("eco_func_fast_worst_hold_slack_ps", "func_fast_hold_slack", lambda value: value >= 0.0),
    ("eco_shift_fast_worst_hold_slack_ps", "shift_fast_hold_slack", lambda value: value >= 0.0),
    ("eco_max_slew_violations", "routed_max_slew", lambda value: value == 0),
    ("eco_max_capacitance_violations", "routed_max_capacitance", lambda value: value == 0),
    ("router_violations", "router_violations", lambda value: value == 0),
    ("wiring_faults", "wiring_faults", lambda value: value == 0),
]

CLOCK_RULES = [
    ("clock_layers_flagged", "clock_layers", lambda value: value == 0),
    ("clock_layers_unwired", "clock_layers_unwired", lambda value: value == 0),
]


def read_clock_layers(path):
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"flagged (\d+), without wiring (\d+), of (\d+)", line.strip())
        if found:
            return {"clock_layers_flagged": float(found.group(1)),
                    "clock_layers_unwired": float(found.group(2))}
    sys.exit(f"{path}: no summary line")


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
    clock_layers = "--clock-layers" in argv
    argv = [word for word in argv if word != "--clock-layers"]
    if len(argv) < 3:
        sys.exit(__doc__)
    pending = read_pending(pathlib.Path(argv[1]))
    figures = {}
    for report in argv[2:]:
        reader = read_clock_layers if clock_layers else read_report
        figures.update(reader(pathlib.Path(report)))
    rules = CLOCK_RULES if clock_layers else RULES
    passed = 0
    failed = 0
    for figure, key, meets in rules:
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

#!/usr/bin/env python3
"""Put the end-of-life grade into the delay arcs of the block's Liberty model.

Usage: grade_liberty.py MODEL FACTORS --corner-library LIB -o VIEW

The model writer leaves derates out of delay arcs. FACTORS gives, for each output and for the
clock tree, the ratio of the delay with the grade to that without it (late rise, late fall,
early rise, early fall), as the layout session measured them. Each output's clock-to-output
tables are scaled by its own ratios, the late groups by the late ones and the early groups,
which carry an sdf_cond in this writer's models, by the early ones. The clock tree path tables
of the clock pin take the clock tree's ratios. Setup and hold checks carry the grade already
and are left as they are. The header takes process, voltage and temperature from the kit's
library of the same corner. A delay group without a ratio, or a ratio without its pin, is an
error.
"""
import argparse
import gzip
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
DELAY_TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;", re.M)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."


def read_factors(path):
    """{(kind, pin): {"late": (rise, fall), "early": (rise, fall)}}"""
    factors = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected kind, pin and four ratios: {line.strip()}")
            kind, pin = fields[0], fields[1].strip("{}")
            try:
                late_rise, late_fall, early_rise, early_fall = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"{path}:{number}: a ratio is not a number: {line.strip()}")
            factors[(kind, pin)] = {"late": (late_rise, late_fall), "early": (early_rise, early_fall)}
    if not any(kind == "clock" for kind, _ in factors):
        sys.exit(f"{path}: no ratio for the clock tree")
    return factors


def corner_conditions(path):
    """Process, temperature, voltage and the operating conditions group of a kit library."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read(200000)
    found = {}
    for name in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"^\s*{name}\s*:\s*([-\d.eE+]+)\s*;", text, re.M)
        if not match:
            sys.exit(f"{path}: no {name}")
        found[name] = match.group(1)
    group = re.search(r"^\s*operating_conditions\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.M | re.S)
    if not group:
        sys.exit(f"{path}: no operating_conditions group")
    found["conditions"] = group.group(1)
    found["conditions_body"] = [line.strip() for line in group.group(2).splitlines() if line.strip()]
    return found


def scale_values(line, factor):
    """The line with every number inside its quoted strings multiplied by factor."""
    def scale_string(match):
        return '"' + NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.2f}", match.group(1)) + '"'
    return re.sub(r'"([^"]*)"', scale_string, line)


def grade_timing_group(lines, pin, factors, clock_pin, counts):
    """The lines of one timing() group, with its delay tables scaled."""
    text = "".join(lines)
    type_match = TIMING_TYPE.search(text)
    timing_type = type_match.group(1) if type_match else "combinational"
    has_delay = any(DELAY_TABLE.match(line) for line in lines)
    if not has_delay:
        return lines

    if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        if pin != clock_pin:
            sys.exit(f"clock tree path on {pin}, which is not the clock pin {clock_pin}")
        key = ("clock", pin)
        side = "early" if timing_type.startswith("min") else "late"
    else:
        key = ("output", pin)
        side = "early" if "sdf_cond" in text else "late"
    ratios = factors.get(key)
    if ratios is None:
        sys.exit(f"pin {pin}: a {timing_type} delay group but no grade ratio for it")

    graded = []
    scale = None
    depth = 0
    for line in lines:
        table = DELAY_TABLE.match(line)
        if table and scale is None:
            scale = ratios[side][0 if table.group(1) == "cell_rise" else 1]
            depth = 0
        if scale is not None:
            depth += line.count("{") - line.count("}")
            if "values" in line or line.lstrip().startswith('"'):
                line = scale_values(line, scale)
            if depth <= 0 and "}" in line:
                scale = None
        graded.append(line)
    counts[key[0]] = counts.get(key[0], 0) + 1
    counts["pins"].add(key)
    return graded


def grade(model_path, factors, conditions, view_path, clock_pin):
    with open(model_path) as handle:
        lines = handle.readlines()
    if not any(EARLY_NOTE in line for line in lines[:20]):
        sys.exit(f"{model_path}: the note that tells early groups from late ones is missing")

    out = []
    counts = {"pins": set()}
    pin = None
    group = None
    depth = 0
    header_done = False
    for line in lines:
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                out.extend(grade_timing_group(group, pin, factors, clock_pin, counts))
                group = None
            continue
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            group = [line]
            depth = line.count("{") - line.count("}")
            continue

        if not header_done:
            stripped = line.strip()
            if stripped.startswith("comment :"):
                line = line[:line.index("comment")] + (
                    f'comment : "End-of-life view at {conditions["conditions"]}: delay arcs scaled by '
                    f'grade_liberty.py to the grade";\n')
            for name in ("nom_process", "nom_temperature", "nom_voltage"):
                if re.match(rf"{name}\s*:", stripped):
                    line = line[:line.index(name)] + f"{name} : {conditions[name]};\n"
            if re.match(r'voltage_map\(\s*"?VDD"?', stripped):
                line = line[:line.index("voltage_map")] + f'voltage_map("VDD", {conditions["nom_voltage"]});\n'
            if stripped.startswith("nom_voltage"):
                indent = line[:line.index("nom_voltage")]
                out.append(line)
                out.append("\n")
                out.append(f"{indent}operating_conditions({conditions['conditions']}) {{\n")
                out.extend(f"{indent}  {body}\n" for body in conditions["conditions_body"])
                out.append(f"{indent}}}\n")
                out.append(f"{indent}default_operating_conditions : {conditions['conditions']};\n")
                continue
            if stripped.startswith("cell ("):
                header_done = True
        out.append(line)

    wanted = set(factors)
    missing = sorted(pin for kind, pin in wanted - counts["pins"])
    if missing:
        sys.exit(f"{len(missing)} grade ratios found no delay group, first {missing[:5]}")

    with open(view_path, "w") as handle:
        handle.write(f"/* Generated by scripts/grade_liberty.py from {model_path.split('/')[-1]}: "
                     "the model writer's view with the end-of-life grade in every delay arc. */\n")
        handle.writelines(out)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("factors")
    parser.add_argument("--corner-library", required=True)
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    factors = read_factors(args.factors)
    conditions = corner_conditions(args.corner_library)
    counts = grade(args.model, factors, conditions, args.output, args.clock_pin)

    outputs = [ratios for (kind, _), ratios in factors.items() if kind == "output"]
    late = [value for ratios in outputs for value in ratios["late"]]
    early = [value for ratios in outputs for value in ratios["early"]]
    clock = factors[("clock", args.clock_pin)]
    print(f"grade_liberty: {counts.get('output', 0)} output delay groups on {len(outputs)} outputs, "
          f"late x{min(late):.4f} to x{max(late):.4f}, early x{min(early):.4f} to x{max(early):.4f}")
    print(f"grade_liberty: {counts.get('clock', 0)} clock tree groups, late x{max(clock['late']):.4f}, "
          f"early x{min(clock['early']):.4f}; header at {conditions['conditions']}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Find the logic that the changed RTL adds to the layout's netlist."""
import argparse
import fnmatch
import json
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

WIDTH = 2048
HELD = {"scan_en": 0}
# Gates of the old fan-in whose inputs may take a select, counted from the register
SELECT_DEPTH = 4
# Setup slack that a select's inputs must keep in the base, for the spare gates and their wires,
# and the delay counted for each gate that the patch builds in front of a select. A select's
# value takes a new and shorter path to the register than the old paths that set its slack, so
# it is held to a lower bound.
SELECT_SLACK_PS = 120.0
VALUE_SLACK_PS = 0.0
GATE_PS = 40.0
# A register's output starts a new path early in the cycle, whatever the slack of its old paths
LAUNCH_PS = 600.0
# Prefix of a select's value that is a net of the layout
LAYOUT_VALUE = "layout:"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout adds or rewires, such as scan outputs")
    parser.add_argument("--spares", default="spare_*", help="instances of the layout that are spare cells")
    parser.add_argument("--slack", help="setup slack of the base's nets in ps, a net and a figure a line")
    parser.add_argument("--select-slack", type=float, default=SELECT_SLACK_PS,
                        help="least base slack of a select's held pins and condition, in ps")
    parser.add_argument("--value-slack", type=float, default=VALUE_SLACK_PS,
                        help="least estimated base slack of a select's value, in ps")
    parser.add_argument("--whole-cones", action="store_true",
                        help="take the changed netlist's fan-in of every changed register")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.smt2"):
        old.unlink()

    cells = netlist.read_liberty(args.liberty)
    timing = None
    if args.slack:
        net_slack, pin_slack = _read_slack(args.slack)
        timing = {"slack": net_slack, "pins": pin_slack, "least": args.select_slack, "value": args.value_slack,
                  "memo": {}}
    layout = netlist.Simulation(netlist.Netlist(args.layout), cells, WIDTH, args.seed, HELD)
    changed = netlist.Simulation(netlist.Netlist(args.changed), cells, WIDTH, args.seed, HELD)
    report = [f"layout netlist: {len(layout.netlist.instances)} cells",
              f"changed netlist: {len(changed.netlist.instances)} cells"]

    # Changed and added sinks
    layout_sinks = layout.sinks()
    changed_sinks = changed.sinks()
    for key in list(changed_sinks):
        if key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in args.inserted):
            del changed_sinks[key]
            layout_sinks.pop(key, None)
    for key in list(layout_sinks):
        instance = key.split(":", 1)[1].split("/")[0] if key.startswith("pin:") else key.split(":", 1)[1]
        if not key.startswith("port:") and fnmatch.fnmatchcase(instance, args.spares):
            del layout_sinks[key]
    differing = sorted(key for key in changed_sinks if key in layout_sinks and changed_sinks[key] != layout_sinks[key])
    added = sorted(key for key in changed_sinks if key not in layout_sinks)
    removed = sorted(key for key in layout_sinks if key not in changed_sinks)
    report.append(f"sinks compared {len(changed_sinks)}, changed {len(differing)}, added {len(added)}, "
                  f"removed {len(removed)}")
    if removed:
        sys.exit(f"extract_patch.py: sinks of the layout that the changed netlist lacks: {removed[:10]}")
    if any(key.startswith("port:") for key in differing + added):
        sys.exit("extract_patch.py: an output port changes, which a patch of spare gates does not drive")
    if not differing and not added:
        sys.exit("extract_patch.py: the netlists do not differ")

    # Registers that the change adds
    changed_by_key = {}
    for instance in changed.netlist.instances.values():
        changed_by_key.setdefault(netlist.register_key(instance.name), instance)
    layout_by_key = {}
    for instance in layout.netlist.instances.values():
        layout_by_key.setdefault(netlist.register_key(instance.name), instance)
    new_registers = []
    new_register_nets = set()
    for key in added:
        kind, name = key.split(":", 1)
        if kind != "next":
            sys.exit(f"extract_patch.py: only registers may be added, not {key}")
        instance = changed_by_key[name]
        cell = cells[instance.master]
        clock_pin = sorted(cell.clock_pins)[0]
        clock = instance.pins[clock_pin][0]
        peers = sorted(other.name for other in changed.netlist.instances.values()
                       if other is not instance and cells[other.master].state
                       and other.pins.get(clock_pin, [None])[0] == clock
                       and netlist.register_key(other.name) in layout_by_key)
        outputs = {pin: instance.pins[pin][0] for pin in cell.outputs if pin in instance.pins}
        new_register_nets.update(outputs.values())
        new_registers.append({"name": name, "cell": instance.master, "outputs": outputs,
                              "inputs": {pin: instance.pins[pin][0] for pin in cell.inputs
                                         if pin in instance.pins and pin not in cell.clock_pins},
                              "clock_pin": clock_pin,
                              "clock_peers": [layout_by_key[netlist.register_key(peer)].name for peer in peers]})

    # Roots: the layout's pins that take a new value
    roots = []
    for key in differing:
        kind, name = key.split(":", 1)
        if kind == "next":
            roots.append({"sink": key, "instance": layout_by_key[name].name, "pin": "D",
                          "net": changed_by_key[name].pins["D"][0]})
        else:
            instance_name, pin = name.rsplit("/", 1)
            roots.append({"sink": key, "instance": instance_name, "pin": pin,
                          "net": _pin_net(changed, changed.netlist.instances[instance_name], pin)})
    for register in new_registers:
        for pin, net in register["inputs"].items():
            roots.append({"sink": "next:" + register["name"], "instance": None, "pin": pin, "net": net})

    # Signatures of the layout's nets
    # Nets that are constant on every draw could be rare events, so they are never cut points.
    clock_nets = _clock_nets(layout)
    by_word = {}
    for net, value in layout.values.items():
        if value in (0, layout.ones) or net in clock_nets or net.startswith("1'b"):
            continue
        by_word.setdefault(value, []).append(net)

    declared = {}
    changed_cone = netlist.Cone(changed, "c", declared)
    layout_cone = netlist.Cone(layout, "l", declared)

    # Selects on inputs of the old fan-in
    selects = []
    if not args.whole_cones:
        refused = []
        while True:
            selects = _find_selects(layout, changed, cells, roots, new_register_nets, by_word, clock_nets, timing,
                                    [select["key"] for select in refused])
            failed = _prove_selects(out, args.solver, layout, changed_cone, layout_cone, declared, selects, roots)
            failed |= _values_behind_selects(layout, cells, selects)
            if not failed:
                break
            refused += [select for select in selects if select["id"] in failed]
        report.append(f"selects: {len(selects)}, {len(refused)} others equal by signature but not by proof")
        for select in refused:
            report.append(f"  refused: {_describe(select)}")
    by_select = {root: select for select in selects for root in select["roots"]}
    whole = [root for index, root in enumerate(roots) if index not in by_select]

    # Nets behind the rewired pins change, so no input of the patch may come from them, or it
    # would close a loop.
    rewired = [layout.netlist.instances[gate] for select in selects for gate, _ in select["pins"]]
    behind = _fan_out_nets(layout, cells, rewired)
    by_word = {word: [net for net in nets if net not in behind] for word, nets in by_word.items()}
    by_word = {word: nets for word, nets in by_word.items() if nets}

    # Walk back from the roots and the selects' signals
    # A signature can match a net that differs only on rare inputs. Each candidate is proved,
    # and a net without a proved candidate is walked through on the next round.
    starts = [root["net"] for root in whole]
    for select in selects:
        starts += [net for net, _ in select["condition"]]
        if select["value"][0] not in ("0", "1") and not select["value"][0].startswith(LAYOUT_VALUE):
            starts.append(select["value"][0])
    proved = {}
    rejected = set()
    rounds = 0
    while True:
        rounds += 1
        gates, cuts = _walk(changed, cells, starts, new_register_nets, by_word, rejected)
        goals = []
        for net, cut in sorted(cuts.items()):
            left = changed_cone.term(net)
            for candidate in cut["candidates"]:
                if (net, candidate) in proved:
                    continue
                right = layout_cone.term(candidate)
                if cut["polarity"] == "inverted":
                    right = f"(not {right})"
                goals.append(((net, candidate), f"(distinct {left} {right})"))
        definitions = list(declared.values()) + changed_cone.lines + layout_cone.lines
        failed = set(_prove(out / f"cuts_{rounds}.smt2", definitions, goals, args.solver))
        for pair, _ in goals:
            proved[pair] = pair not in failed
        fresh = {net for net, cut in cuts.items() if not any(proved[(net, other)] for other in cut["candidates"])}
        for cut_net, cut in cuts.items():
            cut["candidates"] = [other for other in cut["candidates"] if proved[(cut_net, other)]]
        if not fresh:
            break
        rejected |= fresh
    report.append(f"cut search: {rounds} rounds, {len(rejected)} nets equal by signature but not by proof, "
                  f"{sum(proved.values())} of {len(proved)} candidate pairs proved")

    # Patch as assignments
    names = {}

    def port_name(net, prefix):
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    inputs = []
    for register in new_registers:
        for net in register["outputs"].values():
            inputs.append(port_name(net, "q"))
    lines = []
    layout_nets = {}
    for net in sorted(cuts):
        name = port_name(net, "cut")
        if cuts[net]["polarity"] == "inverted":
            inputs.append(name + "n")
            lines.append(f"  assign {name} = ~{name}n;")
            layout_nets[name + "n"] = cuts[net]["candidates"]
        else:
            inputs.append(name)
            layout_nets[name] = cuts[net]["candidates"]

    # Selects take their held net in the polarity that the layout has; a complement saves an inverter.
    held_inputs = {}
    goals = []
    complements = {}
    for select in selects:
        net = select["net"]
        if net in held_inputs:
            continue
        held_inputs[net] = f"held{len(held_inputs)}"
        complements[net] = [other for other in by_word.get(~layout.values[net] & layout.ones, [])]
        for other in complements[net]:
            goals.append(((net, other), f"(distinct {layout_cone.term(net)} (not {layout_cone.term(other)}))"))
    definitions = list(declared.values()) + changed_cone.lines + layout_cone.lines
    failed = set(_prove(out / "complements.smt2", definitions, goals, args.solver))
    for net, name in held_inputs.items():
        proved_complements = [other for other in complements[net] if (net, other) not in failed]
        if proved_complements:
            inputs.append(name + "n")
            lines.append(f"  assign {name} = ~{name}n;")
            layout_nets[name + "n"] = proved_complements
        else:
            inputs.append(name)
            layout_nets[name] = [net]
    outputs = []
    connections = []
    for root in whole:
        if root["net"] in cuts or root["net"] in new_register_nets:
            connections.append({"instance": root["instance"], "pin": root["pin"], "register": root["sink"],
                                "port": port_name(root["net"], "n")})
            continue
        name = port_name(root["net"], "root")
        if name not in outputs:
            outputs.append(name)
        connections.append({"instance": root["instance"], "pin": root["pin"], "register": root["sink"],
                            "port": name})
    for index, select in enumerate(selects):
        name = f"select{index}"
        outputs.append(name)
        condition = " & ".join(("~" if polarity == "inverted" else "") + port_name(net, "n")
                               for net, polarity in select["condition"])
        condition = f"({condition})"
        held = held_inputs[select["net"]]
        value = select["value"]
        if value[0] == "0":
            expression = f"{held} & ~{condition}"
        elif value[0] == "1":
            expression = f"{held} | {condition}"
        else:
            if value[0].startswith(LAYOUT_VALUE):
                source = f"value{index}"
                inputs.append(source)
                layout_nets[source] = [value[0][len(LAYOUT_VALUE):]]
            else:
                source = port_name(value[0], "n")
            data = source if value[1] == "same" else f"~{source}"
            expression = f"({condition} & {data}) | (~{condition} & {held})"
        lines.append(f"  assign {name} = {expression};")
        for gate, pin in select["pins"]:
            connections.append({"instance": gate, "pin": pin, "register": None, "port": name})
    for instance in sorted(gates.values(), key=lambda item: item.name):
        cell = cells[instance.master]
        for pin, function in cell.outputs.items():
            if pin not in instance.pins:
                continue
            net = instance.pins[pin][0]
            terms = {name: port_name(instance.pins[name][0], "n") if name in instance.pins else "1'b0"
                     for name in cell.inputs}
            lines.append(f"  assign {port_name(net, 'n')} = {_verilog(function, terms)};")
    port_nets = {name: net for net, name in names.items()}
    wires = sorted((set(names.values()) | set(held_inputs.values())) - set(inputs) - set(outputs))
    text = [f"module eco_patch ({', '.join(inputs + outputs)});"]
    text += [f"  input {name};" for name in inputs]
    text += [f"  output {name};" for name in outputs]
    text += [f"  wire {name};" for name in wires]
    text += lines + ["endmodule", ""]
    (out / "patch.v").write_text("\n".join(text))

    register_outputs = {}
    for register in new_registers:
        for pin, net in register["outputs"].items():
            register_outputs[names[net]] = {"register": register["name"], "pin": pin}
    register_inputs = {}
    for register in new_registers:
        for pin, net in register["inputs"].items():
            register_inputs.setdefault(register["name"], {})[pin] = names[net]
    patch = {"new_registers": new_registers, "register_inputs": register_inputs,
             "register_outputs": register_outputs, "layout_nets": layout_nets,
             "connections": [item for item in connections if item["instance"]],
             "selects": selects, "changed_gates": {name: gate.master for name, gate in sorted(gates.items())},
             "ports": port_nets}
    (out / "patch.json").write_text(json.dumps(patch, indent=1) + "\n")

    report.append("changed registers: " + ", ".join(key[5:] for key in differing if key.startswith("next:")))
    report.append("added registers: " + (", ".join(register["name"] for register in new_registers) or "none"))
    report.append(f"roots: {len(roots)}, {len(roots) - len(whole)} by a select on an old input, "
                  f"{len(whole)} by the changed netlist's fan-in")
    for index, select in enumerate(selects):
        report.append(f"  select{index}: {_describe(select)}")
    report.append(f"patch gates of the changed netlist: {len(gates)}")
    report.append(f"cut points: {len(cuts)}, {sum(cut['polarity'] == 'inverted' for cut in cuts.values())} "
                  "inverted, all proved equal to the layout's nets")
    for net, cut in sorted(cuts.items()):
        report.append(f"  {net} = {'' if cut['polarity'] == 'same' else '!'}{cut['candidates'][0]}"
                      f" ({len(cut['candidates'])} equal nets)")
    (out / "extract.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


def _describe(select):
    condition = " & ".join(("!" if polarity == "inverted" else "") + net for net, polarity in select["condition"])
    value = select["value"][0] if select["value"][0] in ("0", "1") else \
        ("!" if select["value"][1] == "inverted" else "") + select["value"][0]
    return (f"{select['net']} -> {condition} ? {value} : {select['net']} on {len(select['pins'])} pins "
            f"for {len(select['roots'])} registers")


def _read_slack(path):
    """Slack of nets and of cell inputs (INSTANCE/PIN), in ps."""
    nets = {}
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                value = float("inf") if fields[2].upper() == "INF" else float(fields[2])
                (nets if fields[0] == "net" else pins)[fields[1]] = value
    return nets, pins


def _slack_of(table, name, kind):
    """A name's slack from the base's slack file, which must list it."""
    if name not in table:
        sys.exit(f"extract_patch: the slack file lists no {kind} {name}")
    return table[name]


def _signal_slack(changed, cells, net, new_register_nets, by_word, timing):
    """Estimated base slack of a net of the changed netlist: the least slack of the layout nets
    that its cone starts from, or LAUNCH_PS at a register, less GATE_PS for each gate in between.
    The new registers count as free."""
    memo = timing["memo"]
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        word = changed.values.get(current)
        inverse = None if word is None else ~word & changed.ones
        if current in new_register_nets or current.startswith("1'b"):
            memo[current] = float("inf")
        elif current in changed.state_outputs:
            memo[current] = LAUNCH_PS
        elif word is not None and (word in by_word or inverse in by_word):
            nets = by_word.get(word, []) + by_word.get(inverse, [])
            memo[current] = min(_slack_of(timing["slack"], name, "net") for name in nets)
        elif current not in changed.driver:
            memo[current] = float("-inf")
        else:
            instance, _ = changed.driver[current]
            inputs = [instance.pins[pin][0] for pin in cells[instance.master].inputs if pin in instance.pins]
            if not expanded:
                stack.append((current, True))
                stack.extend((name, False) for name in inputs if name not in memo)
                continue
            memo[current] = min((memo[name] for name in inputs), default=float("inf")) - GATE_PS
    return memo[net]


def _value_slack(changed, cells, name, new_register_nets, by_word, timing):
    if name.startswith(LAYOUT_VALUE):
        return _slack_of(timing["slack"], name[len(LAYOUT_VALUE):], "net")
    return _signal_slack(changed, cells, name, new_register_nets, by_word, timing)


def _layout_signals(layout, cells, net, clock_nets, limit=400):
    """Nets of the layout's fan-in of a register's data net, with their words, in both polarities."""
    result = []
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        word = layout.values[current]
        if word not in (0, layout.ones) and current not in clock_nets and current != net:
            result.append((LAYOUT_VALUE + current, word, "same"))
            result.append((LAYOUT_VALUE + current, ~word & layout.ones, "inverted"))
        if current in layout.state_outputs or current in layout.sources or current not in layout.driver:
            continue
        instance, _ = layout.driver[current]
        for pin in cells[instance.master].inputs:
            if pin in instance.pins:
                stack.append(instance.pins[pin][0])
    return result


def _find_selects(layout, changed, cells, roots, new_register_nets, by_word, clock_nets, timing, refused):
    """Selects that mend changed registers by one input of their old fan-in each.

    For an input whose value reaches the register, the register's new value asks a value of
    the input wherever it matters; the select takes that input's own net where a condition is
    low and a constant or another signal where it is high. Conditions and signals come from the
    changed netlist's fan-in of the register. Registers that share the input net, condition and
    value share one select."""
    options = []
    reach = {}
    for index, root in enumerate(roots):
        if root["instance"] is None or root["pin"] != "D":
            continue
        instance = layout.netlist.instances[root["instance"]]
        old_net = instance.pins["D"][0]
        new_word = changed.values[root["net"]]
        signals = _signals(changed, cells, root["net"], new_register_nets, by_word)
        # Conditions: a signal, or a new register's output with a signal
        conditions = [(((name, polarity),), word) for name, word, polarity in signals]
        for register_name, register_word, register_polarity in signals:
            if register_name not in new_register_nets:
                continue
            for name, word, polarity in signals:
                if name != register_name and name not in new_register_nets:
                    conditions.append((((register_name, register_polarity), (name, polarity)), register_word & word))
        # The layout's own nets may give the new value at the register's input, with no gate in front
        # of the select.
        layout_signals = _layout_signals(layout, cells, old_net, clock_nets)
        found = []
        groups = [(old_net, ((instance.name, "D"),), lambda word: word)]
        groups += list(_fan_in_pins(layout, cells, old_net, clock_nets))
        for net, pins, forced in groups:
            if timing and min(_slack_of(timing["pins"], f"{gate}/{pin}", "pin") for gate, pin in pins) < timing["least"]:
                continue
            for gate, _ in pins:
                if gate not in reach:
                    reach[gate] = _fan_out_registers(layout, cells, layout.netlist.instances[gate])
            low, high = forced(0), forced(layout.ones)
            old_word = layout.values[old_net]
            sensitive = low ^ high
            if (new_word ^ old_word) & ~sensitive & layout.ones:
                continue
            wanted = ~(new_word ^ high) & layout.ones
            wrong = sensitive & (layout.values[net] ^ wanted)
            if not wrong:
                continue
            for condition in conditions:
                if wrong & ~condition[1]:
                    continue
                if timing and min(_signal_slack(changed, cells, name, new_register_nets, by_word, timing)
                                  for name, _ in condition[0]) < timing["least"]:
                    continue
                active = sensitive & condition[1]
                values = [("0", 0, "same"), ("1", layout.ones, "same")] + signals
                if pins == ((instance.name, "D"),):
                    values += layout_signals
                for value in values:
                    if active & (value[1] ^ wanted):
                        continue
                    if timing and value[0] not in ("0", "1") and \
                            _value_slack(changed, cells, value[0], new_register_nets, by_word, timing) < timing["value"]:
                        continue
                    found.append((net, pins, condition, value))
        options.append((index, found))

    # Greedy cover: the select that adds the fewest gates for each register that it mends first.
    # A gate of the changed netlist counts once, however many selects use it.
    costs = {}

    def cone(net):
        if net not in costs:
            costs[net] = frozenset() if net.startswith(LAYOUT_VALUE) else \
                _cone_gates(changed, cells, net, new_register_nets, by_word)
        return costs[net]

    chosen = []
    served = set()
    used = set()
    while True:
        counts = {}
        for index, found in options:
            if index in served:
                continue
            for net, pins, condition, value in found:
                key = (net, condition[0], value[0], value[2])
                if index not in counts.get(key, {}):
                    counts.setdefault(key, {})[index] = pins
        for key in refused:
            counts.pop(key, None)
        # A select may only reach registers that it mends. A register whose pins would also reach
        # others leaves the select, and the rest keep it.
        for key in list(counts):
            while counts[key]:
                mended = {roots[index]["instance"] for index in counts[key]}
                leaving = [index for index, pins in counts[key].items()
                           if any(reach[gate] is None or not reach[gate] <= mended for gate, _ in pins)]
                if not leaving:
                    break
                for index in leaving:
                    del counts[key][index]
            if not counts[key]:
                del counts[key]
        if not counts:
            break
        scores = {}
        for key in counts:
            gates = set()
            nets = [name for name, _ in key[1]] + ([key[2]] if key[2] not in ("0", "1") else [])
            for name in nets:
                part = cone(name)
                if part is None:
                    gates = None
                    break
                gates |= part
            if gates is None:
                continue
            # A constant costs one gate where the layout has the held net's complement, else two.
            if key[2] in ("0", "1"):
                extra = len(gates - used) + (1 if (~layout.values[key[0]] & layout.ones) in by_word else 2)
            else:
                extra = len(gates - used) + 3
            scores[key] = (extra / len(counts[key]), -len(counts[key]), len(key[1]))
        if not scores:
            break
        best = min(scores, key=lambda key: (scores[key], key))
        for name in [name for name, _ in best[1]] + ([best[2]] if best[2] not in ("0", "1") else []):
            used |= cone(name)
        select = {"id": len(chosen), "key": best, "net": best[0], "condition": [list(item) for item in best[1]],
                  "value": [best[2], best[3]], "roots": sorted(counts[best]),
                  "pins": sorted({pin for pins in counts[best].values() for pin in pins})}
        chosen.append(select)
        served.update(counts[best])
    return chosen


def _cone_gates(changed, cells, net, new_register_nets, by_word, limit=40):
    """The changed netlist's gates between a net and nets that equal the layout's by signature,
    or None past the limit."""
    gates = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in new_register_nets:
            continue
        seen.add(current)
        word = changed.values[current]
        if word in by_word or (~word & changed.ones) in by_word:
            continue
        if current not in changed.driver or current in changed.state_outputs or current in changed.sources:
            return None
        instance, _ = changed.driver[current]
        gates.add(instance.name)
        if len(gates) > limit:
            return None
        for pin in cells[instance.master].inputs:
            if pin in instance.pins:
                stack.append(instance.pins[pin][0])
    return frozenset(gates)


def _fan_out_registers(layout, cells, gate, limit=300):
    """The registers, macros, clock gates and ports that a gate reaches, or None past the limit."""
    if cells[gate.master].sequential:
        return {gate.name}
    reached = set()
    stack = [gate]
    seen = set()
    while stack:
        instance = stack.pop()
        if instance.name in seen:
            continue
        seen.add(instance.name)
        if len(seen) > limit:
            return None
        cell = cells[instance.master]
        for pin in cell.outputs:
            if pin not in instance.pins:
                continue
            net = instance.pins[pin][0]
            if net in layout.netlist.outputs:
                reached.add("port:" + net)
            for load, _ in layout.loads.get(net, []):
                if cells[load.master].sequential:
                    reached.add(load.name)
                else:
                    stack.append(load)
    return reached


def _signals(changed, cells, net, new_register_nets, by_word):
    """Nets of the changed netlist's fan-in of a register, with their words, in both polarities."""
    result = []
    seen = set()
    stack = [net]
    while stack and len(seen) < 400:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        word = changed.values[current]
        if word not in (0, changed.ones):
            result.append((current, word, "same"))
            result.append((current, ~word & changed.ones, "inverted"))
        if current in new_register_nets or current in changed.state_outputs or current in changed.sources:
            continue
        if current not in changed.driver:
            continue
        instance, _ = changed.driver[current]
        for pin in cells[instance.master].inputs:
            if pin in instance.pins:
                stack.append(instance.pins[pin][0])
    return result


def _fan_in_pins(layout, cells, net, clock_nets):
    """Inputs of the gates near a register's data net, each with a function that gives the data
    word with that input forced to a word."""
    gates = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, depth = frontier.pop()
        if current in seen or current not in layout.driver or current in layout.state_outputs \
                or current in layout.sources or depth >= SELECT_DEPTH:
            continue
        seen.add(current)
        instance, _ = layout.driver[current]
        gates.append(instance)
        for pin in cells[instance.master].inputs:
            if pin in instance.pins:
                frontier.append((instance.pins[pin][0], depth + 1))
    position = {instance.name: index for index, instance in enumerate(layout.order)}
    ordered = sorted(gates, key=lambda instance: position[instance.name])
    by_net = {}
    for gate in ordered:
        for pin in cells[gate.master].inputs:
            if pin in gate.pins and gate.pins[pin][0] not in clock_nets and not gate.pins[pin][0].startswith("1'b"):
                by_net.setdefault(gate.pins[pin][0], []).append((gate, pin))
    for held, pins in by_net.items():
        groups = [[item] for item in pins]
        if len(pins) > 1:
            groups.append(pins)
        for group in groups:
            first = min(position[gate.name] for gate, _ in group)

            def forced(word, group=group, first=first):
                values = _Overlay(layout.values)
                forcing = {}
                for gate, pin in group:
                    forcing.setdefault(gate.name, {})[pin] = word
                for other in ordered:
                    if position[other.name] >= first:
                        _evaluate(layout, cells, other, values, forcing.get(other.name, {}))
                return values[net]

            yield held, tuple((gate.name, pin) for gate, pin in group), forced


class _Overlay(dict):
    def __init__(self, base):
        super().__init__()
        self.base = base

    def __missing__(self, key):
        return self.base[key]


def _evaluate(simulation, cells, instance, values, forced):
    cell = cells[instance.master]
    outputs, _ = simulation._compile(cell)
    variables = {"ONES": simulation.ones}
    for pin in cell.inputs:
        if pin in forced:
            variables["v_" + pin] = forced[pin]
        else:
            variables["v_" + pin] = values[instance.pins[pin][0]] if pin in instance.pins else 0
    for pin, code in outputs.items():
        if pin in instance.pins:
            values[instance.pins[pin][0]] = eval(code, {}, variables) & simulation.ones


def _prove_selects(out, solver, layout, changed_cone, layout_cone, declared, selects, roots):
    """Each register that a select mends takes exactly its new value; return the selects refused."""
    goals = []
    cones = []
    for select in selects:
        literals = [changed_cone.term(net) if polarity == "same" else f"(not {changed_cone.term(net)})"
                    for net, polarity in select["condition"]]
        condition = literals[0] if len(literals) == 1 else f"(and {' '.join(literals)})"
        held = layout_cone.term(select["net"])
        value = select["value"]
        if value[0] in ("0", "1"):
            data = "true" if value[0] == "1" else "false"
        else:
            if value[0].startswith(LAYOUT_VALUE):
                data = layout_cone.term(value[0][len(LAYOUT_VALUE):])
            else:
                data = changed_cone.term(value[0])
            if value[1] == "inverted":
                data = f"(not {data})"
        term = f"(ite {condition} {data} {held})"
        overrides = {(gate, pin): term for gate, pin in select["pins"]}
        cone = netlist.Cone(layout, f"s{select['id']}_", declared, overrides)
        cones.append(cone)
        for index in select["roots"]:
            root = roots[index]
            instance = layout.netlist.instances[root["instance"]]
            mended = overrides.get((instance.name, "D")) or cone.term(instance.pins["D"][0])
            goals.append((select["id"], f"(distinct {mended} {changed_cone.term(root['net'])})"))
    if not goals:
        return set()
    definitions = list(declared.values()) + changed_cone.lines + layout_cone.lines
    for cone in cones:
        definitions += cone.lines
    return set(_prove(out / "selects.smt2", definitions, goals, solver))


def _values_behind_selects(layout, cells, selects):
    """Selects whose value is a layout net that another select changes."""
    result = set()
    for select in selects:
        value = select["value"][0]
        if not value.startswith(LAYOUT_VALUE):
            continue
        others = [layout.netlist.instances[gate] for other in selects if other is not select
                  for gate, _ in other["pins"]]
        if value[len(LAYOUT_VALUE):] in _fan_out_nets(layout, cells, others):
            result.add(select["id"])
    return result


def _fan_out_nets(layout, cells, gates):
    """Nets that the gates' outputs reach through combinational gates."""
    nets = set()
    stack = [gate for gate in gates if not cells[gate.master].sequential]
    seen = set()
    while stack:
        gate = stack.pop()
        if gate.name in seen:
            continue
        seen.add(gate.name)
        for pin in cells[gate.master].outputs:
            if pin not in gate.pins:
                continue
            net = gate.pins[pin][0]
            nets.add(net)
            for load, _ in layout.loads.get(net, []):
                if not cells[load.master].sequential:
                    stack.append(load)
    return nets


def _walk(changed, cells, starts, new_register_nets, by_word, rejected):
    gates = {}
    cuts = {}
    stack = list(starts)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new_register_nets:
            continue
        value = changed.values[net]
        inverse = ~value & changed.ones
        if net not in rejected and value in by_word:
            cuts[net] = {"polarity": "same", "candidates": list(by_word[value])}
            continue
        if net not in rejected and inverse in by_word:
            cuts[net] = {"polarity": "inverted", "candidates": list(by_word[inverse])}
            continue
        if net not in changed.driver or net in changed.state_outputs or net in changed.sources:
            sys.exit(f"extract_patch.py: net {net} of the changed netlist matches no net of the layout "
                     "and is no gate output")
        instance, _ = changed.driver[net]
        cell = cells[instance.master]
        gates[instance.name] = instance
        for name in cell.inputs:
            if name in instance.pins:
                stack.append(instance.pins[name][0])
    return gates, cuts


def _pin_net(simulation, instance, pin):
    for _, name, net in simulation._pins(instance):
        if name == pin:
            return net
    raise KeyError(f"{instance.name}/{pin}")


def _clock_nets(simulation):
    """Nets that reach a clock pin, through buffers and clock gates."""
    nets = set()
    stack = []
    for instance in simulation.netlist.instances.values():
        cell = simulation.cells[instance.master]
        for pin in cell.clock_pins:
            if pin in instance.pins:
                stack.append(instance.pins[pin][0])
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in simulation.driver:
            instance, _ = simulation.driver[net]
            cell = simulation.cells[instance.master]
            if len(cell.inputs) == 1 or cell.clock_gate:
                for pin in cell.inputs:
                    if pin in instance.pins and (len(cell.inputs) == 1 or pin in cell.clock_pins):
                        stack.append(instance.pins[pin][0])
    return nets


def _prove(path, definitions, goals, solver):
    """Check each goal (a difference) unsatisfiable; return the names of those that are not."""
    if not goals:
        return []
    text = ["(set-logic QF_UF)"] + definitions
    for _, goal in goals:
        text += ["(push 1)", f"(assert {goal})", "(check-sat)", "(pop 1)"]
    path.write_text("\n".join(text) + "\n")
    result = subprocess.run([solver, "-smt2", str(path)], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(goals) or set(answers) - {"sat", "unsat"}:
        sys.exit(f"extract_patch.py: the solver failed on {path}: {result.stdout[-500:]} {result.stderr[-500:]}")
    return [name for (name, _), answer in zip(goals, answers) if answer != "unsat"]


def _verilog(function, terms):
    def text(node):
        kind = node[0]
        if kind == "var":
            return terms[node[1]]
        if kind == "const":
            return "1'b1" if node[1] else "1'b0"
        if kind == "not":
            return "~" + text(node[1])
        joint = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + joint.join(text(item) for item in node[1]) + ")"

    return text(netlist.parse_function(function))


if __name__ == "__main__":
    main()

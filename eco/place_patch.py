#!/usr/bin/env python3
"""Put the mapped patch on the base layout's spare cells."""
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

SUFFIX = "_ASAP7_75t_L"
# A patch net with more loads or a farther load than these is driven through a spare buffer
# beside its driver, since an x1 gate of a group can't drive it within the slew limit.
BUFFER_FANOUT = 4
BUFFER_REACH_UM = 30.0
BUFFER = "BUFx4f"
# A buffer farther from the driver than this would only lengthen the net.
BUFFER_NEAR_UM = 25.0
# Each gate type, and the spare types that can stand in for it with their pins
STAND_INS = {
    "INVx2": [("INVx2", {"A": "A"}), ("INVx1", {"A": "A"}), ("NAND2x1", {"A": "A", "B": "A"}),
              ("NOR2x1", {"A": "A", "B": "A"}),
              ("AOI21x1", {"A1": "A", "A2": "A", "B": "A"}), ("OAI21x1", {"A1": "A", "A2": "A", "B": "A"}),
              ("AOI22x1", {"A1": "A", "A2": "A", "B1": "A", "B2": "A"}),
              ("OAI22x1", {"A1": "A", "A2": "A", "B1": "A", "B2": "A"})],
    "NAND2x1": [("NAND2x1", {"A": "A", "B": "B"}), ("OAI21x1", {"A1": "A", "A2": "A", "B": "B"}),
                ("OAI22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}),
                ("AOI22x1", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"})],
    "NOR2x1": [("NOR2x1", {"A": "A", "B": "B"}), ("AOI21x1", {"A1": "A", "A2": "A", "B": "B"}),
               ("AOI22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}),
               ("OAI22x1", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"})],
    "AOI21x1": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"}),
                ("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "OAI21x1": [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B"}),
                ("OAI22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "AOI22x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "OAI22x1": [("OAI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "XOR2x1": [("XOR2x1", {"A": "A", "B": "B"})],
    "DFFHQNx1": [("DFFHQNx1", {"D": "D", "CLK": "CLK"}), ("SDFHx1", {"D": "D", "CLK": "CLK"})],
}
# A scan flop keeps its scan input and enable on their tie, so it acts as a plain flop.
SPARE_TYPES = {kind for options in STAND_INS.values() for kind, _ in options} | {BUFFER}
# A stand-in counts as this much further away, since its inputs load the net more
STAND_IN_UM = 3.0
BUFFERS = ("BUFx4f", "HB1xp67")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--slack", help="setup slack of the base's cell inputs (INSTANCE/PIN), in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    patch = json.loads(pathlib.Path(args.patch).read_text())

    places, spares = _read_def(args.def_file)
    base = netlist.Netlist(args.netlist)
    pins_of_net = {}
    for instance in base.instances.values():
        for pin, nets in instance.pins.items():
            for net in nets:
                pins_of_net.setdefault(net, []).append(instance.name)

    # Mapped gates, with buffers taken out: a buffer's output net becomes its input net
    mapped = netlist.Netlist(args.mapped)
    alias = {}
    gates = {}
    for instance in mapped.instances.values():
        kind = instance.master.replace(SUFFIX, "")
        if kind in BUFFERS:
            alias[instance.pins["Y"][0]] = instance.pins["A"][0]
            continue
        if kind not in STAND_INS:
            sys.exit(f"place_patch.py: the mapped patch has {instance.master}, which no spare type takes")
        gates[instance.name] = {"kind": kind, "pins": {pin: nets[0] for pin, nets in instance.pins.items()}}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    for gate in gates.values():
        gate["pins"] = {pin: resolve(net) for pin, net in gate["pins"].items()}
    for register in patch["new_registers"]:
        # The spare flop has D, CLK and QN in use alone, so a register with more can't stand on it.
        if not register["cell"].startswith("DFFHQN") or set(register["inputs"]) != {"D"} \
                or set(register["outputs"]) != {"QN"}:
            sys.exit(f"place_patch: new register {register['name']} is a {register['cell']} with "
                     f"{sorted(register['inputs']) + sorted(register['outputs'])}, which no spare flop takes")
        name = "register:" + register["name"]
        gates[name] = {"kind": "DFFHQNx1", "register": register,
                       "pins": {"D": resolve(patch["register_inputs"][register["name"]]["D"])}}
        for port, output in patch["register_outputs"].items():
            if output["register"] == register["name"]:
                gates[name]["pins"][output["pin"]] = port

    # Fixed points of every patch net: the layout pins that it drives, and the layout nets behind inputs
    targets = {}
    for connection in patch["connections"]:
        targets.setdefault(resolve(connection["port"]), []).append(connection)
    inputs = set(patch["layout_nets"])
    driven = {}
    for name, gate in gates.items():
        for pin, net in gate["pins"].items():
            if pin in ("Y", "QN"):
                driven[net] = name
    for port in targets:
        if port not in driven and port not in inputs:
            sys.exit(f"place_patch.py: patch output {port} is driven by no gate")

    def input_points(port):
        points = []
        for net in patch["layout_nets"][port]:
            points += [places[name] for name in pins_of_net.get(net, []) if name in places]
        return points

    fixed = {}
    for name, gate in gates.items():
        points = []
        for pin, net in gate["pins"].items():
            if net in inputs:
                candidates = input_points(net)
                if candidates:
                    points.append(_mean(candidates))
            for connection in targets.get(net, []):
                points.append(places[connection["instance"]])
        if "register" in gate:
            peers = [places[peer] for peer in gate["register"]["clock_peers"] if peer in places]
            if peers:
                points.append(_mean(peers))
        fixed[name] = points

    # Places of the gates: fixed points first, then the mean of their neighbours, a few rounds
    neighbours = {name: set() for name in gates}
    for name, gate in gates.items():
        for net in gate["pins"].values():
            for other, other_gate in gates.items():
                if other != name and net in other_gate["pins"].values():
                    neighbours[name].add(other)
    where = {}
    for name in gates:
        if fixed[name]:
            where[name] = _mean(fixed[name])
    for _ in range(20):
        for name in gates:
            points = list(fixed[name]) + [where[other] for other in neighbours[name] if other in where]
            if points:
                where[name] = _mean(points)
    if len(where) != len(gates):
        sys.exit("place_patch.py: a patch gate joins nothing that has a place")

    # Spares by gate, nearest first; gates with the fewest stand-ins and most fixed points go first
    free = dict(spares)
    chosen = {}
    # Gates in front of the pins with the least slack in the base go first, so that the paths
    # that the patch lengthens most get the nearest spares; then those with the fewest stand-ins.
    slack = _gate_slack(gates, patch["connections"], resolve, args.slack)
    order = sorted(gates, key=lambda name: (slack[name], len(STAND_INS[gates[name]["kind"]]), -len(fixed[name]),
                                            name))
    for name in order:
        gate = gates[name]
        best = None
        for rank, (kind, _) in enumerate(STAND_INS[gate["kind"]]):
            for spare, (spare_kind, point) in free.items():
                if spare_kind != kind:
                    continue
                cost = _distance(point, where[name]) + (STAND_IN_UM if rank else 0.0)
                if best is None or cost < best[0]:
                    best = (cost, spare, rank)
        if best is None:
            sys.exit(f"place_patch.py: no spare left for {gate['kind']} ({name})")
        _, spare, rank = best
        chosen[name] = (spare, rank)
        del free[spare]
        where[name] = spares[spare][1]

    # Pairs of gates of one type swap spares while that shortens their wires
    def wire(name, place):
        points = list(fixed[name]) + [where[other] for other in neighbours[name]]
        return sum(_distance(place, point) for point in points)

    for _ in range(5):
        swapped = 0
        names = sorted(chosen)
        for first_index, first in enumerate(names):
            for second in names[first_index + 1:]:
                if gates[first]["kind"] != gates[second]["kind"] or chosen[first][1] != chosen[second][1]:
                    continue
                first_place, second_place = spares[chosen[first][0]][1], spares[chosen[second][0]][1]
                before = wire(first, first_place) + wire(second, second_place)
                after = wire(first, second_place) + wire(second, first_place)
                if after < before - 0.01:
                    chosen[first], chosen[second] = chosen[second], chosen[first]
                    where[first], where[second] = second_place, first_place
                    swapped += 1
        if not swapped:
            break

    # Buffers on long or wide patch nets, each from the free spare nearest to the net's driver
    # The nets with the most wire and loads choose first.
    buffered = {}
    unbuffered = []
    wide = []
    for port, driver in driven.items():
        loads = [where[name] for name, gate in gates.items() for pin, net in gate["pins"].items()
                 if net == port and pin not in ("Y", "QN")]
        loads += [places[connection["instance"]] for connection in targets.get(port, [])]
        if not loads:
            continue
        if len(loads) <= BUFFER_FANOUT and max(_distance(where[driver], point) for point in loads) <= BUFFER_REACH_UM:
            continue
        wide.append((-_half_perimeter(loads + [where[driver]]) * len(loads), port, driver))
    for _, port, driver in sorted(wide):
        candidates = [spare for spare, (kind, point) in free.items()
                      if kind == BUFFER and _distance(point, where[driver]) <= BUFFER_NEAR_UM]
        if not candidates:
            unbuffered.append(port)
            continue
        spare = min(candidates, key=lambda item: _distance(free[item][1], where[driver]))
        del free[spare]
        buffered[port] = spare

    # Layout net for each input: the candidate whose pins come nearest to the spares that read it
    readers = {}
    for name, gate in gates.items():
        for pin, net in gate["pins"].items():
            if net in inputs and pin not in ("Y", "QN"):
                readers.setdefault(net, []).append(where[name])
    input_net = {}
    for port, nets in patch["layout_nets"].items():
        if port not in readers:
            continue
        scored = []
        for net in nets:
            points = [places[name] for name in pins_of_net.get(net, []) if name in places]
            if not points:
                continue
            reach = sum(min(_distance(reader, point) for point in points) for reader in readers[port])
            scored.append((reach + 0.05 * _half_perimeter(points), net))
        if not scored:
            sys.exit(f"place_patch.py: no layout net of {port} has a placed pin")
        input_net[port] = min(scored)[1]

    # New nets and edits
    new_net = {}

    def net_of(port):
        if port in input_net:
            return input_net[port]
        if port not in new_net:
            new_net[port] = f"{args.prefix}{port}"
        return new_net[port]

    def load_net(port):
        if port in buffered:
            return net_of(port + "_buffered")
        return net_of(port)

    edits = []
    used = []
    for name in sorted(gates):
        gate = gates[name]
        spare, rank = chosen[name]
        kind, pins = STAND_INS[gate["kind"]][rank]
        for pin in pins:
            edits.append(f"disconnect {spare} {pin}")
        for spare_pin, gate_pin in sorted(pins.items()):
            if gate_pin == "CLK":
                continue
            edits.append(f"connect {spare} {spare_pin} {load_net(gate['pins'][gate_pin])}")
        output = "QN" if gate["kind"] == "DFFHQNx1" else "Y"
        if output in gate["pins"]:
            edits.append(f"connect {spare} {output} {net_of(gate['pins'][output])}")
        if "register" in gate:
            peers = [peer for peer in gate["register"]["clock_peers"] if peer in places and peer in base.instances]
            if not peers:
                sys.exit(f"place_patch.py: no placed register shares the clock of {gate['register']['name']}")
            peer = min(peers, key=lambda item: _distance(places[item], spares[spare][1]))
            clock = base.instances[peer].pins[gate["register"]["clock_pin"]][0]
            edits.append(f"connect {spare} CLK {clock}")
        distance = min((_distance(spares[spare][1], point) for point in fixed[name]), default=0.0)
        used.append((spare, kind, gate["kind"], name, distance))
    for port, spare in sorted(buffered.items()):
        edits.append(f"disconnect {spare} A")
        edits.append(f"connect {spare} A {net_of(port)}")
        edits.append(f"connect {spare} Y {load_net(port)}")
        used.append((spare, BUFFER, BUFFER, f"buffer:{port}", _distance(spares[spare][1], where[driven[port]])))
    for connection in patch["connections"]:
        edits.append(f"disconnect {connection['instance']} {connection['pin']}")
        edits.append(f"connect {connection['instance']} {connection['pin']} {load_net(resolve(connection['port']))}")
    edits = [f"create {net}" for net in sorted(new_net.values())] + edits
    (out / "edits.txt").write_text("\n".join(edits) + "\n")

    # Report
    lines = [f"spares used: {len(used)} of {len(spares)}", "", "spare type   gates  stand-ins  distance mean  max (um)"]
    by_kind = {}
    for spare, kind, gate_kind, name, distance in used:
        by_kind.setdefault(kind, []).append((distance, gate_kind != kind))
    for kind, items in sorted(by_kind.items()):
        distances = [item[0] for item in items]
        lines.append(f"{kind:<12} {len(items):>5}  {sum(item[1] for item in items):>9}  "
                     f"{sum(distances) / len(distances):>13.1f}  {max(distances):>4.1f}")
    groups = sorted({re.match(r"(spare_g\d+)_", spare).group(1) for spare, *_ in used})
    lines += ["", f"groups used: {len(groups)} ({', '.join(groups)})", f"new nets: {len(new_net)}",
              f"nets buffered: {len(buffered)}, long or wide nets with no spare buffer near their driver: "
              f"{len(unbuffered)} ({', '.join(unbuffered) or 'none'})",
              f"layout pins moved to patch nets: {len(patch['connections'])}", "",
              "spare, type, gate type, patch gate, distance to the nearest fixed pin (um)"]
    for spare, kind, gate_kind, name, distance in sorted(used):
        lines.append(f"{spare} {kind} {gate_kind} {name} {distance:.1f}")
    (out / "placement.rpt").write_text("\n".join(lines) + "\n")
    (out / "used_spares.txt").write_text("".join(f"{spare} {kind} {distance:.1f}\n"
                                                 for spare, kind, _, _, distance in sorted(used)))
    print("\n".join(lines[:len(by_kind) + 6]))


def _gate_slack(gates, connections, resolve, path):
    """The least base slack of the layout pins that each gate reaches through the patch, in ps
    (infinite without a slack file)."""
    slack = {name: float("inf") for name in gates}
    if not path:
        return slack
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "pin":
                pins[fields[1]] = float("inf") if fields[2].upper() == "INF" else float(fields[2])
    at_net = {}
    for connection in connections:
        net = resolve(connection["port"])
        pin = f"{connection['instance']}/{connection['pin']}"
        if pin not in pins:
            sys.exit(f"place_patch: the slack file lists no pin {pin}")
        value = pins[pin]
        at_net[net] = min(at_net.get(net, float("inf")), value)
    outputs = {name: [net for pin, net in gate["pins"].items() if pin in ("Y", "QN")] for name, gate in gates.items()}
    readers = {}
    for name, gate in gates.items():
        for pin, net in gate["pins"].items():
            if pin not in ("Y", "QN"):
                readers.setdefault(net, []).append(name)
    # Through the patch's gates, as many rounds as the patch is deep
    for _ in range(len(gates)):
        changed = False
        for name in gates:
            value = min([at_net.get(net, float("inf")) for net in outputs[name]]
                        + [slack[reader] for net in outputs[name] for reader in readers.get(net, [])])
            if value < slack[name]:
                slack[name] = value
                changed = True
        if not changed:
            break
    return slack


def _read_def(path):
    """Component places (um) and the spare cells with their types."""
    places = {}
    spares = {}
    pattern = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                point = (int(match.group(3)) / units, int(match.group(4)) / units)
                places[name] = point
                if name.startswith("spare_") and match.group(2).endswith(SUFFIX):
                    kind = match.group(2).replace(SUFFIX, "")
                    if kind in SPARE_TYPES:
                        spares[name] = (kind, point)
            if line.startswith("END COMPONENTS"):
                break
    if not spares:
        sys.exit(f"place_patch.py: {path} has no spare cells")
    return places, spares


def _mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def _distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def _half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Trace the scan chains of a netlist and hold them against the order file and the scan DEF."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_net_layers import read_lefs  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
FIRST_RETIME_STAGE = re.compile(r"\\?u_.*reset.*sync/retime_stage1.*")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                           re.S)
CONSTANT = re.compile(r"\d*'")


class Fault(Exception):
    pass


# Netlist

class Netlist:
    """Ports, instances and the pins on each net of a flat netlist, every net bit by its own name."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.net_pins = collections.defaultdict(list)
        self.aliases = {}
        self.read()

    def next(self):
        if self.position >= len(self.tokens):
            raise Fault("the netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise Fault(f"netlist: '{token}' expected, '{found}' found near token {self.position}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def bus_range(self):
        self.expect("[")
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def read(self):
        while self.position < len(self.tokens):
            word = self.next()
            if word == "module":
                if self.module is not None:
                    raise Fault("the netlist holds more than one module")
                self.module = self.next().lstrip("\\")
                self.skip_statement()
            elif word in ("input", "output", "inout", "wire"):
                bits = self.bus_range() if self.peek() == "[" else None
                while True:
                    name = self.next().lstrip("\\")
                    if bits is not None:
                        self.buses[name] = bits
                    if word != "wire":
                        for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                            self.ports[bit] = word
                    if self.next() == ";":
                        break
            elif word == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    raise Fault(f"netlist: an assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    if left is not None:
                        self.aliases[left] = right
            elif word == "endmodule":
                continue
            elif word == ";":
                continue
            else:
                self.instance(word.lstrip("\\"))
        if self.module is None:
            raise Fault("the netlist has no module")
        self.members = collections.defaultdict(list)
        for name in self.aliases:
            self.members[self.resolve(name)].append(name)

    def expression(self):
        """The net bits of a connection, most significant first; None for a constant bit."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise Fault(f"netlist: '{separator}' in a concatenation")
        if CONSTANT.match(token):
            width = int(token.split("'")[0] or 1)
            return [None] * width
        name = token.lstrip("\\")
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = 1 if high >= low else -1
                return [f"{name}[{index}]" for index in range(high, low - step, -step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        if name in self.buses:
            return [f"{name}[{index}]" for index in self.buses[name]]
        return [name]

    def instance(self, master):
        if self.peek() == "#":
            raise Fault(f"netlist: parameters on an instance of {master}")
        name = self.next().lstrip("\\")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next().lstrip("\\")
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if net is not None:
                self.net_pins[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise Fault(f"netlist: assigns loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


def pin_direction(cells, master, pin):
    pins = cells.get(master, {}).get("pins")
    if pins is None:
        raise Fault(f"no LEF for {master}")
    if pin in pins:
        return pins[pin]
    bus = pin.split("[")[0]
    for name, direction in pins.items():
        if name.split("[")[0] == bus:
            return direction
    raise Fault(f"{master} has no pin {pin}")


def driver(netlist, cells, net):
    """The one port or cell output that drives a net, through assigns."""
    net = netlist.resolve(net)
    drivers = [("port", net)] if netlist.ports.get(net) == "input" else []
    for name in [net] + netlist.members.get(net, []):
        for instance, pin in netlist.net_pins.get(name, []):
            master = netlist.instances[instance][0]
            if pin_direction(cells, master, pin) == "OUTPUT":
                drivers.append((instance, pin))
    if len(drivers) != 1:
        raise Fault(f"net {net} has {len(drivers)} drivers {drivers[:3]}")
    return drivers[0]


def trace(netlist, cells, scan_out, scan_in_name, input_pin):
    """A chain from its scan_out port back to a scan_in port: the port, the flops in shift
    order with their output pins, the buffers and inverters on its links, and the links with
    an odd count of inverters."""
    flops = []
    buffers = 0
    inverters = 0
    odd_links = 0
    link_inverters = 0
    visited = set()
    net = scan_out
    while True:
        instance, pin = driver(netlist, cells, net)
        if instance == "port" or SCAN_FLOP.match(netlist.instances[instance][0]):
            odd_links += link_inverters % 2
            link_inverters = 0
        if instance == "port":
            if not re.fullmatch(re.escape(scan_in_name) + r"\[\d+\]", pin):
                raise Fault(f"{scan_out} traces back to the input port {pin}")
            flops.reverse()
            return pin, flops, buffers, inverters, odd_links
        if instance in visited:
            raise Fault(f"{scan_out} meets {instance} twice")
        visited.add(instance)
        master, pins = netlist.instances[instance]
        if SCAN_FLOP.match(master):
            flops.append((instance, pin))
            if pins.get(input_pin) is None:
                raise Fault(f"{instance} has no net on {input_pin}")
            net = pins[input_pin]
            continue
        inputs = [name for name in pins if pins[name] is not None and pin_direction(cells, master, name) == "INPUT"]
        if len(inputs) == 1 and BUFFER.match(master):
            buffers += 1
        elif len(inputs) == 1 and INVERTER.match(master):
            inverters += 1
            link_inverters += 1
        else:
            raise Fault(f"{scan_out}: a link passes {master} {instance} at {pin}")
        net = pins[inputs[0]]


# Order file and scan DEF

def read_order(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 4 and fields[1].isdigit() and fields[3].isdigit():
                current = int(fields[1])
                if current in chains:
                    raise Fault(f"{path}:{number}: chain {current} stands twice")
                chains[current] = {"domain": fields[2], "declared": int(fields[3]), "flops": []}
            elif len(fields) == 1 and current is not None:
                chains[current]["flops"].append(fields[0])
            else:
                raise Fault(f"{path}:{number}: can't read '{line.strip()}'")
    if not chains:
        raise Fault(f"{path} lists no chain")
    return chains


def def_tokens(path):
    tokens = []
    with open(path) as handle:
        for line in handle:
            tokens.extend(re.sub(r"(^|\s)#.*", "", line).split())
    return tokens


def read_scan_def(path, design):
    """Chains of the SCANCHAINS section by name: partition, start, flops with their pins, stop."""
    tokens = def_tokens(path)
    if "SCANCHAINS" not in tokens:
        raise Fault(f"{path} has no SCANCHAINS section")
    start = tokens.index("SCANCHAINS")
    header = {}
    for word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
        if word not in tokens[:start]:
            raise Fault(f"{path} has no {word} ahead of its SCANCHAINS section")
        header[word] = tokens[tokens.index(word) + 1]
    if header["DESIGN"] != design:
        raise Fault(f"{path} is of design {header['DESIGN']}, the netlist of {design}")
    if tokens[-2:] != ["END", "DESIGN"]:
        raise Fault(f"{path} does not end with END DESIGN")
    declared = int(tokens[start + 1])
    end = tokens.index("END", start)
    if tokens[end + 1] != "SCANCHAINS":
        raise Fault(f"{path}: the SCANCHAINS section does not end")
    body = tokens[start + 3:end]
    statements = []
    while body:
        stop = body.index(";")
        statements.append(body[:stop])
        body = body[stop + 1:]
    if len(statements) != declared:
        raise Fault(f"{path}: {len(statements)} chains, the section declares {declared}")
    chains = {}
    for statement in statements:
        if statement[0] != "-":
            raise Fault(f"{path}: a chain begins with '{statement[0]}'")
        name = statement[1]
        chain = {"partition": None, "start": None, "stop": None, "flops": [], "groups": []}
        common = [None, None]
        index = 2
        while index < len(statement):
            if statement[index] != "+":
                raise Fault(f"{path}: chain {name}: '{statement[index]}' where a '+' belongs")
            keyword = statement[index + 1]
            index += 2
            if keyword == "PARTITION":
                chain["partition"] = statement[index]
                index += 3 if statement[index + 1:index + 2] == ["MAXBITS"] else 1
            elif keyword in ("START", "STOP"):
                chain[keyword.lower()] = (statement[index].replace("\\", ""), statement[index + 1])
                index += 2
            elif keyword == "COMMONSCANPINS":
                while index < len(statement) and statement[index] == "(":
                    common[0 if statement[index + 1] == "IN" else 1] = statement[index + 2]
                    index += 4
            elif keyword in ("ORDERED", "FLOATING"):
                chain["groups"].append(keyword)
                while index < len(statement) and statement[index] != "+":
                    flop = statement[index].replace("\\", "")
                    pins = list(common)
                    index += 1
                    while index < len(statement) and statement[index] == "(":
                        if statement[index + 1] in ("IN", "OUT"):
                            pins[0 if statement[index + 1] == "IN" else 1] = statement[index + 2]
                        index += 4
                    chain["flops"].append((flop, pins[0], pins[1]))
            else:
                raise Fault(f"{path}: chain {name}: the keyword {keyword} is not read")
        if chain["start"] is None or chain["stop"] is None:
            raise Fault(f"{path}: chain {name} has no START or STOP")
        # A reader may put separate ORDERED or FLOATING groups in any order, so one group must
        # hold the whole chain.
        if chain["groups"] != ["ORDERED"] and not (chain["groups"] == ["FLOATING"] and len(chain["flops"]) == 1):
            raise Fault(f"{path}: chain {name} has the groups {chain['groups']}, not one ORDERED list")
        chains[name] = chain
    return chains


def difference(expected, found):
    if len(expected) != len(found):
        return f"{len(found)} flops against the netlist's {len(expected)}"
    places = [position for position, (left, right) in enumerate(zip(expected, found)) if left != right]
    return (f"{len(places)} flops out of the netlist's order, the first at position {places[0]} "
            f"({found[places[0]]} where the netlist has {expected[places[0]]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order_file")
    parser.add_argument("scan_def")
    parser.add_argument("lefs", nargs="+", help="cell and macro LEFs, for pin directions")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--input-pin", default="SI")
    parser.add_argument("--report")
    args = parser.parse_args()

    faults = []
    lines = []
    try:
        cells = read_lefs(args.lefs)
        netlist = Netlist(args.netlist)
        order = read_order(args.order_file)
        scan_def = read_scan_def(args.scan_def, netlist.module)
    except (Fault, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_scan_order: FAIL, {error}")
        return 1

    # Chains of the netlist
    outputs = sorted((port for port, direction in netlist.ports.items()
                      if direction == "output" and re.fullmatch(re.escape(args.scan_out) + r"\[\d+\]", port)),
                     key=lambda port: int(port.split("[")[1][:-1]))
    traced = {}
    on_chain = collections.Counter()
    buffers = 0
    inverters = 0
    odd_links = 0
    for scan_out in outputs:
        index = int(scan_out.split("[")[1][:-1])
        try:
            scan_in, flops, link_buffers, link_inverters, odd = trace(netlist, cells, scan_out, args.scan_in,
                                                                       args.input_pin)
        except Fault as error:
            faults.append(f"chain {index}: {error}")
            continue
        traced[index] = {"scan_in": scan_in, "scan_out": scan_out, "flops": [name for name, _ in flops],
                         "pins": {name: pin for name, pin in flops}}
        on_chain.update(name for name, _ in flops)
        buffers += link_buffers
        inverters += link_inverters
        odd_links += odd
        if odd:
            faults.append(f"chain {index}: {odd} links invert, so the chain no longer inverts once a flop")
        if flops and FIRST_RETIME_STAGE.fullmatch(flops[-1][0]):
            faults.append(f"chain {index} ends on a synchronizer's first retime stage, {flops[-1][0]}")
        lines.append(f"chain {index}: {scan_in} to {scan_out}, {len(flops)} flops, {link_buffers} buffers and "
                     f"{link_inverters} inverters on the links, {odd} links with an odd count of inverters")
    if not outputs:
        faults.append(f"the netlist has no {args.scan_out} port")
    # Spare flops stay off the chains until a change uses them
    scan_flops = [name for name, (master, _) in netlist.instances.items()
                  if SCAN_FLOP.match(master) and not name.startswith("spare_")]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")

    # Order file
    indices = [int(port.split("[")[1][:-1]) for port in outputs]
    if sorted(order) != indices:
        faults.append(f"order file chains {sorted(order)}, netlist chains {indices}")
    for index, chain in sorted(order.items()):
        if chain["declared"] != len(chain["flops"]):
            faults.append(f"order file chain {index} declares {chain['declared']} flops and lists {len(chain['flops'])}")
        found = traced.get(index)
        if found is None:
            continue
        if found["scan_in"] != f"{args.scan_in}[{index}]":
            faults.append(f"order file chain {index}: the netlist's chain starts at {found['scan_in']}")
        if chain["flops"] != found["flops"]:
            faults.append(f"order file chain {index}: {difference(found['flops'], chain['flops'])}")

    # Scan DEF
    by_stop = {chain["stop"]: name for name, chain in scan_def.items()}
    if len(scan_def) != len(outputs) or len(by_stop) != len(scan_def):
        faults.append(f"scan DEF has {len(scan_def)} chains with {len(by_stop)} stops, the netlist {len(outputs)} chains")
    for index, found in sorted(traced.items()):
        name = by_stop.get(("PIN", found["scan_out"]))
        if name is None:
            faults.append(f"scan DEF: no chain stops at PIN {found['scan_out']}")
            continue
        chain = scan_def[name]
        if chain["start"] != ("PIN", found["scan_in"]):
            faults.append(f"scan DEF chain {name} starts at {' '.join(chain['start'])}, the netlist's at {found['scan_in']}")
        flops = [flop for flop, _, _ in chain["flops"]]
        if flops != found["flops"]:
            faults.append(f"scan DEF chain {name}: {difference(found['flops'], flops)}")
        wrong_pins = [flop for flop, in_pin, out_pin in chain["flops"]
                      if in_pin != args.input_pin or out_pin != found["pins"].get(flop, out_pin)]
        if wrong_pins:
            faults.append(f"scan DEF chain {name}: {len(wrong_pins)} flops with other pins than the netlist's, "
                          f"such as {wrong_pins[0]}")
        if chain["partition"] != order.get(index, {}).get("domain", chain["partition"]):
            faults.append(f"scan DEF chain {name}: partition {chain['partition']} against the order file's "
                          f"domain {order[index]['domain']}")

    flop_count = sum(len(chain["flops"]) for chain in traced.values())
    names = ", ".join(os.path.basename(path) for path in (args.netlist, args.order_file, args.scan_def))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines + [f"FAIL {fault}" for fault in faults]) + "\n")
    for fault in faults:
        print(f"check_scan_order: FAIL {fault}")
    if faults:
        print(f"check_scan_order: {len(faults)} faults in {names}")
        return 1
    print(f"check_scan_order: {len(traced)} chains, {flop_count} of {len(scan_flops)} scan flops traced from scan_in "
          f"to scan_out in {names}, every flop in the same order in all three; {buffers} buffers and {inverters} "
          f"inverters on the links, {odd_links} links inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Flat gate netlists, the kit's cell functions and bit-parallel simulation, for the ECO scripts."""
import gzip
import random
import re


# Liberty
_GROUP = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{|\}")
_ATTRIBUTE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*\"?([^\";]*)\"?\s*;")
_KEPT = {"direction", "function", "next_state", "data_in", "clocked_on", "enable", "bus_type", "bit_width",
         "clock", "clock_gating_integrated_cell", "is_macro_cell"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.widths = {}
        self.state = None
        self.next_state = None
        self.clock_pins = set()
        self.clock_gate = False
        self.macro = False

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate or self.macro


def read_liberty(paths, cells=None):
    """Cell name -> Cell, with pin directions, output functions and flip-flop next states."""
    cells = {} if cells is None else cells
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        widths = {}
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" not in line and "}" not in line:
                    match = _ATTRIBUTE.match(line)
                    if match and match.group(1) in _KEPT and stack:
                        stack[-1][2][match.group(1)] = match.group(2).strip()
                    continue
                for match in _GROUP.finditer(line):
                    if match.group(0) == "}":
                        kind, name, attributes, children = stack.pop()
                        if kind == "type":
                            widths[name] = int(attributes.get("bit_width", 1))
                        elif kind == "cell":
                            cells[name] = _make_cell(name, attributes, children, widths)
                        elif stack:
                            stack[-1][3].append((kind, name, attributes))
                    else:
                        stack.append((match.group(1), match.group(2).strip().strip('"'), {}, []))
                match = _ATTRIBUTE.match(line)
                if match and match.group(1) in _KEPT and stack:
                    stack[-1][2][match.group(1)] = match.group(2).strip()
    return cells


def _make_cell(name, attributes, children, widths):
    cell = Cell(name)
    for kind, pin, pin_attributes in children:
        if kind in ("pin", "bus"):
            direction = pin_attributes.get("direction")
            if kind == "bus":
                cell.widths[pin] = widths[pin_attributes["bus_type"]]
            if direction == "input":
                cell.inputs.append(pin)
                if pin_attributes.get("clock") == "true":
                    cell.clock_pins.add(pin)
            elif direction == "output":
                cell.outputs[pin] = pin_attributes.get("function")
        elif kind in ("ff", "latch"):
            cell.state = [part.strip() for part in pin.split(",")]
            cell.next_state = pin_attributes.get("next_state") or pin_attributes.get("data_in")
            clocked = pin_attributes.get("clocked_on") or pin_attributes.get("enable") or ""
            cell.clock_pins.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", clocked))
        elif kind == "statetable":
            cell.clock_gate = True
    if attributes.get("clock_gating_integrated_cell"):
        cell.clock_gate = True
    if attributes.get("is_macro_cell") == "true" or cell.widths:
        cell.macro = True
    return cell


def parse_function(function):
    """A Liberty function (!, *, &, +, |, ^, parentheses, 0 and 1) as nested tuples."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_():
        terms = [xor_()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        factors = [factor()]
        while peek() in ("*", "&"):
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = sum_()
            if take() != ")":
                raise ValueError(f"bad function {function}")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = sum_()
    if position != len(tokens):
        raise ValueError(f"bad function {function}")
    return tree


def python_expression(function):
    """A Liberty function as a Python expression on integers used as bit vectors."""

    def text(node):
        kind = node[0]
        if kind == "var":
            return "v_" + node[1]
        if kind == "const":
            return "ONES" if node[1] else "0"
        if kind == "not":
            return "~" + text(node[1])
        joint = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + joint.join(text(item) for item in node[1]) + ")"

    return text(parse_function(function))


def smt_expression(function, pins):
    """A Liberty function as an SMT-LIB term, with pins mapped to terms."""

    def text(node):
        kind = node[0]
        if kind == "var":
            return pins[node[1]]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return "(not " + text(node[1]) + ")"
        return "(" + kind + " " + " ".join(text(item) for item in node[1]) + ")"

    return text(parse_function(function))


# Netlist
_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[().,{};:]")


def _clean(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        tokens = _TOKEN.findall(text)
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == "module":
                while tokens[index] != ";":
                    index += 1
                index += 1
            elif token in ("input", "output", "wire", "inout"):
                index += 1
                bounds = None
                names = []
                while tokens[index] != ";":
                    item = tokens[index]
                    if item.startswith("["):
                        bounds = [int(value) for value in re.findall(r"\d+", item)]
                    elif item != ",":
                        names.append(_clean(item))
                    index += 1
                index += 1
                if token == "wire":
                    continue
                bits = []
                for name in names:
                    if bounds and len(bounds) == 2:
                        step = 1 if bounds[1] >= bounds[0] else -1
                        bits += [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
                    else:
                        bits.append(name)
                (self.inputs if token == "input" else self.outputs).extend(bits)
            elif token == "endmodule":
                index += 1
            elif token == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            else:
                master = token
                name = _clean(tokens[index + 1])
                instance = Instance(name, master)
                index += 3
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    index += 3
                    nets = []
                    while tokens[index] != ")":
                        item = tokens[index]
                        if item.startswith("["):
                            nets[-1] += item.replace(" ", "")
                        elif item not in "{},":
                            nets.append(_clean(item))
                        index += 1
                    index += 1
                    instance.pins[pin] = nets
                index += 2
                self.instances[name] = instance

    def connections(self, cells):
        """(instance, pin bit) -> net, with bus pins of macros as NAME[i]."""
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, nets in instance.pins.items():
                if len(nets) == 1 and not (cell and pin in cell.widths and cell.widths[pin] > 1):
                    yield instance, pin, nets[0]
                    continue
                width = len(nets)
                for position, net in enumerate(nets):
                    yield instance, f"{pin}[{width - 1 - position}]", net


def register_key(instance_name):
    """Registers keep their RTL name up to synthesis's suffix, which can change with the logic."""
    return instance_name.split("$", 1)[0]


# Simulation
class Simulation:
    """One frame of the netlist: ports, register states and macro outputs are random words, paired
    between netlists by name, and every net gets the word of its value."""

    def __init__(self, netlist, cells, width, seed, held=None):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.ones = (1 << width) - 1
        self.seed = seed
        self.held = held or {}
        self.values = {}
        self.driver = {}
        self.loads = {}
        self.functions = {}
        self._build()

    def word(self, name):
        """A word drawn in eight parts, each with its own chance of a one (1/2 twice, 7/8, 1/8,
        15/16, 1/16, 31/32, 1/32), so that counters near their limits and wide conditions
        occur too."""
        draw = random.Random(f"{self.seed}:{name}")
        part = self.width // 8
        word = 0
        for ones, count in ((True, 1), (True, 1), (True, 3), (False, 3), (True, 4), (False, 4), (True, 5),
                            (False, 5)):
            bits = draw.getrandbits(part)
            for _ in range(count - 1):
                bits = bits | draw.getrandbits(part) if ones else bits & draw.getrandbits(part)
            word = (word << part) | bits
        return word

    def set_word(self, net, name):
        self.values[net] = self.word(name)
        self.sources[net] = name

    def _compile(self, cell):
        if cell.name not in self.functions:
            outputs = {}
            for pin, function in cell.outputs.items():
                if function:
                    outputs[pin] = compile(python_expression(function), cell.name + "." + pin, "eval")
            next_state = None
            if cell.next_state:
                next_state = compile(python_expression(cell.next_state), cell.name + ".next", "eval")
            self.functions[cell.name] = (outputs, next_state)
        return self.functions[cell.name]

    def _build(self):
        gates = []
        for instance, pin, net in self.netlist.connections(self.cells):
            cell = self.cells.get(instance.master)
            if cell is None:
                raise KeyError(f"{self.netlist.path}: no Liberty cell {instance.master} for {instance.name}")
            base = pin.split("[", 1)[0]
            if base in cell.outputs:
                if net in self.driver:
                    raise ValueError(f"{self.netlist.path}: net {net} has two drivers")
                self.driver[net] = (instance, pin)
            else:
                self.loads.setdefault(net, []).append((instance, pin))
        self.sources = {}
        self.state_outputs = {}
        for name in self.netlist.inputs:
            if name in self.held:
                self.values[name] = self.held[name] * self.ones
                self.sources[name] = str(self.held[name])
            else:
                self.set_word(name, "port:" + name)
        self.values["1'b0"] = 0
        self.values["1'b1"] = self.ones
        self.sources["1'b0"] = "0"
        self.sources["1'b1"] = "1"
        pending = []
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.master]
            if cell.macro or cell.clock_gate:
                for pin, nets in instance.pins.items():
                    if pin.split("[", 1)[0] in cell.outputs:
                        for position, net in enumerate(nets):
                            self.set_word(net, f"out:{instance.name}/{pin}/{len(nets) - 1 - position}")
            elif cell.state:
                state = self.word("reg:" + register_key(instance.name))
                variables = {"ONES": self.ones, "v_" + cell.state[0]: state, "v_" + cell.state[1]: ~state & self.ones}
                outputs, _ = self._compile(cell)
                for pin, code in outputs.items():
                    if pin in instance.pins:
                        net = instance.pins[pin][0]
                        self.values[net] = eval(code, {}, variables) & self.ones
                        self.state_outputs[net] = (instance, pin)
            else:
                pending.append(instance)
        driven = set(self.driver) | set(self.values)
        self.undriven = sorted(net for net in self.loads if net not in driven)
        for net in self.undriven:
            self.values[net] = 0
            self.sources[net] = "0"
        self.order = self._order(pending)
        for instance in self.order:
            self.evaluate(instance, self.values)

    def _order(self, gates):
        waiting = {}
        ready = []
        count = {}
        for instance in gates:
            cell = self.cells[instance.master]
            needed = 0
            for pin in cell.inputs:
                net = instance.pins[pin][0] if pin in instance.pins else None
                if net is not None and net not in self.values:
                    waiting.setdefault(net, []).append(instance)
                    needed += 1
            count[instance.name] = needed
            if not needed:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            cell = self.cells[instance.master]
            for pin in cell.outputs:
                if pin in instance.pins:
                    for follower in waiting.pop(instance.pins[pin][0], []):
                        count[follower.name] -= 1
                        if not count[follower.name]:
                            ready.append(follower)
        if len(order) != len(gates):
            stuck = [instance.name for instance in gates if count[instance.name]][:5]
            raise ValueError(f"{self.netlist.path}: a loop or an undriven net before {stuck}")
        return order

    def evaluate(self, instance, values):
        cell = self.cells[instance.master]
        outputs, _ = self._compile(cell)
        variables = {"ONES": self.ones}
        for pin in cell.inputs:
            variables["v_" + pin] = values[instance.pins[pin][0]] if pin in instance.pins else 0
        for pin, code in outputs.items():
            if pin in instance.pins:
                values[instance.pins[pin][0]] = eval(code, {}, variables) & self.ones

    def next_state(self, instance):
        """The word that a register loads, in the polarity of its state."""
        cell = self.cells[instance.master]
        _, code = self._compile(cell)
        variables = {"ONES": self.ones}
        for pin in cell.inputs:
            variables["v_" + pin] = self.values[instance.pins[pin][0]] if pin in instance.pins else 0
        return eval(code, {}, variables) & self.ones

    def sinks(self):
        """Every value that leaves the logic: register next states, macro and clock-gate inputs,
        flip-flop set and clear pins and output ports, by a name shared between netlists."""
        result = {}
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.master]
            if cell.state:
                result["next:" + register_key(instance.name)] = self.next_state(instance)
                for pin in cell.inputs:
                    if pin not in cell.clock_pins and pin not in ("D", "SE", "SI") and pin in instance.pins:
                        result[f"pin:{register_key(instance.name)}/{pin}"] = self.values[instance.pins[pin][0]]
            elif cell.macro or cell.clock_gate:
                for _, pin, net in self._pins(instance):
                    if pin.split("[", 1)[0] in cell.inputs and pin not in cell.clock_pins:
                        result[f"pin:{instance.name}/{pin}"] = self.values[net]
        for name in self.netlist.outputs:
            result["port:" + name] = self.values[name]
        return result

    def _pins(self, instance):
        cell = self.cells[instance.master]
        for pin, nets in instance.pins.items():
            if len(nets) == 1 and pin not in cell.widths:
                yield instance, pin, nets[0]
            else:
                for position, net in enumerate(nets):
                    yield instance, f"{pin}[{len(nets) - 1 - position}]", net


# Proof
def smt_name(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class Cone:
    """SMT-LIB definitions of nets of one simulated netlist, down to the words that the
    simulation draws, so that two netlists share their ports, registers and macro outputs."""

    def __init__(self, simulation, prefix, declared, overrides=None):
        self.simulation = simulation
        self.prefix = prefix
        self.declared = declared
        self.overrides = overrides or {}
        self.lines = []
        self.defined = {}

    def _word(self, name):
        if name in ("0", "1"):
            return "true" if name == "1" else "false"
        term = smt_name(name)
        if name not in self.declared:
            self.declared[name] = f"(declare-const {term} Bool)"
        return term

    def term(self, net):
        simulation = self.simulation
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            if current in simulation.sources:
                self.defined[current] = self._word(simulation.sources[current])
                stack.pop()
                continue
            if current in simulation.state_outputs:
                instance, pin = simulation.state_outputs[current]
                cell = simulation.cells[instance.master]
                state = self._word("reg:" + register_key(instance.name))
                pins = {cell.state[0]: state, cell.state[1]: f"(not {state})"}
                self.defined[current] = smt_expression(cell.outputs[pin], pins)
                stack.pop()
                continue
            instance, pin = simulation.driver[current]
            cell = simulation.cells[instance.master]
            missing = [instance.pins[name][0] for name in cell.inputs
                       if name in instance.pins and instance.pins[name][0] not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            pins = {name: (self.defined[instance.pins[name][0]] if name in instance.pins else "false")
                    for name in cell.inputs}
            for name in cell.inputs:
                if (instance.name, name) in self.overrides:
                    pins[name] = self.overrides[(instance.name, name)]
            body = smt_expression(cell.outputs[pin], pins)
            name = smt_name(f"{self.prefix}{len(self.lines)}")
            self.lines.append(f"(define-fun {name} () Bool {body})")
            self.defined[current] = name
            stack.pop()
        return self.defined[net]

"""Gate-level netlist reader and bit-parallel random simulator for the metal-only ECO."""

import random
import re

FLOP_PINS = {"Q", "Q_N", "QN"}


def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^]|[01]", text)


def _parse_function(text):
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values, mask: mask ^ inner(values, mask)
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token == "1":
            return lambda values, mask: mask
        if token == "0":
            return lambda values, mask: 0
        return lambda values, mask, name=token: values[name]

    def conjunction():
        left = primary()
        while peek() in ("*", "^"):
            operator = take()
            right = primary()
            if operator == "*":
                left = (lambda a, b: lambda v, m: a(v, m) & b(v, m))(left, right)
            else:
                left = (lambda a, b: lambda v, m: a(v, m) ^ b(v, m))(left, right)
        return left

    def disjunction():
        left = conjunction()
        while peek() == "+":
            take()
            right = conjunction()
            left = (lambda a, b: lambda v, m: a(v, m) | b(v, m))(left, right)
        return left

    return disjunction()


def read_liberty(path):
    """Cell name -> {'outputs': {pin: function}, 'inputs': [pins], 'sequential': bool}."""
    cells = {}
    cell = None
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            cell = {"outputs": {}, "inputs": [], "output_pins": set(), "sequential": False}
            cells[match.group(1)] = cell
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
        match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                cell["inputs"].append(pin)
            elif direction in ("output", "inout"):
                cell["output_pins"].add(pin)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin and direction == "output":
            cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        if set(cell["outputs"]) != cell["output_pins"]:
            cell["sequential"] = True
        if any(re.search(r"\bI(Q|QN)\b|int_", text) for text in cell["outputs"].values()):
            cell["sequential"] = True
        cell["compiled"] = {} if cell["sequential"] else {
            pin: _parse_function(text) for pin, text in cell["outputs"].items()}
    return cells


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


class Netlist:
    """Flat structural netlist of one module: instances with their pin nets."""

    def __init__(self, path, module):
        text = open(path).read()
        start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        self.instances = {}
        self.assigns = []
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "inout", "(")):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((_name(left), _name(right)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, instance, pins = match.group(1), _name(match.group(2)), match.group(3)
            connections = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
                if pin_match.group(2) is not None:
                    connections[pin_match.group(1)] = _name(pin_match.group(2))
            self.instances[instance] = (master, connections)


class Simulator:
    """Random bit-parallel evaluation of a netlist's combinational logic.

    Leaves are sequential cells' outputs, macro outputs and ports, each named by driver (instance/pin, or the port),
    so that two netlists with the same registers see the same values."""

    def __init__(self, netlist, cells, width=1 << 18, seed=1):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.driver = {}
        self.loads = {}
        for instance, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                if cell is not None and pin in cell["output_pins"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.alias = dict(netlist.assigns)
        self.values = {}
        self.override = {}

    def leaf_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def net(self, name):
        if name in self.override:
            return self.override[name]
        if name in self.values:
            return self.values[name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.values or current in self.override:
                stack.pop()
                continue
            value, pending = self._try(current)
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = value
            stack.pop()
        return self.values[name]

    def _try(self, name):
        if name in ("1'b0", "1'h0"):
            return 0, None
        if name in ("1'b1", "1'h1"):
            return self.mask, None
        if name in self.alias:
            source = self.alias[name]
            if source in self.values or source in self.override:
                return self.override.get(source, self.values.get(source)), None
            return None, [source]
        if name not in self.driver:
            return self.leaf_value(name), None
        instance, pin = self.driver[name]
        master, connections = self.netlist.instances[instance]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"]:
            return self.leaf_value(f"{instance}/{pin}"), None
        inputs = {}
        pending = []
        for input_pin in cell["inputs"]:
            net = connections.get(input_pin)
            if net is None:
                inputs[input_pin] = 0
            elif net in self.override:
                inputs[input_pin] = self.override[net]
            elif net in self.values:
                inputs[input_pin] = self.values[net]
            else:
                pending.append(net)
        if pending:
            return None, pending
        return cell["compiled"][pin](inputs, self.mask), None

    def pin(self, instance, pin):
        master, connections = self.netlist.instances[instance]
        net = connections.get(pin)
        return 0 if net is None else self.net(net)

    def fanin(self, net):
        """Combinational instances and nets in the fan-in cone of a net, leaves excluded."""
        instances = []
        nets = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            if current in self.alias:
                stack.append(self.alias[current])
                continue
            if current not in self.driver:
                continue
            instance, pin = self.driver[current]
            master, connections = self.netlist.instances[instance]
            cell = self.cells.get(master)
            if cell is None or cell["sequential"]:
                continue
            instances.append(instance)
            for input_pin in cell["inputs"]:
                if input_pin in connections:
                    stack.append(connections[input_pin])
        return instances, nets

#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist from a resynthesized one.

Registers, macro inputs and output ports are the endpoints, and register, port and macro outputs the leaves. Both
netlists are simulated on the same random leaf values (1,024 patterns), so that a net of the routed netlist that carries
the same function as a net of the new one is found whatever the gates. An endpoint whose inputs compute other
functions than in the routed netlist, or that reads a register that the routed netlist lacks, has changed, and one
that the routed netlist lacks is new. The second rule catches what random values seldom reach, such as a register
read behind a full address decode. Their fan-in cones are
copied gate by gate down to the nets that the routed netlist already has with the same values and the same
registers, ports and macro pins behind them (or their complement, through a new inverter). The result is a Tcl file of cells, nets and connections for flow/inject/edit.tcl, with the gates of the old
cones that may fall dead once the endpoints are rewired. The equivalence check of the patched layout against the new
netlist is what proves the patch; the simulation only finds it.
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

CONSTANT_NETS = {"1'b0": "const:0", "1'b1": "const:1", "1'h0": "const:0", "1'h1": "const:1"}

SCAN_PINS = {"SCD", "SCE"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """cell -> {pin: (direction, function)}"""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = match.group(1)
                    cells[cell] = {}
                    cell_depth = depth
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', stripped)
                if match and cell is not None and pin is None:
                    pin = match.group(1)
                    cells[cell][pin] = ["input", None]
                    pin_depth = depth
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        cells[cell][pin][0] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        cells[cell][pin][1] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def read_netlist(path):
    """Returns (ports {name: direction}, instances {name: (master, {pin: net})}, assigns {lhs: rhs})."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    assigns = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = [unescape(n) for n in re.split(r",\s*", match.group(3) if match else rest)]
            for name in names:
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            lhs, rhs = statement[len(head):].split("=", 1)
            assigns[unescape(lhs)] = unescape(rhs.rstrip(";"))
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;?$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins_text):
            net = net.strip()
            if net.startswith("{"):
                bits = [b.strip() for b in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = CONSTANT_NETS.get(bit, unescape(bit))
            elif net:
                pins[pin] = CONSTANT_NETS.get(net, unescape(net))
        instances[unescape(name)] = (master, pins)
    return ports, instances, assigns


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances, assigns = read_netlist(path)
        self.library = library
        self.alias = {}
        for lhs, rhs in assigns.items():
            self.alias[lhs] = CONSTANT_NETS.get(rhs, rhs)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is not None and pin not in cell:
            pin = re.sub(r"\[\d+\]$", "", pin)
        if cell is None or pin not in cell:
            raise SystemExit(f"no Liberty direction for {master}/{pin}")
        return cell[pin][0]

    def function(self, master):
        outputs = [f for d, f in self.library.get(master, {}).values() if d == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master, {})
        if any(f is None for d, f in cell.values() if d == "output") or "dfrbp" in master or "dll" in master:
            return "sequential"
        if "slgcp" in master or "lgcp" in master:
            return "sequential"
        function = self.function(master)
        if function in ("0", "1"):
            return "tie"
        if function is not None and re.fullmatch(r"\(?[A-Z]\w*\)?", function):
            return "buffer"
        if function is not None and re.fullmatch(r"!\(?[A-Z]\w*\)?", function):
            return "inverter"
        return "gate"

    def leaf(self, net):
        """Leaf name of a net driven by a register, port, macro or tie, else None."""
        if net.startswith("const:"):
            return net
        driver = self.driver.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        if name == "port":
            return "port:" + pin
        kind = self.kind(name)
        if kind == "sequential":
            return f"reg:{name}/{pin}"
        if kind == "tie":
            return "const:" + self.function(self.instances[name][0])
        return None

    def endpoints(self):
        """endpoint -> list of (pin, net) of its data inputs"""
        found = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(name) != "sequential":
                continue
            data = [(pin, net) for pin, net in pins.items()
                    if self.direction(master, pin) == "input" and pin not in SCAN_PINS
                    and pin not in ("CLK", "GATE_N") and not pin.startswith("VDD") and not pin.startswith("VSS")]
            if "dfrbp" in master:
                found["reg:" + name] = data
            else:
                for pin, net in data:
                    found[f"pin:{name}/{pin}"] = [(pin, net)]
        for port, direction in self.ports.items():
            if direction == "output":
                found["port:" + port] = [("", self.resolve(port))]
        return found

    def support(self, nets):
        leaves = set()
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name, _ = self.driver[net]
            gates.add(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.direction(master, pin) == "input":
                    stack.append(input_net)
        return leaves, gates


PATTERN_BITS = 1024
MASK = (1 << PATTERN_BITS) - 1


def leaf_pattern(leaf):
    if leaf == "const:0":
        return 0
    if leaf == "const:1":
        return MASK
    digest = hashlib.sha256(leaf.encode()).digest() * (PATTERN_BITS // 256)
    return int.from_bytes(digest[:PATTERN_BITS // 8], "little")


def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v[{pin!r}]", expression)
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.netlist.leaf(top)
            if leaf is not None:
                self.values[top] = leaf_pattern(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            master, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if self.netlist.direction(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if master not in self.compiled:
                self.compiled[master] = compile_function(self.netlist.function(master), list(inputs))
            self.values[top] = self.compiled[master]({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_inject")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--ignore", action="append", default=[],
                        help="endpoints that scan insertion rewired (port:NAME, pin:INSTANCE/PIN, reg:NAME; * allowed)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    new = Netlist(arguments.new, library)
    routed = Netlist(arguments.routed, library)

    # registers keep their names; the routed netlist has scan flops where synthesis has plain ones
    new_endpoints = {e: d for e, d in new.endpoints().items()
                     if not any(fnmatch.fnmatchcase(e, pattern) for pattern in arguments.ignore)}
    routed_endpoints = routed.endpoints()
    def reads_new_register(net):
        leaves, _ = new.support([net])
        return any(leaf.startswith("reg:") and leaf[4:].rsplit("/", 1)[0] not in routed.instances for leaf in leaves)

    def same_support(new_net, routed_net):
        return new.support([new_net])[0] == routed.support([routed_net])[0]

    new_values = Simulation(new)
    routed_values = Simulation(routed)
    changed = []
    added = []
    for endpoint, data in sorted(new_endpoints.items()):
        if endpoint not in routed_endpoints:
            added.append(endpoint)
            continue
        routed_data = dict(routed_endpoints[endpoint])
        for pin, net in data:
            if pin not in routed_data or new_values.value(net) != routed_values.value(routed_data[pin]) \
                    or reads_new_register(net):
                changed.append(endpoint)
                break
    removed = sorted(e for e in routed_endpoints if e.startswith("reg:") and e not in new_endpoints
                     and routed.instances[e[4:]][0].startswith("sg13g2_sdfrbp"))

    # functions that the routed netlist already has, at the net nearest their source
    known = {}
    for net, driver in routed.driver.items():
        if net.startswith("const:"):
            continue
        pattern = routed_values.value(net)
        buffered = driver[0] != "port" and routed.kind(driver[0]) == "buffer"
        if pattern not in known or (known[pattern][1] and not buffered):
            known[pattern] = (net, buffered)
    known = {pattern: net for pattern, (net, _) in known.items()}

    # copy what the changed and new endpoints need
    cells = []
    nets = {}
    connections = []
    constants = []
    counter = [0]

    def new_net_for(net):
        """Net of the database that carries the new netlist's net."""
        if net in nets:
            return nets[net]
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf.startswith("const:"):
                nets[net] = leaf
                return leaf
            if leaf.startswith("reg:"):
                name, pin = leaf[4:].rsplit("/", 1)
                if name not in routed.instances:
                    nets[net] = "new:" + net
                    return nets[net]
                nets[net] = "old:" + routed.instances[name][1][pin]
                return nets[net]
            if leaf.startswith("port:"):
                nets[net] = "old:" + routed.resolve(leaf[5:])
                return nets[net]
            raise SystemExit(f"cannot map leaf {leaf}")
        pattern = new_values.value(net)
        if pattern in known and same_support(net, known[pattern]):
            nets[net] = "old:" + known[pattern]
            return nets[net]
        if pattern ^ MASK in known and same_support(net, known[pattern ^ MASK]):
            counter[0] += 1
            cell = f"{arguments.prefix}_{counter[0]}"
            net_name = f"{arguments.prefix}_net_{counter[0]}"
            nets[net] = "new:" + net_name
            cells.append((cell, arguments.inverter, "complement of " + known[pattern ^ MASK]))
            connections.append((cell, "A", "old:" + known[pattern ^ MASK]))
            connections.append((cell, "Y", "new:" + net_name))
            return nets[net]
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        counter[0] += 1
        cell = f"{arguments.prefix}_{counter[0]}"
        net_name = f"{arguments.prefix}_net_{counter[0]}"
        nets[net] = "new:" + net_name
        cells.append((cell, master, name))
        for input_pin, input_net in pins.items():
            if new.direction(master, input_pin) == "input":
                connections.append((cell, input_pin, new_net_for(input_net)))
        connections.append((cell, pin, "new:" + net_name))
        return nets[net]

    rewired = []
    for endpoint in changed:
        if endpoint.startswith("port:"):
            raise SystemExit(f"output port {endpoint} changed; not handled")
        name = endpoint[4:] if endpoint.startswith("reg:") else endpoint[4:].rsplit("/", 1)[0]
        for pin, net in new_endpoints[endpoint]:
            target = new_net_for(net)
            old_net = routed.instances[name][1].get(pin)
            if old_net is None or new_values.value(net) != routed_values.value(old_net) or reads_new_register(net):
                rewired.append((name, pin, target, old_net))
    flops = []
    for endpoint in added:
        if not endpoint.startswith("reg:"):
            raise SystemExit(f"new endpoint {endpoint} is no register; not handled")
        name = endpoint[4:]
        master, pins = new.instances[name]
        # the clock port or the clock gate whose tree the register joins
        clock = new.leaf(pins["CLK"])
        if clock is not None and clock.startswith("port:"):
            source = clock
        elif clock is not None and clock.startswith("reg:") and clock.endswith("/GCLK") \
                and clock[4:].rsplit("/", 1)[0] in routed.instances:
            source = "gate:" + clock[4:].rsplit("/", 1)[0]
        else:
            raise SystemExit(f"new register {name} is clocked by {pins['CLK']}, which the routed netlist lacks")
        flops.append((name, master, source))
        for pin, net in new_endpoints[endpoint]:
            connections.append((name, pin, new_net_for(net)))
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                connections.append((name, pin, "new:" + net))

    # gates of the old cones that may fall dead
    candidates = set()
    for name, pin, _, old_net in rewired:
        _, gates = routed.support([old_net])
        candidates |= gates
        if old_net in routed.driver and routed.kind(routed.driver[old_net][0]) == "tie":
            candidates.add(routed.driver[old_net][0])

    def tcl_list(items):
        return " ".join("{" + " ".join(str(x) for x in item) + "}" for item in items)

    with open(arguments.tcl, "w") as out:
        out.write("# written by flow/inject/cone_patch.py\n")
        out.write(f"set eco_cells {{{tcl_list((c, m) for c, m, _ in cells)}}}\n")
        out.write(f"set eco_flops {{{tcl_list(flops)}}}\n")
        out.write(f"set eco_connections {{{tcl_list(connections)}}}\n")
        out.write(f"set eco_rewired {{{tcl_list((n, p, t) for n, p, t, _ in rewired)}}}\n")
        out.write(f"set eco_sweep {{{' '.join('{' + c + '}' for c in sorted(candidates))}}}\n")

    with open(arguments.report, "w") as out:
        out.write(f"changed endpoints {len(changed)}\n")
        for endpoint in changed:
            out.write(f"  changed {endpoint}\n")
        out.write(f"new registers {len(added)}\n")
        for endpoint in added:
            out.write(f"  new {endpoint}\n")
        out.write(f"registers of the routed netlist that the new one lacks {len(removed)}\n")
        for endpoint in removed:
            out.write(f"  lacks {endpoint}\n")
        out.write(f"copied gates {len(cells)}\n")
        for cell, master, origin in cells:
            out.write(f"  {cell} {master} from {origin}\n")
        out.write(f"rewired pins {len(rewired)}\n")
        for name, pin, target, old_net in rewired:
            out.write(f"  {name}/{pin} {old_net} -> {target}\n")
        out.write(f"sweep candidates {len(candidates)}\n")
    print(open(arguments.report).read().split("copied gates")[0].count("\n"), "lines;",
          f"changed {len(changed)}, new {len(added)}, copied gates {len(cells)}, rewired {len(rewired)}")


if __name__ == "__main__":
    main()

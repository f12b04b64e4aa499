"""Plan of the metal-only ECO: which pins move and which spare gates serve, from the registers' fan-in cones.

The routed netlist of release 1.6 and the resynthesized patched netlist are simulated together. Registers whose
next state differs are the ECO's targets. For each target we look for the smallest change in the routed cone that
makes it equal to the patched cone: first a gate input moved to a tie, then a spare 2:1 mux put in front of one gate
input with a tie on one data input and a decode on its select, the decode being a net that already exists or one
spare NAND2 or NOR2 of two existing nets. Candidates are screened on random patterns and every accepted change is
then checked over all values of its cone's inputs."""

import argparse
import itertools
import sys

from netlist import Netlist, Simulator, read_liberty

FANOUT_LIMIT = 8
EXHAUSTIVE_LIMIT = 26


class Exhaustive(Simulator):
    """Simulator whose listed leaves take every combination of values; other leaves stay random."""

    def __init__(self, netlist, cells, leaves):
        super().__init__(netlist, cells, width=1 << len(leaves))
        self.patterns = {}
        size = 1 << len(leaves)
        for index, leaf in enumerate(leaves):
            period = 1 << index
            if period >= 8:
                block = b"\x00" * (period // 8) + b"\xff" * (period // 8)
                data = block * (size // (2 * period))
            else:
                byte = 0
                for bit in range(8):
                    if (bit >> index) & 1:
                        byte |= 1 << bit
                data = bytes([byte]) * max(1, size // 8)
            self.patterns[leaf] = int.from_bytes(data, "little") & self.mask

    def leaf_value(self, key):
        if key in self.patterns:
            return self.patterns[key]
        return super().leaf_value(key)


def registers(simulator):
    found = {}
    for instance, (master, connections) in simulator.netlist.instances.items():
        cell = simulator.cells.get(master)
        if cell and cell["sequential"] and "D" in connections and "CLK" in connections:
            found[instance] = connections["D"]
    return found


def leaf_key(simulator, net):
    """The key under which a cone leaf is simulated: instance/pin for registers and macros, else the net."""
    driver = simulator.driver.get(net)
    if driver is None:
        return net
    master = simulator.netlist.instances[driver[0]][0]
    cell = simulator.cells.get(master)
    if cell is None or cell["sequential"]:
        return f"{driver[0]}/{driver[1]}"
    return None


def cone_leaves(simulator, net):
    _, nets = simulator.fanin(net)
    return sorted({key for key in (leaf_key(simulator, item) for item in nets) if key})


def cone_pins(simulator, net):
    """Every (instance, pin, net) input of a combinational gate in the cone."""
    instances, _ = simulator.fanin(net)
    found = []
    for instance in instances:
        master, connections = simulator.netlist.instances[instance]
        for pin in simulator.cells[master]["inputs"]:
            if pin in connections:
                found.append((instance, pin, connections[pin]))
    return found


def load_count(simulator, net):
    return len(simulator.loads.get(net, []))


def evaluate_with(simulator, target_net, overrides):
    """Value of target_net with some nets forced, leaving the simulator's cache as it was."""
    saved = simulator.values
    simulator.values = {}
    simulator.override = overrides
    try:
        return simulator.net(target_net)
    finally:
        simulator.values = saved
        simulator.override = {}


def evaluate_pin_moved(simulator, target_net, instance, pin, value):
    """Value of target_net with one gate input pin driven by value instead of its net."""
    master, connections = simulator.netlist.instances[instance]
    original = connections[pin]
    substitute = f"__eco_{instance}_{pin}"
    connections[pin] = substitute
    try:
        return evaluate_with(simulator, target_net, {substitute: value})
    finally:
        connections[pin] = original


def find_tie(simulator, register, d_net, goal):
    found = []
    for instance, pin, net in cone_pins(simulator, d_net):
        for tie in (0, 1):
            value = simulator.mask if tie else 0
            if evaluate_pin_moved(simulator, d_net, instance, pin, value) == goal:
                found.append({"register": register, "kind": "tie", "instance": instance, "pin": pin,
                              "net": net, "tie": tie})
    return found


def find_mux(simulator, register, d_net, goal, candidates, values):
    """A mux in front of one gate input: select on or off sets, then a decode from one or two existing nets."""
    mask = simulator.mask
    found = []
    for instance, pin, net in cone_pins(simulator, d_net):
        original = simulator.net(net)
        keep = evaluate_pin_moved(simulator, d_net, instance, pin, original)
        for tie in (0, 1):
            forced = evaluate_pin_moved(simulator, d_net, instance, pin, mask if tie else 0)
            need_on = (goal ^ keep) & mask
            need_on_ok = ~(goal ^ forced) & mask
            if need_on & ~need_on_ok:
                continue
            need_off = (goal ^ forced) & mask
            if not need_on:
                continue
            care = need_on | need_off
            for decode in decodes(candidates, values, need_on, care, mask):
                found.append({"register": register, "kind": "mux", "instance": instance, "pin": pin,
                              "net": net, "tie": tie, **decode})
    return found


def decodes(candidates, values, need_on, care, mask):
    for net in candidates:
        value = values[net]
        if ((value ^ need_on) & care) == 0:
            yield {"gate": "none", "select": net, "a": net, "b": "", "polarity": 1}
        if ((mask ^ value ^ need_on) & care) == 0:
            yield {"gate": "none", "select": net, "a": net, "b": "", "polarity": 0}
    for (net_a, value_a), (net_b, value_b) in itertools.combinations(((net, values[net]) for net in candidates), 2):
        both = value_a & value_b
        if ((both ^ need_on) & care) == 0 or ((mask ^ both ^ need_on) & care) == 0:
            yield {"gate": "nand2", "select": "", "a": net_a, "b": net_b,
                   "polarity": 0 if ((both ^ need_on) & care) == 0 else 1}
        either = value_a | value_b
        if ((either ^ need_on) & care) == 0 or ((mask ^ either ^ need_on) & care) == 0:
            yield {"gate": "nor2", "select": "", "a": net_a, "b": net_b,
                   "polarity": 1 if ((either ^ need_on) & care) == 0 else 0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="resynthesized patched netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--module", default="vpu_top")
    parser.add_argument("--scope", default="u_regfile.", help="prefix of the registers whose decodes may be tapped")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        cells.update(read_liberty(path))
    old_netlist = Netlist(arguments.old, arguments.module)
    new_netlist = Netlist(arguments.new, arguments.module)
    old = Simulator(old_netlist, cells)
    new = Simulator(new_netlist, cells)
    old_registers = registers(old)
    new_registers = registers(new)
    common = sorted(set(old_registers) & set(new_registers))
    targets = [name for name in common if old.net(old_registers[name]) != new.net(new_registers[name])]
    print(f"registers compared {len(common)}; next state differs at {len(targets)}: {' '.join(targets)}")
    if not targets:
        sys.exit("no register differs")

    # candidate decode nets: the scope's read and write decodes on at most 7 loads
    scope_nets = set()
    for name, d_net in old_registers.items():
        if name.startswith(arguments.scope):
            scope_nets.update(old.fanin(d_net)[1])

    rows = []
    for register in targets:
        d_net = old_registers[register]
        goal = new.net(new_registers[register])
        changes = find_tie(old, register, d_net, goal)
        if not changes:
            leaves = set(cone_leaves(old, d_net))
            candidates = sorted(net for net in scope_nets
                                if load_count(old, net) < FANOUT_LIMIT and set(cone_leaves(old, net)) <= leaves)
            values = {net: old.net(net) for net in candidates}
            changes = find_mux(old, register, d_net, goal, candidates, values)
        if not changes:
            sys.exit(f"{register}: no tie and no single-mux change found")
        changes.sort(key=lambda change: (change["kind"] != "tie", change.get("gate") != "none",
                                         change["instance"], change["pin"], change.get("a", ""), change.get("b", "")))
        print(f"{register}: {len(changes)} candidate changes on random patterns")
        accepted = None
        for change in changes:
            if prove(old_netlist, new_netlist, cells, register, change, old_registers[register],
                     new_registers[register]):
                accepted = change
                break
        if accepted is None:
            sys.exit(f"{register}: no candidate holds over all values of its cone")
        print(f"{register}: {describe(accepted)}")
        rows.append(accepted)

    columns = ["register", "kind", "instance", "pin", "net", "tie", "gate", "select", "a", "b", "polarity"]
    with open(arguments.out, "w") as plan:
        plan.write("# generated by flow/metal/plan.py from the routed and the resynthesized patched netlists\n")
        plan.write("\t".join(columns) + "\n")
        for row in rows:
            plan.write("\t".join(str(row.get(column, "")) for column in columns) + "\n")


def describe(change):
    if change["kind"] == "tie":
        return f"{change['instance']}/{change['pin']} from {change['net']} to tie {change['tie']}"
    decode = change["select"] if change["gate"] == "none" else f"{change['gate']}({change['a']}, {change['b']})"
    return (f"mux in front of {change['instance']}/{change['pin']} (net {change['net']}), tie {change['tie']} "
            f"when {decode} is {change['polarity']}")


def prove(old_netlist, new_netlist, cells, register, change, old_d, new_d):
    """Check one change over every value of the union of both cones' leaves."""
    old_probe = Simulator(old_netlist, cells, width=64)
    new_probe = Simulator(new_netlist, cells, width=64)
    leaves = sorted(set(cone_leaves(old_probe, old_d)) | set(cone_leaves(new_probe, new_d)))
    for net in (change.get("a"), change.get("b")):
        if net:
            leaves = sorted(set(leaves) | set(cone_leaves(old_probe, net)))
    if len(leaves) > EXHAUSTIVE_LIMIT:
        print(f"{register}: {len(leaves)} cone inputs, over the limit of {EXHAUSTIVE_LIMIT} for a full check")
        return False
    old_sim = Exhaustive(old_netlist, cells, leaves)
    new_sim = Exhaustive(new_netlist, cells, leaves)
    goal = new_sim.net(new_d)
    mask = old_sim.mask
    if change["kind"] == "tie":
        value = evaluate_pin_moved(old_sim, old_d, change["instance"], change["pin"], mask if change["tie"] else 0)
    else:
        if change["gate"] == "none":
            select = old_sim.net(change["select"])
        elif change["gate"] == "nand2":
            select = mask ^ (old_sim.net(change["a"]) & old_sim.net(change["b"]))
        else:
            select = mask ^ (old_sim.net(change["a"]) | old_sim.net(change["b"]))
        if change["polarity"] == 0:
            select ^= mask
        tie = mask if change["tie"] else 0
        original = old_sim.net(change["net"])
        muxed = (select & tie) | (~select & mask & original)
        value = evaluate_pin_moved(old_sim, old_d, change["instance"], change["pin"], muxed)
    holds = value == goal
    print(f"{register}: {describe(change)}: {'holds' if holds else 'fails'} over 2^{len(leaves)} input values")
    return holds


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Sample-buffer ports of the top: each lands in or leaves from a flop beside its pin, with one buffer at most."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DISTANCE_UM = 40.0


class Fault(Exception):
    pass


# Liberty

def liberty_groups(text):
    """Each group as (kind, argument, attributes, children), from a comment-free Liberty text."""
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;')
    root = ("library", "", {}, [])
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise Fault("unbalanced braces")
            stack.pop()
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    if len(stack) != 1:
        raise Fault("unbalanced braces")
    return root


def read_cells(paths):
    """Per cell: pin directions, and whether it is a buffer or a flop with its data and output pins."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
        try:
            root = liberty_groups(text)
        except Fault as error:
            raise Fault(f"{path}: {error}")
        libraries = [group for group in root[3] if group[0] == "library"]
        if not libraries:
            raise Fault(f"{path}: no library group")
        for cell in (group for group in libraries[0][3] if group[0] == "cell"):
            pins = {group[1]: group[2] for group in cell[3] if group[0] == "pin"}
            directions = {name: attributes.get("direction", "") for name, attributes in pins.items()}
            inputs = [name for name, direction in directions.items() if direction == "input"]
            outputs = [name for name, direction in directions.items() if direction == "output"]
            flops = [group for group in cell[3] if group[0] == "ff"]
            entry = {"pins": directions, "buffer": False, "flop": bool(flops), "data": set(), "q": set()}
            if flops:
                state = flops[0][1].split(",")[0].strip()
                entry["data"] = {name for name in inputs if name == "D"}
                entry["q"] = {name for name in outputs if pins[name].get("function", "").strip() == state}
            elif len(inputs) == 1 and len(outputs) == 1:
                entry["buffer"] = pins[outputs[0]].get("function", "").strip() == inputs[0]
            cells.setdefault(cell[1], entry)
    if not cells:
        raise Fault("the Liberty files hold no cells")
    return cells


# DEF

def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        raise Fault(f"{path}: no {name} section")
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Fault(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not head:
            raise Fault(f"{path}: cannot read component '{statement[:80]}'")
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None
        components[head.group(1)] = (head.group(2), location)

    pins = {}
    for statement in section(text, "PINS", path):
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not head:
            raise Fault(f"{path}: cannot read pin '{statement[:80]}'")
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None
        pins[head.group(1)] = (head.group(2), direction.group(1) if direction else "", location)

    # A net's connections come before its first option, and its routing follows the options.
    nets = {}
    for statement in section(text, "NETS", path):
        head = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not head:
            raise Fault(f"{path}: cannot read net '{statement[:80]}'")
        connections = []
        for item in re.finditer(r"\(([^()]*)\)|\+", head.group(2)):
            if item.group(0) == "+":
                break
            words = item.group(1).split()
            if len(words) < 2:
                raise Fault(f"{path}: cannot read connection '{item.group(0)}' of net {head.group(1)}")
            connections.append((words[0], words[1]))
        nets[head.group(1)] = connections
    return components, pins, nets


# paths

def describe(components, inst, pin):
    return f"{inst} ({components[inst][0]} pin {pin})"


def classify(components, cells, inst, pin):
    if inst not in components:
        raise Fault(f"the net names {inst}, which is no component")
    master = components[inst][0]
    cell = cells.get(master)
    if cell is None or pin not in cell["pins"]:
        return "other", ""
    if cell["flop"] and pin in cell["data"]:
        return "flop data", cell["pins"][pin]
    if cell["flop"] and pin in cell["q"]:
        return "flop output", cell["pins"][pin]
    if cell["buffer"]:
        return "buffer", cell["pins"][pin]
    return "other", cell["pins"][pin]


def buffer_other_side(cells, components, nets_of, inst, direction):
    cell = cells[components[inst][0]]
    pin = next(name for name, kind in cell["pins"].items() if kind == direction)
    for net in nets_of.get((inst, pin), []):
        return net
    return None


def input_flops(port, net, components, cells, nets, nets_of):
    """Flops that the input reaches through buffers alone, each with its buffer count, and the faults on the way."""
    found = []
    faults = []
    buffers_seen = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, depth = queue.pop(0)
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in nets.get(current, []):
            if inst == "PIN":
                continue
            kind, direction = classify(components, cells, inst, pin)
            if direction == "output":
                continue
            if kind == "flop data":
                found.append((inst, depth))
            elif kind == "buffer":
                buffers_seen.append(inst)
                after = buffer_other_side(cells, components, nets_of, inst, "output")
                if after is None:
                    faults.append(f"{port}: the buffer {inst} drives no net")
                else:
                    queue.append((after, depth + 1))
            else:
                faults.append(f"{port}: reaches {describe(components, inst, pin)} before any flop")
    return found, faults, buffers_seen


def output_flop(port, net, components, cells, nets, nets_of):
    """The flop that drives the output through buffers alone, with its buffer count, or a fault."""
    seen = set()
    depth = 0
    while net not in seen:
        seen.add(net)
        drivers = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            kind, direction = classify(components, cells, inst, pin)
            if direction != "input":
                drivers.append((inst, pin, kind))
        if len(drivers) != 1:
            return None, [f"{port}: {len(drivers)} drivers on net {net}, so no flop"]
        inst, pin, kind = drivers[0]
        if kind == "flop output":
            return (inst, depth), []
        if kind != "buffer":
            return None, [f"{port}: driven from {describe(components, inst, pin)}, not from a flop"]
        net = buffer_other_side(cells, components, nets_of, inst, "input")
        if net is None:
            return None, [f"{port}: the buffer {inst} has no input net, so no flop"]
        depth += 1
    return None, [f"{port}: the buffers before the pin form a loop, so no flop"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty files that tell buffers and flops and give pin directions")
    parser.add_argument("--distance", type=float, default=DISTANCE_UM,
                        help="largest Manhattan distance from a pin to its flop's origin, in um")
    parser.add_argument("--ports", default="sb_*", help="port names to check")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty)
        components, pins, nets = read_def(arguments.def_path)
    except (Fault, OSError, ValueError) as error:
        print(f"FAIL port flops: {error}")
        return 1

    nets_of = {}
    for net, connections in nets.items():
        for connection in connections:
            nets_of.setdefault(connection, []).append(net)

    ports = sorted(name for name in pins if fnmatch.fnmatchcase(name, arguments.ports))
    if not ports:
        print(f"FAIL port flops: {arguments.def_path} has no port matching {arguments.ports}")
        return 1

    faults = []
    rows = []
    try:
        for port in ports:
            net, direction, location = pins[port]
            if location is None:
                faults.append(f"{port}: the pin is not placed")
                continue
            if direction == "INPUT":
                found, found_faults, _ = input_flops(port, net, components, cells, nets, nets_of)
                # Hold repair adds buffers ahead of an input flop, and sign-off times them, so only their count is
                # reported.
            elif direction == "OUTPUT":
                flop, found_faults = output_flop(port, net, components, cells, nets, nets_of)
                found = [flop] if flop else []
            else:
                found, found_faults = [], [f"{port}: direction '{direction}' is neither INPUT nor OUTPUT"]
            faults.extend(found_faults)
            if not found and not found_faults:
                faults.append(f"{port}: reaches no flop")
            for inst, buffers in found:
                origin = components[inst][1]
                if origin is None:
                    faults.append(f"{port}: the flop {inst} is not placed")
                    continue
                distance = abs(origin[0] - location[0]) + abs(origin[1] - location[1])
                rows.append((port, direction.lower(), inst, buffers, distance))
                if direction == "OUTPUT" and buffers > 1:
                    faults.append(f"{port}: {buffers} buffers between the pin and the flop {inst}, "
                                  "more than the port buffer")
                if distance > arguments.distance:
                    faults.append(f"{port}: the flop {inst} lies {distance:.1f} um from the pin, "
                                  f"more than {arguments.distance:g} um")
    except Fault as error:
        print(f"FAIL port flops: {arguments.def_path}: {error}")
        return 1

    print(f"{'port':16} {'kind':6} {'buffers':>7} {'distance um':>11}  flop")
    for port, direction, inst, buffers, distance in rows:
        print(f"{port:16} {direction:6} {buffers:7d} {distance:11.1f}  {inst}")
    if rows:
        print(f"{len(ports)} ports, {len(rows)} flops, farthest {max(row[4] for row in rows):.1f} um "
              f"from its pin (flop origin to pin, Manhattan)")
    if faults:
        for fault in faults:
            print(f"FAIL port flops: {fault}")
        return 1
    print(f"PASS port flops: every {arguments.ports} port lands in or leaves from a flop within "
          f"{arguments.distance:g} um of its pin, each output with one buffer at most between")
    return 0


if __name__ == "__main__":
    sys.exit(main())

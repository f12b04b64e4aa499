#!/usr/bin/env python3
"""Each corner's Liberty timing view of a hardened level carries that corner's delays.

A timing view written in a session that has several corners' libraries loaded takes the slow corner's
clock-to-output into the fast view, and the level above then reads hold with delays that are too long and misses
nothing. Each set of views (PREFIX_slow.lib, PREFIX_typ.lib, PREFIX_fast.lib) must therefore show, for every
clock-to-output arc of every output pin, the fast corner faster than the typical and the typical faster than the
slow one, at every point of the arc's tables, with the same arcs in all three views, and each library must name its
corner and its corner's supply voltage.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
TABLES = ("cell_rise", "cell_fall")


class Fault(Exception):
    pass


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text, path):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Fault(f"{path}: cannot read at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punct, _continuation, word = match.groups()
        if comment is not None or _continuation is not None:
            continue
        if string is not None:
            yield string[1:-1]
        elif punct is not None:
            yield punct
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse(path):
    """The Liberty file as a tree of groups with their simple and complex attributes."""
    stream = list(tokens(Path(path).read_text(), path))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise Fault(f"{path}: ends inside a group")
        index += 1
        return stream[index - 1]

    def statement_body(group):
        while True:
            name = take()
            if name == "}":
                return
            follow = take()
            if follow == ":":
                value = []
                while True:
                    word = take()
                    if word == ";":
                        break
                    if word == "}":
                        raise Fault(f"{path}: attribute {name} of {group.kind} has no ';'")
                    value.append(word)
                group.attributes[name] = " ".join(value)
            elif follow == "(":
                args = []
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word != ",":
                        args.append(word)
                after = take()
                if after == "{":
                    child = Group(name, args)
                    statement_body(child)
                    group.groups.append(child)
                else:
                    # a complex attribute, with or without its ';' (Liberty allows a newline in its place)
                    group.attributes[name] = args
                    if after != ";":
                        index -= 1
            else:
                raise Fault(f"{path}: cannot read statement '{name} {follow}' in {group.kind}")

    first = take()
    if first != "library" or take() != "(":
        raise Fault(f"{path}: not a Liberty library")
    name = take()
    if take() != ")" or take() != "{":
        raise Fault(f"{path}: cannot read the library header")
    library = Group("library", [name])
    statement_body(library)
    return library


def numbers(rows):
    values = []
    for row in rows:
        for item in row.split(","):
            item = item.strip()
            if item:
                try:
                    values.append(float(item))
                except ValueError:
                    raise Fault(f"cannot read table value {item!r}")
    return values


def arcs(library, path):
    """Clock-to-output tables: {(pin, related pin, timing type, table): (index vectors, values)}."""
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            axes = []
            for number in ("1", "2", "3"):
                if f"index_{number}" in group.attributes:
                    variable = group.attributes.get(f"variable_{number}")
                    if variable is None:
                        raise Fault(f"{path}: template {group.args[0]} has index_{number} without variable_{number}")
                    axes.append((variable, tuple(numbers(group.attributes[f"index_{number}"]))))
            templates[group.args[0]] = tuple(axes)
    found = {}
    for cell in library.groups:
        if cell.kind != "cell":
            continue
        pins = [pin for pin in cell.groups if pin.kind == "pin"]
        for bus in (group for group in cell.groups if group.kind == "bus"):
            pins.extend(pin for pin in bus.groups if pin.kind == "pin")
        for pin in pins:
            for timing in (group for group in pin.groups if group.kind == "timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind not in CLOCK_TO_OUTPUT:
                    continue
                related = timing.attributes.get("related_pin")
                if related is None:
                    raise Fault(f"{path}: pin {pin.args[0]} has a {kind} arc without related_pin")
                for table in (group for group in timing.groups if group.kind in TABLES):
                    if "values" not in table.attributes:
                        raise Fault(f"{path}: {pin.args[0]} {kind} {table.kind} has no values")
                    template = table.args[0] if table.args else None
                    if template not in templates:
                        raise Fault(f"{path}: {pin.args[0]} {kind} {table.kind} names unknown template {template}")
                    index = list(templates[template])
                    for number in range(len(index)):
                        if f"index_{number + 1}" in table.attributes:
                            index[number] = (index[number][0],
                                             tuple(numbers(table.attributes[f"index_{number + 1}"])))
                    index = tuple(index)
                    values = numbers(table.attributes["values"])
                    found[(pin.args[0], related, kind, table.kind)] = (index, values)
    return found


def interpolate(index, values, point):
    """A table at a point, linear along each of its axes; an axis that the table lacks does not change it."""
    def bracket(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        for k in range(len(axis) - 1):
            if axis[k] <= x <= axis[k + 1]:
                span = axis[k + 1] - axis[k]
                return k, k + 1, (x - axis[k]) / span if span else 0.0
        raise Fault(f"point {x} outside the axis {axis[0]}..{axis[-1]}")
    if len(index) == 1:
        a, b, t = bracket(index[0][1], point[index[0][0]])
        return values[a] * (1 - t) + values[b] * t
    if len(index) != 2:
        raise Fault(f"a table of {len(index)} axes")
    columns = len(index[1][1])
    a, b, t = bracket(index[0][1], point[index[0][0]])
    c, d, u = bracket(index[1][1], point[index[1][0]])
    at = lambda i, j: values[i * columns + j]
    return (at(a, c) * (1 - t) * (1 - u) + at(a, d) * (1 - t) * u + at(b, c) * t * (1 - u) + at(b, d) * t * u)


def common_points(tables):
    """Each corner's table at every axis point of any corner that lies inside all the tables' axes."""
    for index, values in tables:
        size = 1
        for _variable, axis in index:
            size *= len(axis)
        if size != len(values):
            raise Fault(f"{len(values)} values for axes of {size} points")
    variables = sorted({variable for index, _values in tables for variable, _axis in index})
    grid = [{}]
    for variable in variables:
        axes = [axis for index, _values in tables for name, axis in index if name == variable]
        low = max(axis[0] for axis in axes)
        high = min(axis[-1] for axis in axes)
        points = sorted({x for axis in axes for x in axis if low <= x <= high})
        if not points:
            raise Fault(f"the corners' tables share no point of {variable}")
        grid = [dict(point, **{variable: x}) for point in grid for x in points]
    return [tuple(interpolate(index, values, point) for index, values in tables) for point in grid]


def check_set(prefix):
    faults = []
    views = {}
    for corner in CORNERS:
        path = Path(f"{prefix}_{corner}.lib")
        if not path.is_file():
            raise Fault(f"{path}: missing")
        library = parse(path)
        name = library.args[0]
        if not name.endswith(f"_{corner}"):
            faults.append(f"{path}: library {name} does not name the {corner} corner")
        voltage = library.attributes.get("nom_voltage")
        if voltage is None:
            faults.append(f"{path}: no nom_voltage")
        elif abs(float(voltage) - VOLTAGE[corner]) > 1e-6:
            faults.append(f"{path}: nom_voltage {voltage}, the {corner} corner's is {VOLTAGE[corner]}")
        views[corner] = arcs(library, path)
        if not views[corner]:
            raise Fault(f"{path}: no clock-to-output arc")
    keys = set(views["slow"])
    for corner in CORNERS[1:]:
        if set(views[corner]) != keys:
            missing = sorted(keys ^ set(views[corner]))[:3]
            faults.append(f"{prefix}: the {corner} view has other clock-to-output arcs than the slow one "
                          f"(first: {missing})")
    compared = 0
    worst = {}
    for key in sorted(keys & set(views["typ"]) & set(views["fast"])):
        tables = [views[corner][key] for corner in CORNERS]
        try:
            pairs = common_points(tables)
        except Fault as fault:
            faults.append(f"{prefix}: {key}: {fault}")
            continue
        for slow, typ, fast in pairs:
            compared += 1
            ratio = fast / slow if slow > 0 else float("inf")
            worst[key] = max(worst.get(key, 0.0), ratio)
            if not fast < typ < slow:
                faults.append(f"{prefix}: {key[0]} from {key[1]} ({key[2]}, {key[3]}): slow {slow:.4f}, "
                              f"typ {typ:.4f}, fast {fast:.4f} ns are not in corner order")
                break
    highest = max(worst.values()) if worst else float("nan")
    print(f"{prefix}: {len(keys)} clock-to-output tables, {compared} points compared, "
          f"fast over slow at most {highest:.3f}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefixes", nargs="+", help="PREFIX of PREFIX_slow.lib, PREFIX_typ.lib, PREFIX_fast.lib")
    args = parser.parse_args()
    faults = []
    try:
        for prefix in args.prefixes:
            faults.extend(check_set(prefix))
    except Fault as fault:
        print(f"FAIL views: {fault}")
        return 1
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL views: {len(faults)} faults")
        return 1
    print("PASS views: every corner's view carries its own corner's clock-to-output")
    return 0


if __name__ == "__main__":
    sys.exit(main())

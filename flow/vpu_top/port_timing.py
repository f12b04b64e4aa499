#!/usr/bin/env python3
"""Port timing of the top's hand-off Liberty views, by port group, as a reStructuredText table."""

import argparse
import bisect
import fnmatch
import hashlib
import os
import re
import sys
import textwrap
import tomllib
from pathlib import Path

CORNERS = ("slow", "fast")
CLOCKS = ("clk", "axi_clk")
RESETS = ("rst_n", "axi_aresetn")
GROUPS = ("sb_*", "rs_*", "axi_*", "fault_*", "scan_*")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Fault(Exception):
    pass


# Liberty reader
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def words_until(closing):
        nonlocal position
        words = []
        while tokens[position] != closing:
            if tokens[position] != ",":
                words.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return words

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                group.attributes[name] = tokens[position].strip('"')
                position += 1
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                words = words_until(")")
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, words)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = words
                    if tokens[position] == ";":
                        position += 1
            else:
                raise Fault(f"{path}: cannot read the Liberty near '{name}'")
        position += 1

    if tokens[:2] != ["library", "("]:
        raise Fault(f"{path} is no Liberty library")
    position = 2
    library = Group("library", words_until(")"))
    position += 1
    body(library)
    return library


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


class Table:
    """A one- or two-dimensional lookup table, read as the timer reads it, with linear extrapolation."""

    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        self.variables = []
        self.indices = []
        for axis in ("1", "2"):
            index = group.attributes.get(f"index_{axis}") or (template and template.attributes.get(f"index_{axis}"))
            if index is None:
                break
            self.indices.append(numbers(index))
            self.variables.append(template.attributes.get(f"variable_{axis}") if template else None)
        self.values = numbers(group.attributes["values"])

    def at(self, **point):
        if not self.indices:
            return self.values[0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        first, second = self.indices
        rows = [self.values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
        column = [interpolate(second, row, point[self.variables[1]]) for row in rows]
        return interpolate(first, column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    left = right - 1
    return values[left] + (values[right] - values[left]) * (x - index[left]) / (index[right] - index[left])


def templates_of(library):
    return {group.names[0]: group for group in library.children("lu_table_template")}


def cell_of(library, name):
    for cell in library.children("cell"):
        if cell.names == [name]:
            return cell
    raise Fault(f"no cell {name} in library {library.names[0]}")


def pins_of(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.names[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.names[0]] = pin
    return pins


# ports of the netlist
def netlist_ports(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+vpu_top\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Fault(f"no module vpu_top in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Fault(f"no ports in module vpu_top of {path}")
    return ports


def group_of(port):
    if port in RESETS:
        return "resets"
    for pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return pattern
    raise Fault(f"port {port} is in no group")


# figures of one corner
def driver_transitions(cells_library, driver, load):
    """Rise and fall transition of the SDC's driving cell into a load, with an ideal edge at its input."""
    templates = templates_of(cells_library)
    pin = next(pin for pin in pins_of(cell_of(cells_library, driver)).values()
               if pin.attributes.get("direction") == "output")
    arc = pin.children("timing")[0]
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    return tuple(Table(arc.children(kind)[0], templates).at(**point) for kind in ("rise_transition", "fall_transition"))


def corner_figures(view, cells_library, driver, load, ports):
    """{port: {kind: (value, clock)}} with the worst setup, hold, and latest and earliest clock to output."""
    templates = templates_of(view)
    cells = view.children("cell")
    if len(cells) != 1:
        raise Fault(f"library {view.names[0]} holds {len(cells)} cells, not one")
    pins = pins_of(cells[0])
    figures = {}
    for port, direction in ports.items():
        if port in CLOCKS:
            continue
        pin = pins.get(port)
        if pin is None:
            raise Fault(f"library {view.names[0]} has no pin {port}")
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        found = {}
        for arc in pin.children("timing"):
            kind = arc.attributes.get("timing_type")
            clock = arc.attributes.get("related_pin")
            if clock not in CLOCKS:
                continue
            clock_pin = pins[clock]
            clock_rise, _ = driver_transitions(cells_library, driver, float(clock_pin.attributes["capacitance"]))
            if kind in ("setup_rising", "hold_rising"):
                data = dict(zip(("rise_constraint", "fall_constraint"),
                                driver_transitions(cells_library, driver, capacitance)))
                values = [Table(table, templates).at(related_pin_transition=clock_rise,
                                                     constrained_pin_transition=data[table.kind])
                          for table in arc.groups if table.kind in data]
                key = kind.split("_")[0]
                if values and (key not in found or max(values) > found[key][0]):
                    found[key] = (max(values), clock)
            elif kind == "rising_edge":
                values = [Table(table, templates).at(input_net_transition=clock_rise,
                                                     total_output_net_capacitance=capacitance + load)
                          for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
                # The views hold the early times in the groups with an sdf_cond.
                if "sdf_cond" in arc.attributes:
                    found["early"] = (min(values), clock)
                else:
                    found["late"] = (max(values), clock)
        needed = ("late", "early") if direction == "output" else ("setup",) if port in RESETS else ("setup", "hold")
        missing = [kind for kind in needed if kind not in found]
        if missing:
            raise Fault(f"library {view.names[0]}: pin {port} has no {' or '.join(missing)} arc to a clock")
        figures[port] = found
    return figures


def clock_tree(view, cells_library, driver):
    """{clock: (earliest, latest)} arrival at the registers behind each clock port, from the clock tree arcs."""
    templates = templates_of(view)
    pins = pins_of(view.children("cell")[0])
    found = {}
    for clock in CLOCKS:
        rise, fall = driver_transitions(cells_library, driver, float(pins[clock].attributes["capacitance"]))
        times = {}
        for arc in pins[clock].children("timing"):
            kind = arc.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                times[kind] = [Table(table, templates).at(input_net_transition=rise if table.kind == "cell_rise" else fall)
                               for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
        if len(times) != 2:
            raise Fault(f"library {view.names[0]}: clock {clock} has no clock tree arcs")
        found[clock] = (min(times["min_clock_tree_path"]), max(times["max_clock_tree_path"]))
    return found


# budgets of the specification, from the locked limits
def budget(entries, ports, mode):
    for entry in entries:
        if mode not in entry.get("modes", [mode]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if all(any(fnmatch.fnmatchcase(port, name) for name in names) for port in ports):
            return entry
    raise Fault(f"no port budget of mode {mode} covers {ports[0]}")


def number(value):
    return f"{value:.3f}"


def short_path(path):
    absolute = os.path.abspath(path)
    kit = os.environ.get("PDK_ROOT")
    if kit and absolute.startswith(kit.rstrip("/") + "/"):
        return "$PDK_ROOT" + absolute[len(kit.rstrip("/")):]
    relative = os.path.relpath(absolute)
    return absolute if relative.startswith("..") else relative


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE",
                        help="the top's hand-off view of a corner (slow and fast)")
    parser.add_argument("--cells", action="append", required=True, metavar="CORNER=FILE",
                        help="the kit's cell library of a corner, for the SDC's driving cell")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist, whose ports every view must time")
    parser.add_argument("--limits", required=True, help="the top's locked limits, with the port budgets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    views = dict(item.split("=", 1) for item in arguments.liberty)
    cell_files = dict(item.split("=", 1) for item in arguments.cells)
    for corner in CORNERS:
        if corner not in views or corner not in cell_files:
            raise Fault(f"give --liberty and --cells for the {corner} corner")
    limits = tomllib.loads(Path(arguments.limits).read_text())
    entries = limits["timing"]["port"]
    port_entry = budget(entries, ["*"], "func")
    driver = port_entry["driver"]
    load = port_entry["load_ff"] / 1000.0
    max_delay = limits["timing"]["max_delay_ns"]
    ports = netlist_ports(arguments.netlist)

    figures = {}
    trees = {}
    for corner in CORNERS:
        view = parse_liberty(views[corner])
        cells_library = parse_liberty(cell_files[corner])
        figures[corner] = corner_figures(view, cells_library, driver, load, ports)
        trees[corner] = clock_tree(view, cells_library, driver)

    # worst over each group, direction and clock
    rows = {}
    for port, direction in ports.items():
        if port in CLOCKS:
            continue
        group = group_of(port)
        clock = figures["slow"][port][next(iter(figures["slow"][port]))][1]
        row = rows.setdefault((group, direction, clock), {"ports": [], "figures": {}})
        row["ports"].append(port)
        for corner in CORNERS:
            for kind, (value, _) in figures[corner][port].items():
                key = (kind, corner)
                pick = min if kind == "early" else max
                row["figures"][key] = pick(value, row["figures"].get(key, value))

    order = [*GROUPS, "resets"]
    lines = [
        ".. generated by flow/vpu_top/port_timing.py, do not edit, from",
        *(f"   {short_path(path)} (sha256 {digest(path)})"
          for path in [views["slow"], views["fast"], cell_files["slow"], cell_files["fast"], arguments.netlist,
                       arguments.limits]),
        "",
        *textwrap.wrap(
            "The table gives the timing of the block's ports as the hand-off Liberty views state it, worst over "
            "each group. Setup and hold count from the rising edge at the block's clock port, so they include the "
            "block's own clock tree, and clock to output runs from that edge to the port. The views' tables are "
            f"read at the transitions that the SDC's driving cell ({driver}) gives into each port and at "
            f"{port_entry['load_ff']:g} fF on each output. The budgets are the specification's delays outside the "
            "block, counted from the mean clock arrival at the block's registers. All times are in ns.", width=110),
        "",
        *textwrap.wrap(
            "The views' clock tree arcs reach the clock sinks " + ", and ".join(
                f"{number(trees['slow'][clock][0])} to {number(trees['slow'][clock][1])} ns after the edge at the "
                f"``{clock}`` port at the slow corner and {number(trees['fast'][clock][0])} to "
                f"{number(trees['fast'][clock][1])} ns at the fast corner" for clock in CLOCKS) + ".", width=110),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 24 8 10 12 12 16 9 9",
        "",
        "   * - ports",
        "     - dir",
        "     - clock",
        "     - setup, slow / fast",
        "     - hold, slow / fast",
        "     - clock to output, latest slow / earliest fast",
        "     - budget, func",
        "     - budget, shift",
    ]
    for (group, direction, clock), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]),
                                                                                item[0][1], CLOCKS.index(item[0][2]))):
        bits = {}
        for port in row["ports"]:
            match = re.fullmatch(r"(.+)\[(\d+)\]", port)
            if match:
                bits.setdefault(match.group(1), []).append(int(match.group(2)))
            else:
                bits.setdefault(port, None)
        names = []
        for base, indices in bits.items():
            if indices is None:
                names.append(f"``{base}``")
                continue
            indices.sort()
            runs = [[indices[0], indices[0]]]
            for index in indices[1:]:
                if index == runs[-1][1] + 1:
                    runs[-1][1] = index
                else:
                    runs.append([index, index])
            names += [f"``{base}[{last}:{first}]``" if first != last else f"``{base}[{first}]``"
                      for first, last in runs]
        values = row["figures"]

        def pair(first, second):
            if first not in values:
                return "not checked"
            return f"{number(values[first])} / {number(values[second])}"

        if direction == "input":
            setup = pair(("setup", "slow"), ("setup", "fast"))
            hold = pair(("hold", "slow"), ("hold", "fast"))
            output = ""
        else:
            setup = hold = ""
            output = pair(("late", "slow"), ("early", "fast"))
        # The resets carry no port delay in either mode, only a bound on the wire to their synchronizers.
        side = "input_ns" if direction == "input" else "output_ns"
        if group == "resets":
            func = shift = f"asynchronous, at most {max_delay:g} to the synchronizer"
        else:
            func = f"{budget(entries, row['ports'], 'func')[side][1]:g}"
            shift = f"{budget(entries, row['ports'], 'shift')[side][1]:g}"
        lines += [
            *textwrap.wrap(", ".join(names), width=110, initial_indent="   * - ", subsequent_indent="       "),
            f"     - {'in' if direction == 'input' else 'out'}",
            f"     - {clock}",
            f"     - {setup}",
            f"     - {hold}",
            f"     - {output}",
            f"     - {func}",
            f"     - {shift}",
        ]
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    Path(arguments.out).write_text(text)
    print(f"wrote {arguments.out}, {len(rows)} rows from {len(ports)} ports")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"port_timing: {fault}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
"""Spare-cell clusters of a routed DEF held to their region, mix, ties, clock and chain, and to the edit log of a
metal-only change on them; and the spare map."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TIE_CELLS = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}
FLOP_PINS = ("D", "SCD", "SCE", "RESET_B", "CLK", "Q")
TIE_FANOUT = 8
NET_FANOUT = 8
EDIT_LOG_HEADER = ("cell", "pin", "old_net", "new_net")
NO_NET = "-"
CLOCK_REACH_UM = 50.0
REGION_REACH_UM = 40.0
# A cluster spans about 20 um of a row, so its centroid may lie up to half of that outside the box of its region's
# registers when it sits beside a register at the box's edge.
BOX_MARGIN_UM = 10.0
SLICE_CELL = "vpu_slice"
SPARE_NAME = re.compile(r"^spare_(.+?)_c(\d\d)_(.+)$")
TIE_ROLE = re.compile(r"^(tielo|tiehi)_(\d+)$")
TURNED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | TURNED
SHOWN_PROBLEMS = 20


class Fault(Exception):
    pass


class Macro:
    __slots__ = ("name", "kind", "size", "pins", "supply")

    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}
        self.supply = set()

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]


def plain(name):
    return name.replace("\\", "")


def um(value):
    return f"{value:.2f}"


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def snippet(text):
    return " ".join(text.split())[:80]


# lists

def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read the {what} {path}: {error.strerror}")


def content_lines(path, what):
    for number, line in enumerate(read_text(path, what).splitlines(), 1):
        if line.strip() and not line.lstrip().startswith("#"):
            yield number, line.split()


def read_approved(path):
    names = {word for _, words in content_lines(path, "approved list") for word in words}
    if not names:
        raise Fault(f"{path}: the approved list is empty")
    return names


def read_cluster(path):
    roles = {}
    for number, words in content_lines(path, "cluster list"):
        if len(words) != 2:
            raise Fault(f"{path}:{number}: expected 'role cell', read {' '.join(words)}")
        if words[0] in roles or TIE_ROLE.match(words[0]):
            raise Fault(f"{path}:{number}: role {words[0]} given twice or taken by the tie cells")
        roles[words[0]] = words[1]
    if "flop" not in roles or len(roles) < 2:
        raise Fault(f"{path}: a cluster needs a flop role and at least one gate")
    return roles


def pattern_regex(patterns):
    if not patterns:
        return None
    alternatives = "|".join(".*".join(map(re.escape, pattern.split("*"))) for pattern in patterns)
    return re.compile(rf"(?:{alternatives})\Z")


def read_regions(path):
    regions = {}
    total = None
    for number, words in content_lines(path, "regions file"):
        if words[0] == "total" and len(words) == 2 and words[1].isdigit() and total is None:
            total = int(words[1])
            continue
        if len(words) < 3 or not re.fullmatch(r"[a-z][a-z0-9_]*", words[0]) or not words[1].isdigit():
            raise Fault(f"{path}:{number}: expected 'region count pattern...', read {' '.join(words)}")
        if words[0] in regions:
            raise Fault(f"{path}:{number}: region {words[0]} given twice")
        include = [word for word in words[2:] if not word.startswith("!")]
        exclude = [word[1:] for word in words[2:] if word.startswith("!")]
        if not include:
            raise Fault(f"{path}:{number}: region {words[0]} has no pattern that selects registers")
        regions[words[0]] = {"planned": int(words[1]), "include": pattern_regex(include),
                             "exclude": pattern_regex(exclude)}
    if not regions:
        raise Fault(f"{path}: no regions")
    planned = sum(entry["planned"] for entry in regions.values())
    if total is not None and planned != total:
        raise Fault(f"{path}: the regions plan {planned} clusters, the total line {total}")
    return regions


class EditLog:
    """The reconnected pins of a metal-only change, {(instance, pin): (old net, new net)} with None for no net."""

    def __init__(self, path, release):
        self.path = path
        self.release = release
        self.rows = []
        self.pins = {}
        self.used = {}

    def logged(self, instance):
        return sorted(pin for other, pin in self.pins if other == instance)


def read_edit_log(path, release):
    log = EditLog(path, release)
    header = None
    seen = {}
    for number, line in enumerate(read_text(path, "edit log").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\r").split("\t")
        if header is None:
            if tuple(fields) != EDIT_LOG_HEADER:
                raise Fault(f"{path}:{number}: expected the header line {' '.join(EDIT_LOG_HEADER)} "
                            f"separated by tabs, read {snippet(line)}")
            header = number
            continue
        if len(fields) != len(EDIT_LOG_HEADER) or not all(field.strip() == field and field for field in fields):
            raise Fault(f"{path}:{number}: expected four fields separated by tabs, read {snippet(line)}")
        cell, pin, old, new = fields
        if (cell, pin) in seen:
            raise Fault(f"{path}:{number}: {cell} {pin} given again after line {seen[(cell, pin)]}")
        seen[(cell, pin)] = number
        log.rows.append((number, cell, pin, None if old == NO_NET else old, None if new == NO_NET else new))
    if header is None:
        raise Fault(f"{path}: no header line")
    return log


# LEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        found = 0
        for block in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            found += 1
            name, body = block.groups()
            if name in macros:
                continue
            macro = Macro(name)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            macro.kind = kind.group(1) if kind else ""
            macro.size = (float(size.group(1)), float(size.group(2))) if size else None
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    macro.supply.add(pin.group(1))
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                macro.pins[pin.group(1)] = direction.group(1) if direction else ""
            macros[name] = macro
        if not found:
            raise Fault(f"{path}: no MACRO in this LEF")
    return macros


# DEF

class Design:
    def __init__(self):
        self.name = ""
        self.scale = 0
        self.cells = {}
        self.places = {}
        self.ports = {}
        self.supply_ports = set()
        self.nets = {}
        self.pin_net = {}
        self.problems = []
        self.macros = {}

    def box(self, instance):
        x, y, orientation = self.places[instance]
        width, height = self.macros[self.cells[instance]].size
        width, height = round(width * self.scale), round(height * self.scale)
        if orientation in TURNED:
            width, height = height, width
        return (x, y, x + width, y + height)

    def centre(self, instance):
        box = self.box(instance)
        return ((box[0] + box[2]) / 2 / self.scale, (box[1] + box[3]) / 2 / self.scale)

    def macro(self, instance):
        return self.macros[self.cells[instance]]

    def drives(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.ports[pin][1] in ("INPUT", "INOUT", "")
        return self.macro(instance).pins.get(pin) in ("OUTPUT", "INOUT", "")

    def loads(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.ports[pin][1] in ("OUTPUT", "INOUT", "")
        return self.macro(instance).pins.get(pin) in ("INPUT", "INOUT", "")

    def drivers(self, net):
        return [connection for connection in self.nets.get(net, ()) if self.drives(connection)]

    def sinks(self, net):
        return [connection for connection in self.nets.get(net, ()) if self.loads(connection)]


def section(text, name, design):
    found = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;(.*?)^[ \t]*END[ \t]+{name}\b", text, re.S | re.M)
    if not found:
        raise Fault(f"no {name} section")
    statements = [statement.strip() for statement in found.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(found.group(1)):
        design.problems.append(f"{name} declares {found.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path, macros):
    text = re.sub(r"(?m)^[ \t]*#.*$", "", read_text(path, "DEF"))
    design = Design()
    design.macros = macros
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not name:
        raise Fault(f"{path}: no DESIGN or UNITS DISTANCE MICRONS")
    design.scale = int(units.group(1))
    design.name = name.group(1)
    problems = design.problems

    # components
    missing = Counter()
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in section(text, "COMPONENTS", design):
        head = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not head or head.group(2).startswith("+"):
            problems.append(f"cannot read component '{snippet(statement)}'")
            continue
        instance, cell = head.group(1), head.group(2)
        if instance in design.cells:
            problems.append(f"component {instance} given twice")
        design.cells[instance] = cell
        if cell not in macros:
            missing[cell] += 1
            continue
        placed = placement.search(head.group(3))
        if placed:
            if placed.group(4) not in ORIENTATIONS:
                problems.append(f"component {instance} has orientation {placed.group(4)}")
            elif macros[cell].size is None:
                problems.append(f"LEF macro {cell} has no SIZE")
            else:
                design.places[instance] = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
        elif not re.search(r"\+\s*UNPLACED\b", head.group(3)):
            problems.append(f"cannot read the placement of component {instance}")
    for cell, count in sorted(missing.items()):
        problems.append(f"no LEF macro for {cell} ({count} instances)")

    # ports
    for statement in section(text, "PINS", design):
        head = re.match(r"-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)$", statement, re.S)
        if not head:
            problems.append(f"cannot read pin '{snippet(statement)}'")
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", head.group(3))
        use = re.search(r"\+\s*USE\s+(\w+)", head.group(3))
        if use and use.group(1) in ("POWER", "GROUND"):
            design.supply_ports.add(head.group(1))
            continue
        design.ports[head.group(1)] = (head.group(2), direction.group(1) if direction else "")

    # nets, read up to their first option, so that the routing is skipped
    connection = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
    for statement in section(text, "NETS", design):
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            problems.append(f"cannot read net '{snippet(statement)}'")
            continue
        net = head.group(1)
        position = head.end()
        connections = []
        while True:
            item = connection.match(statement, position)
            if not item:
                break
            connections.append((item.group(1), item.group(2)))
            position = item.end()
        rest = statement[position:].lstrip()
        if rest and not rest.startswith("+"):
            problems.append(f"cannot read net {net} at '{snippet(rest)}'")
            continue
        if net in design.nets:
            problems.append(f"net {net} given twice")
        kept = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in design.supply_ports:
                    continue
                if pin not in design.ports:
                    problems.append(f"net {net} connects port {pin}, which PINS does not hold")
                    continue
            elif instance not in design.cells:
                problems.append(f"net {net} connects {instance}, which COMPONENTS does not hold")
                continue
            elif design.cells[instance] not in macros:
                continue
            else:
                macro = macros[design.cells[instance]]
                if pin in macro.supply:
                    continue
                if pin not in macro.pins:
                    problems.append(f"net {net} connects pin {pin} of {instance}, which {macro.name} does not have")
                    continue
            if (instance, pin) in design.pin_net:
                problems.append(f"pin {instance} {pin} is on nets {design.pin_net[(instance, pin)]} and {net}")
            design.pin_net[(instance, pin)] = net
            kept.append((instance, pin))
        design.nets[net] = kept
    return design


# netlist tracing

def is_buffer(cell):
    return cell.startswith("sg13g2_buf_")


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_delay(cell):
    return cell.startswith("sg13g2_dlygate")


def is_register(macro):
    return "CLK" in macro.pins and "Q" in macro.pins


def is_scan_flop(macro):
    return is_register(macro) and "SCD" in macro.pins and "SCE" in macro.pins


def trace_back(design, net, through):
    """Follow the net's single driver back while `through` names the input pin to go on from. The source comes back
    as ('port', name) or ('pin', (instance, pin)), or ('broken', reason), with the inverters passed on the way."""
    seen = set()
    inversions = 0
    while net not in seen:
        seen.add(net)
        drivers = design.drivers(net)
        if len(drivers) != 1:
            return "broken", f"net {net} has {len(drivers)} drivers", inversions
        instance, pin = drivers[0]
        if instance == "PIN":
            return "port", pin, inversions
        cell = design.cells[instance]
        onward = through(cell, design.macro(instance), pin)
        if onward is None:
            return "pin", (instance, pin), inversions
        inversions += is_inverter(cell)
        if (instance, onward) not in design.pin_net:
            return "broken", f"{instance} {onward} is on no net", inversions
        net = design.pin_net[(instance, onward)]
    return "broken", f"loop through net {net}", inversions


def through_clock(cell, macro, pin):
    if is_buffer(cell) or is_inverter(cell):
        return "A"
    if "GCLK" in macro.pins and pin == "GCLK":
        return "CLK"
    return None


# Repair puts inverter pairs as well as buffers into the scan enable tree and the scan hops, so both are passed.
def through_repeaters(cell, macro, pin):
    return "A" if is_buffer(cell) or is_inverter(cell) else None


def through_scan(cell, macro, pin):
    return "A" if is_buffer(cell) or is_inverter(cell) or is_delay(cell) else None


def trace_forward(design, net):
    """Final sinks of a net, followed on through buffers, inverters and delay cells."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.sinks(net):
            if instance != "PIN" and pin == "A" and through_scan(design.cells[instance], None, pin):
                onward = design.pin_net.get((instance, design.macro(instance).outputs()[0]))
                if onward:
                    pending.append(onward)
                    continue
            found.append((instance, pin))
    return found


def chain_link(design, sink):
    instance, pin = sink
    if instance == "PIN":
        return "port"
    macro = design.macro(instance)
    if pin == "SCD" and is_scan_flop(macro):
        return "flop"
    if macro.kind == "BLOCK" and pin.startswith("scan_in"):
        return "block"
    return None


def clock_root(design, instance, cache):
    net = design.pin_net.get((instance, "CLK"))
    if net is None:
        return None
    if net not in cache:
        kind, source, _ = trace_back(design, net, through_clock)
        cache[net] = source if kind == "port" else None
    return cache[net]


def chain_end(design, flop):
    """Where the chain leaves the level after the flop, and the number of scan hops from the flop to there."""
    hops = 0
    seen = set()
    current = flop
    while current not in seen:
        seen.add(current)
        net = design.pin_net.get((current, "Q"))
        if net is None:
            raise Fault(f"{current} Q is on no net")
        sinks = trace_forward(design, net)
        links = [sink for sink in sinks if chain_link(design, sink) in ("flop", "block")]
        hops += 1
        if len(links) > 1:
            raise Fault(f"the chain forks after {current}")
        if links:
            instance, pin = links[0]
            if chain_link(design, links[0]) == "block":
                return f"{plain(instance)}/{pin}", hops
            current = instance
            continue
        ports = [pin for instance, pin in sinks if instance == "PIN"]
        scan_ports = [port for port in ports if port.startswith("scan_out")]
        if len(scan_ports) == 1 or len(ports) == 1:
            return (scan_ports or ports)[0], hops
        raise Fault(f"the chain ends at {current} without a single port")
    raise Fault(f"the chain after {flop} runs in a loop")


# check

class Report:
    def __init__(self):
        self.faults = 0

    def fail(self, subject, rule, detail):
        self.faults += 1
        print(f"FAIL {subject} ({rule}): {detail}")


def region_registers(design, regions):
    members = {region: [] for region in regions}
    for instance, cell in design.cells.items():
        macro = design.macros.get(cell)
        if macro is None or not is_register(macro):
            continue
        name = plain(instance)
        if name.startswith("spare_"):
            continue
        for region, entry in regions.items():
            if entry["include"].match(name) and not (entry["exclude"] and entry["exclude"].match(name)):
                members[region].append(instance)
    return members


def split_spares(design, regions, report):
    """{(region, number): {role: instance}}, from the spare names."""
    clusters = defaultdict(dict)
    strays = defaultdict(list)
    by_length = sorted(regions, key=len, reverse=True)
    for instance in design.cells:
        name = plain(instance)
        if not name.startswith("spare_"):
            continue
        parsed = None
        for region in by_length:
            found = re.match(rf"^spare_{re.escape(region)}_c(\d\d)_(.+)$", name)
            if found:
                parsed = (region, found.group(1), found.group(2))
                break
        if parsed is None:
            found = SPARE_NAME.match(name)
            if found:
                strays[f"spare_{found.group(1)}_c{found.group(2)}"].append(instance)
            else:
                report.fail(instance, "mix", "the name does not read as spare_<region>_c<NN>_<role>")
            continue
        clusters[parsed[:2]][parsed[2]] = instance
    for prefix, instances in sorted(strays.items()):
        region = SPARE_NAME.match(plain(instances[0])).group(1)
        report.fail(prefix, "count", f"region {region} of {len(instances)} cells is not in the regions file")
    return clusters, sum(map(len, clusters.values())) + sum(map(len, strays.values()))


def tie_of(role):
    found = TIE_ROLE.match(role)
    return found.group(1) if found else None


def check_mix(prefix, members, roles, design, report):
    for role, cell in roles.items():
        if role not in members:
            report.fail(prefix, "mix", f"no {role} ({cell})")
        elif design.cells[members[role]] != cell:
            report.fail(members[role], "mix", f"is {design.cells[members[role]]}, the {role} must be {cell}")
    ties = [role for role in members if tie_of(role)]
    if not ties:
        report.fail(prefix, "mix", "no tie cell")
    for role, instance in members.items():
        kind = tie_of(role)
        if kind:
            if design.cells[instance] != TIE_CELLS[kind][0]:
                report.fail(instance, "mix", f"is {design.cells[instance]}, a {kind} must be {TIE_CELLS[kind][0]}")
        elif role not in roles:
            report.fail(instance, "mix", f"role {role} is not a role of the cluster")


def tie_source(design, net, ties):
    """The tie instance that alone drives the net, if it is one of the cluster's ties; else the reason why not."""
    drivers = design.drivers(net)
    if len(drivers) != 1:
        return None, f"net {net} has {len(drivers)} drivers"
    instance, pin = drivers[0]
    if instance in ties:
        return instance, ""
    if instance == "PIN":
        return None, f"net {net} is driven by port {pin}"
    return None, f"net {net} is driven by {instance} {pin}"


def check_cluster(prefix, region, members, roles, design, context, report):
    """Rules on one cluster; return the map's row, or None where the cluster cannot be placed on the map."""
    approved, registers, halo_boxes, channels, cache, log = context
    check_mix(prefix, members, roles, design, report)
    ties = {instance: tie_of(role) for role, instance in members.items() if tie_of(role)}
    gates = {role: instance for role, instance in members.items() if role in roles and role != "flop"}

    for instance in members.values():
        if design.cells[instance] not in approved:
            report.fail(instance, "approved", f"{design.cells[instance]} is not on the approved list")

    # gate inputs tied, outputs unloaded, except the pins that the edit log reconnects
    off_rules = defaultdict(list)
    for role, instance in sorted(gates.items()):
        macro = design.macro(instance)
        for pin in sorted(macro.inputs()):
            if log is not None and (instance, pin) in log.pins:
                check_edited_pin(instance, pin, ties, design, log, report)
                continue
            net = design.pin_net.get((instance, pin))
            if net is None:
                report.fail(instance, "tied inputs", f"floating input {pin}, on no net")
                off_rules[instance].append(pin)
                continue
            source, reason = tie_source(design, net, ties)
            if source is None:
                report.fail(instance, "tied inputs", f"floating input {pin}, {reason}, not by a tie of {prefix}")
                off_rules[instance].append(pin)
        for pin in sorted(macro.outputs()):
            if log is not None and (instance, pin) in log.pins:
                check_edited_pin(instance, pin, ties, design, log, report)
                continue
            net = design.pin_net.get((instance, pin))
            if net is not None and len(design.nets[net]) > 1:
                others = [f"{other} {other_pin}" for other, other_pin in design.nets[net] if other != instance]
                report.fail(instance, "unloaded outputs", f"output {pin} loaded on net {net} by "
                            f"{', '.join(others[:3])}")
                off_rules[instance].append(pin)

    # tie fanout and tie nets
    tie_nets = []
    for instance, kind in sorted(ties.items()):
        net = design.pin_net.get((instance, TIE_CELLS[kind][1]))
        if net is None:
            continue
        tie_nets.append(net)
        connections = design.nets[net]
        loads = [connection for connection in connections if connection[0] != instance]
        if len(loads) > TIE_FANOUT:
            report.fail(instance, "tie fanout", f"drives {len(loads)} pins on net {net}, the fanout limit is "
                        f"{TIE_FANOUT}")
        strangers = [f"{other} {pin}" for other, pin in loads if other not in members.values()
                     and not (log is not None and log.pins.get((other, pin), (None, None))[1] == net)]
        if strangers:
            report.fail(instance, "tie fanout", f"net {net} reaches outside {prefix}: {', '.join(strangers[:3])}")

    # flop
    flop = members.get("flop")
    row = None
    if flop is not None and design.cells[flop] == roles["flop"]:
        logged = set(log.logged(flop)) if log is not None else set()
        for pin in sorted(logged):
            check_edited_pin(flop, pin, ties, design, log, report)
        row = check_flop(prefix, region, flop, ties, design, registers, cache, report, logged, off_rules)

    # spares off the base rules, which must be the edit log's used spares, with every such pin logged
    if log is not None:
        for instance, pins in sorted(off_rules.items()):
            if instance not in log.used:
                report.fail(instance, "edit log", f"used spare missing from the log: {', '.join(pins)} off the "
                            "base rules")
            else:
                report.fail(instance, "edit log", f"used spare with {', '.join(pins)} off the base rules and not "
                            "in the log")

    # region, keep-outs and channels
    placed = [instance for instance in members.values() if instance in design.places]
    for instance in members.values():
        if instance not in design.places:
            report.fail(instance, "region", "not placed")
    if not placed:
        return None
    centres = [design.centre(instance) for instance in placed]
    centroid = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
    boxes = [design.box(register) for register in registers if register in design.places]
    if boxes:
        scale = design.scale
        region_box = (min(box[0] for box in boxes) / scale - BOX_MARGIN_UM,
                      min(box[1] for box in boxes) / scale - BOX_MARGIN_UM,
                      max(box[2] for box in boxes) / scale + BOX_MARGIN_UM,
                      max(box[3] for box in boxes) / scale + BOX_MARGIN_UM)
        nearest = min(math.dist(centroid, design.centre(register)) for register in registers
                      if register in design.places)
        where = f"centroid ({um(centroid[0])}, {um(centroid[1])})"
        if not (region_box[0] <= centroid[0] <= region_box[2] and region_box[1] <= centroid[1] <= region_box[3]):
            report.fail(prefix, "region", f"outside its region: {where} is not in the box ({um(region_box[0])}, "
                        f"{um(region_box[1])}) ({um(region_box[2])}, {um(region_box[3])}) of {region}'s registers "
                        f"grown by {BOX_MARGIN_UM:g} um")
        if nearest > REGION_REACH_UM:
            report.fail(prefix, "region", f"outside its region: {where} is {um(nearest)} um from the nearest "
                        f"register of {region}, the limit is {REGION_REACH_UM:g} um")
    for block, grown in halo_boxes:
        inside = [instance for instance in placed if overlaps(design.box(instance), grown)]
        if inside:
            report.fail(prefix, "region", f"in a keep-out: {len(inside)} cells within the halo of {block}, "
                        f"{inside[0]} first")
    for channel in channels:
        inside = [instance for instance in placed if overlaps(design.box(instance), channel)]
        if inside:
            corners = ", ".join(um(value / design.scale) for value in channel)
            report.fail(prefix, "region", f"in a channel: {len(inside)} cells in the channel ({corners}), "
                        f"{inside[0]} first")
    if row is not None:
        row["use"] = [(role, log.logged(instance)) for role, instance in sorted(members.items())
                      if log is not None and instance in log.used]
        row["tie nets"] = sorted(tie_nets)
        row["cells"] = Counter(design.cells[instance] for instance in members.values())
    return row


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_edited_pin(instance, pin, ties, design, log, report):
    """A pin that the edit log reconnects must be on the log's new net."""
    old, new = log.pins[(instance, pin)]
    net = design.pin_net.get((instance, pin))
    is_input = design.macro(instance).pins.get(pin) == "INPUT"
    named = (lambda value: f"net {value}" if value else "no net")
    if net != new:
        if is_input and net is not None and tie_source(design, net, ties)[0] is not None:
            report.fail(instance, "edit log", f"input {pin} still on its tie net {net}, the log moves it to "
                        f"{named(new)}")
        else:
            report.fail(instance, "edit log", f"{pin} is on {named(net)}, the log moves it from {named(old)} to "
                        f"{named(new)}")
    elif is_input and new is None:
        report.fail(instance, "edit log", f"input {pin} left on no net by the log")


def check_flop(prefix, region, flop, ties, design, registers, cache, report, logged=(), off_rules=None):
    macro = design.macro(flop)
    missing = [pin for pin in FLOP_PINS if pin not in macro.pins]
    if missing:
        report.fail(flop, "flop", f"{macro.name} has no pin {', '.join(missing)}")
        return None
    nets = {pin: design.pin_net.get((flop, pin)) for pin in FLOP_PINS}
    for pin in FLOP_PINS:
        if nets[pin] is None:
            report.fail(flop, "flop", f"{pin} is on no net")
    sound = None not in nets.values()

    # tied pins
    for pin, kind in (("D", "tielo"), ("RESET_B", "tiehi")):
        if nets[pin] is None or pin in logged:
            continue
        source, reason = tie_source(design, nets[pin], ties)
        if source is None or ties[source] != kind:
            report.fail(flop, "flop", f"{pin} not tied by a {kind} of {prefix}" + (f", {reason}" if reason else ""))
            sound = False
            if off_rules is not None:
                off_rules[flop].append(pin)

    # clock
    root = None
    if nets["CLK"] is not None:
        kind, source, _ = trace_back(design, nets["CLK"], through_clock)
        if kind != "port":
            detail = source if kind == "broken" else f"reaches {source[0]} {source[1]}"
            report.fail(flop, "flop", f"CLK reaches no clock port: {detail}")
            sound = False
        else:
            root = source
            near = [register for register in registers if register in design.places
                    and math.dist(design.centre(register), design.centre(flop)) <= CLOCK_REACH_UM]
            roots = {clock_root(design, register, cache) for register in near}
            if not near:
                report.fail(flop, "flop", f"no register of {region} within {CLOCK_REACH_UM:g} um")
                sound = False
            elif root not in roots:
                known = ", ".join(sorted(str(other) for other in roots))
                report.fail(flop, "flop", f"CLK comes from port {root}, the registers of {region} within "
                            f"{CLOCK_REACH_UM:g} um take {known}")
                sound = False

    # scan enable and scan input
    if nets["SCE"] is not None:
        kind, source, inversions = trace_back(design, nets["SCE"], through_repeaters)
        if (kind, source) != ("port", "scan_en") or inversions % 2:
            detail = source if kind != "pin" else f"{source[0]} {source[1]}"
            report.fail(flop, "flop", f"SCE does not come from port scan_en over buffers: reaches {detail}"
                        + (f" over {inversions} inverters" if inversions % 2 else ""))
            sound = False
    if nets["SCD"] is not None:
        kind, source, _ = trace_back(design, nets["SCD"], through_scan)
        from_flop = kind == "pin" and source[1] == "Q" and is_scan_flop(design.macro(source[0]))
        from_block = kind == "pin" and design.macro(source[0]).kind == "BLOCK" and source[1].startswith("scan_out")
        if kind == "pin" and source[0] == flop:
            report.fail(flop, "flop", "SCD comes from the flop's own Q, so the flop is in no chain")
            sound = False
        elif kind != "port" and not from_flop and not from_block:
            detail = source if kind == "broken" else f"{source[0]} {source[1]}"
            report.fail(flop, "flop", f"SCD comes from neither a scan flop's Q nor a port: reaches {detail}")
            sound = False

    # output, and the chain on to its end
    if nets["Q"] is not None and "Q" not in logged:
        sinks = trace_forward(design, nets["Q"])
        if len(sinks) != 1 or chain_link(design, sinks[0]) is None:
            named = ", ".join(f"{instance} {pin}" for instance, pin in sinks[:4]) or "nothing"
            report.fail(flop, "flop", f"Q drives logic: reaches {len(sinks)} sinks ({named}), "
                        "not the one next scan input")
            sound = False
            if off_rules is not None:
                off_rules[flop].append("Q")
    chain = None
    if sound:
        try:
            chain = chain_end(design, flop)
        except Fault as error:
            report.fail(flop, "flop", f"chain not traced to its end: {error}")
            sound = False

    if not sound or flop not in design.places:
        return None
    x, y, _ = design.places[flop]
    return {"cluster": prefix, "region": region, "flop": flop, "place": (x / design.scale, y / design.scale),
            "clock": (nets["CLK"], root), "chain": chain}


def keep_outs(design, halo):
    grow = round(halo * design.scale)
    halo_boxes = []
    slices = []
    for instance, cell in design.cells.items():
        macro = design.macros.get(cell)
        if macro is None or macro.kind != "BLOCK" or instance not in design.places:
            continue
        box = design.box(instance)
        halo_boxes.append((instance, (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)))
        if cell == SLICE_CELL:
            slices.append(box)
    channels = []
    if slices:
        left = min(box[2] for box in slices)
        right = max(box[0] for box in slices)
        if right > left:
            channels = [(left, box[1], right, box[3]) for box in slices if box[2] == left]
    return halo_boxes, channels


def check(arguments):
    report = Report()
    approved = read_approved(arguments.approved)
    roles = read_cluster(arguments.cluster)
    regions = read_regions(arguments.regions)
    log = read_edit_log(arguments.edit_log, arguments.edit_release) if arguments.edit_log else None
    design = read_def(arguments.def_path, read_lefs(arguments.lef))

    # unparsed input stops the check, since every rule after it would read a partial netlist
    if design.problems:
        for problem in design.problems[:SHOWN_PROBLEMS]:
            report.fail(arguments.def_path, "unparsed", problem)
        if len(design.problems) > SHOWN_PROBLEMS:
            print(f"... and {len(design.problems) - SHOWN_PROBLEMS} more")
        return report, None, None

    members = region_registers(design, regions)
    for region, registers in members.items():
        unplaced = [register for register in registers if register not in design.places]
        if not registers:
            report.fail(region, "region", "no register matches the region's patterns")
        elif unplaced:
            report.fail(region, "region", f"{len(unplaced)} registers not placed, {unplaced[0]} first")
    clusters, spare_cells = split_spares(design, regions, report)
    if not spare_cells:
        report.fail(arguments.def_path, "count", "no spare cells")

    # count, and cluster numbers unique across the regions
    placed = Counter(region for region, _ in clusters)
    for region, entry in regions.items():
        if placed[region] != entry["planned"]:
            report.fail(region, "count", f"{placed[region]} clusters, {entry['planned']} planned")
    numbers = defaultdict(list)
    for region, number in clusters:
        numbers[number].append(region)
    for number, owners in sorted(numbers.items()):
        if len(owners) > 1:
            report.fail(f"c{number}", "count", f"cluster number used in {', '.join(sorted(owners))}")

    spares = {instance for cluster in clusters.values() for instance in cluster.values()}
    if log is not None:
        resolve_edit_log(log, design, spares, report)

    halo_boxes, channels = keep_outs(design, arguments.halo)
    cache = {}
    rows = []
    for (region, number), cluster in sorted(clusters.items(), key=lambda item: (item[0][1], item[0][0])):
        prefix = f"spare_{region}_c{number}"
        context = (approved, members[region], halo_boxes, channels, cache, log)
        row = check_cluster(prefix, region, cluster, roles, design, context, report)
        if row is not None:
            rows.append(row)
    if log is not None:
        check_edit_log(log, design, spares, report)
        check_edit_targets(log, clusters, arguments.edit_region, arguments.keep_free, report)
    summary = {region: (entry["planned"], placed[region]) for region, entry in regions.items()}
    return report, (design, rows, roles, log), summary


# edit log of a metal-only change

def resolve_edit_log(log, design, spares, report):
    """Log rows to DEF instances and nets; the log may give a name with or without the DEF's escapes."""
    by_plain = {plain(instance): instance for instance in design.cells}
    nets = {plain(net): net for net in design.nets}
    for number, cell, pin, old, new in log.rows:
        old, new = (nets.get(plain(net), net) if net else None for net in (old, new))
        instance = cell if cell in design.cells else by_plain.get(plain(cell))
        if instance is None:
            report.fail(log.path, "edit log", f"line {number}: no component {cell} in the DEF")
            continue
        macro = design.macros.get(design.cells[instance])
        if macro is None or pin not in macro.pins:
            report.fail(log.path, "edit log", f"line {number}: {cell} ({design.cells[instance]}) has no pin {pin}")
            continue
        if (instance, pin) in log.pins:
            report.fail(log.path, "edit log", f"line {number}: {cell} {pin} given twice")
            continue
        log.pins[(instance, pin)] = (old, new)
        if instance in spares:
            log.used.setdefault(instance, []).append(pin)


def check_edit_log(log, design, spares, report):
    """Functional pins on their new nets, and every net that the log joins within the fanout limit."""
    for (instance, pin) in sorted(log.pins):
        if instance not in spares:
            check_edited_pin(instance, pin, {}, design, log, report)

    tie_masters = {cell for cell, _ in TIE_CELLS.values()}
    most = (0, None)
    for net in sorted({new for _, new in log.pins.values() if new is not None}):
        if net not in design.nets:
            report.fail(net, "edit log", "named as a new net by the log but not in the DEF")
            continue
        drivers = design.drivers(net)
        if any(instance != "PIN" and design.cells[instance] in tie_masters for instance, _ in drivers):
            continue
        if len(drivers) != 1:
            report.fail(net, "edit log", f"{len(drivers)} drivers after the edit")
        loads = design.sinks(net)
        most = max(most, (len(loads), net))
        if len(loads) > NET_FANOUT:
            named = ", ".join(f"{instance} {pin}" for instance, pin in loads[:3])
            report.fail(net, "fanout", f"{len(loads)} loads after the edit ({named}, ...), the fanout limit is "
                        f"{NET_FANOUT}")
    cells = len({instance for instance, _ in log.pins})
    print(f"edit log {log.path}: {plural(len(log.pins), 'pin')} on {plural(cells, 'cell')}, "
          f"{plural(len(log.used), 'spare')} used. Every net that the log joins must keep to the fanout limit of "
          f"{NET_FANOUT} loads, since no buffer can be added" + (f" (most: {most[0]} on {most[1]})" if most[1] else ""))


def check_edit_targets(log, clusters, region, keep_free, report):
    """Used spares only from the allowed region, and spare roles that must stay free there."""
    used_region = {}
    for (owner, _), cluster in clusters.items():
        for role, instance in cluster.items():
            if instance in log.used:
                used_region[instance] = owner
                if region and owner != region:
                    report.fail(instance, "edit log", f"used spare of region {owner}, where only {region} may serve")
    for role in keep_free:
        free = [instance for (owner, _), cluster in clusters.items() if not region or owner == region
                for name, instance in cluster.items() if name.split("_")[0] == role and instance not in log.used]
        if not free:
            report.fail(region or "spares", "edit log", f"no {role} left free")
    if region or keep_free:
        print(f"edit log targets: used spares from {region or 'any region'}, "
              f"free {', '.join(keep_free) or 'nothing required'}")


# map

def cell_list(counts, roles):
    order = {cell: position for position, cell in enumerate(dict.fromkeys(list(roles.values()) +
                                                                         [cell for cell, _ in TIE_CELLS.values()]))}
    cells = sorted(counts, key=lambda cell: (order.get(cell, len(order)), cell))
    listed = ", ".join(f"{counts[cell]} {cell.removeprefix('sg13g2_')}" for cell in cells)
    return f"{sum(counts.values())}: {listed}"


def literal(name):
    return f"``{plain(name)}``"


def table(headers, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def use_of(row, log):
    if not row["use"]:
        return "free"
    return f"{log.release}: " + ", ".join(f"{role} {' '.join(pins)}" for role, pins in row["use"])


def write_map(path, def_path, run, design, rows, roles, summary, log):
    body = []
    for row in rows:
        end, hops = row["chain"]
        clock_net, root = row["clock"]
        body.append([literal(row["cluster"]), row["region"], f"{um(row['place'][0])}, {um(row['place'][1])}",
                     cell_list(row["cells"], roles), ", ".join(literal(net) for net in row["tie nets"]),
                     f"{literal(clock_net)} from {literal(root)}",
                     f"{literal(end)}, {plural(hops, 'hop')}"] + ([use_of(row, log)] if log else []))
    title = f"Spare cells of {design.name}"
    lines = [title, "-" * len(title), "",
             f"This map is generated by scripts/check_spares.py from {def_path} ({run}).", "",
             "Places are the lower left corner of each cluster's flop in um. The chain column gives the port or "
             "block pin where the flop's chain leaves the level and the flop's distance from it in scan hops.", ""]
    headers = ["cluster", "region", "place", "cells", "tie nets", "clock", "chain"]
    widths = [14, 10, 10, 28, 14, 12, 12]
    if log:
        lines += [f"The use column names the spares that {log.release} reconnects, by role, with the pins that its "
                  f"edit log ({log.path}) moves. Every other spare is free and still tied as placed.", ""]
        headers.append("use")
        widths.append(16)
    lines += table(headers, widths, body)
    lines += ["", "Clusters per region:", ""]
    lines += table(["region", "planned", "placed"], [30, 10, 10],
                   [[region, str(planned), str(count)] for region, (planned, count) in summary.items()])
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells and macros")
    parser.add_argument("--approved", required=True, help="approved cell list")
    parser.add_argument("--cluster", required=True, help="roles and cells of one cluster")
    parser.add_argument("--regions", required=True, help="regions, planned clusters and register patterns")
    parser.add_argument("--halo", type=float, default=10.0, help="keep-out around each block, um")
    parser.add_argument("--map", help="spare map to write if the check passes")
    parser.add_argument("--run", help="the run that made the DEF, for the map")
    parser.add_argument("--edit-log", help="edit log of a metal-only change on the spares (TSV: cell, pin, old_net, "
                        "new_net)")
    parser.add_argument("--edit-release", help="the release that the edit log makes, for the map's use column")
    parser.add_argument("--edit-region", help="the only region whose spares the edit log may use")
    parser.add_argument("--keep-free", default="", type=lambda text: [item for item in text.split(",") if item],
                        help="roles (by the part before any _N) of which one spare must stay free, comma-separated")
    arguments = parser.parse_args()
    if arguments.map and not arguments.run:
        parser.error("--map needs --run")
    if arguments.map and arguments.edit_log and not arguments.edit_release:
        parser.error("--map with --edit-log needs --edit-release")

    try:
        report, result, summary = check(arguments)
    except Fault as error:
        print(f"FAIL spares: {error}")
        return 1
    clusters = sum(count for _, count in summary.values()) if summary else 0
    regions = sum(1 for _, count in summary.values() if count) if summary else 0
    found = f"{plural(clusters, 'cluster')} in {plural(regions, 'region')}"
    if result is not None and result[3] is not None:
        found += f", {plural(len(result[3].used), 'spare')} used by the edit log"
    if report.faults:
        print(f"FAIL spares: {plural(report.faults, 'fault')}" + (f", {found}" if summary else ""))
        return 1

    design, rows, roles, log = result
    if arguments.map:
        try:
            write_map(arguments.map, arguments.def_path, arguments.run, design, rows, roles, summary, log)
        except (Fault, OSError) as error:
            print(f"FAIL spares: the map cannot be written: {error}")
            return 1
        print(f"spare map written to {arguments.map}")
    print(f"PASS spares: {found}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Instance counts per level and unit, from each level's synthesized netlist and routed DEF."""

import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path


class SizeError(Exception):
    pass


# Units of each level by instance name, first match wins. Synthesis keeps no hierarchy, only these prefixes on
# registers, clock gates and macros, so a cell without a name of its own joins the unit of the registers it feeds.
UNITS = {
    "vpu_slice": [
        (r"u_lane_a\.u_copy\.u_(scratchpad|checkpoint)\.", "lane A SRAMs"),
        (r"u_lane_a\.u_k[123]\.", "lane A multipliers"),
        (r"u_lane_a\.g_acc\[\d+\]\.", "lane A accumulators"),
        (r"u_lane_a\.u_misr\.", "lane A MISR"),
        (r"u_lane_a\.u_copy\.", "lane A copy engine"),
        (r"u_lane_a\.", "lane A pipeline"),
        (r"u_lane_b\.u_copy\.u_(scratchpad|checkpoint)\.", "lane B SRAMs"),
        (r"u_lane_b\.u_(real|imag)_(real|imag)\.", "lane B multipliers"),
        (r"u_lane_b\.g_acc\[\d+\]\.", "lane B accumulators"),
        (r"u_lane_b\.u_misr\.", "lane B MISR"),
        (r"u_lane_b\.u_copy\.", "lane B copy engine"),
        (r"u_lane_b\.", "lane B pipeline"),
        (r"u_control\.", "slice control"),
        (r"[^.]+$", "input registers"),
    ],
    "vpu_top": [
        (r"u_slice\d+$", "slices"),
        (r"u_distributor\.", "distributor"),
        (r"u_coef\.u_table_[ab]\.", "coefficient SRAMs"),
        (r"u_coef\.", "coefficient tables"),
        (r"u_comparator\.u_\w+_count\.", "event counters"),
        (r"u_comparator\.", "comparator"),
        (r"u_result_fifo\.", "result FIFO"),
        (r"u_regfile\.", "register file"),
        (r"u_bridge\.", "register bridge"),
        (r"u_(core|axi)_reset_sync\.", "reset synchronizers"),
        (r"u_port\d+\.", "slice ports"),
        (r"[^.]+$", "top registers"),
    ],
}

# A cell that feeds several units of one lane is counted as the lane's shared logic.
GROUPS = ["lane A", "lane B"]

# What the layout adds, by instance name and the masters that each kind may use. Ties are named after a load
# they drive, so they go by their master alone.
BUFFER = r"sg13g2_(buf|inv)_\d+"
PLAIN_BUFFER = r"sg13g2_buf_\d+"
COMBINATIONAL = r"sg13g2_(?!sdf|df|dl|slgcp|lgcp|tie|fill|decap|antenna)\w+"
CATEGORIES = [
    ("scan port buffers", r"scan_(in|out)_\d+_buffer|scan_input\d*", PLAIN_BUFFER),
    ("port buffers", r"input\d+|output\d+|port_buffer\d*", PLAIN_BUFFER),
    ("clock tree buffers", r"clkbuf_\w+|clkload\d+|axi_clk_delay\d*|[\w.]+_macro_lead\d+", BUFFER),
    ("hold buffers", r"hold\d+|eco_hold\d+", PLAIN_BUFFER),
    ("timing repair buffers", r"rebuffer\d+|split\d+", BUFFER),
    ("fanout trees rebuilt by the ECO", r"eco_tree\d+", BUFFER),
    ("timing repair logic", r"remap\d+", COMBINATIONAL),
    ("electrical repair buffers", r"fanout\d+|max_cap\d+|load_slew\d+|max_length\d+|wire\d+", BUFFER),
    ("spare cells", r"spare_\w+", r"sg13g2_(nand2_2|nor2_2|inv_2|buf_2|mux2_1|a21oi_2|xor2_1|sdfrbpq_1|tielo|tiehi)"),
    ("tie cells", None, r"sg13g2_tie(hi|lo)"),
    ("antenna diodes", r"ANTENNA_\d+|slice_antenna_\d+|flat_antenna_\d+", r"sg13g2_antennanp"),
    ("tap cells", r"TAP_\d+|PHY_\d+", r"sg13g2_\w*tap\w*"),
    ("decap cells", r"DECAP_\d+(_\d+)?|FILLER_\d+_\d+", r"sg13g2_decap_\d+"),
    ("fill cells", r"FILLER_\d+_\d+", r"sg13g2_fill_\d+"),
]
PHYSICAL = {"tap cells", "decap cells", "fill cells"}
COLUMNS = [
    ("scan", {"scan port buffers"}),
    ("ports", {"port buffers"}),
    ("clock", {"clock tree buffers"}),
    ("hold", {"hold buffers"}),
    ("repair", {"timing repair buffers", "timing repair logic", "electrical repair buffers",
                "fanout trees rebuilt by the ECO"}),
    ("ties", {"tie cells"}),
    ("spares", {"spare cells"}),
    ("diodes", {"antenna diodes"}),
]

ANONYMOUS = re.compile(r"_\d+_")
FLOP = re.compile(r"sg13g2_s?df\w+")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
NET = re.compile(rf"({IDENTIFIER})(\s*\[\d+\])?")
CONSTANT = re.compile(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+")


def bare(name):
    return name.replace("\\", "").strip()


def read_text(path):
    if not Path(path).is_file():
        raise SizeError(f"{path}: no such file")
    return Path(path).read_text()


# cells, SRAMs and hardened levels
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master:
                    master = pin = None
                elif words[1] == pin:
                    pin = None
            elif words[0] == "CLASS" and pin is None:
                masters[master]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[master]["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
    if not masters:
        raise SizeError("the LEF files hold no MACRO")
    return masters


def direction(masters, master, pin):
    pins = masters[master]["pins"]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base not in pins:
        raise SizeError(f"pin {pin} of {master} has no direction in the LEF files")
    return pins[base]


def is_macro(master, masters):
    return masters[master]["class"].startswith(("BLOCK", "PAD", "RING"))


# synthesized netlist
def connections(body):
    found, depth, start, index = [], 0, None, 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == "." and depth == 0:
            start = index + 1
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0 and start is not None:
                pin, expression = body[start:index].split("(", 1)
                found.append((pin.strip(), expression))
                start = None
        index += 1
    return found


def read_netlist(path, masters):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise SizeError(f"{path}: not a flat netlist of one module")
    instances, outputs = {}, set()
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "input", "inout", "wire", "reg"):
            continue
        if head == "output":
            span = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", statement)
            declared = re.sub(r"\[[^\]]*\]", " ", statement[len(head):])
            for name in re.findall(IDENTIFIER, declared):
                if span:
                    low, high = sorted(int(bound) for bound in span.groups())
                    outputs.update(f"{bare(name)}[{bit}]" for bit in range(low, high + 1))
                else:
                    outputs.add(bare(name))
            continue
        if head == "assign":
            raise SizeError(f"{path}: assignments are not read ({statement[:60]})")
        match = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SizeError(f"{path}: cannot read '{statement[:60]}'")
        master, name = match.group(1), bare(match.group(2))
        if master not in masters:
            raise SizeError(f"{path}: {name} is a {master}, which no LEF file holds")
        pins = []
        for pin, expression in connections(match.group(3)):
            way = direction(masters, master, pin)
            for token, index in NET.findall(CONSTANT.sub(" ", expression)):
                pins.append((pin, bare(token) + index.replace(" ", ""), way))
        instances[name] = {"master": master, "pins": pins}
    if not instances:
        raise SizeError(f"{path}: no instances")
    return instances, outputs


# routed DEF
def read_def(path, masters):
    components, places, nets, outputs = {}, {}, defaultdict(list), set()
    declared, section, head, units = {}, None, None, 1000.0
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            units = float(words[words.index("MICRONS") + 1])
        if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1 and section is None:
            section, declared[words[0]] = words[0], int(words[1])
            continue
        if section is None:
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if words[0] == "-":
            head, ended = line, False
        elif head is None:
            continue
        elif not ended or section != "NETS":
            head += " " + line
        ended = ended or words[0] == "+" or " + " in line
        if not line.rstrip().endswith(";"):
            continue
        statement, head = head, None
        if section == "COMPONENTS":
            parts = statement.split()
            if len(parts) < 3:
                raise SizeError(f"{path}: cannot read '{statement[:60]}'")
            name, master = bare(parts[1]), parts[2]
            if master not in masters:
                raise SizeError(f"{path}: {name} is a {master}, which no LEF file holds")
            components[name] = master
            placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if placed:
                places[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3))
        elif section == "PINS":
            net = re.search(r"\+\s*NET\s+(\S+)", statement)
            if net and re.search(r"\+\s*DIRECTION\s+OUTPUT", statement):
                outputs.add(bare(net.group(1)))
        else:
            name = bare(statement.split()[1])
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ", 1)[0]):
                if instance != "PIN":
                    nets[name].append((bare(instance), bare(pin)))
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise SizeError(f"{path}: no {section} section")
    if len(components) != declared["COMPONENTS"]:
        raise SizeError(f"{path}: {len(components)} components read, the section declares {declared['COMPONENTS']}")
    pins = defaultdict(list)
    for net, ends in nets.items():
        for instance, pin in ends:
            if instance not in components:
                raise SizeError(f"{path}: net {net} names the missing instance {instance}")
            pins[instance].append((pin, net, direction(masters, components[instance], pin)))
    return components, places, pins, outputs


def unit_of(level, name):
    for pattern, unit in UNITS[level]:
        if re.match(pattern, name):
            return unit
    raise SizeError(f"{level}: no unit takes the instance {name}")


def classify(name, master, synthesized):
    if name in synthesized:
        return "synthesized"
    named = [category for category, names, _ in CATEGORIES if names and re.fullmatch(names, name)]
    for category, names, cells in CATEGORIES:
        if (category in named or names is None and not named) and re.fullmatch(cells, master):
            return category
    if named:
        raise SizeError(f"{name} is named as one of the {named[0]} but is a {master}")
    raise SizeError(f"{name} ({master}) matches no category")


# The units that a cell feeds, through other cells without a unit of their own, up to registers, macros and
# output ports. A cell with no output (a diode) takes the units of the other loads on its nets.
def attribute(level, pins, outputs, fixed):
    loads = defaultdict(list)
    for name, connected in pins.items():
        for pin, net, way in connected:
            if way == "input":
                loads[net].append(name)
    shared = f"{level} shared"
    ports = f"{level} outputs"
    fanout, ported = {}, set()
    for name, connected in pins.items():
        if name in fixed:
            continue
        driven = [net for pin, net, way in connected if way == "output"]
        if driven:
            fanout[name] = [load for net in driven for load in loads[net]]
        else:
            fanout[name] = [load for pin, net, way in connected for load in loads[net] if load != name]
        if any(net in outputs for net in driven):
            ported.add(name)

    feeds, state = {}, {}
    for start in fanout:
        if start in state:
            continue
        state[start] = "open"
        stack = [(start, iter(fanout[start]))]
        while stack:
            name, pending = stack[-1]
            child = next((load for load in pending if load not in fixed and load not in state), None)
            if child is not None:
                state[child] = "open"
                stack.append((child, iter(fanout[child])))
                continue
            stack.pop()
            found = {ports} if name in ported else set()
            for load in fanout[name]:
                found |= {fixed[load]} if load in fixed else feeds.get(load, set())
            feeds[name] = found
            state[name] = "done"

    units = {}
    for name, found in feeds.items():
        groups = {next((group for group in GROUPS if unit.startswith(group + " ")), None) for unit in found}
        if not found:
            units[name] = f"{level} unloaded"
        elif len(found) == 1:
            units[name] = next(iter(found))
        elif len(groups) == 1 and None not in groups:
            units[name] = f"{groups.pop()} shared"
        else:
            units[name] = shared
    return units


# Plain channels run between the west and east columns of placed levels, as the top's channel script finds them.
def channels(components, places, masters, levels):
    boxes = []
    for name, master in components.items():
        if master in levels and name in places:
            x, y, orient = places[name]
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    if len(boxes) < 2:
        return []
    left = min(box[2] for box in boxes)
    right = max(box[0] for box in boxes)
    if right <= left:
        return []
    return [(left, box[1], right, box[3]) for box in boxes if box[2] == left]


def inside(name, master, places, masters, boxes):
    if name not in places:
        return False
    x, y, _ = places[name]
    width, height = masters[master]["size"]
    return any(x >= left and x + width <= right and y >= bottom and y + height <= top
               for left, bottom, right, top in boxes)


def measure(level, netlist, def_path, masters, levels):
    synth, synth_outputs = netlist
    components, places, final_pins, final_outputs = read_def(def_path, masters)
    categories = {name: classify(name, master, synth) for name, master in components.items()}

    fixed = {name: unit_of(level, name) for name in synth if not ANONYMOUS.fullmatch(name)}
    synth_units = dict(fixed)
    synth_units.update(attribute(level, {name: record["pins"] for name, record in synth.items()}, synth_outputs, fixed))

    logical = {name: final_pins.get(name, []) for name, category in categories.items() if category not in PHYSICAL}
    final_fixed = {name: unit for name, unit in fixed.items() if name in logical}
    final_units = dict(final_fixed)
    final_units.update(attribute(level, logical, final_outputs, final_fixed))

    boxes = channels(components, places, masters, levels)
    in_channels = {name for name, category in categories.items()
                   if category not in PHYSICAL | {"synthesized"} and re.fullmatch(BUFFER, components[name])
                   and inside(name, components[name], places, masters, boxes)}
    return {"synth": synth, "components": components, "categories": categories, "synth_units": synth_units,
            "final_units": final_units, "in_channels": in_channels}


def level_figures(result, masters):
    synth, components, categories = result["synth"], result["components"], result["categories"]
    cells = [name for name, record in synth.items() if not is_macro(record["master"], masters)]
    kept = [name for name in cells if name in components]
    converted = [name for name in kept if SCAN_FLOP.fullmatch(components[name])
                 and not SCAN_FLOP.fullmatch(synth[name]["master"])]
    added = Counter(category for category in categories.values() if category != "synthesized")
    return {
        "synthesized": len(cells),
        "macros": sum(1 for record in synth.values() if is_macro(record["master"], masters)),
        "removed": len(cells) - len(kept),
        "kept": len(kept),
        "added": sum(count for category, count in added.items() if category not in PHYSICAL),
        "placed": len(kept) + sum(count for category, count in added.items() if category not in PHYSICAL),
        "physical": sum(count for category, count in added.items() if category in PHYSICAL),
        "categories": added,
        "converted": len(converted),
        "resized": sum(1 for name in kept if components[name] != synth[name]["master"]) - len(converted),
        "buffers": sum(1 for name in cells if re.fullmatch(PLAIN_BUFFER, synth[name]["master"])),
        "ties": sum(1 for name in cells if re.fullmatch(r"sg13g2_tie(hi|lo)", synth[name]["master"])),
        "in_channels": len(result["in_channels"]),
        "area": sum(masters[components[name]]["size"][0] * masters[components[name]]["size"][1]
                    for name, category in categories.items()
                    if category not in PHYSICAL and not is_macro(components[name], masters)),
    }


def unit_table(level, result, masters):
    synth, components, categories = result["synth"], result["components"], result["categories"]
    table = defaultdict(Counter)
    for name, record in synth.items():
        counts = table[result["synth_units"][name]]
        if is_macro(record["master"], masters):
            counts["macros"] += 1
            continue
        counts["synthesized"] += 1
        counts["registers"] += bool(FLOP.fullmatch(record["master"]))
        counts["removed"] += name not in components
    for name, unit in result["final_units"].items():
        if is_macro(components[name], masters):
            continue
        counts = table[unit]
        counts["placed"] += 1
        category = categories[name]
        if category == "synthesized":
            counts["kept"] += 1
        else:
            counts[next(label for label, members in COLUMNS if category in members)] += 1
    order = [unit for _, unit in UNITS[level]]
    order += [unit for unit in sorted(table) if unit not in order]
    return [(unit, table[unit]) for unit in order if unit in table]


def copies_of(levels, results):
    top = [level for level in levels if not any(level in result["components"].values() for result in results.values())]
    if len(top) != 1:
        raise SizeError(f"the levels {' '.join(levels)} do not form one hierarchy")
    copies = {level: sum(1 for master in results[top[0]]["components"].values() if master == level) for level in levels}
    copies[top[0]] = 1
    return copies


# Each release is a label and the results of its layouts. With two releases every layout figure gets a column for
# each, and the per-unit tables count the last one.
def sections(levels, releases, masters):
    labels = [label for label, _ in releases]
    figures = [{level: level_figures(results[level], masters) for level in levels} for _, results in releases]
    copies = copies_of(levels, releases[0][1])
    for label, results in releases[1:]:
        if copies_of(levels, results) != copies:
            raise SizeError(f"release {label} places another number of copies of a level than release {labels[0]}")
    for level_table, (_, results) in zip(figures, releases):
        for level in levels:
            level_table[level]["srams"] = level_table[level]["macros"] - sum(
                1 for record in results[level]["synth"].values() if record["master"] in levels)
    paired = lambda name: [name] if len(labels) == 1 else [f"{name} {label}" for label in labels]
    block = lambda value: sum(copies[level] * value(level) for level in levels)
    first = figures[0]
    found = []

    # per level
    keys = [("removed", "removed"), ("added", "added"), ("placed", "placed"), ("physical", "fill")]
    if len(labels) == 1:
        keys.insert(1, ("kept", "kept"))
    header = ["level", "copies", "synthesized", "SRAMs"] + [column for _, name in keys for column in paired(name)]
    rows = [[level, copies[level], first[level]["synthesized"], first[level]["srams"]]
            + [table[level][key] for key, _ in keys for table in figures] for level in levels]
    rows.append(["whole block", "", block(lambda level: first[level]["synthesized"]),
                 block(lambda level: first[level]["srams"])]
                + [block(lambda level: table[level][key]) for key, _ in keys for table in figures])
    found.append(("Instances per level", header, rows, None))

    # what the layout adds
    header = ["category", "masters"] + [column for name in levels + ["whole block"] for column in paired(name)]
    rows = []
    for category, _, _ in CATEGORIES:
        seen = sorted({results[level]["components"][name] for _, results in releases for level in levels
                       for name, kind in results[level]["categories"].items() if kind == category})
        label = " ".join(master.replace("sg13g2_", "") for master in seen[:4]) + (" ..." if len(seen) > 4 else "")
        counts = [table[level]["categories"][category] for level in levels for table in figures]
        rows.append([category, label or "-"] + counts
                    + [block(lambda level: table[level]["categories"][category]) for table in figures])
    for label, key in (("flops made scan flops", "converted"), ("synthesized cells resized", "resized"),
                       ("added buffers in the channels", "in_channels")):
        rows.append([label, "(within the above)"] + [table[level][key] for level in levels for table in figures]
                    + [block(lambda level: table[level][key]) for table in figures])
    found.append(("Instances that the layout adds", header, rows, None))

    # standard-cell area
    header = ["level", "copies"] + [f"{column} (µm²)" for column in paired("area")]
    rows = [[level, copies[level]] + [round(table[level]["area"]) for table in figures] for level in levels]
    rows.append(["whole block", ""] + [round(block(lambda level: table[level]["area"])) for table in figures])
    note = ("The area adds up the LEF outlines of the standard cells that the placed count takes. "
            "Fill, decap and tap cells are left out, and so are the SRAMs and the slices.")
    found.append(("Standard-cell area", header, rows, note))

    # per unit
    columns = [label for label, _ in COLUMNS]
    header = ["unit", "synthesized", "registers", "macros", "removed", "kept"] + columns + ["placed"]
    for level in levels:
        rows = [[unit, counts["synthesized"], counts["registers"], counts["macros"], counts["removed"], counts["kept"]]
                + [counts[label] for label in columns] + [counts["placed"]]
                for unit, counts in unit_table(level, releases[-1][1][level], masters)]
        rows.append(["total"] + [sum(row[index] for row in rows) for index in range(1, len(header))])
        title = f"{level} by unit" if len(labels) == 1 else f"{level} by unit in release {labels[-1]}"
        found.append((title, header, rows, None))

    # as the size figures count
    header = ["level", "synthesized", "buffers", "ties", "synthesized, buffers and ties aside"] + paired("placed")
    rows = [[level, first[level]["synthesized"], first[level]["buffers"], first[level]["ties"],
             first[level]["synthesized"] - first[level]["buffers"] - first[level]["ties"]]
            + [table[level]["placed"] for table in figures]
            for level in levels]
    found.append(("Buffers and ties of the synthesized netlists", header, rows, None))
    return found


def text_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(title, header, rows, note):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    lines = [title, "-" * len(title), "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]
    if note:
        lines += textwrap.wrap(note, 80) + [""]
    return "\n".join(lines)


def sources(arguments, labels):
    quoted = lambda paths: " and ".join(f"``{path}``" for path in paths)
    netlists = quoted(synth for _, synth, _ in arguments.level)
    layouts = quoted(layout for _, _, layout in arguments.level)
    if not arguments.eco:
        return f"The layout figures count the routed DEFs {layouts}, set against the synthesized netlists {netlists}."
    eco = dict(arguments.eco)
    text = (f"The columns of release {labels[0]} count the routed DEFs {layouts}, and those of release {labels[1]} "
            f"the DEFs {quoted(eco[name] for name, _, _ in arguments.level)}. The tables by unit count release "
            f"{labels[1]}.")
    eco_synth = dict(arguments.eco_synth)
    if not eco_synth:
        return text + f" Both layouts are set against the synthesized netlists {netlists}."
    firsts = quoted(eco_synth.get(name, synth) for name, synth, _ in arguments.level)
    return (text + f" Release {labels[0]} is set against the synthesized netlists {netlists}, and release "
            f"{labels[1]} against {firsts}.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SYNTH", "DEF"),
                        help="a level, its synthesized netlist and its routed DEF")
    parser.add_argument("--eco", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="the routed DEF of a level after the ECO, counted beside the first DEF")
    parser.add_argument("--eco-synth", nargs=2, action="append", default=[], metavar=("NAME", "SYNTH"),
                        help="the synthesized netlist of a level's second layout, where it is not the first's")
    parser.add_argument("--releases", nargs=2, default=["1.0", "1.1"], metavar=("FIRST", "ECO"),
                        help="labels of the first layouts and of the ECO's")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, SRAMs and hardened levels")
    parser.add_argument("--rst", help="also write the tables as reStructuredText")
    arguments = parser.parse_args()

    try:
        levels = [name for name, _, _ in arguments.level]
        unknown = [name for name in levels if name not in UNITS]
        if unknown:
            raise SizeError(f"no units are known for {' '.join(unknown)}")
        eco = dict(arguments.eco)
        strangers = sorted(set(eco) - set(levels))
        if strangers:
            raise SizeError(f"the ECO's DEF is given for {' '.join(strangers)}, which no --level names")
        if len(eco) != len(arguments.eco):
            raise SizeError("the ECO's DEF is given twice for one level")
        for path in eco.values():
            if not Path(path).is_file():
                raise SizeError(f"{path}: no such file")
        if eco and set(eco) != set(levels):
            raise SizeError(f"the ECO's DEF is given for {' '.join(sorted(eco))} alone, so the whole block can't be "
                            f"counted (give one for each of {' '.join(levels)})")
        eco_synth = dict(arguments.eco_synth)
        strangers = sorted(set(eco_synth) - set(eco))
        if strangers:
            raise SizeError(f"a second netlist is given for {' '.join(strangers)}, which no --eco names")
        masters = read_lefs(arguments.lef)
        netlists = {name: read_netlist(synth, masters) for name, synth, _ in arguments.level}
        eco_netlists = {name: read_netlist(eco_synth[name], masters) if name in eco_synth else netlists[name]
                        for name in levels}
        releases = [(arguments.releases[0], {name: measure(name, netlists[name], layout, masters, set(levels))
                                             for name, _, layout in arguments.level})]
        if eco:
            releases.append((arguments.releases[1], {name: measure(name, eco_netlists[name], eco[name], masters,
                                                                   set(levels)) for name in levels}))
        tables = sections(levels, releases, masters)
    except SizeError as error:
        print(f"size_table: {error}", file=sys.stderr)
        return 1

    labels = [label for label, _ in releases]
    print(textwrap.fill(sources(arguments, labels).replace("``", ""), 118))
    print()
    for title, header, rows, note in tables:
        print(title)
        print(text_table(header, rows))
        if note:
            print(textwrap.fill(note, 118))
        print()
    if arguments.rst:
        paths = [path for _, synth, layout in arguments.level for path in (synth, layout)]
        paths += [layout for _, layout in arguments.eco] + [synth for _, synth in arguments.eco_synth]
        text = [f".. generated by scripts/size_table.py from {' '.join(paths)}", ""]
        text += textwrap.wrap(sources(arguments, labels), 80) + [""]
        text += [rst_table(title, header, rows, note) for title, header, rows, note in tables]
        Path(arguments.rst).write_text("\n".join(text), encoding="utf-8")
    return 0


if __name__ == "__main__":
    sys.exit(main())

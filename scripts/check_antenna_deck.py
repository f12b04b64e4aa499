#!/usr/bin/env python3
"""Judge the stricter antenna deck's report on the merged GDS of the top, gate by gate."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

# Metal ratios over the limit of 200 and up to 220 may stand, as the sign-off command's notes on this kit say.
RATIO_LIMIT = 200.0
RATIO_STANDING = 220.0

METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
FINISHED = "Executing rule Ant.i"
ORIENTATIONS = {"N", "S", "FN", "FS"}


class DeckError(Exception):
    pass


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DeckError(f"{path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise DeckError(f"{path}: not a report database of the deck")
    categories = [category.findtext("name") for category in root.find("categories")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        raise DeckError(f"{path}: holds no category of the metal ratio rules")
    markers = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.find("values") if item.find("values") is not None else []:
            text = value.text or ""
            shape = re.fullmatch(r"polygon: \((.*)\)", text)
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if shape:
                points = [tuple(float(number) for number in point.split(",")) for point in shape.group(1).split(";")]
                polygon = points
            elif tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            else:
                raise DeckError(f"{path}: a marker of {category} holds a value that is not read: {text}")
        if polygon is None:
            raise DeckError(f"{path}: a marker of {category} has no polygon")
        markers.append((category, polygon, values))
    return markers


def read_lefs(paths):
    """Size of each macro, and the input pins of each"""
    sizes = {}
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise DeckError(f"{path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[macro].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, inputs


def read_def(path):
    """Components with their boxes in um, the nets of each component's pins and the nets of the pins."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise DeckError(f"{path}: no UNITS statement")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise DeckError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise DeckError(f"{path}: a component statement is not read: {statement.strip()[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            continue
        if place.group(4) not in ORIENTATIONS:
            raise DeckError(f"{path}: {words[1]} has the orientation {place.group(4)}, which is not read")
        components[words[1]] = (words[2], int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise DeckError(f"{path}: no NETS section")
    pin_nets = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)((?:\s*\( [^)]* \))*)", statement)
        if not head:
            continue
        for owner, pin in re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head.group(2)):
            pin_nets[(owner, pin)] = head.group(1)
    return components, pin_nets


def net_statements(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DeckError(f"{path}: {error.strerror}")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise DeckError(f"{path}: no NETS section")
    statements = {}
    for statement in section.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+)", statement)
        if head:
            statements[head.group(1)] = " ".join(statement.split())
    return statements


def changed_nets(start, current):
    """nets whose pins or wires differ between two DEFs of a layout"""
    before = net_statements(start)
    after = net_statements(current)
    return {name for name, statement in after.items() if before.get(name) != statement}


def local_point(x, y, placement, size):
    _, left, bottom, orientation = placement
    width, height = size
    if orientation == "N":
        return x - left, y - bottom
    if orientation == "FS":
        return x - left, bottom + height - y
    if orientation == "FN":
        return left + width - x, y - bottom
    return left + width - x, bottom + height - y


def find_component(x, y, components, sizes):
    for name, placement in components.items():
        master, left, bottom, orientation = placement
        if master not in sizes:
            continue
        width, height = sizes[master]
        if left <= x <= left + width and bottom <= y <= bottom + height:
            return name
    return None


class Layout:
    """Where a marker's gate lies: a cell of the top, or a cell inside one of the slices, with the top's nets."""

    def __init__(self, top_def, slice_def, lefs, block):
        self.sizes, self.inputs = read_lefs(lefs)
        self.top, self.top_pins = read_def(top_def)
        self.block = block
        self.inner, self.inner_pins = read_def(slice_def) if slice_def else ({}, {})
        self.blocks = {name: placement for name, placement in self.top.items() if placement[0] == block}
        self.cells = {name: placement for name, placement in self.top.items() if placement[0] != block}
        if block not in self.sizes:
            raise DeckError(f"no LEF gives the size of {block}")

    def gate_pins(self, components, pins, component):
        """the input pins of the component with their nets"""
        master = components[component][0]
        return sorted((pin, net) for (name, pin), net in pins.items() if name == component and pin in self.inputs[master])

    def locate(self, x, y):
        """the cell that holds a gate, and each top net that may feed it, as (kind, net, owner, pin)"""
        for name, placement in self.blocks.items():
            width, height = self.sizes[self.block]
            if placement[1] <= x <= placement[1] + width and placement[2] <= y <= placement[2] + height:
                local_x, local_y = local_point(x, y, placement, (width, height))
                cell = find_component(local_x, local_y, self.inner, self.sizes)
                if cell is None:
                    return f"{name} (no cell of the slice found)", []
                feeds = set()
                for _, net in self.gate_pins(self.inner, self.inner_pins, cell):
                    for port in self.slice_ports().get(net, []):
                        if (name, port) in self.top_pins:
                            feeds.add(("slice", self.top_pins[(name, port)], name, port))
                return f"{name}/{cell}", sorted(feeds)
        cell = find_component(x, y, self.cells, self.sizes)
        if cell is None:
            return "(no cell found)", []
        return cell, [("cell", net, cell, pin) for pin, net in self.gate_pins(self.cells, self.top_pins, cell)]

    def slice_ports(self):
        """the slice's pins on each of its nets"""
        if not hasattr(self, "_ports"):
            self._ports = defaultdict(list)
            for (owner, pin), net in self.inner_pins.items():
                if owner == "PIN":
                    self._ports[net].append(pin)
        return self._ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the deck's report database")
    parser.add_argument("--log", required=True, help="the deck's log, which must show that every rule ran")
    parser.add_argument("--def", dest="top_def", help="the top's DEF, to name the cell and net of each gate")
    parser.add_argument("--slice-def", help="the slice's DEF, for gates inside the slices")
    parser.add_argument("--lef", action="append", default=[], help="LEFs with the cell and slice sizes")
    parser.add_argument("--block", default="vpu_slice")
    parser.add_argument("--table", help="write the gates over the limit to this file")
    parser.add_argument("--start-def", help="the DEF that the layout started from; with --diodes")
    parser.add_argument("--diodes", help="write the net and place of a diode for each gate over the limit")
    arguments = parser.parse_args()

    try:
        log = Path(arguments.log).read_text()
    except OSError as error:
        print(f"FAIL  {arguments.log}: {error.strerror}")
        return 2
    if FINISHED not in log:
        print(f"FAIL  the deck's log ends before its last rule ({FINISHED})")
        return 2
    try:
        markers = read_markers(arguments.report)
        layout = Layout(arguments.top_def, arguments.slice_def, arguments.lef, arguments.block) \
            if arguments.top_def else None
    except DeckError as error:
        print(f"FAIL  {error}")
        return 2

    # one row per gate, with the highest cumulative metal ratio and the rules that it breaks
    gates = defaultdict(lambda: {"rules": [], "ratio": 0.0, "other": []})
    for category, polygon, values in markers:
        xs = [point[0] for point in polygon]
        ys = [point[1] for point in polygon]
        key = (round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3))
        rule = re.fullmatch(r"Ant\.b_(\w+)", category)
        if rule and rule.group(1) in METAL_SUMS and METAL_SUMS[rule.group(1)] in values:
            gates[key]["rules"].append(rule.group(1))
            gates[key]["ratio"] = max(gates[key]["ratio"], values[METAL_SUMS[rule.group(1)]])
        else:
            gates[key]["other"].append(category)

    changed = None
    if arguments.diodes:
        if not layout or not arguments.start_def:
            print("FAIL  --diodes needs --def and --start-def")
            return 2
        try:
            changed = changed_nets(arguments.start_def, arguments.top_def)
        except DeckError as error:
            print(f"FAIL  {error}")
            return 2

    rows = []
    diodes = set()
    unexplained = []
    failed = 0
    for key, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        standing = not gate["other"] and gate["ratio"] <= RATIO_STANDING
        failed += not standing
        x, y = (key[0] + key[2]) / 2, (key[1] + key[3]) / 2
        where, feeds = layout.locate(x, y) if layout else ("-", [])
        if changed is not None:
            # Of a cell's inputs, only the nets whose pins or wires changed can have lost their protection.
            feeds = [feed for feed in feeds if feed[1] in changed]
            if not feeds:
                unexplained.append(where)
            for kind, net, owner, pin in feeds:
                diodes.add((kind, net, owner, pin, round(x, 3), round(y, 3)) if kind == "cell"
                           else (kind, net, owner, pin, 0.0, 0.0))
        nets = " ".join(f"{net} ({owner}/{pin})" for _, net, owner, pin in feeds)
        rules = ",".join(gate["rules"] + gate["other"])
        rows.append(f"{'stands' if standing else 'FAIL'}\t{gate['ratio']:.1f}\t{key[0]:.3f}\t{key[1]:.3f}\t{where}\t"
                    f"{nets or '-'}\t{rules}")
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("# generated by scripts/check_antenna_deck.py from the stricter antenna deck's report\n")
            table.write("verdict\tratio\tx_um\ty_um\tcell\tnets\trules\n")
            table.write("".join(row + "\n" for row in rows))
    if arguments.diodes:
        if unexplained:
            print(f"FAIL  gates over the limit with no input on a changed net: {', '.join(sorted(set(unexplained)))}")
            return 2
        # One diode a net and owner pin: the two gates of a pin share it.
        placed = {}
        for entry in sorted(diodes):
            placed.setdefault(entry[:4], entry)
        with open(arguments.diodes, "w") as table:
            table.write("# generated by scripts/check_antenna_deck.py: a diode for each gate over the limit\n")
            table.write("kind\tnet\towner\tpin\tx_um\ty_um\n")
            for entry in sorted(placed.values()):
                table.write("\t".join(str(field) for field in entry) + "\n")
        print(f"wrote {len(placed)} diodes to {arguments.diodes}")
    counts = defaultdict(int)
    for category, _, _ in markers:
        counts[category] += 1
    for category in sorted(counts):
        print(f"{category:18s} {counts[category]:5d} markers")
    for row in rows[:40]:
        print(row)
    if len(rows) > 40:
        print(f"... {len(rows) - 40} more gates")
    print(f"{len(markers)} markers on {len(gates)} gates; {failed} gates over the ratio of {RATIO_STANDING:.0f} "
          f"or on another rule")
    if failed:
        print("FAIL  the stricter antenna deck found gates beyond what may stand")
        return 1
    print("PASS  the stricter antenna deck found no gate beyond what may stand")
    return 0


if __name__ == "__main__":
    sys.exit(main())

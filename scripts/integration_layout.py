#!/usr/bin/env python3
"""Write the outline, pin and supply-strap tables of the integration notes from the routed top's DEF."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = (
    ("sb_*", "sb_"),
    ("rs_*", "rs_"),
    ("axi_*", "axi_"),
    ("fault_*", "fault_"),
    ("scan_*", "scan_"),
)
SINGLE = ("clk", "rst_n")

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER_RECT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
LOCATION = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def group_of(name):
    base = name.split("[")[0]
    if base in SINGLE or base == "axi_clk" or base == "axi_aresetn":
        return base
    for label, prefix in GROUPS:
        if base.startswith(prefix):
            return label
    raise SystemExit(f"error: port {name} belongs to no group")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_block = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins_block):
        raise SystemExit(f"error: {path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die_um = [int(value) / scale for value in die.groups()]

    pins = []
    current = None
    for line in pins_block.group(1).splitlines():
        start = PIN_START.match(line)
        if start:
            direction = re.search(r"DIRECTION (\w+)", start.group(3))
            use = re.search(r"USE (\w+)", start.group(3))
            current = {"name": start.group(1), "direction": direction.group(1) if direction else None,
                       "use": use.group(1) if use else "SIGNAL", "rects": [], "at": None}
            pins.append(current)
            continue
        if current is None:
            continue
        for rect in LAYER_RECT.finditer(line):
            current["rects"].append((rect.group(1), *[int(value) / scale for value in rect.groups()[1:]]))
        location = LOCATION.search(line)
        if location:
            current["at"] = (int(location.group(1)) / scale, int(location.group(2)) / scale, location.group(3))
    for pin in pins:
        if pin["at"] is None or not pin["rects"]:
            raise SystemExit(f"error: pin {pin['name']} has no placed shape")
        if pin["at"][2] != "N":
            raise SystemExit(f"error: pin {pin['name']} has orientation {pin['at'][2]}, which this script does not turn")
    return die_um, pins


def edge_of(x, y, die):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        raise SystemExit(f"error: a pin at ({x}, {y}) is not on the die's edge")
    return edge


def signal_table(die, pins):
    rows = defaultdict(lambda: {"count": 0, "layers": set(), "low": None, "high": None, "directions": set()})
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y, _ = pin["at"]
        edge = edge_of(x, y, die)
        row = rows[(group_of(pin["name"]), edge)]
        row["count"] += 1
        row["directions"].add(pin["direction"].lower())
        row["layers"].update(rect[0] for rect in pin["rects"])
        along = x if edge in ("south", "north") else y
        row["low"] = along if row["low"] is None else min(row["low"], along)
        row["high"] = along if row["high"] is None else max(row["high"], along)
    return rows


def strap_table(pins):
    straps = {}
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        x, y, _ = pin["at"]
        shapes = []
        for layer, x1, y1, x2, y2 in pin["rects"]:
            shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
        layers = {shape[0] for shape in shapes}
        if len(layers) != 1:
            raise SystemExit(f"error: supply pin {pin['name']} has shapes on {sorted(layers)}")
        widths = {round(shape[4] - shape[2], 3) for shape in shapes}
        centres = sorted(round((shape[2] + shape[4]) / 2, 3) for shape in shapes)
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        spans = {(round(shape[1], 3), round(shape[3], 3)) for shape in shapes}
        if len(widths) != 1 or len(pitches) != 1 or len(spans) != 1:
            raise SystemExit(f"error: supply pin {pin['name']} has uneven straps "
                             f"(widths {sorted(widths)}, pitches {sorted(pitches)})")
        straps[pin["name"]] = {"layer": layers.pop(), "count": len(shapes), "width": widths.pop(),
                               "pitch": pitches.pop(), "first": centres[0], "last": centres[-1],
                               "span": spans.pop()}
    if set(straps) != {"VDD", "VSS"}:
        raise SystemExit(f"error: expected supply pins VDD and VSS, found {sorted(straps)}")
    return straps


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--run", required=True, help="name of the run that built the DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    die, pins = read_def(arguments.def_file)
    digest = hashlib.sha256(Path(arguments.def_file).read_bytes()).hexdigest()[:8]
    edge_order = {"west": 0, "south": 1, "east": 2, "north": 3}
    signals = signal_table(die, pins)
    straps = strap_table(pins)

    out = [f".. generated by scripts/integration_layout.py from the routed DEF of run {arguments.run}"
           f" (sha256 {digest}); do not edit", ""]
    out.append(f"The outline is {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um, with the origin at the"
               " lower left corner. Positions below are pin centres along the edge, in um from that corner.")
    out.append("")
    rows = []
    for (group, edge), row in sorted(signals.items(), key=lambda item: (edge_order[item[0][1]], item[1]["low"])):
        rows.append([f"``{group}``", edge, str(row["count"]), ", ".join(sorted(row["directions"])),
                     ", ".join(sorted(row["layers"])), f"{row['low']:,.2f} to {row['high']:,.2f}"])
    out += list_table(["ports", "edge", "pins", "direction", "layer", "position"], rows, (18, 10, 8, 14, 14, 36))
    out.append("")
    rows = []
    for name in ("VDD", "VSS"):
        strap = straps[name]
        rows.append([f"``{name}``", strap["layer"], str(strap["count"]), f"{strap['width']:g} um",
                     f"{strap['pitch']:g} um", f"y = {strap['first']:,.2f} to {strap['last']:,.2f}",
                     f"x = {strap['span'][0]:,.2f} to {strap['span'][1]:,.2f}"])
    out += list_table(["supply", "layer", "straps", "width", "pitch", "centres", "extent"], rows,
                      (10, 12, 8, 10, 10, 25, 25))
    out.append("")
    Path(arguments.out).write_text("\n".join(out))
    print(f"wrote {arguments.out}: {len(signals)} pin groups, straps {', '.join(sorted(straps))}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Width of the plain channels between side-by-side slices in the top's DEF, and with --floorplan the slices'
orientation and the top's pin edges."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_UM = 40.0
# Pins that feed the south channel may stand this far either side of its centre line. Further out their wires would
# run along the die's margin under a slice, where the top has no room for them.
MOUTH_UM = 60.0
# a pin's shapes turned by its orientation
PIN_TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
# instance: (row, column, orientation in DEF terms), so that every slice's pin edge faces the spine
SLICE_PLACES = {"u_slice0": ("north", "west", "N"), "u_slice1": ("north", "east", "N"),
                "u_slice2": ("south", "west", "FS"), "u_slice3": ("south", "east", "FS")}


class Fault(Exception):
    pass


def macro_size(lef_paths, cell):
    for path in lef_paths:
        text = Path(path).read_text()
        found = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\b", text, re.S | re.M)
        if found:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1))
            if not size:
                raise Fault(f"{path}: {cell} has no SIZE")
            return float(size.group(1)), float(size.group(2))
    raise Fault(f"no LEF gives the size of {cell}")


def slice_boxes(def_path, cell, size, orientations=None):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not components:
        raise Fault(f"{def_path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    boxes = {}
    for statement in components.group(2).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head:
            if statement.strip():
                raise Fault(f"{def_path}: cannot read component '{statement.strip()[:80]}'")
            continue
        if head.group(2) != cell:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not placed:
            raise Fault(f"{def_path}: {head.group(1)} is not placed")
        x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
        width, height = size if placed.group(3) in ("N", "S", "FN", "FS") else size[::-1]
        boxes[head.group(1)] = (x, y, x + width, y + height)
        if orientations is not None:
            orientations[head.group(1)] = placed.group(3)
    return boxes


def read_pins(def_path):
    """Die and {pin: (edge, x, y)} of the signal pins, the edge being the one that the pin's shapes touch."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die_found = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not die_found or not section:
        raise Fault(f"{def_path}: no DIEAREA or PINS section")
    die = [int(value) / units for value in die_found.groups()]
    pins = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+", statement)
        if not head:
            if statement.strip():
                raise Fault(f"{def_path}: cannot read pin '{statement.strip()[:80]}'")
            continue
        if re.search(r"USE\s+(POWER|GROUND)", statement):
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        shapes = re.findall(r"LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not placed or not shapes or placed.group(3) not in PIN_TURNS:
            raise Fault(f"{def_path}: pin {head.group(1)} is not placed")
        x, y = (int(value) / units for value in placed.groups()[:2])
        turn = PIN_TURNS[placed.group(3)]
        corners = [turn(int(shape[i]) / units, int(shape[j]) / units) for shape in shapes for i, j in ((0, 1), (2, 3))]
        left = x + min(corner[0] for corner in corners)
        right = x + max(corner[0] for corner in corners)
        bottom = y + min(corner[1] for corner in corners)
        top = y + max(corner[1] for corner in corners)
        edges = [edge for edge, touches in (("west", left <= die[0] + 0.01), ("east", right >= die[2] - 0.01),
                                            ("south", bottom <= die[1] + 0.01), ("north", top >= die[3] - 0.01))
                 if touches]
        pins[head.group(1)] = (edges[0] if len(edges) == 1 else "inside" if not edges else "corner", x, y)
    return die, pins


def check_orientation(boxes, orientations):
    """Each slice in its row and column, the north row R0 and the south row MX."""
    middle_x = sum(box[0] + box[2] for box in boxes.values()) / (2 * len(boxes))
    middle_y = sum(box[1] + box[3] for box in boxes.values()) / (2 * len(boxes))
    faults = []
    for name, (row, column, orientation) in SLICE_PLACES.items():
        if name not in boxes:
            faults.append(f"no slice {name}")
            continue
        box = boxes[name]
        seen_row = "north" if box[1] > middle_y else "south"
        seen_column = "east" if box[0] > middle_x else "west"
        if (seen_row, seen_column) != (row, column):
            faults.append(f"{name} stands {seen_row}-{seen_column}, expected {row}-{column}")
        if orientations[name] != orientation:
            faults.append(f"{name} is placed {orientations[name]}, expected {orientation}")
    if faults:
        raise Fault("; ".join(faults))
    return "u_slice0 and u_slice1 N in the north row, u_slice2 and u_slice3 FS in the south row"


def check_pin_edges(boxes, die, pins, south_channel):
    """sb_* west and rs_* east within the spine, the rest on the south edge at the south channel's mouth."""
    north = [box for name, box in boxes.items() if SLICE_PLACES.get(name, ("",))[0] == "north"]
    south = [box for name, box in boxes.items() if SLICE_PLACES.get(name, ("",))[0] == "south"]
    spine = (max(box[3] for box in south), min(box[1] for box in north))
    centre = (south_channel[0] + south_channel[1]) / 2
    mouth = (centre - MOUTH_UM, centre + MOUTH_UM)
    counts = {"west": 0, "east": 0, "south": 0}
    faults = []
    for name, (edge, x, y) in sorted(pins.items()):
        if name.startswith("sb_"):
            wanted, inside = "west", spine[0] <= y <= spine[1]
        elif name.startswith("rs_"):
            wanted, inside = "east", spine[0] <= y <= spine[1]
        elif name.startswith(("axi_", "fault_", "scan_")) or name in ("clk", "rst_n"):
            wanted, inside = "south", mouth[0] <= x <= mouth[1]
        else:
            faults.append(f"{name} belongs to no pin group")
            continue
        if edge != wanted or not inside:
            faults.append(f"{name} at ({x:.2f}, {y:.2f}) on the {edge} edge, expected the {wanted} edge "
                          + ("within the spine" if wanted != "south" else "at the south channel's mouth"))
        else:
            counts[wanted] += 1
    if faults:
        raise Fault(f"{len(faults)} pins out of place: " + "; ".join(faults[:5]))
    return (f"{counts['west']} on the west and {counts['east']} on the east edge within the spine "
            f"(y = {spine[0]:.2f} to {spine[1]:.2f} um), {counts['south']} on the south edge from x = "
            f"{mouth[0]:.2f} to {mouth[1]:.2f} um")


def channels(boxes):
    """Each pair of slices side by side in one row with nothing between them, and the gap between them."""
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            west, east = boxes[first], boxes[second]
            if first == second or west[0] >= east[0]:
                continue
            if min(west[3], east[3]) <= max(west[1], east[1]):
                continue
            between = [name for name, box in boxes.items() if name not in (first, second)
                       and west[0] < box[0] < east[0] and min(box[3], west[3]) > max(box[1], west[1])]
            if not between:
                found.append((first, second, east[0] - west[2]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the slice's abstract")
    parser.add_argument("--cell", default="vpu_slice")
    parser.add_argument("--slices", type=int, default=4, help="slice instances expected")
    parser.add_argument("--floorplan", action="store_true", help="also the slices' orientation and the pin edges")
    arguments = parser.parse_args()

    orientations = {}
    try:
        size = macro_size(arguments.lef, arguments.cell)
        boxes = slice_boxes(arguments.def_path, arguments.cell, size, orientations)
    except (Fault, OSError) as error:
        print(f"FAIL channels: {error}")
        return 1
    if len(boxes) != arguments.slices:
        print(f"FAIL channels: {len(boxes)} instances of {arguments.cell}, expected {arguments.slices}")
        return 1

    found = channels(boxes)
    if not found:
        print(f"FAIL channels: no two slices stand side by side in {arguments.def_path}")
        return 1
    faults = 0
    for west, east, width in found:
        if width <= 0:
            verdict = "FAIL"
            note = "the slices overlap"
        elif width > LIMIT_UM:
            verdict = "FAIL"
            note = f"wider than {LIMIT_UM:g} um"
        else:
            verdict = "PASS"
            note = f"at most {LIMIT_UM:g} um"
        faults += verdict == "FAIL"
        print(f"{verdict} channel {west} | {east}: {width:.2f} um ({note})")

    if arguments.floorplan:
        try:
            print(f"PASS slice orientation: {check_orientation(boxes, orientations)}")
        except Fault as error:
            print(f"FAIL slice orientation: {error}")
            faults += 1
        try:
            lowest = min(found, key=lambda channel: min(boxes[channel[0]][1], boxes[channel[1]][1]))
            die, pins = read_pins(arguments.def_path)
            south_channel = (boxes[lowest[0]][2], boxes[lowest[1]][0])
            print(f"PASS pin edges: {check_pin_edges(boxes, die, pins, south_channel)}")
        except (Fault, OSError, AttributeError, ValueError) as error:
            print(f"FAIL pin edges: {error}")
            faults += 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

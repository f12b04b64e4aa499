#!/usr/bin/env python3
"""Width of the plain channels between side-by-side slices in the top's DEF."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_UM = 40.0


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


def slice_boxes(def_path, cell, size):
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
    return boxes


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
    arguments = parser.parse_args()

    try:
        size = macro_size(arguments.lef, arguments.cell)
        boxes = slice_boxes(arguments.def_path, arguments.cell, size)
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
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

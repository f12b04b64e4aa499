#!/usr/bin/env python3
"""Write a copy of the slice's sign-off configuration whose supplies are fed only where the top's grid meets them."""

import argparse
import re
import sys
from pathlib import Path

CUT_LAYER = "TopVia2"
PIN_LAYER = "TopMetal1"


class Fault(Exception):
    pass


def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not found:
        raise Fault(f"{path}: no {name} section")
    return found.group(1)


def read_top(def_path, instance):
    """The instance's place and orientation, and every via through the cut layer by net, in microns."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    component = rf"^\s*-\s+{re.escape(instance)}\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)"
    placed = re.search(component, section(text, "COMPONENTS", def_path), re.M)
    if not placed:
        raise Fault(f"{def_path}: {instance} is not placed")
    vias = {name for name, layers in re.findall(r"^\s*-\s+(\S+)\s.*?\+\s+LAYERS\s+([^+;]*)", text, re.M)
            if CUT_LAYER in layers.split()}
    if not vias:
        raise Fault(f"{def_path}: no via through {CUT_LAYER}")
    points = {}
    for statement in section(text, "SPECIALNETS", def_path).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$", statement, re.M):
            if via in vias:
                points.setdefault(head.group(1), []).append((int(x) / units, int(y) / units))
    origin = (int(placed.group(2)) / units, int(placed.group(3)) / units)
    return placed.group(1), origin, placed.group(4), points


def read_pins(lef_paths, cell):
    """The cell's size and its supply pins' rectangles on the pin layer, by net."""
    for path in lef_paths:
        text = Path(path).read_text()
        macro = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\b", text, re.S | re.M)
        if not macro:
            continue
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
        pins = {}
        for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", macro.group(1), re.S | re.M):
            if not re.search(r"USE\s+(POWER|GROUND)", body):
                continue
            for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, re.S):
                if layer == PIN_LAYER:
                    rects = re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", shapes)
                    pins.setdefault(name, []).extend(tuple(map(float, rect)) for rect in rects)
        return (float(size.group(1)), float(size.group(2))), pins
    raise Fault(f"no LEF holds {cell}")


def to_slice(point, origin, orientation, size):
    x, y = point[0] - origin[0], point[1] - origin[1]
    if orientation == "N":
        return x, y
    if orientation == "FS":
        return x, size[1] - y
    if orientation == "FN":
        return size[0] - x, y
    if orientation == "S":
        return size[0] - x, size[1] - y
    raise Fault(f"orientation {orientation} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the slice's abstract")
    parser.add_argument("--instance", default="u_slice0", help="the copy whose power the slice's run measures")
    parser.add_argument("--config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--out", required=True, help="the scratch configuration to write")
    arguments = parser.parse_args()

    try:
        cell, origin, orientation, vias = read_top(arguments.top_def, arguments.instance)
        size, pins = read_pins(arguments.lef, cell)
        if not pins:
            raise Fault(f"{cell} has no supply pins on {PIN_LAYER}")
        sources = {}
        for net, rects in pins.items():
            for point in vias.get(net, []):
                x, y = to_slice(point, origin, orientation, size)
                if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects):
                    sources.setdefault(net, []).append((x, y))
            if not sources.get(net):
                raise Fault(f"no {CUT_LAYER} via of {net} lands on {arguments.instance}'s {net} pins")
        config = Path(arguments.config).read_text()
    except (Fault, OSError, AttributeError) as error:
        print(f"FAIL feed points: {error}")
        return 1

    lines = []
    for net, points in sorted(sources.items()):
        listed = ", ".join(f'["{PIN_LAYER}", {x:.3f}, {y:.3f}]' for x, y in sorted(points))
        lines.append(f"sources.{net} = [{listed}]")
        print(f"{net}: {len(points)} feed points on {len(pins[net])} {PIN_LAYER} pins of {arguments.instance} "
              f"({orientation}), y from {min(y for _, y in points):.2f} to {max(y for _, y in points):.2f} um")
    header = ("# Scratch copy of the slice's configuration, fed only where the top's grid meets its supply pins, "
              f"from {arguments.top_def} at {arguments.instance}\n")
    name = f'name = "{Path(arguments.config).stem}"\n'
    if re.search(r"^\[power\]\s*$", config, re.M):
        config = re.sub(r"^\[power\]\s*$", "[power]\n" + "\n".join(lines), config, count=1, flags=re.M)
    else:
        config += "\n[power]\n" + "\n".join(lines) + "\n"
    Path(arguments.out).write_text(header + name + config)
    return 0


if __name__ == "__main__":
    sys.exit(main())

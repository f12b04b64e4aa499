#!/usr/bin/env python3
"""Write a copy of the top's sign-off configuration whose supplies are fed only at both ends of each TopMetal2 strap."""

import argparse
import re
import sys
from pathlib import Path

STRAP_LAYER = "TopMetal2"


class Fault(Exception):
    pass


def strap_ends(def_path):
    """Both ends of every supply strap on the strap layer, by net, in microns."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and pins):
        raise Fault(f"{def_path}: no UNITS or PINS section")
    scale = int(units.group(1))
    ends = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+ \+ SPECIAL(.*?);", pins.group(1), re.M | re.S):
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", body)
        if not place:
            raise Fault(f"{def_path}: supply pin {name} is not placed upright")
        x0, y0 = int(place.group(1)), int(place.group(2))
        rects = re.findall(rf"\+ LAYER {STRAP_LAYER} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        for rect in rects:
            left, bottom, right, top = (int(value) for value in rect)
            if right - left < top - bottom:
                raise Fault(f"{def_path}: a {name} strap runs upright, which this script does not handle")
            middle = (y0 + (bottom + top) / 2) / scale
            half_width = (top - bottom) / 2 / scale
            for x in (x0 + left, x0 + right):
                inward = half_width if x == x0 + left else -half_width
                ends.setdefault(name, []).append((x / scale + inward, middle))
    if set(ends) != {"VDD", "VSS"}:
        raise Fault(f"{def_path}: supply straps found for {sorted(ends)}, expected VDD and VSS")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--out", required=True, help="the scratch configuration to write")
    arguments = parser.parse_args()

    try:
        ends = strap_ends(arguments.def_file)
        config = Path(arguments.config).read_text()
    except (Fault, OSError) as error:
        print(f"FAIL strap ends: {error}")
        return 1

    lines = []
    for net, points in sorted(ends.items()):
        listed = ", ".join(f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]' for x, y in sorted(points))
        lines.append(f"sources.{net} = [{listed}]")
        print(f"{net}: {len(points)} feed points at the ends of {len(points) // 2} {STRAP_LAYER} straps")
    header = f"# Scratch copy of the top's configuration, fed only at the ends of its straps, from {arguments.def_file}\n"
    name = f'name = "{Path(arguments.config).stem}"\n'
    if not re.search(r"^\[power\]\s*$", config, re.M):
        print(f"FAIL strap ends: {arguments.config} has no [power] table")
        return 1
    config = re.sub(r"^\[power\]\s*$", "[power]\n" + "\n".join(lines), config, count=1, flags=re.M)
    Path(arguments.out).write_text(header + name + config)
    return 0


if __name__ == "__main__":
    sys.exit(main())

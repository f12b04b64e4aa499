#!/usr/bin/env python3
"""Share of the standard-cell area taken by hold buffers in a placed or routed DEF."""

import argparse
import re
import sys

# Hold repair names every buffer that it adds hold<N>; the ECO names its last few eco_hold<N>.
HOLD_NAME = re.compile(r"(eco_)?hold\d+$")

# Fill and decap cells are left out of the cell area, as sign-off counts it.
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_components(def_path):
    components = []
    expected = None
    inside = False
    with open(def_path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                expected = int(words[1])
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                if len(words) < 3:
                    raise ValueError(f"{def_path}: cannot read the component line '{line.strip()}'")
                components.append((words[1].replace("\\", ""), words[2]))
    if expected is None:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    if len(components) != expected:
        raise ValueError(f"{def_path}: {len(components)} components read, the section declares {expected}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=10.0, help="largest share in percent")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        components = read_components(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        print(f"FAIL {len(unknown)} masters have no size in the LEF files: {' '.join(unknown[:5])}")
        return 1

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in components:
        if PHYSICAL.match(master) or not master.startswith("sg13g2_"):
            continue
        cell_area += sizes[master]
        if HOLD_NAME.match(name.rsplit("/", 1)[-1]):
            hold_area += sizes[master]
            hold_count += 1
    if cell_area == 0.0:
        print(f"FAIL {arguments.def_path}: no standard cells")
        return 1

    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < arguments.limit else "FAIL"
    print(f"{verdict} hold buffers: {hold_count} cells, {hold_area:.0f} um2 of {cell_area:.0f} um2 "
          f"standard-cell area ({share:.2f}%, limit {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

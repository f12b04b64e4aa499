#!/usr/bin/env python3
"""Die and core outline of vpu_top, from the side of the hardened slice."""

import argparse
import math
import re
import sys
from pathlib import Path

# Two columns of slices with a plain channel between them, and two rows of slices with the spine between them.
# The channel is the specification's widest plain channel. The spine holds the top's own cells and the two
# coefficient tables. The outer margins keep the slices off the die edge, and the south one also carries the
# AXI4-Lite, fault and test pins sideways into the mouth of the south channel. Margins and core are whole sites
# and rows, and the core has one site to spare, so that the slices can be moved onto the routing tracks.
CHANNEL = 40.0
SPINE = 330.0
SITE = 0.48
ROW = 3.78
MARGIN_X = 42 * SITE
MARGIN_Y = 7 * ROW


def whole(value, step):
    return math.ceil(round(value / step, 6)) * step


def slice_size(lef):
    text = Path(lef).read_text()
    found = re.search(r"MACRO\s+vpu_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"error: no SIZE for vpu_slice in {lef}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the slice")
    parser.add_argument("--spine", type=float, default=SPINE, help="spine height before rounding to rows, um")
    parser.add_argument("area", choices=["die", "core", "report"])
    args = parser.parse_args()

    side_x, side_y = slice_size(args.lef)
    core_width = whole(2 * side_x + CHANNEL + SITE, SITE)
    core_height = whole(2 * side_y + args.spine, ROW)
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y

    if args.area == "die":
        print(f"0 0 {die_width:.2f} {die_height:.2f}")
    elif args.area == "core":
        print(f"{MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}")
    else:
        print(f"slice {side_x:.2f} x {side_y:.2f} um")
        print(f"core width  2 x {side_x:.2f} + {CHANNEL:.0f} + {SITE} -> {core_width:.2f} um (whole sites)")
        print(f"core height 2 x {side_y:.2f} + {args.spine:.0f} -> {core_height:.2f} um (whole rows)")
        print(f"die width   {core_width:.2f} + 2 x {MARGIN_X:.2f} = {die_width:.2f} um")
        print(f"die height  {core_height:.2f} + 2 x {MARGIN_Y:.2f} = {die_height:.2f} um")


if __name__ == "__main__":
    main()

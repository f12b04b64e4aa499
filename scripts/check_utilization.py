#!/usr/bin/env python3
"""The slice's starting utilization, from the synthesized netlist over the floorplan's core and in the placed DEF."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

TARGET_PCT = 52.0
# The floorplan rounds the side up to whole sites, so the start may lie a little either side of the target.
TOLERANCE_PCT = 0.5


class Fault(Exception):
    pass


def read_masters(lef_paths):
    """{macro: (area, pins)} from LEF files."""
    masters = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            pins = set(re.findall(r"^\s*PIN\s+(\S+)", match.group(2), re.M)) - {"VDD", "VSS"}
            if size:
                masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), pins)
    return masters


def scan_twins(masters):
    """Each plain flop's scan flop: the same pins with SCD and SCE, at the same drive."""
    twins = {}
    for name, (_, pins) in masters.items():
        if not {"CLK", "D", "Q"} <= pins or "SCD" in pins:
            continue
        drive = name.rsplit("_", 1)[-1]
        for candidate, (_, candidate_pins) in masters.items():
            if candidate_pins == pins | {"SCD", "SCE"} and candidate.rsplit("_", 1)[-1] == drive:
                twins[name] = candidate
    return twins


def netlist_area(netlist, masters):
    text = Path(netlist).read_text()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise Fault(f"{netlist}: expected one flat module, found {len(modules)}")
    twins = scan_twins(masters)
    area = {"cells": 0.0, "scan": 0.0, "macros": 0.0}
    count = 0
    body = text.split(";", 1)[1]
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0",
                                     "supply1", "tri"):
            continue
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement)
        if not found:
            raise Fault(f"{netlist}: cannot read '{' '.join(words)[:80]}'")
        master = found.group(1)
        if master not in masters:
            raise Fault(f"{netlist}: no LEF gives the size of {master}")
        count += 1
        size = masters[master][0]
        if master.startswith("sg13g2_"):
            area["cells"] += size
            if master in twins:
                area["scan"] += masters[twins[master]][0] - size
        else:
            area["macros"] += size
    if not count:
        raise Fault(f"{netlist}: no instances")
    return area, count


def floorplan_side(script):
    found = re.search(r"^set core_side ([\d.]+)", Path(script).read_text(), re.M)
    if not found:
        raise Fault(f"{script}: no core_side")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the slice's synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the slice's placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--floorplan", required=True, help="the floorplan script with the core side")
    arguments = parser.parse_args()

    verdicts = []
    try:
        masters = read_masters(arguments.lef)
        area, count = netlist_area(arguments.netlist, masters)
        side = floorplan_side(arguments.floorplan)
    except (Fault, OSError) as error:
        print(f"FAIL starting utilization: {error}")
        return 1

    total = area["cells"] + area["scan"] + area["macros"]
    start = 100.0 * total / side ** 2
    verdict = "PASS" if abs(start - TARGET_PCT) <= TOLERANCE_PCT else "FAIL"
    verdicts.append(verdict)
    print(f"{verdict} starting utilization: {start:.2f}% (target {TARGET_PCT:g}% within {TOLERANCE_PCT:g} points), "
          f"{count} instances: cells {area['cells']:,.0f} um2 + scan flops {area['scan']:,.0f} um2 "
          f"+ macros {area['macros']:,.0f} um2 = {total:,.0f} um2 over a {side:.2f} um square core "
          f"({side ** 2:,.0f} um2)")

    # placed database, by the floorplan check's own arithmetic and range
    try:
        design = check_floorplan.read_def(arguments.def_path)
        sizes = check_floorplan.read_lef_sizes(arguments.lef)
        core = check_floorplan.core_area(design, arguments.floorplan)
        print(f"PASS placed utilization: {check_floorplan.check_utilization(design, sizes, core)}")
        verdicts.append("PASS")
    except (check_floorplan.Fault, OSError, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL placed utilization: {error}")
        verdicts.append("FAIL")
    return 0 if verdicts == ["PASS", "PASS"] else 1


if __name__ == "__main__":
    sys.exit(main())

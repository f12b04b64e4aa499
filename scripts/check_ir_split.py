#!/usr/bin/env python3
"""Static IR drop of each rail, shared between the slice and the top, from their sign-off reports."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LEVEL_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 3.0


class Fault(Exception):
    pass


def read_drops(path, def_path):
    """{net: percent} from the ir check of a sign-off report, which must have read the level's DEF if one is named."""
    try:
        with open(path) as report:
            content = json.load(report)
        recorded = content.get("inputs", {}).get(def_path)
        if def_path and recorded != hashlib.sha256(Path(def_path).read_bytes()).hexdigest():
            raise Fault(f"{path} was made on another DEF than {def_path}")
    except (OSError, json.JSONDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")
    checks = content.get("checks", {})
    ir = checks.get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise Fault(f"{path}: the ir check did not run ({ir.get('status') if ir else 'absent'})")
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not found:
            raise Fault(f"{path}: cannot read '{item.get('name')}: {item.get('text')}'")
        drops[item["name"][len("drop/"):]] = float(found.group(1))
    if not drops:
        raise Fault(f"{path}: the ir check gives no drop/NET item")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--slice-def", help="the slice's final DEF, as the report names it")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--top-def", help="the top's final DEF, as the report names it")
    parser.add_argument("--slice-fed", help="report.json of the slice's drop fed only where the top's grid meets it")
    arguments = parser.parse_args()

    try:
        levels = {"slice": read_drops(arguments.slice, arguments.slice_def)}
        if arguments.slice_fed:
            levels["slice, fed by the top"] = read_drops(arguments.slice_fed, arguments.slice_def)
        levels["top"] = read_drops(arguments.top, arguments.top_def)
    except Fault as error:
        print(f"FAIL IR drop: {error}")
        return 1

    nets = sorted(set().union(*levels.values()))
    faults = []
    print(f"{'net':6} " + " ".join(f"{name:>22}" for name in levels) + f" {'slice + top':>12}")
    for net in nets:
        missing = [name for name, drops in levels.items() if net not in drops]
        if missing:
            faults.append(f"{net} has no drop figure in {', '.join(missing)}")
            continue
        for name, drops in levels.items():
            if drops[net] > LEVEL_LIMIT_PCT:
                faults.append(f"{net} drops {drops[net]:.3f}% in the {name}, over {LEVEL_LIMIT_PCT:g}%")
        # The slice's share is the larger of its own run and the run fed like the top feeds it.
        total = max(drops[net] for name, drops in levels.items() if name != "top") + levels["top"][net]
        if total > TOTAL_LIMIT_PCT:
            faults.append(f"{net} drops {total:.3f}% through both levels, over {TOTAL_LIMIT_PCT:g}%")
        print(f"{net:6} " + " ".join(f"{drops[net]:21.3f}%" for drops in levels.values()) + f" {total:11.3f}%")
    for fault in faults:
        print(f"FAIL IR drop: {fault}")
    if faults:
        return 1
    print(f"PASS IR drop: every rail within {LEVEL_LIMIT_PCT:g}% at each level and {TOTAL_LIMIT_PCT:g}% together")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Clock lead of every SRAM over its capture registers, judged against each corner's window."""

import argparse
import sys

COLUMNS = ["corner", "sram", "pin", "arrival", "registers", "mean", "min", "max", "lead"]
SRAM_COUNT = 4


class Fault(Exception):
    pass


def read_table(path):
    """Rows of one lead table, each with its line number; any line that does not parse is a fault."""
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Fault(f"{path}: not a lead table (header missing or changed)")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Fault(f"{path}:{number}: unparsed line '{line}'")
        row = dict(zip(COLUMNS, fields))
        try:
            row["arrival"] = float(row["arrival"])
            row["registers"] = int(row["registers"])
            if row["registers"] > 0:
                for column in ("mean", "min", "max", "lead"):
                    row[column] = float(row[column])
            elif any(row[column] != "none" for column in ("mean", "min", "max", "lead")):
                raise ValueError
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed line '{line}'")
        if not row["corner"] or not row["sram"] or not row["pin"].endswith("_CLK"):
            raise Fault(f"{path}:{number}: unparsed line '{line}'")
        row["where"] = f"{path}:{number}"
        rows.append(row)
    if not rows:
        raise Fault(f"{path}: no SRAM in the table")
    return rows


def parse_window(text):
    corner, _, bounds = text.partition("=")
    try:
        low, high = (float(bound) for bound in bounds.split())
    except ValueError:
        raise Fault(f"window '{text}' is not CORNER='MIN MAX'")
    if low > high:
        raise Fault(f"window '{text}' has its minimum above its maximum")
    return corner, (low, high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", action="append", required=True, metavar="CORNER='MIN MAX'",
                        help="window of the lead in ns at a corner, both ends inclusive")
    parser.add_argument("tables", nargs="+", help="lead tables, tab separated, one or more corners each")
    arguments = parser.parse_args()

    try:
        windows = dict(parse_window(text) for text in arguments.window)
        rows = [row for path in arguments.tables for row in read_table(path)]
    except Fault as error:
        print(f"FAIL sram lead: {error}")
        return 1

    faults = []
    corners = {}
    for row in rows:
        if row["corner"] not in windows:
            faults.append(f"{row['where']}: corner '{row['corner']}' has no window")
            continue
        pins = corners.setdefault(row["corner"], {})
        key = (row["sram"], row["pin"])
        if key in pins:
            faults.append(f"{row['where']}: {row['corner']} {row['sram']}/{row['pin']} measured twice")
        pins[key] = row
    for corner in sorted(set(windows) - set(corners)):
        faults.append(f"{corner}: no table of this corner")

    # Every corner must measure the same SRAM clock pins, so a pin missing at one corner is seen.
    measured = set().union(*(pins.keys() for pins in corners.values())) if corners else set()
    for corner, pins in sorted(corners.items()):
        srams = sorted({sram for sram, _ in pins})
        if len(srams) != SRAM_COUNT:
            faults.append(f"{corner}: {len(srams)} SRAMs found, {SRAM_COUNT} expected")
        for sram, pin in sorted(measured - set(pins)):
            faults.append(f"{corner}: {sram}/{pin} not measured at this corner")

    for corner in (corner for corner in windows if corner in corners):
        low, high = windows[corner]
        for (sram, pin), row in corners[corner].items():
            if row["registers"] == 0:
                print(f"FAIL {corner} {sram}/{pin}: no capture register found")
                faults.append(f"{corner}: {sram} has no capture registers")
                continue
            verdict = "PASS" if low <= row["lead"] <= high else "FAIL"
            print(f"{verdict} {corner} {sram}/{pin}: lead {row['lead']:.3f} ns (pin {row['arrival']:.3f}, "
                  f"{row['registers']} registers {row['mean']:.3f} mean, {row['min']:.3f} to {row['max']:.3f}), "
                  f"window {low:.2f} to {high:.2f}")
            if verdict == "FAIL":
                side = "short of" if row["lead"] < low else "beyond"
                faults.append(f"{corner}: {sram}/{pin} leads by {row['lead']:.3f} ns, {side} the window "
                              f"{low:.2f} to {high:.2f}")

    checked = sum(len(pins) for pins in corners.values())
    for fault in faults:
        print(f"FAIL sram lead: {fault}")
    if faults:
        print(f"FAIL sram lead: {len(faults)} faults, {checked} clock pins read at {len(corners)} of "
              f"{len(windows)} corners")
        return 1
    print(f"PASS sram lead: {checked} clock pins of {SRAM_COUNT} SRAMs within the window at "
          f"{', '.join(windows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

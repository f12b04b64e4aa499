#!/usr/bin/env python3
"""Insertion delay and skew of each level's clock tree, and the slices' clock pins against the top's registers."""

import argparse
import csv
import sys
from statistics import mean

# Design review R9: past about 0.15 ns the top-to-slice inputs fail hold.
ALIGNMENT_LIMIT_NS = 0.15
CLOCK = "clk"


class Fault(Exception):
    pass


def read_arrivals(path):
    """Registers' arrivals on clk by level, and the slice clock pins' arrivals, each midway from early to late."""
    registers = {}
    pins = {}
    others = {}
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    if not rows or set(rows[0]) != {"clock", "kind", "pin", "early", "late"}:
        raise Fault(f"{path}: not a table of clock arrivals")
    for row in rows:
        try:
            arrival = (float(row["early"]) + float(row["late"])) / 2
        except (TypeError, ValueError):
            raise Fault(f"{path}: no arrival of {row['clock']} at {row['pin']}")
        # A slice register's pin is INSTANCE/REGISTER/PIN, a top register's only REGISTER/PIN.
        level = row["pin"].split("/", 1)[0] if row["pin"].count("/") > 1 else "top"
        if row["kind"] == "block":
            pins[row["pin"].split("/", 1)[0]] = arrival
        elif row["kind"] != "register":
            raise Fault(f"{path}: unknown kind '{row['kind']}'")
        elif row["clock"] == CLOCK:
            registers.setdefault(level, []).append(arrival)
        else:
            others.setdefault(row["clock"], []).append(arrival)
    if "top" not in registers:
        raise Fault(f"{path}: no register of the top on {CLOCK}")
    if not pins:
        raise Fault(f"{path}: no slice clock pin")
    missing = sorted(set(pins) ^ (set(registers) - {"top"}))
    if missing:
        raise Fault(f"{path}: slices without both registers and a clock pin: {', '.join(missing)}")
    return registers, pins, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", action="append", required=True, metavar="CORNER=TSV",
                        help="clock arrivals of a flat timing session of the functional mode")
    arguments = parser.parse_args()

    faults = []
    for entry in arguments.arrivals:
        corner, _, path = entry.partition("=")
        try:
            if not path:
                raise Fault(f"'{entry}' is not CORNER=TSV")
            registers, pins, others = read_arrivals(path)
        except Fault as error:
            print(f"FAIL clock tree: {error}")
            return 1

        top = registers["top"]
        top_mean = mean(top)
        print(f"{corner}: {CLOCK} at the top's {len(top)} registers: insertion {top_mean:.3f} ns, "
              f"skew {max(top) - min(top):.3f} ns ({min(top):.3f} to {max(top):.3f})")
        for clock, arrivals in sorted(others.items()):
            print(f"{corner}: {clock} at the top's {len(arrivals)} registers: insertion {mean(arrivals):.3f} ns, "
                  f"skew {max(arrivals) - min(arrivals):.3f} ns")
        print(f"{corner}: {'slice':9} {'registers':>9} {'pin':>7} {'insertion':>9} {'skew':>7} {'lead':>7} "
              f"{'offset':>7}")
        for block in sorted(pins):
            arrivals = registers[block]
            insertion = mean(arrivals) - pins[block]
            lead = top_mean - pins[block]
            offset = mean(arrivals) - top_mean
            verdict = "PASS" if abs(offset) <= ALIGNMENT_LIMIT_NS else "FAIL"
            print(f"{corner}: {block:9} {len(arrivals):9d} {pins[block]:7.3f} {insertion:9.3f} "
                  f"{max(arrivals) - min(arrivals):7.3f} {lead:7.3f} {offset:+7.3f} {verdict}")
            if verdict == "FAIL":
                faults.append(f"{corner}: {block}'s registers clock {offset:+.3f} ns from the top's, "
                              f"beyond {ALIGNMENT_LIMIT_NS:g} ns")
    for fault in faults:
        print(f"FAIL clock tree: {fault}")
    if faults:
        return 1
    print(f"PASS clock tree: every slice clock pin leads the top's registers by the slice's insertion delay "
          f"within {ALIGNMENT_LIMIT_NS:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

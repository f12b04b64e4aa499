#!/usr/bin/env python3
"""The frozen check's exceptions of an injection ECO configuration, from the ECO's cell table.

The table (flow/inject/final.tcl, cells.tsv) names the gates that the patch took out and the flops and clock
buffers that it put on the clock tree. With --write, the block between the two marker lines of the configuration is
written again from it; without, the script fails when that block differs from what the table gives, so that a
configuration never lags the layout it judges.
"""

import argparse
import sys

BEGIN = "# exceptions written by flow/inject/frozen_except.py from the ECO's cell table; do not edit by hand"
END = "# end of the exceptions"


def block_from(table_path):
    removed = []
    clock = []
    with open(table_path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["kind", "name", "master"]:
        raise SystemExit(f"{table_path}: not an ECO cell table")
    for row in rows[1:]:
        if len(row) != 3:
            raise SystemExit(f"{table_path}: unparsed row {row}")
        kind, name, master = row
        if kind == "removed_cells":
            removed.append(name)
        elif kind == "clock_buffers" or (kind == "new_cells" and master.startswith("sg13g2_sdfrbp")):
            clock.append(name)
    if not removed or not clock:
        raise SystemExit(f"{table_path}: no removed gates or no new clock-tree cells; the ECO did not run as planned")
    lines = [BEGIN,
             "# placement: gates whose outputs fed only the registers that the patch rewired, swept once dead",
             "# clock_tree: the new skip, block-copy and write-strobe flops, and the new leaf buffers that clock them",
             "except = ["]
    for name in sorted(removed) + sorted(set(clock)):
        lines.append(f'  "{name}",')
    lines += ["]", END]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true")
    arguments = parser.parse_args()

    text = open(arguments.config).read().split("\n")
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit(f"{arguments.config}: the marker lines of the exceptions are missing or repeated")
    start = text.index(BEGIN)
    end = text.index(END)
    wanted = block_from(arguments.table)
    if arguments.write:
        text[start:end + 1] = wanted
        with open(arguments.config, "w") as out:
            out.write("\n".join(text))
        print(f"wrote {len(wanted) - 6} exceptions into {arguments.config}")
        return 0
    if text[start:end + 1] != wanted:
        print(f"FAIL {arguments.config}: the frozen exceptions differ from {arguments.table}; "
              f"make inject-except writes them again")
        return 1
    print(f"PASS {arguments.config}: {len(wanted) - 6} frozen exceptions equal the ECO's cell table")
    return 0


if __name__ == "__main__":
    sys.exit(main())

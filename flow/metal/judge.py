"""Judge of the connected ECO before routing: equivalence verdict, changed paths at both corners, touched fanout."""

import argparse
import re
import sys
from pathlib import Path


def read_through(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("# ") and "\t" in line and not line.startswith("# through"):
            pin, setup, hold = line[2:].split("\t")
            rows.append((pin, setup, hold))
    return rows


def read_table(path):
    rows = {}
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["register", "setup_ns", "hold_ns"]:
        sys.exit(f"{path}: no table of slacks")
    for line in lines[1:]:
        register, setup, hold = line.split("\t")
        rows[register] = (float(setup), float(hold))
    if not rows:
        sys.exit(f"{path}: no register")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--fanout", required=True, type=int)
    parser.add_argument("--edit-log", required=True)
    parser.add_argument("--edit-report", required=True)
    parser.add_argument("--stage", choices=["before routing", "after routing"], default="before routing")
    parser.add_argument("--setup-floor", type=float, default=1.0, help="ns of setup slack that a changed path keeps")
    arguments = parser.parse_args()
    faults = []

    if arguments.stage == "before routing":
        equiv = (arguments.folder / "equiv.log").read_text()
        verdict = [line for line in equiv.splitlines() if "equivalence of" in line]
        if not verdict or not verdict[-1].startswith("PASS"):
            faults.append("equivalence not proved")
        print(verdict[-1] if verdict else "equivalence: no verdict")
    else:
        print("equivalence of the routed netlist: sign-off's equiv and rtl items, not judged here")

    print("register\tcorner\tsetup 1.6\tsetup 1.7\thold 1.6\thold 1.7")
    for corner in ("slow", "fast"):
        base = read_table(arguments.folder / f"base_{corner}.tsv")
        eco = read_table(arguments.folder / f"eco_{corner}.tsv")
        for register, (setup, hold) in eco.items():
            old_setup, old_hold = base[register]
            print(f"{register}\t{corner}\t{old_setup:.3f}\t{setup:.3f}\t{old_hold:.3f}\t{hold:.3f}")
            if setup < arguments.setup_floor:
                faults.append(f"{register} keeps {setup:.3f} ns of setup at the {corner} corner")
            if hold < 0:
                faults.append(f"{register} misses hold by {-hold:.3f} ns at the {corner} corner")

    print("moved pin\tcorner\tsetup\thold")
    for corner in ("slow", "fast"):
        for pin, setup, hold in read_through(arguments.folder / f"eco_{corner}.tsv"):
            print(f"{pin}\t{corner}\t{setup}\t{hold}")
            if setup != "none" and float(setup) < arguments.setup_floor:
                faults.append(f"the path through {pin} keeps {setup} ns of setup at the {corner} corner")
            if hold != "none" and float(hold) < 0:
                faults.append(f"the path through {pin} misses hold by {hold} ns at the {corner} corner")

    loads = re.findall(r"^touched net (\S+): (\d+) loads$", Path(arguments.edit_report).read_text(), re.M)
    if not loads:
        faults.append("no fanout of the touched nets in the edit step's log")
    for net, count in loads:
        print(f"touched net {net}: {count} loads")
        if int(count) > arguments.fanout:
            faults.append(f"{net} has {count} loads, over the limit of {arguments.fanout}")

    for fault in faults:
        print("FAIL", fault)
    print(f"judged {arguments.stage}:", "pass" if not faults else f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

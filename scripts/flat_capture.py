#!/usr/bin/env python3
"""Flat timing of scan_en in the capture cycle: run the session, then judge the scan-flop and SRAM-enable branches."""

import argparse
import json
import os
import shlex
import sys
from pathlib import Path

from flat_timing import CORNERS, SLICE_COUNT, Fault, run_logged, sha256, signoff_parasitics

BRANCHES = ("scan_flops", "sram_enables")
CORNER = "slow"


def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in [work / "inputs.txt", *work.glob(f"capture_{CORNER}.*")]:
        stale.unlink(missing_ok=True)
    layout = shlex.split(arguments.layout_cmd)
    corner_names = dict(zip(CORNERS, (arguments.slow_name, arguments.fast_name)))
    slice_spef = Path(arguments.slice_signoff) / "parasitics" / f"{corner_names[CORNER]}.spef"
    for path in [arguments.top_def, arguments.slice_def, arguments.slice_netlist, arguments.sdc, slice_spef]:
        if not Path(path).is_file():
            raise Fault(f"missing input {path}")

    # The slice's netlist and SPEF come from its sign-off run, which must have read the slice's present DEF.
    slice_report = Path(arguments.slice_signoff) / "report.json"
    slice_inputs = json.loads(slice_report.read_text()).get("inputs", {})
    if slice_inputs.get(str(arguments.slice_def)) != sha256(arguments.slice_def):
        raise Fault(f"{slice_report} was made on another DEF than {arguments.slice_def}")

    # top parasitics
    found, source = signoff_parasitics(Path(arguments.top_signoff), arguments.top_def, corner_names)
    notes = [f"top: {source}"]
    if found:
        top_spef, top_netlist = found[0][CORNER], found[1]
    else:
        top_spef = work / "vpu_top.spef"
        top_netlist = work / "vpu_top.v"
        environment = {"EXTRACT_LEFS": " ".join(arguments.lef), "EXTRACT_DEF": arguments.top_def,
                       "EXTRACT_RULES": arguments.rules, "EXTRACT_SPEF": str(top_spef),
                       "EXTRACT_NETLIST": str(top_netlist)}
        seconds = run_logged([*layout, "scripts/extract_top.tcl"], work / "extract.log",
                             {**os.environ, **environment})
        notes.append(f"top: extracted from {arguments.top_def} with {arguments.rules} in {seconds:.0f} s")
    notes.append(f"top DEF sha256 {sha256(arguments.top_def)[:16]}, "
                 f"slice DEF sha256 {sha256(arguments.slice_def)[:16]}, constraints {arguments.sdc}")

    # session
    environment = {
        "FLAT_LIBS": " ".join(arguments.slow_lib),
        "FLAT_NETLISTS": f"{arguments.slice_netlist} {top_netlist}",
        "FLAT_TOP": "vpu_top",
        "FLAT_BLOCK": "vpu_slice",
        "FLAT_TOP_SPEF": str(top_spef),
        "FLAT_BLOCK_SPEF": str(slice_spef),
        "FLAT_SDC": arguments.sdc,
        "FLAT_CORNER": CORNER,
        "FLAT_OUT": str(work / f"capture_{CORNER}"),
    }
    seconds = run_logged([*layout, "scripts/flat_capture.tcl"], work / f"capture_{CORNER}.log",
                         {**os.environ, **environment})
    notes.append(f"session capture {CORNER}: {seconds:.0f} s")
    (work / "inputs.txt").write_text("\n".join(notes) + "\n")
    return 0


def read_figures(path):
    figures = {"branch": {}, "block": {branch: {} for branch in BRANCHES}}
    if not path.is_file():
        raise Fault(f"missing {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key in ("mode", "corner"):
                figures[key] = words[1]
            elif key == "blocks":
                figures[key] = words[2:]
                if int(words[1]) != len(figures[key]):
                    raise ValueError
            elif key == "unannotated":
                figures[key] = (int(words[1]), " ".join(words[2:]))
            elif key == "branch" and words[1] in BRANCHES and words[2] == "pins" and words[4] == "reached":
                entry = {"pins": int(words[3]), "reached": int(words[5]), "worst": None, "end": None}
                if entry["reached"]:
                    if words[6] != "worst" or words[8] != "end":
                        raise ValueError
                    entry["worst"], entry["end"] = float(words[7]), words[9]
                figures["branch"][words[1]] = entry
            elif key == "block" and words[1] in BRANCHES:
                figures["block"][words[1]][words[2]] = None if words[3] == "none" else \
                    (float(words[3]), int(words[4]), words[5])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Fault(f"{path}: cannot read '{line}'")
    missing = [key for key in ("mode", "corner", "blocks", "unannotated") if key not in figures]
    missing += [f"branch {branch}" for branch in BRANCHES if branch not in figures["branch"]]
    if missing:
        raise Fault(f"{path}: no {', '.join(missing)}")
    return figures


def judge(arguments):
    work = Path(arguments.work)
    faults = []
    try:
        figures = read_figures(work / f"capture_{CORNER}.txt")
        if figures["mode"] != "capture" or figures["corner"] != CORNER:
            raise Fault(f"{work / f'capture_{CORNER}.txt'} holds {figures['mode']} {figures['corner']}")
    except Fault as error:
        print(f"FAIL flat capture: {error}")
        return 1

    if len(figures["blocks"]) != SLICE_COUNT:
        faults.append(f"{len(figures['blocks'])} slices linked, expected {SLICE_COUNT}")
    count, names = figures["unannotated"]
    if count:
        faults.append(f"{count} loaded nets without parasitics ({names})")

    print(f"{'branch':13} {'block':9} {'setup WNS slow':>15} {'endpoints':>10}  worst endpoint")
    for branch in BRANCHES:
        entry = figures["branch"][branch]
        for block in ["top", *figures["blocks"]]:
            found = figures["block"][branch].get(block)
            if found is None:
                faults.append(f"{branch}: no endpoint reached from scan_en in {block}")
                print(f"{branch:13} {block:9} {'none':>15} {0:10d}")
                continue
            slack, ends, end = found
            print(f"{branch:13} {block:9} {slack:15.3f} {ends:10d}  {end}")
        if entry["reached"] == 0:
            faults.append(f"{branch}: no endpoint reached from scan_en")
        elif entry["worst"] < 0:
            faults.append(f"{branch}: setup WNS {entry['worst']:+.3f} ns at the slow corner, at {entry['end']}")
        if entry["reached"] < entry["pins"]:
            faults.append(f"{branch}: scan_en reaches {entry['reached']} of {entry['pins']} pins")
    inputs = work / "inputs.txt"
    if inputs.is_file():
        print(inputs.read_text().rstrip())
    if faults:
        for fault in faults:
            print(f"FAIL flat capture: {fault}")
        return 1
    print("PASS flat capture: setup from scan_en at the slow corner to every scan flop's SCE and every SRAM enable, "
          "in each slice copy and at the top")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    session = commands.add_parser("run", help="extract the top if needed and time scan_en at the slow corner")
    session.add_argument("--work", required=True)
    session.add_argument("--layout-cmd", required=True, help="timer command line that runs a Tcl script")
    session.add_argument("--top-def", required=True)
    session.add_argument("--top-signoff", required=True, help="the top's sign-off folder, used if it timed this DEF")
    session.add_argument("--slice-signoff", required=True, help="the slice's sign-off folder, for its SPEF")
    session.add_argument("--slice-def", required=True, help="the slice's final DEF, which its sign-off run read")
    session.add_argument("--slice-netlist", required=True)
    session.add_argument("--lef", action="append", required=True, help="LEF files for the top's own extraction")
    session.add_argument("--rules", required=True, help="extraction rules for the top's own extraction")
    session.add_argument("--slow-lib", action="append", required=True)
    session.add_argument("--slow-name", default="slow_1p08V_125C")
    session.add_argument("--fast-name", default="fast_1p32V_m40C")
    session.add_argument("--sdc", required=True, help="the flow's functional constraints, scan_en left free")

    verdict = commands.add_parser("judge", help="hold both branches to zero slack")
    verdict.add_argument("--work", required=True)

    arguments = parser.parse_args()
    try:
        return run(arguments) if arguments.command == "run" else judge(arguments)
    except (Fault, OSError, json.JSONDecodeError) as error:
        print(f"FAIL flat capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Flat timing of the top with its slices: run the sessions, then judge their figures."""

import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLICE_COUNT = 4


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_parasitics(signoff_dir, def_path, corner_names):
    """The sign-off run's SPEF per corner and its netlist, if that run read this very DEF; else None."""
    report = signoff_dir / "report.json"
    if not report.is_file():
        return None, f"no sign-off report at {report}"
    inputs = json.loads(report.read_text()).get("inputs", {})
    if inputs.get(str(def_path)) != sha256(def_path):
        return None, f"{report} was made on another DEF than {def_path}"
    found = {corner: signoff_dir / "parasitics" / f"{corner_names[corner]}.spef" for corner in CORNERS}
    netlist = signoff_dir / "layout" / "final.v"
    missing = [str(path) for path in [*found.values(), netlist] if not path.is_file()]
    if missing:
        return None, f"{report} lacks {', '.join(missing)}"
    return (found, netlist), f"parasitics of the sign-off run {signoff_dir}"


def run_logged(command, log_path, environment=None):
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise Fault(f"{' '.join(command)} ended with {result.returncode}, see {log_path}")
    return time.time() - start


def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in [work / "inputs.txt", *work.glob("*_slow.*"), *work.glob("*_fast.*")]:
        stale.unlink(missing_ok=True)
    layout = shlex.split(arguments.layout_cmd)
    corner_names = dict(zip(CORNERS, (arguments.slow_name, arguments.fast_name)))
    sdc = dict(zip(MODES, (arguments.func_sdc, arguments.shift_sdc)))
    for path in [arguments.top_def, arguments.slice_def, arguments.slice_netlist, *sdc.values(),
                 *(Path(arguments.slice_signoff) / "parasitics" / f"{name}.spef" for name in corner_names.values())]:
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
        top_spef, top_netlist = found
    else:
        spef = work / "vpu_top.spef"
        top_netlist = work / "vpu_top.v"
        environment = {"EXTRACT_LEFS": " ".join(arguments.lef), "EXTRACT_DEF": arguments.top_def,
                       "EXTRACT_RULES": arguments.rules, "EXTRACT_SPEF": str(spef),
                       "EXTRACT_NETLIST": str(top_netlist)}
        seconds = run_logged([*layout, "scripts/extract_top.tcl"], work / "extract.log",
                             {**os.environ, **environment})
        top_spef = {corner: spef for corner in CORNERS}
        notes.append(f"top: extracted from {arguments.top_def} with {arguments.rules} in {seconds:.0f} s, "
                     "the same parasitics at both corners")
    notes.append(f"top DEF sha256 {sha256(arguments.top_def)[:16]}, "
                 f"slice DEF sha256 {sha256(arguments.slice_def)[:16]}")

    # sessions
    def session(mode, corner):
        libraries = arguments.slow_lib if corner == "slow" else arguments.fast_lib
        environment = {
            "FLAT_LIBS": " ".join(libraries),
            "FLAT_NETLISTS": f"{arguments.slice_netlist} {top_netlist}",
            "FLAT_TOP": "vpu_top",
            "FLAT_BLOCK": "vpu_slice",
            "FLAT_TOP_SPEF": str(top_spef[corner]),
            "FLAT_BLOCK_SPEF": str(Path(arguments.slice_signoff) / "parasitics" / f"{corner_names[corner]}.spef"),
            "FLAT_SDC": sdc[mode],
            "FLAT_MODE": mode,
            "FLAT_CORNER": corner,
            "FLAT_OUT": str(work / f"{mode}_{corner}"),
        }
        seconds = run_logged([*layout, "scripts/flat_timing.tcl"], work / f"{mode}_{corner}.log",
                             {**os.environ, **environment})
        return f"session {mode} {corner}: {seconds:.0f} s"

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = [pool.submit(session, mode, corner) for mode in MODES for corner in CORNERS]
        notes.extend(result.result() for result in results)
    (work / "inputs.txt").write_text("\n".join(notes) + "\n")
    return 0


def read_figures(path):
    figures = {"hold_op": {}, "hold_vd": {}}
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
            elif key in ("setup_end", "hold_end"):
                figures[key] = words[1]
            elif key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                figures[key] = float(words[1])
            elif key in ("hold_op", "hold_vd"):
                if words[2] == "none":
                    raise Fault(f"{path}: no hold path through {words[1]}/{key[5:]}_*")
                figures[key][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Fault(f"{path}: cannot read '{line}'")
    wanted = ("mode", "corner", "blocks", "unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
              "setup_end", "hold_end")
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise Fault(f"{path}: no {', '.join(missing)}")
    return figures


def judge(arguments):
    work = Path(arguments.work)
    faults = []
    rows = []
    worst_ends = []
    ports = []
    try:
        for mode in MODES:
            slow = read_figures(work / f"{mode}_slow.txt")
            fast = read_figures(work / f"{mode}_fast.txt")
            for corner, figures in (("slow", slow), ("fast", fast)):
                if figures["mode"] != mode or figures["corner"] != corner:
                    raise Fault(f"{work / f'{mode}_{corner}.txt'} holds {figures['mode']} {figures['corner']}")
                if len(figures["blocks"]) != SLICE_COUNT:
                    faults.append(f"{mode} {corner}: {len(figures['blocks'])} slices linked, expected {SLICE_COUNT}")
                count, names = figures["unannotated"]
                if count:
                    faults.append(f"{mode} {corner}: {count} loaded nets without parasitics ({names})")
                missing = [block for block in figures["blocks"]
                           if block not in figures["hold_op"] or block not in figures["hold_vd"]]
                if missing:
                    raise Fault(f"{mode} {corner}: no top-to-slice hold figures for {', '.join(missing)}")
            rows.append((mode, slow["setup_wns"], slow["setup_tns"], fast["hold_wns"], fast["hold_tns"], slow["hold_wns"]))
            worst_ends.append(f"{mode}: worst setup at {slow['setup_end']}, worst hold at {fast['hold_end']}")
            if slow["setup_wns"] < 0:
                faults.append(f"{mode}: setup WNS {slow['setup_wns']:+.3f} ns at the slow corner")
            if fast["hold_wns"] < 0:
                faults.append(f"{mode}: hold WNS {fast['hold_wns']:+.3f} ns at the fast corner")
            if slow["hold_wns"] < 0:
                faults.append(f"{mode}: hold WNS {slow['hold_wns']:+.3f} ns at the slow corner")
            for block in fast["blocks"]:
                for group in ("op", "vd"):
                    worst, total, ends = fast[f"hold_{group}"][block]
                    ports.append((mode, block, group, worst, total, ends))
                    if worst < 0:
                        faults.append(f"{mode}: hold {worst:+.3f} ns at the fast corner on {block}/{group}_*")
    except Fault as error:
        print(f"FAIL flat timing: {error}")
        return 1

    print(f"{'mode':6} {'setup WNS slow':>15} {'setup TNS slow':>15} {'hold WNS fast':>14} {'hold TNS fast':>14} "
          f"{'hold WNS slow':>14}")
    for mode, setup_wns, setup_tns, hold_wns, hold_tns, slow_hold in rows:
        print(f"{mode:6} {setup_wns:15.3f} {setup_tns:15.3f} {hold_wns:14.3f} {hold_tns:14.3f} {slow_hold:14.3f}")
    print("\n".join(worst_ends))
    print(f"{'mode':6} {'slice':9} {'pins':5} {'hold WNS fast':>14} {'hold TNS fast':>14} {'endpoints':>10}")
    for mode, block, group, worst, total, ends in ports:
        print(f"{mode:6} {block:9} {group + '_*':5} {worst:14.3f} {total:14.3f} {ends:10d}")
    inputs = work / "inputs.txt"
    if inputs.is_file():
        print(inputs.read_text().rstrip())
    if faults:
        for fault in faults:
            print(f"FAIL flat timing: {fault}")
        return 1
    print("PASS flat timing: setup at the slow corner and hold at both corners in both modes, "
          "with hold on every slice's op_* and vd_* inputs at the fast corner")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sessions = commands.add_parser("run", help="extract the top if needed and time each mode and corner")
    sessions.add_argument("--work", required=True)
    sessions.add_argument("--layout-cmd", required=True, help="timer command line that runs a Tcl script")
    sessions.add_argument("--jobs", type=int, default=3)
    sessions.add_argument("--top-def", required=True)
    sessions.add_argument("--top-signoff", required=True, help="the top's sign-off folder, used if it timed this DEF")
    sessions.add_argument("--slice-signoff", required=True, help="the slice's sign-off folder, for its SPEF")
    sessions.add_argument("--slice-def", required=True, help="the slice's final DEF, which its sign-off run read")
    sessions.add_argument("--slice-netlist", required=True)
    sessions.add_argument("--lef", action="append", required=True, help="LEF files for the top's own extraction")
    sessions.add_argument("--rules", required=True, help="extraction rules for the top's own extraction")
    sessions.add_argument("--slow-lib", action="append", required=True)
    sessions.add_argument("--fast-lib", action="append", required=True)
    sessions.add_argument("--slow-name", default="slow_1p08V_125C")
    sessions.add_argument("--fast-name", default="fast_1p32V_m40C")
    sessions.add_argument("--func-sdc", required=True)
    sessions.add_argument("--shift-sdc", required=True)

    verdict = commands.add_parser("judge", help="hold the sessions' figures to zero slack")
    verdict.add_argument("--work", required=True)

    arguments = parser.parse_args()
    try:
        return run(arguments) if arguments.command == "run" else judge(arguments)
    except (Fault, OSError, json.JSONDecodeError) as error:
        print(f"FAIL flat timing: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Read the top's standalone SDC back in plain OpenSTA and hold its slacks against the sign-off run's."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "output_setup", "hold", "output_hold")
SCRIPT = Path(__file__).with_name("sdc_readback.tcl")


class Fault(Exception):
    pass


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def pairs(items, what):
    found = {}
    for item in items or []:
        key, _, value = item.partition("=")
        if not value:
            raise Fault(f"{what} wants KEY=VALUE, not {item}")
        found[key] = value
    return found


def signoff_slacks(folder, top_def, sdc_files):
    """{(mode, corner): {check: slack}} and the corner names of a sign-off run made on this DEF and these SDCs."""
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        raise Fault(f"no sign-off report at {report_path}; run signoff with --only slack on this layout first")
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs", {})
    for path in [top_def, *sdc_files]:
        key = os.path.relpath(os.path.abspath(path))
        if inputs.get(key) != sha256(path):
            raise Fault(f"{report_path} was not made on the present {key}")
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    slacks = {}
    names = {}
    for item in items:
        check, mode, corner_name = item["name"].split("/")
        corner = corner_name.split("_")[0]
        if check not in CHECKS or corner not in CORNERS:
            continue
        names[corner] = corner_name
        slacks.setdefault((mode, corner), {})[check] = float(re.match(r"(-?[\d.]+) ns", item["text"]).group(1))
    for mode in MODES:
        for corner in CORNERS:
            missing = [check for check in CHECKS if check not in slacks.get((mode, corner), {})]
            if missing:
                raise Fault(f"{report_path} has no {', '.join(missing)} slack for {mode} at the {corner} corner")
    return slacks, names


def session(work, name, environment):
    """One plain sta session; its figures as {check: (slack, from, to)} and its constraints as the timer holds them."""
    out = work / name
    for stale in (out.with_suffix(".txt"), out.with_suffix(".sdc")):
        stale.unlink(missing_ok=True)
    with open(out.with_suffix(".log"), "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)], stdout=log,
                                stderr=subprocess.STDOUT, env={**os.environ, **environment, "READBACK_OUT": str(out)})
    text = out.with_suffix(".txt")
    if result.returncode != 0 or not text.is_file():
        raise Fault(f"sta session {name} failed, see {out.with_suffix('.log')}")
    log_text = out.with_suffix(".log").read_text()
    warnings = [line for line in log_text.splitlines() if re.match(r"(Warning|Error)", line)]
    if warnings:
        raise Fault(f"sta session {name} warned: {warnings[0]}")
    figures = {}
    unannotated = None
    for line in text.read_text().splitlines():
        words = line.split()
        if words[0] == "unannotated":
            unannotated = int(words[1])
        elif words[0] in CHECKS:
            figures[words[0]] = (float(words[1]), words[2], words[3])
    if unannotated:
        raise Fault(f"sta session {name}: {unannotated} loaded nets without parasitics")
    return figures, sorted(out.with_suffix(".sdc").read_text().splitlines())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True, help="the hand-off netlist")
    parser.add_argument("--def", dest="top_def", required=True, help="the routed DEF that sign-off read")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE", help="standalone SDC of a mode")
    parser.add_argument("--timer", action="append", required=True, metavar="MODE=FILE",
                        help="the mode's constraints as the timer held them when the standalone SDC was made")
    parser.add_argument("--source-sdc", action="append", required=True, metavar="MODE=FILE",
                        help="the mode's committed SDC, which sign-off read")
    parser.add_argument("--extra-sdc", default="", help="a further SDC read after each mode's")
    parser.add_argument("--handoff-spef", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--handoff-libs", action="append", required=True, metavar="CORNER=FILES")
    parser.add_argument("--signoff", required=True, help="out folder of a sign-off run with the slack check")
    parser.add_argument("--signoff-libs", action="append", required=True, metavar="CORNER=FILES",
                        help="the libraries that sign-off times with")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "readback.txt").unlink(missing_ok=True)
    sdc = pairs(arguments.sdc, "--sdc")
    timer = pairs(arguments.timer, "--timer")
    source_sdc = pairs(arguments.source_sdc, "--source-sdc")
    handoff_spef = pairs(arguments.handoff_spef, "--handoff-spef")
    handoff_libs = pairs(arguments.handoff_libs, "--handoff-libs")
    signoff_libs = pairs(arguments.signoff_libs, "--signoff-libs")
    for mode in MODES:
        for table, what in ((sdc, "--sdc"), (timer, "--timer"), (source_sdc, "--source-sdc")):
            if mode not in table or not Path(table[mode]).is_file():
                raise Fault(f"{what} gives no file for mode {mode}")
    for corner in CORNERS:
        for table, what in ((handoff_spef, "--handoff-spef"), (handoff_libs, "--handoff-libs"),
                            (signoff_libs, "--signoff-libs")):
            if corner not in table:
                raise Fault(f"{what} gives nothing for the {corner} corner")
    if arguments.extra_sdc and not Path(arguments.extra_sdc).is_file():
        raise Fault(f"no file {arguments.extra_sdc}")

    signoff, corner_names = signoff_slacks(arguments.signoff, arguments.top_def, source_sdc.values())

    # Sign-off's parasitics and libraries leave the SDC as the only difference, the kit's libraries on sign-off's
    # parasitics add the library's, and the hand-off set, which an integrator reads, adds the extraction's.
    signoff_spef = {corner: str(Path(arguments.signoff) / "parasitics" / f"{corner_names[corner]}.spef")
                    for corner in CORNERS}
    sets = {
        "signoff": {corner: (signoff_spef[corner], signoff_libs[corner]) for corner in CORNERS},
        "kit": {corner: (signoff_spef[corner], handoff_libs[corner]) for corner in CORNERS},
        "handoff": {corner: (handoff_spef[corner], handoff_libs[corner]) for corner in CORNERS},
    }
    jobs = {}
    for view, corners in sets.items():
        for corner, (spef, libs) in corners.items():
            for mode in MODES:
                jobs[(view, mode, corner)] = {
                    "READBACK_LIBS": libs,
                    "READBACK_NETLIST": arguments.netlist,
                    "READBACK_SPEF": spef,
                    "READBACK_SDC": " ".join(filter(None, [sdc[mode], arguments.extra_sdc])),
                    "READBACK_MODE": mode,
                    "READBACK_CORNER": corner,
                }
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(session, work, "_".join(key), environment) for key, environment in jobs.items()}
        results = {key: future.result() for key, future in futures.items()}

    lines = [f"{'mode':6} {'corner':6} {'check':13} {'sign-off':>9} {'read-back':>9} {'diff ps':>8} "
             f"{'kit libs':>9} {'diff ps':>8} {'hand-off':>9} {'diff ps':>8}  worst path of the read-back"]
    faults = []
    for mode in MODES:
        timer_lines = sorted(Path(timer[mode]).read_text().splitlines())
        for corner in CORNERS:
            if results[("signoff", mode, corner)][1] != timer_lines:
                faults.append(f"{mode} at the {corner} corner: the standalone SDC does not give the timer the "
                              f"constraints that {source_sdc[mode]} gave it")
            for check in CHECKS:
                reference = signoff[(mode, corner)][check]
                slack, start, end = results[("signoff", mode, corner)][0][check]
                kit = results[("kit", mode, corner)][0][check][0]
                handoff = results[("handoff", mode, corner)][0][check][0]
                difference = (slack - reference) * 1000
                lines.append(f"{mode:6} {corner:6} {check:13} {reference:9.4f} {slack:9.4f} {difference:8.1f} "
                             f"{kit:9.4f} {(kit - reference) * 1000:8.1f} {handoff:9.4f} "
                             f"{(handoff - reference) * 1000:8.1f}  {start} to {end}")
                if abs(difference) > arguments.tolerance_ps:
                    faults.append(f"{mode} {check} at the {corner} corner: {slack:.4f} ns against sign-off's "
                                  f"{reference:.4f} ns")
    lines.append("")
    lines.append("read-back: sign-off's parasitics and cell library; kit libs: sign-off's parasitics and the kit's "
                 "cell library; hand-off: the hand-off SPEF and the kit's cell library")
    lines.append(f"tolerance {arguments.tolerance_ps:g} ps against {arguments.signoff}/report.json")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS the standalone SDC times as sign-off does"]
    text = "\n".join(lines) + "\n"
    (work / "readback.txt").write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"sdc_readback: {fault}", file=sys.stderr)
        sys.exit(1)

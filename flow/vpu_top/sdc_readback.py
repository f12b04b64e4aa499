#!/usr/bin/env python3
"""Read each corner's standalone SDC of the top back in plain OpenSTA and hold its slacks against sign-off's."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECKS = ("setup", "output_setup", "hold", "output_hold")
SCRIPT = Path(__file__).with_name("sdc_readback.tcl")
REFERENCE = re.compile(r"-clock \[get_clocks (?:\{([^}]*)\}|(\S+))\].* -reference_pin \[get_pins (?:\{([^}]*)\}|(\S+))\]")


class Fault(Exception):
    pass


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def ps(value):
    """Picoseconds to one decimal, without a negative zero."""
    return round(value, 1) + 0.0


def pairs(items, what):
    found = {}
    for item in items or []:
        key, _, value = item.partition("=")
        if not value:
            raise Fault(f"{what} wants KEY=VALUE, not {item}")
        found[key] = value
    return found


def signoff_slacks(folder, top_def, sdc_files, libraries):
    """{(mode, corner): {check: slack}} and the corner names of a sign-off run made on this DEF, SDC and libraries."""
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        raise Fault(f"no sign-off report at {report_path}; run signoff with --only slack on this layout first")
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs", {})
    for path in [top_def, *sdc_files]:
        key = os.path.relpath(os.path.abspath(path))
        if inputs.get(key) != sha256(path):
            raise Fault(f"{report_path} was not made on the present {key}")
    # Libraries of the checkout, such as the slice's views, must be the ones that sign-off read.
    for path in libraries:
        key = os.path.relpath(os.path.abspath(path))
        if not key.startswith("..") and inputs.get(key) != sha256(path):
            raise Fault(f"{report_path} was not made with the present {key}")
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    slacks = {}
    names = {}
    for item in items:
        check, mode, corner_name = item["name"].split("/")
        if check not in CHECKS:
            continue
        corner = corner_name.split("_")[0]
        names[corner] = corner_name
        slacks.setdefault((mode, corner), {})[check] = float(re.match(r"(-?[\d.]+) ns", item["text"]).group(1))
    if not slacks:
        raise Fault(f"{report_path} has no setup or hold slack")
    for key, found in slacks.items():
        missing = [check for check in CHECKS if check not in found]
        if missing:
            raise Fault(f"{report_path} has no {', '.join(missing)} slack for {key[0]} at the {key[1]} corner")
    return slacks, names


def references(path):
    """{clock: reference pins, joined} of the port delays in an SDC written by the timer."""
    found = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith(("set_input_delay", "set_output_delay")) and "-reference_pin" in line:
            match = REFERENCE.search(line)
            if not match:
                raise Fault(f"{path}: cannot read the reference pin of: {line}")
            found.setdefault(match.group(1) or match.group(2), set()).add(match.group(3) or match.group(4))
    return {clock: " ".join(sorted(pins)) for clock, pins in found.items()}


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
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE_CORNER=FILE",
                        help="standalone SDC of a mode, read at the corner")
    parser.add_argument("--timer", action="append", required=True, metavar="MODE_CORNER=FILE",
                        help="the constraints as the timer held them when the corner's standalone SDC was made")
    parser.add_argument("--source-sdc", action="append", required=True, metavar="MODE=FILE",
                        help="the mode's committed SDC, which sign-off read")
    parser.add_argument("--extra-sdc", default="", help="a further SDC read after each standalone SDC")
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
    if arguments.extra_sdc and not Path(arguments.extra_sdc).is_file():
        raise Fault(f"no file {arguments.extra_sdc}")
    for path in source_sdc.values():
        if not Path(path).is_file():
            raise Fault(f"no file {path}")

    signoff, corner_names = signoff_slacks(arguments.signoff, arguments.top_def, source_sdc.values(),
                                           [path for libs in signoff_libs.values() for path in libs.split()])

    # Every mode and corner that sign-off timed is read back, and nothing else.
    timed = sorted(signoff)
    given = sorted(tuple(key.split("_", 1)) for key in sdc)
    if given != timed:
        raise Fault("sign-off timed " + ", ".join(f"{mode} at {corner}" for mode, corner in timed) +
                    "; the standalone SDC files are for " + ", ".join(f"{mode} at {corner}" for mode, corner in given))
    missing = sorted({mode for mode, _ in timed} - set(source_sdc))
    if missing:
        raise Fault(f"--source-sdc gives no file for mode {', '.join(missing)}")
    missing = sorted({corner for _, corner in timed} - set(signoff_libs))
    if missing:
        raise Fault(f"--signoff-libs gives nothing for the {', '.join(missing)} corner")
    modes = sorted({mode for mode, _ in timed}, key=list(source_sdc).index)
    corners = sorted({corner for _, corner in timed}, key=list(signoff_libs).index)
    for mode, corner in timed:
        key = f"{mode}_{corner}"
        if not Path(sdc[key]).is_file():
            raise Fault(f"no file {sdc[key]}")
        if key not in timer or not Path(timer[key]).is_file():
            raise Fault(f"--timer gives no file for {mode} at the {corner} corner")
    for corner in corners:
        for table, what in ((handoff_spef, "--handoff-spef"), (handoff_libs, "--handoff-libs")):
            if corner not in table:
                raise Fault(f"{what} gives nothing for the {corner} corner")

    # Sign-off's parasitics and libraries leave the SDC as the only difference, the kit's libraries on sign-off's
    # parasitics add the library's, and the hand-off set, which an integrator reads, adds the extraction's.
    signoff_spef = {corner: str(Path(arguments.signoff) / "parasitics" / f"{corner_names[corner]}.spef")
                    for corner in corners}
    sets = {
        "signoff": {corner: (signoff_spef[corner], signoff_libs[corner]) for corner in corners},
        "kit": {corner: (signoff_spef[corner], handoff_libs[corner]) for corner in corners},
        "handoff": {corner: (handoff_spef[corner], handoff_libs[corner]) for corner in corners},
    }
    jobs = {}
    for view, by_corner in sets.items():
        for corner, (spef, libs) in by_corner.items():
            for mode in modes:
                jobs[(view, mode, corner)] = {
                    "READBACK_LIBS": libs,
                    "READBACK_NETLIST": arguments.netlist,
                    "READBACK_SPEF": spef,
                    "READBACK_SDC": " ".join(filter(None, [sdc[f"{mode}_{corner}"], arguments.extra_sdc])),
                    "READBACK_MODE": mode,
                    "READBACK_CORNER": corner,
                }
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(session, work, "_".join(key), environment) for key, environment in jobs.items()}
        results = {key: future.result() for key, future in futures.items()}

    lines = [f"{'mode':6} {'corner':6} {'check':13} {'sign-off':>9} {'read-back':>9} {'diff ps':>8} "
             f"{'kit libs':>9} {'diff ps':>8} {'hand-off':>9} {'diff ps':>8}  worst path of the read-back"]
    faults = []
    reasons = {}
    extra = f", with {arguments.extra_sdc} read after it," if arguments.extra_sdc else ""
    reference_lines = [f"{'mode':6} {'corner':6} {'clock':8} {'reference of the standalone SDC':50}  sign-off's"]
    for mode in modes:
        for corner in corners:
            key = f"{mode}_{corner}"
            held = work / f"signoff_{mode}_{corner}.sdc"
            if results[("signoff", mode, corner)][1] != sorted(Path(timer[key]).read_text().splitlines()):
                faults.append(f"{mode} at the {corner} corner: {sdc[key]} does not give the timer the constraints "
                              f"that {source_sdc[mode]} gave it")
                reasons.setdefault((mode, corner), []).append(
                    f"the constraints of the file{extra} differ from those of the committed SDC")
            effective = Path(arguments.signoff) / "timing" / mode / corner_names[corner] / "effective.sdc"
            if not effective.is_file():
                raise Fault(f"no constraints of sign-off at {effective}")
            ours = references(held)
            theirs = references(effective)
            for clock in sorted(set(ours) | set(theirs)):
                mine, signoffs = ours.get(clock, "none"), theirs.get(clock, "none")
                reference_lines.append(f"{mode:6} {corner:6} {clock:8} {mine:50}  "
                                       f"{'the same' if mine == signoffs else signoffs}")
                if mine != signoffs:
                    faults.append(f"{mode} at the {corner} corner: the budgets of {clock} count from {mine}, "
                                  f"sign-off's from {signoffs}")
                    reasons.setdefault((mode, corner), []).append(
                        f"the budgets of {clock} count from another register than sign-off's")
    for mode in modes:
        for corner in corners:
            for check in CHECKS:
                reference = signoff[(mode, corner)][check]
                slack, start, end = results[("signoff", mode, corner)][0][check]
                kit = results[("kit", mode, corner)][0][check][0]
                handoff = results[("handoff", mode, corner)][0][check][0]
                difference = (slack - reference) * 1000
                lines.append(f"{mode:6} {corner:6} {check:13} {reference:9.4f} {slack:9.4f} {ps(difference):8.1f} "
                             f"{kit:9.4f} {ps((kit - reference) * 1000):8.1f} {handoff:9.4f} "
                             f"{ps((handoff - reference) * 1000):8.1f}  {start} to {end}")
                if abs(difference) > arguments.tolerance_ps:
                    reason = " and ".join(reasons.get((mode, corner), [
                        "the timing itself differs, although the constraints and reference registers are sign-off's "
                        f"(compare {work / f'signoff_{mode}_{corner}.log'} with sign-off's "
                        f"timing/{mode}/{corner_names[corner]})"]))
                    faults.append(f"{mode} {check} at the {corner} corner: {slack:.4f} ns against sign-off's "
                                  f"{reference:.4f} ns, because {reason}")
    lines.append("")
    lines.append("read-back: sign-off's parasitics and cell library; kit libs: sign-off's parasitics and the kit's "
                 "cell library; hand-off: the hand-off SPEF and the kit's cell library")
    lines.append("")
    lines += reference_lines
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'file read':28} {'worst diff ps':>13}")
    for mode in modes:
        for corner in corners:
            worst = max(abs(results[("signoff", mode, corner)][0][check][0] - signoff[(mode, corner)][check]) * 1000
                        for check in CHECKS)
            lines.append(f"{mode:6} {corner:6} {Path(sdc[f'{mode}_{corner}']).name:28} {ps(worst):13.1f}")
    lines.append("")
    lines.append(f"tolerance {arguments.tolerance_ps:g} ps against {arguments.signoff}/report.json")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS each corner's standalone SDC times as sign-off does"]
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

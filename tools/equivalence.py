#!/usr/bin/env python3
"""Prove a netlist of the layout equal to the RTL with eqcheck, in functional mode."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SYNTH_EXE = os.environ.get("SYNTH_EXE", "/usr/local/bin/gatesyn")
EQUIV_EXE = os.environ.get("EQUIV_EXE", "/usr/local/bin/eqcheck")


def drop_registers(text, patterns, source):
    """The netlist without the registers that only the layout has (spare flops), each output tied low.

    Such a register is read only by scan data inputs, which the held scan enable never selects, so in functional
    mode its output is free and eqcheck would find no partner for it."""
    for pattern in patterns:
        instance_name = re.escape(pattern).replace(r"\*", r"[\w$]*")
        instances = list(re.finditer(rf"^\s*(\w+)\s+({instance_name})\s*\(", text, re.M))
        if not instances:
            sys.exit(f"error: no register {pattern} in {source}")
        tied = []
        for instance in reversed(instances):
            body_end = connection_end(text, instance.end())
            output = re.compile(r"\.Q\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, instance.end(), body_end)
            if not output:
                sys.exit(f"error: {instance.group(2)} has no Q connection in {source}")
            tied.append(output.group(1).strip())
            statement_end = text.index(";", body_end) + 1
            text = text[:instance.start()] + text[statement_end:]
        end = text.rindex("endmodule")
        text = text[:end] + "".join(f" assign {net} = 1'b0;\n" for net in tied) + text[end:]
    return text


def strip_ports(netlist, top, ports):
    """The netlist with the named outputs turned into inner wires, as the reference lacks them."""
    text = netlist.read_text()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"error: {netlist} has no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"error: {netlist} lacks some of the ports {ports}")
    text = text[:module.start(1)] + ",\n    ".join(kept) + text[module.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"error: no output declaration of {port} in {netlist}")
    return text


def bus_width(libs, cell, pin):
    """Width of a pin of a Liberty cell: the bit_width of its bus type, or 1 for a plain pin."""
    for lib in libs:
        text = Path(lib).read_text(errors="replace")
        found = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text)
        if not found:
            continue
        following = re.compile(r"\bcell\s*\(").search(text, found.end())
        body = text[found.end():following.start() if following else len(text)]
        bus = re.search(rf'\bbus\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*{{\s*bus_type\s*:\s*"?(\w+)"?', body)
        if not bus:
            return 1
        kind = re.search(rf'\btype\s*\(\s*"?{re.escape(bus.group(1))}"?\s*\)\s*{{[^}}]*?\bbit_width\s*:\s*(\d+)', text)
        if not kind:
            sys.exit(f"error: no bus type {bus.group(1)} for {cell}/{pin} in {lib}")
        return int(kind.group(1))
    sys.exit(f"error: no Liberty cell {cell} among the libraries")


def connection_end(text, start):
    """Index of the parenthesis that closes the connection opened just before start, past escaped names."""
    depth = 1
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    sys.exit("error: unbalanced connection list")


def tie_pins(text, pins, libs, source):
    """The netlist with each INSTANCE/PIN of pins (* allowed in the instance) tied low."""
    for item in pins:
        pattern, pin = item.rsplit("/", 1)
        instance_name = re.escape(pattern).replace(r"\*", r"[\w$]*")
        instances = list(re.finditer(rf"^\s*(\w+)\s+({instance_name})\s*\(", text, re.M))
        if not instances:
            sys.exit(f"error: no instance {pattern} in {source}")
        for instance in reversed(instances):
            body_end = connection_end(text, instance.end())
            connection = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, instance.end(), body_end)
            if not connection:
                sys.exit(f"error: {instance.group(2)} has no connection of {pin} in {source}")
            width = bus_width(libs, instance.group(1), pin)
            close = connection_end(text, connection.end())
            text = text[:connection.end()] + f"{{{width}{{1'b0}}}}" + text[close:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path, help="folder of the check; it is emptied first")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--libs", required=True, help="Liberty files, blank-separated; the macros are compared at their pins")
    parser.add_argument("--rtl", required=True, help="RTL files, blank-separated")
    parser.add_argument("--clock", action="append", default=[], help="a clock input (repeat for more); default clk")
    parser.add_argument("--stages", type=Path, help="the synthesis stages, as hints")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held during the proof")
    parser.add_argument("--layout-port", action="append", default=[],
                        help="an output that only the layout drives (scan outputs); left out on both sides")
    parser.add_argument("--layout-pin", action="append", default=[],
                        help="INSTANCE/PIN of a macro input that only the layout drives (scan inputs of a hardened "
                             "block); tied low on both sides, so it is not compared. * is allowed in INSTANCE")
    parser.add_argument("--layout-register", action="append", default=[],
                        help="a register that only the layout has (spare flops, * allowed), read only by scan data "
                             "inputs; taken out of the netlist with its output tied low")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    args = parser.parse_args()
    args.clock = args.clock or ["clk"]

    # eqcheck refuses paths through symbolic links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libs = args.libs.split()
    rtl = [os.path.realpath(path) for path in args.rtl.split()]

    reference = inputs / "reference.v"
    command = [SYNTH_EXE, "ref", "--top", args.top, "-o", str(reference), "--findings", str(inputs / "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for port in args.layout_port:
        command += ["--remove-port", port]
    subprocess.run(command + rtl, check=True)
    if args.layout_pin:
        reference.write_text(tie_pins(reference.read_text(), args.layout_pin, libs, reference))

    candidate = inputs / "netlist.v"
    candidate_text = tie_pins(strip_ports(args.netlist, args.top, args.layout_port), args.layout_pin, libs, args.netlist)
    candidate.write_text(drop_registers(candidate_text, args.layout_register, args.netlist))

    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
        hints = ["'in/stages'"]
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    boxes = "'in/reference.v.boxes'"
    job = [
        "input_paths:",
        f"  - ['in/reference.v', {boxes}]",
        f"  - ['in/netlist.v', {boxes}]",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in libs)}]",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in args.clock)}]",
        # The scan chains join flops behind different clock gates, which the control rule takes for new crossings
        # even though the held scan enable never selects them, so the rule is off. Glitches on clocks go unchecked.
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: [{', '.join(hints)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run([EQUIV_EXE, "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or reference refused", 5: "could not run"}.get(result.returncode, "unknown")
    print(f"{'PASS' if result.returncode == 0 else 'FAIL'} equivalence of {args.netlist} with the RTL: {verdict} "
          f"(exit {result.returncode}, log {work / 'eqcheck.log'})")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

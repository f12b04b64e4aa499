#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a routed netlist and check that it comes out intact."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCAN_PERIOD_NS = 40.0
CLOCK_PORTS = ("clk", "axi_clk")
HELD_PORTS = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "axi_aresetn": 1}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


class Fault(Exception):
    pass


# Liberty

def read_liberty(path):
    """{cell: {"pins": {pin: direction}, "function": {pin: text}}} from a Liberty file."""
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if found:
            cell = cells.setdefault(found.group(1), {"pins": {}, "function": {}})
            cell_depth = depth
        found = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if found and cell is not None:
            pin = found.group(1)
            pin_depth = depth
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
        if found and pin is not None:
            cell["pins"][pin] = found.group(1)
        found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
        if found and pin is not None:
            cell["function"][pin] = found.group(1).replace(" ", "")
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if not cells:
        raise Fault(f"no cells in {path}")
    return cells


def classify(cells):
    """Kinds of the cells that a chain may pass: scan flops, buffers and inverters."""
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if {"SCD", "SCE", "Q"} <= set(pins):
            kinds[name] = ("flop", "SCD", "Q")
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell["function"].get(outputs[0], "").replace("(", "").replace(")", "")
            if function == inputs[0]:
                kinds[name] = ("buffer", inputs[0], outputs[0])
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                kinds[name] = ("inverter", inputs[0], outputs[0])
    return kinds


# structural Verilog

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    while True:
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            break
        position = found.end()
        escaped, name, constant, number, symbol = found.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif name:
            yield ("name", name)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)
    if text[position:].strip():
        raise Fault(f"unparsed text: {text[position:position + 60]!r}")


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    """{module name: Module} of a flat structural netlist per module."""
    modules = {}
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise Fault(f"{path}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def expression(module):
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while peek()[1] != "}":
                bits += expression(module)
                if peek()[1] == ",":
                    take(",")
            take("}")
            return bits
        take()
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise Fault(f"{path}: unexpected {value!r} in a connection")
        if peek()[1] == "[":
            take("[")
            msb = int(take()[1])
            if peek()[1] == ":":
                take(":")
                lsb = int(take()[1])
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    while peek()[0] != "end":
        take("module")
        module = Module(take()[1])
        modules[module.name] = module
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                kind, value = take()
                if kind == "name":
                    module.ports.append(value)
            take(")")
        take(";")
        while peek()[1] != "endmodule":
            kind, word = take()
            if word in ("input", "output", "inout", "wire"):
                declared = None
                if peek()[1] == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                    declared = (msb, lsb)
                while True:
                    name = take()[1]
                    if declared:
                        module.width[name] = declared
                    if word != "wire":
                        module.direction[name] = word
                    if peek()[1] != ",":
                        break
                    take(",")
                take(";")
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise Fault(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += zip(left, right)
            elif kind == "name":
                master, instance = word, take()[1]
                take("(")
                connections = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    connections[pin] = expression(module) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((master, instance, connections))
            else:
                raise Fault(f"{path}: unexpected {word!r} in module {module.name}")
        take("endmodule")
    return modules


# chains

class Level:
    """Connectivity of one module, with the chains of the modules placed in it."""

    def __init__(self, module, modules, kinds):
        self.module = module
        self.kinds = kinds
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.loads = {}
        self.flops = set()
        self.blocks = {}
        for master, instance, connections in module.instances:
            kind = kinds.get(master)
            if kind and kind[0] == "flop":
                self.flops.add(instance)
            for pin, bits in connections.items():
                if master in modules:
                    sub = modules[master]
                    self.blocks[instance] = master
                    for port_bit, net in zip(sub.bits(pin), bits):
                        if port_bit.startswith(f"{SCAN_IN}["):
                            self.add_load(net, (instance, port_bit))
                    continue
                if kind is None or len(bits) != 1:
                    continue
                if pin == kind[1]:
                    self.add_load(bits[0], (instance, pin))
        self.outputs = {}
        for master, instance, connections in module.instances:
            if master in modules:
                sub = modules[master]
                for pin, bits in connections.items():
                    for port_bit, net in zip(sub.bits(pin), bits):
                        self.outputs[(instance, port_bit)] = net
            elif master in kinds:
                output_pin = kinds[master][2]
                if connections.get(output_pin):
                    self.outputs[(instance, output_pin)] = connections[output_pin][0]
        self.masters = {instance: master for master, instance, _ in module.instances}
        self.port_of = {}
        if SCAN_OUT in module.ports:
            for bit in module.bits(SCAN_OUT):
                self.port_of[self.find(bit)] = bit

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.alias[right] = left

    def add_load(self, net, load):
        self.loads.setdefault(self.find(net), []).append(load)

    def next_stop(self, net):
        """The one chain element that a net reaches through buffers and inverters, and the inversions on the way."""
        found = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_of:
                found.append(("port", self.port_of[net], inversions))
            for instance, pin in self.loads.get(net, []):
                if instance in self.blocks:
                    found.append(("block", (instance, pin), inversions))
                    continue
                kind = self.kinds[self.masters[instance]]
                if kind[0] == "flop":
                    found.append(("flop", instance, inversions))
                else:
                    output = self.outputs.get((instance, kind[2]))
                    if output is not None:
                        queue.append((self.find(output), inversions + (kind[0] == "inverter")))
        return found


def trace(levels, module_name, start_bit):
    """Walk the chain from an input port bit: (output port bit, flops in shift order, inversions, block segments
    passed). A flop inside a block is named with the block's instance in front, as in block/flop."""
    level = levels[module_name]
    net = start_bit
    flops = []
    inversions = 0
    visited = set()
    segments = []
    while True:
        stops = level.next_stop(net)
        if not stops:
            raise Fault(f"{module_name}: the chain from {start_bit} ends after {len(flops)} flops, at net {net}")
        if len(stops) > 1:
            names = ", ".join(str(stop[1]) for stop in stops[:4])
            raise Fault(f"{module_name}: the chain from {start_bit} forks after {len(flops)} flops, to {names}")
        kind, where, passed = stops[0]
        inversions += passed
        if kind == "port":
            return where, flops, inversions, segments
        if kind == "flop":
            if where in visited:
                raise Fault(f"{module_name}: the chain from {start_bit} loops at {where}")
            visited.add(where)
            flops.append(where)
            net = level.outputs.get((where, level.kinds[level.masters[where]][2]))
            if net is None:
                raise Fault(f"{module_name}: {where} has no output net")
            continue
        instance, port_bit = where
        master = level.blocks[instance]
        if (instance, port_bit) in visited:
            raise Fault(f"{module_name}: the chain from {start_bit} enters {instance} {port_bit} twice")
        visited.add((instance, port_bit))
        try:
            end_bit, inner_flops, inner_inversions, _ = trace(levels, master, port_bit)
        except Fault as fault:
            raise Fault(f"{instance}: {fault}")
        expected_end = port_bit.replace(SCAN_IN, SCAN_OUT, 1)
        if end_bit != expected_end:
            raise Fault(f"{master}: the chain from {port_bit} leaves at {end_bit}")
        flops += [f"{instance}/{name}" for name in inner_flops]
        inversions += inner_inversions
        segments.append((instance, port_bit, len(inner_flops)))
        net = level.outputs.get((instance, end_bit))
        if net is None:
            raise Fault(f"{module_name}: {instance} {end_bit} drives no net")


def read_stitch_log(path):
    """{chain: flops} from the stitching messages of a placement log."""
    counts = {}
    for line in Path(path).read_text().splitlines():
        found = re.search(r"chain (\d+): (\d+) (?:top |axi_clk )?flops", line)
        if found:
            counts[int(found.group(1))] = int(found.group(2))
    if not counts:
        raise Fault(f"{path} has no chain lines")
    return counts


def read_chain_description(path, top):
    """{chain: (length, inverters, flops in shift order)} from a description by flow/vpu_top/scan_chains.tcl."""
    text = Path(path).read_text()
    if not re.search(rf"^Scan chains of {re.escape(top)}$", text, re.M):
        raise Fault(f"{path} describes no chains of {top}")
    table = {}
    row = r"^ *(\d+)  scan_in\[\d+\] +scan_out\[\d+\] +\S+ +(\d+) +(\d+)  (?:true|inverted)$"
    for found in re.finditer(row, text, re.M):
        table[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    if not table:
        raise Fault(f"{path} has no table of chains")
    described = {}
    for found in re.finditer(r"^chain (\d+)$(.*?)^end chain \1$", text, re.M | re.S):
        chain = int(found.group(1))
        flops = []
        for row in re.finditer(r"^ *(\d+)  (?:true|inverted) +(\S+)$", found.group(2), re.M):
            if int(row.group(1)) != len(flops) + 1:
                raise Fault(f"{path}: chain {chain} lists position {row.group(1)} after {len(flops)}")
            # The description escapes the brackets that belong to a name, the netlist's reader takes them plain.
            flops.append(re.sub(r"\\(.)", r"\1", row.group(2)))
        if chain not in table or len(flops) != table[chain][0]:
            raise Fault(f"{path}: chain {chain} lists {len(flops)} flops against its row in the table of chains")
        described[chain] = (*table[chain], flops)
    missing = sorted(set(table) - set(described))
    if missing:
        raise Fault(f"{path}: no flop list for chain {missing[0]}")
    return described


def read_added_flops(path):
    """(flop, predecessor, successor) of each scan flop that an ECO's edit log says it put on a chain."""
    added = re.findall(r"^scan: (\S+) after (\S+), before (\S+),", Path(path).read_text(), re.M)
    if not added:
        raise Fault(f"{path} has no scan lines")
    return added


# testbench

def write_testbench(folder, module, chains, cycles, pattern_path, output_path):
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = len(module.bits(port))
        if port == SCAN_IN:
            connections.append(f".{port}(scan_in)")
        elif port == SCAN_OUT:
            connections.append(f".{port}(scan_out)")
        elif direction == "input" and port in CLOCK_PORTS:
            connections.append(f".{port}(scan_clock)")
        elif direction == "input":
            connections.append(f".{port}({width}'d{HELD_PORTS.get(port, 0)})")
        else:
            connections.append(f".{port}()")
    joined = ",\n        ".join(connections)
    quarter = SCAN_PERIOD_NS / 4
    text = f"""// written by scripts/scan_shift.py
`timescale 1ns/10ps
module scan_shift_tb;
    reg scan_clock = 1'b0;
    reg [{chains - 1}:0] scan_in = {chains}'d0;
    wire [{chains - 1}:0] scan_out;
    reg [{chains - 1}:0] pattern [0:{cycles - 1}];
    integer cycle;
    integer log;

    {module.name} dut (
        {joined});

    initial begin
        $readmemb("{pattern_path}", pattern);
        log = $fopen("{output_path}", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            #{quarter:g} $fwrite(log, "%b\\n", scan_out);
            scan_in = pattern[cycle];
            #{quarter:g} scan_clock = 1'b1;
            #{2 * quarter:g} scan_clock = 1'b0;
        end
        #{quarter:g} $fwrite(log, "%b\\n", scan_out);
        $fwrite(log, "end\\n");
        $fclose(log);
        $finish;
    end
endmodule
"""
    path = folder / "scan_shift_tb.v"
    path.write_text(text)
    return path


def judge(expected_length, expected_inversions, sent, seen, margin):
    """Result of one chain from the bits sent into scan_in and those seen at scan_out."""
    cycles = len(sent)
    complement = sent.translate(str.maketrans("01", "10"))
    result = {"delay": None, "inverted": None, "compared": 0, "reasons": []}

    for delay in range(cycles - margin + 1):
        window = seen[delay:cycles]
        if window == sent[:cycles - delay] or window == complement[:cycles - delay]:
            result.update(delay=delay, inverted=window != sent[:cycles - delay], compared=cycles - delay)
            break

    flushed = expected_length if expected_length is not None else result["delay"]
    if flushed is None:
        flushed = cycles - margin
    result["unknown_before"] = sum(bit not in "01" for bit in seen[:flushed])
    result["unknown_after"] = sum(bit not in "01" for bit in seen[flushed:cycles])

    reasons = result["reasons"]
    if result["delay"] is None:
        reasons.append("no delay reproduces the pattern")
        if expected_length is not None:
            reference = complement if expected_inversions % 2 else sent
            first_wrong = next(cycle for cycle in range(flushed, cycles) if seen[cycle] != reference[cycle - flushed])
            reasons[-1] += f", first wrong bit after {first_wrong} clocks"
    elif expected_length is not None:
        if result["delay"] != expected_length:
            reasons.append(f"delay {result['delay']} against {expected_length} flops in the netlist")
        if result["inverted"] != bool(expected_inversions % 2):
            reasons.append("polarity differs from the inversions in the netlist")
        if result["compared"] < expected_length + margin:
            reasons.append(f"only {result['compared']} bits compared")
    if result["unknown_after"]:
        reasons.append(f"{result['unknown_after']} unknown bits after the flush")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module whose chains are shifted")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, then those of the blocks placed in it")
    parser.add_argument("--liberty", required=True, help="standard cells, for the pins of buffers and flops")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models for the simulator")
    parser.add_argument("--stitch-log", action="append", default=[], metavar="MODULE=LOG",
                        help="placement log with the stitching messages of a module")
    parser.add_argument("--chains", type=Path,
                        help="description of the top's chains written by flow/vpu_top/scan_chains.tcl, whose lengths, "
                             "inverters and flop order the netlist must match")
    parser.add_argument("--added", type=Path, metavar="EDIT_LOG",
                        help="an ECO's edit log; each scan flop it added must sit between the flops it names, and "
                             "counts on its chain beside the stitching messages")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held during the shift; scan_en, scan_mode and the resets are 1 unless given")
    parser.add_argument("--simulator", required=True, help="simulator command line, to which the file list is added")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=100, help="bits compared beyond the chain length")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    failed = False
    try:
        for entry in args.hold:
            port, _, value = entry.partition("=")
            HELD_PORTS[port] = int(value)

        # netlists
        started = time.monotonic()
        for path in [args.liberty, *args.netlist, *args.model]:
            if not Path(path).is_file():
                raise Fault(f"{path} is missing")
        kinds = classify(read_liberty(args.liberty))
        modules = {}
        for netlist in args.netlist:
            modules.update(read_netlist(netlist))
        if args.top not in modules:
            raise Fault(f"no module {args.top} in {args.netlist[0]}")
        levels = {name: Level(module, modules, kinds) for name, module in modules.items()}
        top = modules[args.top]
        if SCAN_IN not in top.ports or SCAN_OUT not in top.ports:
            raise Fault(f"{args.top} has no {SCAN_IN} or {SCAN_OUT} port")
        chain_count = len(top.bits(SCAN_IN))
        say(f"level {args.top}: {' '.join(args.netlist)}")
        say(f"held: {', '.join(f'{port}={value}' for port, value in HELD_PORTS.items() if port in top.ports)}, "
            f"scan clock on {', '.join(port for port in CLOCK_PORTS if port in top.ports)}")

        # chains in the netlist
        chains = []
        for chain in range(chain_count):
            try:
                end, flops, inversions, segments = trace(levels, args.top, f"{SCAN_IN}[{chain}]")
                if end != f"{SCAN_OUT}[{chain}]":
                    raise Fault(f"chain {chain} leaves at {end}")
            except Fault as fault:
                say(f"chain {chain}: FAIL {fault}")
                chains.append(None)
                failed = True
                continue
            chains.append((len(flops), inversions, segments, flops))
            own = len(flops) - sum(count for _, _, count in segments)
            inner = "".join(f" + {instance} {count}" for instance, _, count in segments)
            say(f"chain {chain}: {len(flops)} flops ({own} own{inner}), {inversions} inverters")

        instances = [args.top, *levels[args.top].blocks.values()]
        in_netlist = sum(len(levels[name].flops) for name in instances)
        on_chains = sum(chain[0] for chain in chains if chain)
        say(f"scan flops in the netlists: {in_netlist}, on the chains: {on_chains}")
        if on_chains != in_netlist:
            say(f"FAIL {in_netlist - on_chains} scan flops are on no traced chain")
            failed = True

        # flops added by an ECO, each between the two flops that its edit log names
        # Another added flop may stand between them, where two were put after the same flop.
        added_on = {}
        if args.added:
            added = read_added_flops(args.added)
            added_names = {flop for flop, _, _ in added}
            position_of = {name: (chain, position) for chain, found in enumerate(chains) if found
                           for position, name in enumerate(found[3])}
            for flop, before, after in added:
                if flop not in position_of:
                    say(f"FAIL {flop}, added by the ECO, is on no traced chain")
                    failed = True
                    continue
                chain, position = position_of[flop]
                added_on[chain] = added_on.get(chain, 0) + 1
                names = chains[chain][3]
                previous = position - 1
                while previous >= 0 and names[previous] in added_names:
                    previous -= 1
                following = position + 1
                while following < len(names) and names[following] in added_names:
                    following += 1
                seen_before = names[previous] if previous >= 0 else f"{SCAN_IN}[{chain}]"
                seen_after = names[following] if following < len(names) else f"{SCAN_OUT}[{chain}]"
                if seen_before != before or (seen_after != after and not seen_after.startswith(f"{after}/")):
                    say(f"FAIL chain {chain}: {flop} sits between {seen_before} and {seen_after}, "
                        f"the edit log puts it after {before} and before {after}")
                    failed = True
            say(f"flops added by the ECO ({args.added}): {len(added)}, "
                + ", ".join(f"chain {chain} {count}" for chain, count in sorted(added_on.items())))

        # chain description
        if args.chains:
            described = read_chain_description(args.chains, args.top)
            if sorted(described) != list(range(chain_count)):
                say(f"FAIL the chain description lists chains {sorted(described)}, the netlist has {chain_count}")
                failed = True
            for chain, found in enumerate(chains):
                if not found or chain not in described:
                    continue
                flops, inversions, _, names = found
                length, inverters, listed = described[chain]
                if flops != length:
                    say(f"FAIL chain {chain}: {flops} flops in the netlist, {length} in the chain description")
                    failed = True
                elif names != listed:
                    position = next(index for index, (name, other) in enumerate(zip(names, listed)) if name != other)
                    say(f"FAIL chain {chain}: position {position + 1} holds {names[position]} in the netlist, "
                        f"{listed[position]} in the chain description")
                    failed = True
                if inversions != inverters:
                    say(f"FAIL chain {chain}: {inversions} inverters in the netlist, "
                        f"{inverters} in the chain description")
                    failed = True
            say(f"chain description {args.chains}: "
                + ", ".join(f"chain {chain} {entry[0]}" for chain, entry in sorted(described.items())))

        # stitching messages
        logged = {}
        for entry in args.stitch_log:
            name, _, path = entry.partition("=")
            logged[name] = read_stitch_log(path)
        for chain, found in enumerate(chains):
            if not logged or not found:
                continue
            flops, _, segments = found[:3]
            expected = logged.get(args.top, {}).get(chain)
            for instance, port_bit, _ in segments:
                index = int(re.search(r"\[(\d+)\]", port_bit).group(1))
                inner = logged.get(levels[args.top].blocks[instance], {}).get(index)
                expected = None if expected is None or inner is None else expected + inner
            if expected is not None and chain in added_on:
                expected += added_on[chain]
            if expected != flops:
                source = " and the edit log" if chain in added_on else ""
                say(f"FAIL chain {chain}: {flops} flops in the netlist, {expected} by the stitching messages{source}")
                failed = True
        for name, counts in logged.items():
            say(f"stitching messages of {name}: "
                + ", ".join(f"chain {chain} {count}" for chain, count in sorted(counts.items())))
        say(f"netlists read and traced in {time.monotonic() - started:.1f} s")

        # stimulus
        longest = max([chain[0] for chain in chains if chain] or [0])
        cycles = 2 * longest + args.margin
        generator = random.Random(args.seed)
        # An eight-bit marker opens each pattern, so that its arrival is easy to find in a waveform.
        sent = ["11110000" + "".join(str(generator.getrandbits(1)) for _ in range(cycles - 8))
                for _ in range(chain_count)]
        pattern_path = args.out / "pattern.txt"
        pattern_path.write_text("".join(
            "".join(sent[chain][cycle] for chain in reversed(range(chain_count))) + "\n" for cycle in range(cycles)))
        output_path = args.out / "scan_out.txt"
        output_path.unlink(missing_ok=True)
        testbench = write_testbench(args.out, top, chain_count, cycles, pattern_path.resolve(), output_path.resolve())
        files = args.out / "files.f"
        files.write_text("".join(f"{Path(path).resolve()}\n" for path in [*args.model, *args.netlist, testbench]))

        # simulation
        command = shlex.split(args.simulator) + [str(files.resolve())]
        say(f"simulation: {shlex.join(command)}")
        say(f"{cycles} clocks of {SCAN_PERIOD_NS:g} ns, pattern seed {args.seed}")
        started = time.monotonic()
        with open(args.out / "simulation.log", "w") as log:
            try:
                finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.out,
                                          timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise Fault(f"the simulation ran past {args.timeout} s")
        say(f"simulation ran {time.monotonic() - started:.1f} s, exit {finished.returncode}")
        if finished.returncode != 0:
            raise Fault(f"the simulator exited with {finished.returncode}, see {args.out / 'simulation.log'}")
        if not output_path.exists():
            raise Fault("the testbench wrote no output")
        words = output_path.read_text().split()
        if words[-1:] != ["end"] or len(words) != cycles + 2:
            raise Fault(f"the output has {len(words)} lines, not {cycles + 2}")
        words = words[:-1]
        if any(len(word) != chain_count for word in words):
            raise Fault("an output line has the wrong width")
        seen = ["".join(word[chain_count - 1 - chain] for word in words).lower() for chain in range(chain_count)]

        # judgement
        say("")
        say("chain  flops  inverters  delay  polarity  compared  X before  X after  result")
        for chain, found in enumerate(chains):
            flops, inversions = found[:2] if found else (None, None)
            result = judge(flops, inversions, sent[chain], seen[chain], args.margin)
            if found is None:
                result["reasons"].insert(0, "broken in the netlist")
            failed |= bool(result["reasons"])
            polarity = {None: "-", False: "true", True: "inverted"}[result["inverted"]]
            say(f"{chain:>5}  {flops if found else '-':>5}  {inversions if found else '-':>9}  "
                f"{result['delay'] if result['delay'] is not None else '-':>5}  {polarity:>8}  "
                f"{result['compared']:>8}  {result['unknown_before']:>8}  {result['unknown_after']:>7}  "
                + ("FAIL  " + "; ".join(result["reasons"]) if result["reasons"] else "pass"))
    except (Fault, OSError) as fault:
        say(f"FAIL {fault}")
        failed = True

    say("")
    say("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

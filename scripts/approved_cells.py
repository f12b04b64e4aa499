#!/usr/bin/env python3
"""Derive the yield-approved cell subset from the standard-cell Liberty."""

import argparse
import itertools
import re
import sys
from pathlib import Path


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, position, kind, args):
    group = Group(kind, args)
    while True:
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(unquote(tokens[position]))
                position += 1
            group.attrs[name] = " ".join(value)
            position += 1
        elif following == "(":
            position += 2
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(unquote(tokens[position]))
                position += 1
            position += 1
            if tokens[position] == "{":
                child, position = parse_group(tokens, position + 1, name, values)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(values)
                if tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"unexpected Liberty token {token!r} after {kind} {args}")


def read_library(path):
    tokens = tokenize(Path(path).read_text())
    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path}: not a Liberty library")
    close = tokens.index(")")
    library, _ = parse_group(tokens, close + 2, "library", [unquote(tokens[2])])
    return library


# Boolean functions

def parse_function(text):
    """Liberty function text to a tree of ('not', x), ('and', [..]), ('or', [..]), ('xor', [..]) and pin names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def evaluate(node, values):
    if isinstance(node, str):
        return {"0": False, "1": True}.get(node, values.get(node, False))
    kind, operand = node
    if kind == "not":
        return not evaluate(operand, values)
    results = [evaluate(term, values) for term in operand]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def is_literal(node):
    return isinstance(node, str) or (node[0] == "not" and isinstance(node[1], str))


def complex_gate_kind(tree):
    """NAND, NOR, AOI or OAI for an inverted single-level or two-level form, else None."""
    if isinstance(tree, str) or tree[0] != "not" or isinstance(tree[1], str):
        return None
    kind, terms = tree[1]
    if kind == "and" and all(is_literal(term) for term in terms):
        return "NAND"
    if kind == "or" and all(is_literal(term) for term in terms):
        return "NOR"
    if kind == "or" and all(is_literal(term) or (term[0] == "and" and all(map(is_literal, term[1])))
                            for term in terms):
        return "AOI"
    if kind == "and" and all(is_literal(term) or (term[0] == "or" and all(map(is_literal, term[1])))
                             for term in terms):
        return "OAI"
    return None


# Cell facts

def first_table_value(group):
    values = group.complex.get("values")
    if not values:
        return None
    return float(values[0][0].split(",")[0])


class Cell:
    def __init__(self, group):
        self.name = group.args[0].strip()
        self.is_clock_gate = "clock_gating_integrated_cell" in group.attrs
        self.has_latch = bool(group.find("latch") or group.find("latch_bank"))
        self.inputs = sorted(pin.args[0] for pin in group.find("pin") if pin.attrs.get("direction") == "input")
        outputs = [pin for pin in group.find("pin")
                   if pin.attrs.get("direction") == "output" and "function" in pin.attrs]
        self.output = outputs[0] if len(outputs) == 1 else None
        self.function = parse_function(self.output.attrs["function"]) if self.output else None
        self.drive = float(self.output.attrs.get("max_capacitance", "0")) if self.output else 0.0
        self.intrinsic = None
        if self.output:
            delays = [first_table_value(table) for arc in self.output.find("timing")
                      for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
            delays = [delay for delay in delays if delay is not None]
            self.intrinsic = max(delays) if delays else None

    def truth_table(self):
        rows = []
        for bits in itertools.product((False, True), repeat=len(self.inputs)):
            rows.append(evaluate(self.function, dict(zip(self.inputs, bits))))
        return tuple(rows)

    def is_buffer(self):
        return self.function is not None and len(self.inputs) == 1 and self.function == self.inputs[0]


def classify(cells, delay_ratio):
    """{cell: reason} of the cells that the yield review removes, found from functions, groups and tables alone."""
    removed = {}

    # delay cells
    # A delay cell has the function of a buffer but is far slower than the fastest buffer of at least its drive.
    buffers = [cell for cell in cells if cell.is_buffer() and cell.intrinsic is not None]
    for cell in buffers:
        peers = [other.intrinsic for other in buffers if other.drive >= cell.drive and other is not cell]
        if peers and cell.intrinsic > delay_ratio * min(peers):
            removed[cell.name] = (f"delay cell: {cell.intrinsic * 1000:.0f} ps intrinsic against "
                                  f"{min(peers) * 1000:.0f} ps for a buffer of equal drive")

    # weakest 3- and 4-input NAND, NOR, AOI and OAI
    # A family is one function of the same pins; its drives differ in the output's max_capacitance. A family with a
    # single drive loses that one, as it is also the lowest.
    families = {}
    for cell in cells:
        if cell.function is None or cell.name in removed or len(cell.inputs) not in (3, 4):
            continue
        kind = complex_gate_kind(cell.function)
        if kind:
            families.setdefault((kind, tuple(cell.inputs), cell.truth_table()), []).append(cell)
    for (kind, inputs, _), members in families.items():
        weakest = min(member.drive for member in members)
        for member in members:
            if member.drive == weakest:
                removed[member.name] = (f"lowest drive of its {len(inputs)}-input {kind} family "
                                        f"(max_capacitance {weakest:g} pF of "
                                        f"{', '.join(sorted(f'{m.drive:g}' for m in members))})")

    # latches
    for cell in cells:
        if cell.has_latch and not cell.is_clock_gate:
            removed.setdefault(cell.name, "latch outside an integrated clock gate")

    return removed


def write_outputs(out, libraries, approved, removed, macros):
    out.mkdir(parents=True, exist_ok=True)
    header = f"generated by scripts/approved_cells.py from {', '.join(str(lib) for lib in libraries)}"

    lines = [f"# {header}", "# standard cells"] + approved
    if macros:
        lines += ["# macros"] + macros
    (out / "approved.txt").write_text("\n".join(lines) + "\n")

    lines = [f"# {header}"] + [f"{name}\t{reason}" for name, reason in sorted(removed.items())]
    (out / "dont_use.txt").write_text("\n".join(lines) + "\n")

    lines = [f"# {header}",
             "APPROVED_CELLS := " + " ".join(approved + macros),
             "APPROVED_DONT_USE := " + " ".join(sorted(removed))]
    (out / "approved.mk").write_text("\n".join(lines) + "\n")

    lines = [f"# {header}", "set approved_dont_use {" + " ".join(sorted(removed)) + "}"]
    (out / "approved.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, action="append", type=Path,
                        help="standard-cell Liberty (repeat for more corners; all must hold the same cells)")
    parser.add_argument("--macro-liberty", action="append", type=Path, default=[],
                        help="Liberty of a macro that the design may instantiate (an SRAM or a hardened block)")
    parser.add_argument("--delay-ratio", type=float, default=2.0,
                        help="a buffer this many times slower than a peer of equal drive is a delay cell")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    decisions = []
    for path in args.liberty:
        cells = [Cell(group) for group in read_library(path).find("cell")]
        decisions.append(({cell.name for cell in cells}, classify(cells, args.delay_ratio)))
    names, removed = decisions[0]
    for other_names, other_removed in decisions[1:]:
        if other_names != names or set(other_removed) != set(removed):
            sys.exit("error: the corners disagree on the cell list or on the removed cells")

    macros = sorted(group.args[0].strip() for path in args.macro_liberty for group in read_library(path).find("cell"))
    approved = sorted(names - set(removed))
    write_outputs(args.out, args.liberty, approved, removed, macros)
    print(f"{len(approved)} approved and {len(removed)} removed of {len(names)} cells, {len(macros)} macros")
    for name, reason in sorted(removed.items()):
        print(f"  removed {name}: {reason}")


if __name__ == "__main__":
    main()
